# synthesis with each unit kept as a module, and its table of cells and area by unit
MULTIPLIERS ?= 6
UNIT_BORDERS ?= kept
SCHEDULE_WORKERS ?= 4
UNITS_DIR := $(BUILD)/units/m$(MULTIPLIERS)$(if $(filter across,$(UNIT_BORDERS)),_across)
UNITS_PACKAGE := $(BUILD)/units/m$(MULTIPLIERS)_schedule/minv_schedule_pkg.sv
UNITS_RTL := $(UNITS_PACKAGE) $(filter-out rtl/minv_schedule_pkg.sv,$(RTL_FILES))

.PHONY: synth-units synth-units-bad

$(UNITS_DIR) $(dir $(UNITS_PACKAGE)):
	mkdir -p $@

# The schedule for this count goes into the build folder, never over the committed package. The
# solver's answer depends on its number of workers, so that number is fixed here.
$(UNITS_PACKAGE): sched/minv_sched.py model/minv_graph.py | $(dir $(UNITS_PACKAGE))
	$(PYTHON) sched/minv_sched.py --multipliers $(MULTIPLIERS) --out $@ --report $(@D)/schedule.txt \
	  --workers $(SCHEDULE_WORKERS) > $(@D)/schedule.log 2>&1 || { tail -20 $(@D)/schedule.log; exit 1; }

$(UNITS_DIR)/kept_modules.txt: FORCE $(UNITS_RTL) scripts/unit_breakdown.py | $(UNITS_DIR)
	@$(PYTHON) scripts/unit_breakdown.py modules $(if $(filter across,$(UNIT_BORDERS)),--across) $(UNITS_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

UNITS_INPUTS := $(UNITS_RTL) $(UNITS_DIR)/kept_modules.txt tools/synth_units.tcl $(SDC_FILES)
$(eval $(call content_stamp,$(UNITS_DIR)/inputs.sha256,$(UNITS_INPUTS)))
$(UNITS_DIR)/unit_cells.txt: $(UNITS_DIR)/inputs.sha256
	$(SYNTHESIZE_UNITS) $(UNITS_DIR) $(FLOW_SDC) $(UNIT_BORDERS) $(UNITS_DIR)/kept_modules.txt $(UNITS_RTL) \
	  > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }

$(UNITS_DIR)/breakdown.txt: $(UNITS_DIR)/unit_cells.txt scripts/unit_breakdown.py
	$(PYTHON) scripts/unit_breakdown.py table $< > $@

synth-units: $(UNITS_DIR)/breakdown.txt
	@cat $<

# a report cut short, a missing one and one with a module that no unit names must each fail
# with the script's own message, not a crash
UNITS_BAD := $(UNITS_DIR)/bad
synth-units-bad: $(UNITS_DIR)/unit_cells.txt
	mkdir -p $(UNITS_BAD)
	head -n 60 $< > $(UNITS_BAD)/cut_cells.txt
	rm -f $(UNITS_BAD)/missing_cells.txt
	sed 's/minv_status/minv_status_spare/g' $< > $(UNITS_BAD)/unknown_cells.txt
	for case in cut missing unknown; do \
	  status=0; $(PYTHON) scripts/unit_breakdown.py table $(UNITS_BAD)/$${case}_cells.txt \
	    > $(UNITS_BAD)/$$case.out 2> $(UNITS_BAD)/$$case.err || status=$$?; \
	  cat $(UNITS_BAD)/$$case.err; \
	  test $$status -eq 1 && grep -q '^unit_breakdown: ' $(UNITS_BAD)/$$case.err || exit 1; \
	done
	@echo "synth-units-bad: the cut, missing and unknown reports fail, as they must"
