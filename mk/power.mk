# power by class from a sign-off run's per-instance report
SIGNOFF_OUT ?= build/signoff/minv
POWER_DIR = $(SIGNOFF_OUT)/power
POWER_NETLIST ?= $(LAYOUT_DIR)/9_eco.v
POWER_CLONES ?= $(LAYOUT_DIR)/clones.txt
POWER_BAD := tests/cases/power_bad

.PHONY: power-classes check-power-classes-bad

power-classes: $(POWER_DIR)/classes.txt
	@awk 'NF == 0 { blank++ } blank < 2' $<

$(POWER_DIR)/classes.txt $(POWER_DIR)/classes.rst $(POWER_DIR)/classes.tsv &: $(POWER_DIR)/instances.tsv \
  $(SIGNOFF_OUT)/report.json $(POWER_NETLIST) $(POWER_CLONES) scripts/power_classes.py
	$(PYTHON) scripts/power_classes.py --instances $(POWER_DIR)/instances.tsv --netlist $(POWER_NETLIST) \
	  --clones $(POWER_CLONES) --report $(SIGNOFF_OUT)/report.json --rst $(POWER_DIR)/classes.rst \
	  --tsv $(POWER_DIR)/classes.tsv > $(POWER_DIR)/classes.txt

# a cut of the release 2.0 report in which line 12 ends early and line 40 has a switching power of NaN
check-power-classes-bad: | $(CHECKS_DIR)
	$(PYTHON) scripts/power_classes.py --instances $(POWER_BAD)/instances.tsv --netlist $(POWER_BAD)/minv.v \
	  --clones $(POWER_BAD)/clones.txt > $(CHECKS_DIR)/power_bad.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/power_bad.txt; \
	  test $$status -eq 1 && grep -q 'instances.tsv: line 12: 3 fields, 6 expected$$' $(CHECKS_DIR)/power_bad.txt && \
	  grep -q "instances.tsv: line 40: switching_w 'NaN' is not a number$$" $(CHECKS_DIR)/power_bad.txt && \
	  echo "power_bad: fails on both lines, as it must"

# Power on the read-port bench's idle run at both clocks, and on its run with a new equalizer address in
# every cycle, each in a folder of its own, with their tables by class. The idle configurations also run
# bench and placement, whose figures the locked goals hold.
POWER_MODES_DIR := build/signoff/power_modes
.PHONY: power-modes
power-modes:
	signoff run signoff/minv_idle.toml --only bench,placement,power,goals --out $(POWER_MODES_DIR)/idle
	$(MAKE) power-classes SIGNOFF_OUT=$(POWER_MODES_DIR)/idle
	signoff run signoff/minv130_idle.toml --only bench,placement,power,goals --out $(POWER_MODES_DIR)/idle130
	$(MAKE) power-classes SIGNOFF_OUT=$(POWER_MODES_DIR)/idle130
	signoff run signoff/minv_power_modes.toml --only power -D run=every_cycle -D window=every \
	  --out $(POWER_MODES_DIR)/every_cycle
	$(MAKE) power-classes SIGNOFF_OUT=$(POWER_MODES_DIR)/every_cycle

# clock gates by place: registers behind each, the tree between, and how far they lie from the gate
GATE_STAGE ?= 9_eco
.PHONY: gate-placement
gate-placement: $(LAYOUT_DIR)/$(GATE_STAGE).odb | $(CHECKS_DIR)
	FLOW_STAGE=$(GATE_STAGE) FLOW_REPORT=$(abspath $(CHECKS_DIR))/gate_placement.txt $(LAYOUT) flow/gate_placement.tcl \
	  > $(CHECKS_DIR)/gate_placement.log 2>&1 || { tail -20 $(CHECKS_DIR)/gate_placement.log; exit 1; }
	cat $(CHECKS_DIR)/gate_placement.txt
