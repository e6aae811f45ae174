# hand-off views: layout, abstract, netlist, constraints of every mode, Liberty and parasitics for
# each corner, and the clone, scan-chain and spare lists, in one folder with a manifest
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func bist shift
VIEW_THREADS := 4
VIEW_DB := $(LAYOUT_DIR)/9_eco.odb
VIEW_INPUTS := $(VIEW_DB) flow/views.tcl flow/parasitics.tcl $(FLOW_LIBRARY) $(SDC_FILES)
VIEW_GRADE_MODES := func bist
VIEW_FILES := minv.gds minv.lef minv.v $(foreach mode,$(VIEW_MODES),minv_$(mode).sdc) \
  $(foreach mode,$(VIEW_GRADE_MODES),minv130_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),minv_$(corner).lib minv_$(corner).spef) clones.txt scan_chains.txt \
  spare_cells.txt

.PHONY: views unit-slack unit-slack-bad check-lef check-lef-bad scan-enable-slack model-boundary model-boundary-bad

$(VIEWS_DIR):
	mkdir -p $@

# one mode at one corner a session: $(1) mode, $(2) corner, $(3) speed grade (120 unless given)
view_session = FLOW_MODE=$(1) FLOW_CORNER=$(2) FLOW_GRADE=$(or $(3),120) FLOW_VIEWS=$(abspath $(VIEWS_DIR)) \
  FLOW_THREADS=$(VIEW_THREADS) $(LAYOUT) flow/views.tcl > $(LAYOUT_DIR)/views_$(or $(3),120)_$(1)_$(2).log 2>&1 \
  || { tail -20 $(LAYOUT_DIR)/views_$(or $(3),120)_$(1)_$(2).log; exit 1; }

# the functional mode gives the timing models, parasitics and routed boundary, and its slow session also
# writes the abstract, whose keep-out is then cleared, the netlist and the functional constraints
$(VIEWS_DIR)/minv_slow.lib $(VIEWS_DIR)/minv_slow.spef $(LAYOUT_DIR)/views_boundary_slow.tsv $(VIEWS_DIR)/minv.lef \
  $(VIEWS_DIR)/minv.v $(VIEWS_DIR)/minv_func.sdc &: $(VIEW_INPUTS) flow/clear_keepout.py | $(VIEWS_DIR)
	$(call view_session,func,slow)
	$(PYTHON) flow/clear_keepout.py --lef $(VIEWS_DIR)/minv.lef --floorplan $(LAYOUT_DIR)/floorplan.txt

$(VIEWS_DIR)/minv_%.lib $(VIEWS_DIR)/minv_%.spef $(LAYOUT_DIR)/views_boundary_%.tsv: $(VIEW_INPUTS) | $(VIEWS_DIR)
	$(call view_session,func,$*)

$(VIEWS_DIR)/minv_bist.sdc $(VIEWS_DIR)/minv_shift.sdc: $(VIEWS_DIR)/minv_%.sdc: $(VIEW_INPUTS) | $(VIEWS_DIR)
	$(call view_session,$*,slow)

$(VIEWS_DIR)/minv130_func.sdc $(VIEWS_DIR)/minv130_bist.sdc: $(VIEWS_DIR)/minv130_%.sdc: $(VIEW_INPUTS) | $(VIEWS_DIR)
	$(call view_session,$*,slow,130)

$(VIEWS_DIR)/minv.gds: $(LAYOUT_DIR)/minv.gds | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/clones.txt $(VIEWS_DIR)/scan_chains.txt $(VIEWS_DIR)/spare_cells.txt: $(VIEWS_DIR)/%: $(VIEW_DB) | $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/$* $@

# manifest: $(1) file, $(2) view, $(3) corner, $(4) mode
view_entry = printf '%-16s %-12s %-7s %-6s %s\n' '$(1)' '$(2)' '$(3)' '$(4)' $$(sha256sum $(VIEWS_DIR)/$(1) | cut -d' ' -f1)
$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	{ echo "commit    $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' with uncommitted changes')"; \
	  echo "database  $(abspath $(VIEW_DB)) $$(sha256sum $(VIEW_DB) | cut -d' ' -f1)"; \
	  echo "written   $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "Timing models and constraints leave out the port drivers of constraints/drivers.sdc."; \
	  echo "Timing models leave the clock uncertainty at every port to the chip."; \
	  echo; \
	  printf '%-16s %-12s %-7s %-6s %s\n' file view corner mode sha256; \
	  $(call view_entry,minv.gds,layout,-,-); \
	  $(call view_entry,minv.lef,abstract,-,-); \
	  $(call view_entry,minv.v,netlist,-,-); \
	  $(foreach mode,$(VIEW_MODES),$(call view_entry,minv_$(mode).sdc,constraints,-,$(mode));) \
	  $(foreach mode,$(VIEW_GRADE_MODES),$(call view_entry,minv130_$(mode).sdc,constraints,-,$(mode));) \
	  $(foreach corner,$(VIEW_CORNERS),$(call view_entry,minv_$(corner).lib,timing,$(corner),func); \
	    $(call view_entry,minv_$(corner).spef,parasitics,$(corner),-);) \
	  $(call view_entry,clones.txt,clone list,-,-); \
	  $(call view_entry,scan_chains.txt,scan chains,-,-); \
	  $(call view_entry,spare_cells.txt,spares,-,-); \
	} > $@.new && mv $@.new $@
	cat $@

views: $(VIEWS_DIR)/manifest.txt

# the written abstract against the keep-out, obstruction, pin and supply rules
check-lef: $(VIEWS_DIR)/minv.lef | $(CHECKS_DIR)
	$(PYTHON) scripts/check_lef.py --lef $(VIEWS_DIR)/minv.lef --floorplan $(LAYOUT_DIR)/floorplan.txt \
	  $(call report_to,lef)

# a Metal3 obstruction in the keep-out, an open strip on Metal4, a pin on the wrong edge and one on the
# wrong layer, no VSS, and a TopMetal2 obstruction
check-lef-bad: | $(CHECKS_DIR)
	$(PYTHON) scripts/check_lef.py --lef tests/cases/lef_bad/minv.lef --floorplan tests/cases/lef_bad/floorplan.txt \
	  $(call expect_failure,lef_bad,^FAIL 5 of 6 checks: keep-out$(comma) obstructions$(comma) pins$(comma) supply pins$(comma) top metal$$)

# worst setup and hold from scan_en in shift, on a sign-off run's parasitics
SIGNOFF_OUT ?= build/signoff/minv
scan-enable-slack: $(LAYOUT_DIR)/9_eco.odb | $(CHECKS_DIR)
	for corner in slow fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef) || exit 1; \
	  FLOW_CORNER=$$corner FLOW_SPEF=$(abspath $$spef) FLOW_REPORT=$(abspath $(CHECKS_DIR))/scan_enable_$$corner.txt \
	    $(LAYOUT) flow/scan_enable.tcl > $(CHECKS_DIR)/scan_enable_$$corner.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan_enable_$$corner.log; exit 1; }; \
	  cat $(CHECKS_DIR)/scan_enable_$$corner.txt; \
	done

# each timing model as a chip reads it, held to the routed boundary less the clock uncertainty that its
# views session wrote; every corner is read before the target fails. $(1) model, $(2) routed, $(3) report
model_boundary = rm -f $(CHECKS_DIR)/$(3).txt; FLOW_MODEL=$(abspath $(1)) FLOW_ROUTED=$(abspath $(2)) FLOW_REPORT=$(abspath $(CHECKS_DIR))/$(3) \
  $(LAYOUT) flow/model_boundary.tcl > $(CHECKS_DIR)/$(3).log 2>&1; status=$$?; \
  echo "== $(3)"; cat $(CHECKS_DIR)/$(3).txt || { tail -20 $(CHECKS_DIR)/$(3).log; status=2; }

model-boundary: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/minv_$(corner).lib $(LAYOUT_DIR)/views_boundary_$(corner).tsv) \
  flow/model_boundary.tcl | $(CHECKS_DIR)
	failed=0; \
	$(foreach corner,$(VIEW_CORNERS),$(call model_boundary,$(VIEWS_DIR)/minv_$(corner).lib,$(LAYOUT_DIR)/views_boundary_$(corner).tsv,model_boundary_$(corner)); \
	  test $$status -eq 0 || failed=1;) \
	exit $$failed

# a cut of the slow model in which s_axis_tdata[1]'s setup arc carries the 0.25 ns setup uncertainty and
# s_axis_tvalid's hold arc the 0.05 ns hold uncertainty (tests/cases/model_boundary_bad/cut_case.py)
model-boundary-bad: flow/model_boundary.tcl | $(CHECKS_DIR)
	$(call model_boundary,tests/cases/model_boundary_bad/minv_slow.lib,tests/cases/model_boundary_bad/views_boundary_slow.tsv,model_boundary_bad); \
	test $$status -eq 1 && grep -q '^FAIL model boundary of .*: 4 of 36 checks beyond 0.010 ns or missing$$' \
	  $(CHECKS_DIR)/model_boundary_bad.txt && echo "model_boundary_bad: fails, as it must"

# worst setup slack of each unit at both grades, from the sign-off folders of minv130 and minv, for the
# integration notes
UNIT_SLACK_130 ?= build/signoff/minv130
UNIT_SLACK_120 ?= build/signoff/minv
unit-slack: scripts/unit_slack.py
	$(PYTHON) scripts/unit_slack.py --slow-grade $(UNIT_SLACK_130) --fast-grade $(UNIT_SLACK_120) \
	  --title "Worst setup slack by unit, slow corner, func and bist" > $(BUILD)/unit_slack.rst
	cat $(BUILD)/unit_slack.rst

# an endpoint of no known unit must stop the table
unit-slack-bad: scripts/unit_slack.py | $(BUILD)
	status=0; $(PYTHON) scripts/unit_slack.py --slow-grade tests/cases/unit_slack_bad \
	  --fast-grade tests/cases/unit_slack_bad --title bad > $(BUILD)/unit_slack_bad.txt 2>&1 || status=$$?; \
	  cat $(BUILD)/unit_slack_bad.txt; test $$status -eq 1 && \
	  grep -q '^unit_slack: .*bist/slow_1p08V_125C/sta.tsv line 2: endpoint u_equalizer.tap\[3\]$$_DFF_P_/D is in no unit$$' \
	    $(BUILD)/unit_slack_bad.txt && echo "unit_slack_bad: an endpoint of no unit stops the table, as it must"
