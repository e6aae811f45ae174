# settings
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_DB ?= $(LAYOUT_DIR)/9_eco.odb
CHECK_PARASITICS ?= extract
# a layout stage's netlist, written with its database
CHECK_NETLIST ?= $(LAYOUT_DIR)/9_eco.v
CHECK_SDC := constraints/minv_func.sdc
# the layout is built for the 130 MHz grade; stage figures are tabled at both
STAGE_GRADES := 120 130
CHECK_LAYOUT = $(LAYOUT)
# the tool layer's thread option of the simulator, where it gives one
CHECK_SIMULATE = $(SIMULATE) $(SIMULATE_THREADS)

CHECK_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_SRAM_LEF := $(foreach master,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)

.PHONY: checks check-stages check-fanout check-clocks check-latency check-scan check-xstate placed-classes check-spares \
  checks-bad check-stages-bad check-fanout-bad check-clocks-bad check-latency-bad check-scan-bad check-xstate-bad \
  check-clocks-window-bad placed-classes-bad check-clones-bad check-scan-order-bad check-power-classes-bad model-boundary-bad \
  check-spares-bad

checks: check-stages check-fanout check-clocks check-latency check-scan check-xstate check-spares
checks-bad: check-stages-bad check-fanout-bad check-clocks-bad check-latency-bad check-scan-bad check-xstate-bad \
  check-clocks-window-bad placed-classes-bad check-clones-bad check-scan-order-bad check-power-classes-bad model-boundary-bad \
  check-spares-bad

$(CHECKS_DIR):
	mkdir -p $@

# each check keeps its report in the build folder and prints it
report_to = > $(CHECKS_DIR)/$(1).txt; status=$$?; cat $(CHECKS_DIR)/$(1).txt; exit $$status

# a bad input must fail its check with the given line, not crash
expect_failure = > $(CHECKS_DIR)/$(1).txt; status=$$?; cat $(CHECKS_DIR)/$(1).txt; \
  test $$status -eq 1 && grep -q '$(2)' $(CHECKS_DIR)/$(1).txt && echo "$(1): fails, as it must"

# placed cells by class, at each layout stage that is built
CLASS_STAGES := 4_place 5_placed 6_cts final
placed-classes: $(LAYOUT_DIR)/5_placed.odb | $(CHECKS_DIR)
	$(PYTHON) scripts/placed_classes.py $(foreach stage,$(CLASS_STAGES),\
	  $(if $(wildcard $(LAYOUT_DIR)/$(stage).def),--def $(LAYOUT_DIR)/$(stage).def)) $(call report_to,placed_classes)

# a layout whose component list ends early
placed-classes-bad: | $(CHECKS_DIR)
	printf 'VERSION 5.8 ;\nDESIGN minv ;\nCOMPONENTS 2 ;\n- a sg13g2_inv_1 + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n' \
	  > $(CHECKS_DIR)/placed_classes_bad.def
	$(PYTHON) scripts/placed_classes.py --def $(CHECKS_DIR)/placed_classes_bad.def \
	  $(call expect_failure,placed_classes_bad,^FAIL .*COMPONENTS declares 2 entries$(comma) 1 found$$)

# flop copies: one takes its reset from a tie of the other constant, one its data from another flop's
# input and one its data from rebuilt logic of another function, and all three must fail; one takes the
# same constant from another tie cell and one its data from rebuilt logic of the same function, and both pass
check-clones-bad: | $(CHECKS_DIR)
	$(PYTHON) scripts/pair_clones.py --netlist tests/cases/clones_bad/minv.v --clones tests/cases/clones_bad/clones.txt \
	  --liberty $(CHECK_LIBERTY) --out $(CHECKS_DIR)/clones_bad.v > $(CHECKS_DIR)/clones_bad.txt; status=$$?; \
	  cat $(CHECKS_DIR)/clones_bad.txt; \
	  test $$status -eq 1 && grep -qx 'FAIL flop_clone1: pin RESET_B on low_b against high_a' $(CHECKS_DIR)/clones_bad.txt && \
	  grep -qx 'FAIL flop_clone2: pin D on d_other against d' $(CHECKS_DIR)/clones_bad.txt && \
	  grep -qx 'FAIL pair_clone2: pin D on y2 against y0' $(CHECKS_DIR)/clones_bad.txt && \
	  ! grep -q 'flop_clone3\|pair_clone1' $(CHECKS_DIR)/clones_bad.txt && echo "clones_bad: fails on the three bad copies, as it must"

# spare modules of the base layout, with the bounds and places of the flow's own settings
SPARES_DEF ?= $(LAYOUT_DIR)/final.def
CHECK_STDCELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
# a flow setting of one line, set NAME VALUE or set NAME {LIST}
flow_setting = $(shell sed -n 's/^set $(2) {*\([^{}]*\)}*$$/\1/p' flow/$(1).tcl)
SPARE_SETTINGS = --lef $(CHECK_STDCELL_LEF) $(foreach lef,$(CHECK_SRAM_LEF),--lef $(lef)) \
  --reach $(call flow_setting,spares,spare_reach) --reach-dense $(call flow_setting,spares,spare_reach_dense) \
  --dense-units $(call flow_setting,spares,spare_dense_units) --tie-fanout $(call flow_setting,config,fanout_max) \
  --halo $(call flow_setting,config,macro_halo) --corridor-above $(call flow_setting,config,macro_halo) \
  --input-bank $(call flow_setting,config,input_bank_master) --output-bank $(call flow_setting,config,output_bank_master)

check-spares: $(SPARES_DEF) | $(CHECKS_DIR)
	$(PYTHON) scripts/check_spares.py --def $(SPARES_DEF) --spares $(LAYOUT_DIR)/spare_cells.txt \
	  --chains $(LAYOUT_DIR)/scan_chains.txt $(SPARE_SETTINGS) $(call report_to,spares)

# one module lacks a cell and another stands in the gap between the macro rows' backs, a tie cell
# drives nine pins and a flip-flop lies far from every module; of the spare flip-flops one takes its
# data from a tie, one its scan enable from the reset, one stands on a chain far from it and one on
# none, and a gate opens on a tie
spares_bad_report := $(CHECKS_DIR)/spares_bad_report.txt
check-spares-bad: | $(CHECKS_DIR)
	$(PYTHON) tests/cases/spares_bad/make_def.py $(CHECKS_DIR)
	$(PYTHON) scripts/check_spares.py --def $(CHECKS_DIR)/spares_bad.def --spares $(CHECKS_DIR)/spares_bad.txt \
	  --chains $(CHECKS_DIR)/spares_bad_chains.txt $(SPARE_SETTINGS) > $(spares_bad_report); status=$$?; \
	  cat $(spares_bad_report); \
	  test $$status -eq 1 && grep -qx 'FAIL m01 lacks nand1 (sg13g2_nand2_2)' $(spares_bad_report) && \
	  grep -qx 'FAIL tie_lo_0 drives 9 pins on tie_lo_0_net, more than 8' $(spares_bad_report) && \
	  grep -q '^FAIL flip-flop u_datapath.far_q [0-9.]* um from m0[0-2], over 150 um$$' $(spares_bad_report) && \
	  grep -q '^FAIL m02 stands in the placement blockage 10.08 745.72 1411.25 785.72: ' $(spares_bad_report) && \
	  grep -qx 'FAIL spare_m00_flop0 pin D is on spare_m00_tie0_net, not on its own Q_N alone' $(spares_bad_report) && \
	  grep -qx 'FAIL spare_m01_flop0 pin SCE is on rst_n, not on scan_en (it reaches rst_n)' $(spares_bad_report) && \
	  grep -qx 'FAIL spare_m01_gate pin GATE is on spare_m01_tie0_net, not on test_mode' $(spares_bad_report) && \
	  grep -q '^FAIL spare_m00_flop1 is on chain 1, whose nearest logic flip-flop stands [0-9.]* um from it, over 150 um$$' \
	    $(spares_bad_report) && \
	  grep -qx 'FAIL spare_m02_flop1 is on no scan chain' $(spares_bad_report) && \
	  test $$(grep -c '^FAIL' $(spares_bad_report)) -eq 9 && echo "spares_bad: fails on its nine faults, as it must"

# stage figures, slow corner, with each grade's constraints
check-stages: $(CHECK_DB) | $(CHECKS_DIR)
	status=0; for grade in $(STAGE_GRADES); do \
	  $(PYTHON) scripts/check_stages.py --db $(CHECK_DB) --sdc $$(test $$grade = 120 && echo constraints/minv_func.sdc || echo constraints/minv$${grade}_func.sdc) \
	    --grade $$grade --layout "$(CHECK_LAYOUT)" --parasitics $(CHECK_PARASITICS) --threads $(CHECK_THREADS) \
	    --paths $(CHECKS_DIR)/stage_paths_$$grade.tsv > $(CHECKS_DIR)/stages_$$grade.txt || status=1; \
	  cat $(CHECKS_DIR)/stages_$$grade.txt; done; exit $$status

# lane 0's second stage is 3.8 ns
check-stages-bad: | $(CHECKS_DIR)
	$(PYTHON) scripts/check_stages.py --no-run --paths tests/cases/stages_bad/paths.tsv \
	  $(call expect_failure,stages_bad,^FAIL 1 arithmetic stages under 4.17 ns: lane 0 stage 2$$)

# flop loads after the copy step and in the routed netlist
check-fanout: $(LAYOUT_DIR)/5_placed.odb $(CHECK_NETLIST:.v=.odb) | $(CHECKS_DIR)
	$(PYTHON) scripts/check_fanout.py --netlist $(LAYOUT_DIR)/5_placed.v --routed $(CHECK_NETLIST) \
	  --liberty $(CHECK_LIBERTY) $(foreach lef,$(CHECK_SRAM_LEF),--lef $(lef)) $(call report_to,fanout)

# one flop drives thirty loads through a buffer and an inverter, and another drives 24 after the copy
# step and 25 once routed, where a rebuilt cone reads it at one more pin
check-fanout-bad: | $(CHECKS_DIR)
	$(PYTHON) scripts/check_fanout.py --netlist tests/cases/fanout_bad/minv.v --liberty $(CHECK_LIBERTY) \
	  $(call expect_failure,fanout_bad,^FAIL 1 datapath flops drive more than 24 loads$$)
	$(PYTHON) scripts/check_fanout.py --netlist tests/cases/fanout_bad/placed.v --routed tests/cases/fanout_bad/routed.v \
	  --liberty $(CHECK_LIBERTY) $(call expect_failure,fanout_routed_bad,^FAIL 1 datapath flops of the routed netlist drive more than 24 loads$$)
	grep -q '^PASS worst datapath flop drives 24 loads$$' $(CHECKS_DIR)/fanout_routed_bad.txt

# clock tree at every corner
check-clocks: $(CHECK_DB) | $(CHECKS_DIR)
	$(PYTHON) scripts/check_clocks.py --db $(CHECK_DB) --sdc $(CHECK_SDC) --layout "$(CHECK_LAYOUT)" \
	  --parasitics $(CHECK_PARASITICS) --threads $(CHECK_THREADS) --out $(CHECKS_DIR)/clocks \
	  $(call report_to,clocks)

# input bank 3 is clocked only 0.375 ns ahead of the registers
check-clocks-bad: | $(CHECKS_DIR)
	$(PYTHON) scripts/check_clocks.py --no-run --out tests/cases/clocks_bad \
	  $(call expect_failure,clocks_bad,^FAIL 2 sram clock pins outside the planned offset$$)

# four reciprocal registers spread over 0.340 ns at the slow corner, and the srams keep their offset
check-clocks-window-bad: | $(CHECKS_DIR)
	$(PYTHON) scripts/check_clocks.py --no-run --out tests/cases/clocks_window_bad \
	  $(call expect_failure,clocks_window_bad,^FAIL register clock arrivals spread over 0.340 ns$(comma) more than 0.30 ns$$)

check-latency: | $(CHECKS_DIR)
	$(PYTHON) scripts/check_latency.py --package rtl/minv_schedule_pkg.sv --report sched/schedule.txt \
	  $(call report_to,latency)

check-latency-bad: | $(CHECKS_DIR)
	$(PYTHON) scripts/check_latency.py --package tests/cases/latency_bad/minv_schedule_pkg.sv \
	  --report tests/cases/latency_bad/schedule.txt $(call expect_failure,latency_bad,^FAIL LATENCY 81 is over 80 cycles$$)

# scan shift through every chain, 25 MHz
check-scan: $(CHECK_NETLIST:.v=.odb) | $(CHECKS_DIR)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --simulate "$(CHECK_SIMULATE)" --out $(CHECKS_DIR)/scan $(call report_to,scan)

# chain 0 of the list names its two flops in the other order than the netlist stitches them, with the
# right count, so that only the order check can fail it (on the netlist of check-scan-bad), and chain 1
# marks a logic flop as spare
check-scan-order-bad: | $(CHECKS_DIR)
	$(PYTHON) scripts/scan_shift.py --order-only --netlist tests/cases/netlist_bad/minv.v \
	  --chains tests/cases/chains_order_bad/scan_chains.txt --simulate none --out $(CHECKS_DIR)/scan_order_bad \
	  $(call expect_failure,scan_order_bad,^FAIL 1 chains listed out of netlist order: 0$$) && \
	  grep -qx 'FAIL 1 flops marked against their names: u_chain1.second' $(CHECKS_DIR)/scan_order_bad.txt && \
	  echo "scan_order_bad: the spare mark fails too, as it must"

# chain 5 of the list has three flops, the netlist's chain 5 two
check-scan-bad: | $(CHECKS_DIR)
	$(PYTHON) scripts/scan_shift.py --netlist tests/cases/netlist_bad/minv.v --chains tests/cases/netlist_bad/scan_chains.txt \
	  --simulate "$(CHECK_SIMULATE)" --out $(CHECKS_DIR)/scan_bad $(call expect_failure,scan_bad,^FAIL 1 chains do not shift)

# control outputs after reset, four states
check-xstate: $(CHECK_NETLIST:.v=.odb) | $(CHECKS_DIR)
	$(PYTHON) scripts/xcheck.py --netlist $(CHECK_NETLIST) --simulate "$(CHECK_SIMULATE)" --out $(CHECKS_DIR)/xstate \
	  $(call report_to,xstate)

# status_busy comes from a flop that no reset reaches
check-xstate-bad: | $(CHECKS_DIR)
	$(PYTHON) scripts/xcheck.py --netlist tests/cases/netlist_bad/minv.v --simulate "$(CHECK_SIMULATE)" \
	  --out $(CHECKS_DIR)/xstate_bad $(call expect_failure,xstate_bad,^FAIL outputs unknown or not zero after reset)
