PYTHON ?= python3
THREADS ?= 8
BUILD ?= build/flow
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
EQUIV_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equivalence
EARLY_DIR := build/signoff/minv.early

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/minv_schedule_pkg.sv $(filter-out rtl/minv_schedule_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

FLOW_SDC := constraints/minv_merged.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_LIBRARY := flow/setup.tcl flow/config.tcl flow/checks.tcl flow/scan.tcl flow/clock_tree.tcl flow/spares.tcl

export FLOW_BUILD := $(abspath $(LAYOUT_DIR))
export FLOW_THREADS := $(THREADS)
export FLOW_SDC := $(abspath $(FLOW_SDC))
export FLOW_NETLIST := $(abspath $(SYNTH_DIR)/minv_synth.v)

include tools/tools.mk

.PHONY: all signoff views synth floorplan place placed cts global-route route eco gds timing pictures routed-picture ir-feed ir-feed-bad check-floorplan check-floorplan-bad \
  antenna-strict antenna-strict-bad \
  equivalence early early130 ci-flow ci clean-flow FORCE
.DELETE_ON_ERROR:

all: placed

$(BUILD) $(SYNTH_DIR) $(LAYOUT_DIR):
	mkdir -p $@

# a step runs again only when the content of its inputs changes: each stamp holds their hashes
# and is rewritten only when these differ
define content_stamp
$(1): FORCE $(2) | $(patsubst %/,%,$(dir $(1)))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FILES)
$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha256,$(SYNTH_INPUTS)))
$(SYNTH_DIR)/minv_synth.v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTHESIZE) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/minv_synth.v

# layout stages: name, script, the stage before
define layout_stage
$(eval $(call content_stamp,$(LAYOUT_DIR)/$(1).sha256,$(3) flow/$(2).tcl $(FLOW_LIBRARY) $(SDC_FILES)))
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha256
	$$(LAYOUT) flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef
$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_DIR)/minv_synth.v))
$(eval $(call layout_stage,2_scan_flops,scan_flops,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,pdn,$(LAYOUT_DIR)/2_scan_flops.odb))
$(eval $(call layout_stage,4_place,place,$(LAYOUT_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5_placed,clone,$(LAYOUT_DIR)/4_place.odb))
$(eval $(call layout_stage,6_cts,cts,$(LAYOUT_DIR)/5_placed.odb))
$(eval $(call layout_stage,7_global_route,global_route,$(LAYOUT_DIR)/6_cts.odb))
$(eval $(call layout_stage,8_detail_route,detail_route,$(LAYOUT_DIR)/7_global_route.odb))
$(eval $(call layout_stage,9_eco,eco,$(LAYOUT_DIR)/8_detail_route.odb flow/parasitics.tcl))

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/9_eco.odb
	cp $(LAYOUT_DIR)/9_eco.def $@

$(LAYOUT_DIR)/minv.gds: $(LAYOUT_DIR)/final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $< --out $@

# routed timing: each grade's modes at each corner in a session of its own, on extracted wires;
# shift has one period for both grades
TIMING_RUNS := $(foreach mode,func bist shift,120_$(mode)) $(foreach mode,func bist,130_$(mode))
TIMING_CORNERS := slow typ fast
TIMING_REPORTS := $(foreach run,$(TIMING_RUNS),$(foreach corner,$(TIMING_CORNERS),$(LAYOUT_DIR)/timing/$(run)_$(corner).txt))
$(LAYOUT_DIR)/timing/%.txt: $(LAYOUT_DIR)/9_eco.odb flow/timing.tcl flow/parasitics.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	FLOW_GRADE=$(word 1,$(subst _, ,$*)) FLOW_MODE=$(word 2,$(subst _, ,$*)) FLOW_CORNER=$(word 3,$(subst _, ,$*)) \
	  FLOW_STAGE=9_eco $(LAYOUT) flow/timing.tcl > $(LAYOUT_DIR)/timing/$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/timing/$*.log; exit 1; }
	@grep -h '^worst\|^tns' $@ | sed 's/^/$*: /'

$(LAYOUT_DIR)/congestion.rpt: $(LAYOUT_DIR)/5_placed.odb flow/congestion.tcl
	$(LAYOUT) flow/congestion.tcl > $(LAYOUT_DIR)/congestion.log 2>&1 || { tail -20 $(LAYOUT_DIR)/congestion.log; exit 1; }
	grep -h 'GRT-9010\|GRT-0096\|overflow' $(LAYOUT_DIR)/congestion.log || true

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/4_place.odb
placed: $(LAYOUT_DIR)/5_placed.odb
cts: $(LAYOUT_DIR)/6_cts.odb
global-route: $(LAYOUT_DIR)/7_global_route.odb
route: $(LAYOUT_DIR)/8_detail_route.odb
eco: $(LAYOUT_DIR)/9_eco.odb
gds: $(LAYOUT_DIR)/minv.gds
timing: $(TIMING_REPORTS)

# project checks of the placed design
check-floorplan: $(LAYOUT_DIR)/5_placed.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/5_placed.def --scan-def $(LAYOUT_DIR)/2_scan_flops.def \
	  --chains $(LAYOUT_DIR)/scan_chains.txt --config flow/config.tcl

# the bad case must fail its checks, not crash
check-floorplan-bad: | $(BUILD)
	status=0; $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/minv.def \
	  --chains tests/cases/floorplan_bad/scan_chains.txt --config tests/cases/floorplan_bad/config.tcl \
	  > $(BUILD)/floorplan_bad.txt || status=$$?; \
	test $$status -eq 1 && grep -q 'checks failed' $(BUILD)/floorplan_bad.txt && \
	  echo "the bad floorplan case fails $$(grep -c '^FAIL' $(BUILD)/floorplan_bad.txt) checks, as it must"

pictures: $(LAYOUT_DIR)/5_placed.odb $(LAYOUT_DIR)/congestion.rpt
	$(PYTHON) scripts/layout_picture.py --def $(LAYOUT_DIR)/5_placed.def --congestion $(LAYOUT_DIR)/congestion.rpt \
	  --out $(BUILD)/pictures

routed-picture: $(LAYOUT_DIR)/minv.gds $(LAYOUT_DIR)/final.def scripts/routed_picture.py
	$(PYTHON) scripts/routed_picture.py --gds $(LAYOUT_DIR)/minv.gds --floorplan $(LAYOUT_DIR)/floorplan.txt \
	  --def $(LAYOUT_DIR)/final.def --out $(BUILD)/pictures/minv_routed.png

# the kit's antenna rules read strictly on the merged GDS: no relief for a diode, a net with a diode of its own
# at 0 (scripts/antenna_strict.py); about a quarter of an hour on 15 threads
ANTENNA_DIR := build/checks/antenna_strict
antenna-strict: $(LAYOUT_DIR)/minv.gds scripts/antenna_strict.py
	mkdir -p $(ANTENNA_DIR)
	$(PYTHON) scripts/antenna_strict.py --gds $(LAYOUT_DIR)/minv.gds --top minv --threads $(THREADS) --out $(ANTENNA_DIR) \
	  > $(ANTENNA_DIR).txt; status=$$?; cat $(ANTENNA_DIR).txt; exit $$status

# one gate under a 20 x 20 um Metal1 plate with no diode must fail it
antenna-strict-bad: scripts/antenna_strict.py tests/cases/antenna_bad/make_gds.py
	mkdir -p $(ANTENNA_DIR)_bad && $(PYTHON) tests/cases/antenna_bad/make_gds.py $(ANTENNA_DIR)_bad/antenna_bad.gds
	$(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_DIR)_bad/antenna_bad.gds --top antenna_bad --threads 1 \
	  --out $(ANTENNA_DIR)_bad > $(ANTENNA_DIR)_bad.txt; status=$$?; cat $(ANTENNA_DIR)_bad.txt; \
	  test $$status -eq 1 && grep -q '^FAIL Ant.b_Metal1 *1 markers$$' $(ANTENNA_DIR)_bad.txt && \
	  echo "antenna_strict_bad: fails, as it must"

# static drop with the chip's TopMetal2 straps at coarser pitches, and at the stripe ends only
FEED_PITCHES := 100 200 400
FEED_DIR := build/signoff/feed
ir-feed: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/minv.gds $(SYNTH_DIR)/minv_synth.v
	@mkdir -p $(FEED_DIR)
	for case in $(FEED_PITCHES) ends; do \
	  if [ $$case = ends ]; then feed=--ends; else feed="--pitch $$case"; fi; \
	  $(PYTHON) scripts/feed_points.py --def $(LAYOUT_DIR)/final.def $$feed --out $(FEED_DIR)/minv_feed_$$case.toml && \
	  signoff validate $(FEED_DIR)/minv_feed_$$case.toml && \
	  signoff run $(FEED_DIR)/minv_feed_$$case.toml --only power,ir -j 4 -D build=$(BUILD) --out $(FEED_DIR)/so_$$case || exit 1; \
	done
	@for case in $(FEED_PITCHES) ends; do \
	  $(PYTHON) -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; print(sys.argv[2], "ir_drop_pct", f["ir_drop_pct"], "ir_drop_mv", f["ir_drop_mv"])' \
	    $(FEED_DIR)/so_$$case/report.json $$case; done

# a strap pitch larger than the die must fail and write nothing
ir-feed-bad: $(LAYOUT_DIR)/final.def
	@mkdir -p $(FEED_DIR)
	rm -f $(FEED_DIR)/bad.toml
	! $(PYTHON) scripts/feed_points.py --def $< --pitch 2000 --out $(FEED_DIR)/bad.toml
	test ! -e $(FEED_DIR)/bad.toml && echo "ir-feed-bad: a pitch over the die fails, as it must"

# the netlist after the copy step, scan chains stitched, equals the RTL
equivalence: $(EQUIV_DIR)/verdict

early: $(LAYOUT_DIR)/5_placed.odb
	signoff run signoff/minv.toml --early $(LAYOUT_DIR)/5_placed.def --out $(EARLY_DIR)

early130: $(LAYOUT_DIR)/5_placed.odb
	signoff run signoff/minv130.toml --early $(LAYOUT_DIR)/5_placed.def --out $(EARLY_DIR)130

# CI stops at placement, so the scan shift and the flop loads run on the placed netlist, in a make of its
# own so that its database is the placed one too (make checks reads the routed loads). The chain list is
# the last built stage's (the clock tree stitches the chains again), so on a build past placement the
# order check fails it, as it must.
ci-flow: placed check-floorplan check-floorplan-bad check-lef-bad check-clones-bad check-fanout-bad \
  check-scan-bad check-scan-order-bad check-power-classes-bad model-boundary-bad antenna-strict-bad check-spares-bad \
  eco-metal-bad unit-slack-bad
	$(MAKE) check-scan check-fanout CHECK_NETLIST=$(LAYOUT_DIR)/5_placed.v

ci: ci-flow equivalence early early130

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/equivalence $(BUILD)/pictures

include mk/checks.mk

# every stage to the GDS, the sign-off command at both grades on the sustained and the idle workload,
# one whole run at a time, and the project's own checks
SIGNOFF_CONFIGS := minv minv130 minv_idle minv130_idle
signoff: gds timing
	status=0; for config in $(SIGNOFF_CONFIGS); do signoff run signoff/$$config.toml || status=1; done; \
	  $(MAKE) checks checks-bad || status=1; exit $$status

include mk/views.mk
include mk/eco.mk
include mk/units.mk
include mk/power.mk

# clock period of the project's own benches, 8.333 ns for the 120 MHz grade and 7.692 ns for 130 MHz;
# each period keeps its logs in a folder of its own
BENCH_PERIOD_NS ?= 8.333
bench_period_check = awk -v period='$(BENCH_PERIOD_NS)' 'BEGIN { exit !(period ~ /^[0-9]+(\.[0-9]+)?$$/ && period > 0) }' \
  || { echo "BENCH_PERIOD_NS '$(BENCH_PERIOD_NS)' is not a period in ns"; exit 1; }

include mk/read_bench.mk
include mk/gates.mk
include mk/idle_bench.mk
include mk/formal.mk
