# Revision 6.1: out-of-range exponents written as singular, by a metal-only change on release 6.0's
# routed base. The base is built from its own commit in a worktree, and its digests are checked before
# the change list is read. The frozen sources stay as they are: the change of the packer, the model and
# the bench is carried as patches that are applied to a copy.
BASE_COMMIT := 25ae91f6abf409be0fd61fba5de5abe66fde990e
BASE_TREE := build/release-6.0
BASE_LAYOUT := $(BASE_TREE)/build/flow/layout
BASE_DIGESTS := eco/release-6.0.sha256
# release 6.0 was built and signed off with eight threads, and the base is rebuilt with the same
BASE_THREADS := 8

CHANGE_DIR := build/rev61
CHANGE_SOURCES := $(CHANGE_DIR)/src
CHANGE_PATCHES := eco/minv_packer.patch eco/minv_model.patch eco/minv_tb.patch
CHANGE_LIST := eco/singular_out_of_range.changes
CHANGE_LAYOUT := $(CHANGE_DIR)/layout
CHANGE_CHECKS := $(CHANGE_DIR)/checks
CHANGE_RTL := $(addprefix $(CHANGE_SOURCES)/,$(RTL_FILES))
CHANGE_CONFIGS := minv_rev61 minv130_rev61 minv_rev61_idle minv130_rev61_idle

.PHONY: base base-signoff change-sources change-model change-synth change-layout change-paths change-checks \
  change-signoff change-patches-bad

# the copy: the frozen RTL, model and bench with every patch applied exactly, or nothing
$(eval $(call content_stamp,$(CHANGE_DIR)/sources.sha256,$(RTL_FILES) $(wildcard model/*.py sched/*.py sched/*.txt tests/cases/*.hex) \
  tb/minv_tb.sv $(CHANGE_PATCHES)))
$(CHANGE_SOURCES)/applied: $(CHANGE_DIR)/sources.sha256
	rm -rf $(CHANGE_SOURCES) && mkdir -p $(CHANGE_SOURCES)
	cp -r rtl model tb sched $(CHANGE_SOURCES)/
	mkdir -p $(CHANGE_SOURCES)/tests && cp -r tests/cases $(CHANGE_SOURCES)/tests/
	for patch in $(CHANGE_PATCHES); do \
	  patch -d $(CHANGE_SOURCES) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $$patch \
	    || { echo "$$patch does not apply to the frozen sources"; rm -rf $(CHANGE_SOURCES); exit 1; }; \
	done
	cd $(CHANGE_SOURCES) && find rtl model tb sched tests -type f | sort | xargs sha256sum > applied

change-sources: $(CHANGE_SOURCES)/applied

# the patched model's own tests, and the patch stat that the run record quotes
change-model: $(CHANGE_SOURCES)/applied
	cd $(CHANGE_SOURCES) && $(PYTHON) -m pytest -q -p no:cacheprovider model sched
	for patch in $(CHANGE_PATCHES); do git apply --stat $$patch; done

# A patch that no longer applies must stop the copy: a hunk whose context the frozen packer does
# not hold.
change-patches-bad: | $(CHANGE_DIR)
	rm -rf $(CHANGE_DIR)/patch_bad
	! $(MAKE) --no-print-directory change-sources CHANGE_DIR=$(CHANGE_DIR)/patch_bad \
	  CHANGE_PATCHES=tests/cases/eco_bad/packer_stale.patch > $(CHANGE_DIR)/patch_bad.txt 2>&1
	grep -q '^tests/cases/eco_bad/packer_stale.patch does not apply to the frozen sources$$' $(CHANGE_DIR)/patch_bad.txt
	test ! -e $(CHANGE_DIR)/patch_bad/src && echo "packer_stale.patch: refused, as it must"

$(CHANGE_DIR) $(CHANGE_DIR)/synth $(CHANGE_LAYOUT):
	mkdir -p $@

# the reference netlist of the change: the patched RTL through the project's synthesis, once
$(CHANGE_RTL): $(CHANGE_SOURCES)/applied ;
$(eval $(call content_stamp,$(CHANGE_DIR)/synth/inputs.sha256,$(CHANGE_RTL) tools/synth.tcl $(SDC_FILES)))
$(CHANGE_DIR)/synth/minv_synth.v: $(CHANGE_DIR)/synth/inputs.sha256
	$(SYNTHESIZE) $(CHANGE_DIR)/synth $(FLOW_SDC) $(CHANGE_RTL) > $(CHANGE_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(CHANGE_DIR)/synth/synth.log; exit 1; }
	grep -h 'FLOW-040' $(CHANGE_DIR)/synth/synth.log

change-synth: $(CHANGE_DIR)/synth/minv_synth.v

# Release 6.0's base from its commit, which needs a clone with history. The worktree builds it with its
# own make, and nothing of the change is read until both digests match.
$(BASE_TREE)/Makefile:
	git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release 6.0 ($(BASE_COMMIT)) is not in this clone: the base needs a clone with history"; exit 1; }
	git worktree prune
	git worktree add --force --detach $(BASE_TREE) $(BASE_COMMIT)

$(CHANGE_DIR)/base.checked: $(BASE_TREE)/Makefile $(BASE_DIGESTS) FORCE | $(CHANGE_DIR)
	$(MAKE) -C $(BASE_TREE) gds timing THREADS=$(BASE_THREADS)
	cd $(BASE_LAYOUT) && sha256sum -c $(abspath $(BASE_DIGESTS)) \
	  || { echo "the rebuilt base differs from release 6.0; the change is not applied"; rm -f $(abspath $@); exit 1; }
	for digest in $$(cut -d' ' -f1 $(BASE_DIGESTS)); do grep -q $$digest doc/integration.rst \
	  || { echo "doc/integration.rst does not give the base digest $$digest"; exit 1; }; done
	cp $(BASE_DIGESTS) $@

base: $(CHANGE_DIR)/base.checked

# release 6.0's sign-off on the rebuilt base, as that release ran it
base-signoff: $(CHANGE_DIR)/base.checked
	$(MAKE) -C $(BASE_TREE) signoff THREADS=$(BASE_THREADS)

# the change list on the checked base, with the copy's scan-chain and spare lists
$(eval $(call content_stamp,$(CHANGE_LAYOUT)/inputs.sha256,$(CHANGE_DIR)/base.checked $(CHANGE_LIST) flow/eco_metal.tcl \
  flow/parasitics.tcl $(FLOW_LIBRARY) $(SDC_FILES)))
$(CHANGE_LAYOUT)/minv.odb: $(CHANGE_LAYOUT)/inputs.sha256
	FLOW_BUILD=$(abspath $(BASE_LAYOUT)) $(call eco_session,9_eco,$(CHANGE_LIST),$(CHANGE_LAYOUT)) \
	  > $(CHANGE_LAYOUT)/eco_metal.log 2>&1 || { tail -20 $(CHANGE_LAYOUT)/eco_metal.log; exit 1; }
	grep -h '^eco:' $(CHANGE_LAYOUT)/eco_metal.log

$(CHANGE_LAYOUT)/minv.gds: $(CHANGE_LAYOUT)/minv.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(CHANGE_LAYOUT)/minv.def --out $@

change-layout: $(CHANGE_LAYOUT)/minv.gds

# changed endpoints before and after the change, at slow and fast: the functional mode of each grade on
# the base, and every mode of each grade on the change (shift has one period for both)
CHANGE_ENDPOINTS := u_datapath.u_packer.singular$$_DFF_PP0_/D \
  $(foreach bit,0 1 2 3 4 5 6 7,u_datapath.u_packer.exponent_q[$(bit)]$$_DFF_P_/D)
CHANGE_PATH_RUNS := $(foreach corner,slow fast,base_120_func_$(corner) base_130_func_$(corner) \
  $(foreach run,120_func 120_bist 120_shift 130_func 130_bist,change_$(run)_$(corner)))
CHANGE_PATH_TABLES := $(foreach run,$(CHANGE_PATH_RUNS),$(CHANGE_DIR)/paths/$(run).tsv)
path_field = $(word $(1),$(subst _, ,$(2)))
$(CHANGE_DIR)/paths/%.tsv: $(CHANGE_LAYOUT)/minv.odb flow/change_paths.tcl flow/parasitics.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	FLOW_BUILD=$(abspath $(CHANGE_DIR)/paths) FLOW_GRADE=$(call path_field,2,$*) FLOW_MODE=$(call path_field,3,$*) \
	  FLOW_CORNER=$(call path_field,4,$*) FLOW_THREADS=4 FLOW_CHANGE_ENDPOINTS='$(CHANGE_ENDPOINTS)' \
	  FLOW_CHANGE_DB=$(if $(filter base,$(call path_field,1,$*)),$(abspath $(BASE_LAYOUT))/9_eco.odb,$(abspath $(CHANGE_LAYOUT))/minv.odb) \
	  FLOW_CHANGE_OUT=$(abspath $(CHANGE_DIR)/paths/$*) $(LAYOUT) flow/change_paths.tcl > $(CHANGE_DIR)/paths/$*.log 2>&1 \
	  || { tail -20 $(CHANGE_DIR)/paths/$*.log; exit 1; }

change-paths: $(CHANGE_PATH_TABLES)
	@for run in $(CHANGE_PATH_RUNS); do echo "== $$run"; cat $(CHANGE_DIR)/paths/$$run.tsv; done

# The project's own checks on the patched layout: clock tree, stages and strict antenna reading. The flop
# loads are the clone step's (the base's placed netlist, which a metal-only change cannot alter), and every
# datapath flop of the routed netlist must drive as many loads as in the base's.
change-checks: $(CHANGE_LAYOUT)/minv.gds | $(CHANGE_DIR)
	$(MAKE) check-clocks check-stages CHECK_DB=$(CHANGE_LAYOUT)/minv.odb CHECKS_DIR=$(CHANGE_CHECKS)
	$(PYTHON) scripts/check_fanout.py --netlist $(BASE_LAYOUT)/5_placed.v --liberty $(CHECK_LIBERTY) \
	  $(foreach lef,$(CHECK_SRAM_LEF),--lef $(lef)) > $(CHANGE_CHECKS)/fanout.txt; status=$$?; \
	  cat $(CHANGE_CHECKS)/fanout.txt; test $$status -eq 0
	for side in base change; do \
	  $(PYTHON) scripts/check_fanout.py --netlist $$(test $$side = base && echo $(BASE_LAYOUT)/9_eco.v || echo $(CHANGE_LAYOUT)/minv.v) \
	    --liberty $(CHECK_LIBERTY) $(foreach lef,$(CHECK_SRAM_LEF),--lef $(lef)) > $(CHANGE_CHECKS)/fanout_final_$$side.txt; \
	  test $$? -le 1 || exit 1; \
	done
	cmp $(CHANGE_CHECKS)/fanout_final_base.txt $(CHANGE_CHECKS)/fanout_final_change.txt \
	  && echo "routed netlist: every datapath flop drives as many loads as in the base"
	mkdir -p $(CHANGE_CHECKS)/antenna_strict
	$(PYTHON) scripts/antenna_strict.py --gds $(CHANGE_LAYOUT)/minv.gds --top minv --threads $(THREADS) \
	  --out $(CHANGE_CHECKS)/antenna_strict > $(CHANGE_CHECKS)/antenna_strict.txt; status=$$?; \
	  cat $(CHANGE_CHECKS)/antenna_strict.txt; exit $$status

# the change's configurations, one whole run at a time
change-signoff: $(CHANGE_LAYOUT)/minv.gds $(CHANGE_DIR)/synth/minv_synth.v
	status=0; for config in $(CHANGE_CONFIGS); do signoff run signoff/$$config.toml || status=1; done; exit $$status

# the sign-off's slack at the changed endpoints, base against change, at each grade
BASE_SIGNOFF ?= $(BASE_TREE)/build/signoff
CHANGE_SIGNOFF ?= build/signoff
.PHONY: change-slack
change-slack:
	$(PYTHON) scripts/change_slack.py --base $(BASE_SIGNOFF)/minv --change $(CHANGE_SIGNOFF)/minv_rev61 \
	  --title "120 MHz (8.333 ns)" $(foreach endpoint,$(CHANGE_ENDPOINTS),'$(endpoint)')
	$(PYTHON) scripts/change_slack.py --base $(BASE_SIGNOFF)/minv130 --change $(CHANGE_SIGNOFF)/minv130_rev61 \
	  --title "130 MHz (7.692 ns)" $(foreach endpoint,$(CHANGE_ENDPOINTS),'$(endpoint)')

# Hand-off views of the patched layout, written as release 6.0's are (mk/views.mk) from a layout folder
# that holds the change's database under the base's stage name, the base's floorplan and clone list, and
# the change's chain list; the spare list marks the spares that the change uses.
CHANGE_VIEW_LAYOUT := $(CHANGE_DIR)/view_layout
CHANGE_VIEWS := $(CHANGE_DIR)/views
CHANGE_VIEW_SESSIONS := 120_func_slow 120_func_typ 120_func_fast 120_bist_slow 120_shift_slow 130_func_slow 130_bist_slow

$(CHANGE_VIEW_LAYOUT)/9_eco.odb: $(CHANGE_LAYOUT)/minv.gds
	rm -rf $(CHANGE_VIEW_LAYOUT) $(CHANGE_VIEWS) && mkdir -p $(CHANGE_VIEW_LAYOUT) $(CHANGE_VIEWS)
	cp $(BASE_LAYOUT)/floorplan.txt $(BASE_LAYOUT)/clones.txt $(CHANGE_VIEW_LAYOUT)/
	cp $(CHANGE_LAYOUT)/scan_chains.txt $(CHANGE_LAYOUT)/minv.gds $(CHANGE_VIEW_LAYOUT)/
	cp $(CHANGE_LAYOUT)/minv.odb $@

$(CHANGE_VIEWS)/manifest.txt: $(CHANGE_VIEW_LAYOUT)/9_eco.odb flow/views.tcl flow/clear_keepout.py $(CHANGE_LIST)
	for session in $(CHANGE_VIEW_SESSIONS); do \
	  set -- $$(echo $$session | tr _ ' '); \
	  FLOW_BUILD=$(abspath $(CHANGE_VIEW_LAYOUT)) FLOW_GRADE=$$1 FLOW_MODE=$$2 FLOW_CORNER=$$3 FLOW_VIEWS=$(abspath $(CHANGE_VIEWS)) \
	    FLOW_THREADS=$(VIEW_THREADS) $(LAYOUT) flow/views.tcl > $(CHANGE_VIEW_LAYOUT)/views_$$session.log 2>&1 \
	    || { tail -20 $(CHANGE_VIEW_LAYOUT)/views_$$session.log; exit 1; }; \
	done
	$(PYTHON) flow/clear_keepout.py --lef $(CHANGE_VIEWS)/minv.lef --floorplan $(CHANGE_VIEW_LAYOUT)/floorplan.txt
	cp $(CHANGE_VIEW_LAYOUT)/minv.gds $(CHANGE_VIEW_LAYOUT)/clones.txt $(CHANGE_VIEW_LAYOUT)/scan_chains.txt $(CHANGE_VIEWS)/
	used=$$(awk '$$1 == "use" { print $$2 }' $(CHANGE_LIST)); \
	  awk -v used="$$used" 'BEGIN { n = split(used, names, " "); for (i = 1; i <= n; i++) taken[names[i]] = 1 } \
	    /^#/ { print $$0 " use"; next } { print $$0 " " ($$1 in taken ? "used" : "free") }' \
	    $(BASE_LAYOUT)/spare_cells.txt > $(CHANGE_VIEWS)/spare_cells.txt
	test $$(grep -c ' used$$' $(CHANGE_VIEWS)/spare_cells.txt) -eq $$(grep -c '^use ' $(CHANGE_LIST))
	{ echo "commit    $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' with uncommitted changes')"; \
	  echo "base      release 6.0, commit $(BASE_COMMIT)"; \
	  sed 's/^/base      /' $(BASE_DIGESTS); \
	  echo "change    $(CHANGE_LIST) $$(sha256sum $(CHANGE_LIST) | cut -d' ' -f1)"; \
	  echo "database  $(abspath $(CHANGE_LAYOUT))/minv.odb $$(sha256sum $(CHANGE_LAYOUT)/minv.odb | cut -d' ' -f1)"; \
	  echo "written   $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "Timing models and constraints leave out the port drivers of constraints/drivers.sdc."; \
	  echo "Timing models leave the clock uncertainty at every port to the chip."; \
	  echo; \
	  printf '%-16s %-12s %-7s %-6s %s\n' file view corner mode sha256; \
	  $(subst $(VIEWS_DIR),$(CHANGE_VIEWS),$(call view_entry,minv.gds,layout,-,-)); \
	  $(subst $(VIEWS_DIR),$(CHANGE_VIEWS),$(call view_entry,minv.lef,abstract,-,-)); \
	  $(subst $(VIEWS_DIR),$(CHANGE_VIEWS),$(call view_entry,minv.v,netlist,-,-)); \
	  $(foreach mode,$(VIEW_MODES),$(subst $(VIEWS_DIR),$(CHANGE_VIEWS),$(call view_entry,minv_$(mode).sdc,constraints,-,$(mode)));) \
	  $(foreach mode,$(VIEW_GRADE_MODES),$(subst $(VIEWS_DIR),$(CHANGE_VIEWS),$(call view_entry,minv130_$(mode).sdc,constraints,-,$(mode)));) \
	  $(foreach corner,$(VIEW_CORNERS),$(subst $(VIEWS_DIR),$(CHANGE_VIEWS),$(call view_entry,minv_$(corner).lib,timing,$(corner),func)); \
	    $(subst $(VIEWS_DIR),$(CHANGE_VIEWS),$(call view_entry,minv_$(corner).spef,parasitics,$(corner),-));) \
	  $(subst $(VIEWS_DIR),$(CHANGE_VIEWS),$(call view_entry,clones.txt,clone list,-,-)); \
	  $(subst $(VIEWS_DIR),$(CHANGE_VIEWS),$(call view_entry,scan_chains.txt,scan chains,-,-)); \
	  $(subst $(VIEWS_DIR),$(CHANGE_VIEWS),$(call view_entry,spare_cells.txt,spares,-,-)); \
	} > $@.new && mv $@.new $@
	cat $@

.PHONY: change-views
change-views: $(CHANGE_VIEWS)/manifest.txt

views: change-views

# routed picture of the patched layout, with the used spares and the changed nets marked
.PHONY: change-picture
change-picture: $(CHANGE_LAYOUT)/minv.gds scripts/routed_picture.py
	$(PYTHON) scripts/routed_picture.py --gds $(CHANGE_LAYOUT)/minv.gds --floorplan $(BASE_LAYOUT)/floorplan.txt \
	  --def $(CHANGE_LAYOUT)/minv.def --change $(CHANGE_LIST) --out $(CHANGE_DIR)/pictures/minv_rev61_routed.png

# the kit's extra DRC rules on the patched GDS, in a configuration of their own (about half an hour)
.PHONY: change-drc-extra
change-drc-extra: $(CHANGE_LAYOUT)/minv.gds
	signoff run signoff/minv_rev61_drc_extra.toml --only drc --out build/signoff/minv_rev61_drc_extra
