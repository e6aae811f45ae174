# synthesis, layout, simulation and equivalence commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTHESIZE = $(GATESYN) tools/synth.tcl
SYNTHESIZE_UNITS = $(GATESYN) tools/synth_units.tcl
LAYOUT = $(LAYPNR) -exit
SIMULATE = $(POPPY) sim
SIMULATE_THREADS = --threads $(THREADS) --build-threads $(THREADS)
SIMULATOR_BUILD = $(POPPY) verilate

# views that the equivalence check reads, slow corner
EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_WALL_S ?= 2400
comma := ,

# netlist without the scan outputs, which the RTL leaves tied low
strip_scan_out = perl -0pe 's{^(module minv\s*\(.*?\);)}{ ($$h=$$1) =~ s/\s*\bscan_out,|,\s*scan_out\b//; $$h }mse; \
  s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' $(1) > $(2)

# job of the equivalence check: $(1) golden files, $(2) candidate files, $(3) coarse golden, $(4) hints.
# Resets release just after a clock edge, and recovery and removal are timed at sign-off, so no
# edge counts as its clear ends (race: hold); without that, a register and its copy may part there.
define equiv_job
input_paths:
  - [$(1)]
  - [$(2)]
verilog_design1_top: 'minv'
verilog_design2_top: 'minv'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: $(3)
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 8
race: hold
constants: {scan_en: 0, test_mode: 0}
$(if $(4),hints: ['$(4)'],)
budget_wall_s: $(EQUIV_WALL_S)
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# the check refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one below; only a proof (exit 0) passes
run_equiv = cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  tail -3 run.log; test $$status -eq 0

# The checker pairs no register with several copies, and fails on the flop copies from a state
# that no reset reaches. Each copy is first held to its original (same cell function, same input
# nets through repeaters, or input logic of the same function) and then replaced by it, so the proof
# covers every other cell.
$(EQUIV_DIR)/in/ref.v: $(RTL_FILES) $(SYNTH_DIR)/minv_synth.v $(LAYOUT_DIR)/5_placed.odb scripts/pair_clones.py
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top minv $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $@ $(RTL_FILES) 2> $(EQUIV_DIR)/ref.log
	$(PYTHON) scripts/pair_clones.py --netlist $(LAYOUT_DIR)/5_placed.v --clones $(LAYOUT_DIR)/clones.txt \
	  --liberty $(firstword $(EQUIV_LIBS)) --out $(EQUIV_DIR)/paired.v
	$(call strip_scan_out,$(EQUIV_DIR)/paired.v,$(EQUIV_DIR)/in/net.v)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

$(EQUIV_DIR)/verdict: $(EQUIV_DIR)/in/ref.v
	$(file >$(EQUIV_DIR)/job.yaml,$(call equiv_job,'in/ref.v'$(comma) 'in/ref.v.boxes','in/net.v'$(comma) 'in/ref.v.boxes',true,in/stages))
	$(call run_equiv,$(EQUIV_DIR))
	touch $@

# every bench run in the four-state simulator
.PHONY: bench-four-state
bench-four-state:
	tools/four_state_bench.sh $(BUILD)/four_state
