# metal-only change on the routed base: the stage writes the database, DEF, netlist, parasitics for
# each corner and the chain list, and the GDS is merged from its DEF
ECO_CHANGES ?= eco/exercise.changes
ECO_BASE ?= 9_eco
ECO_DIR := $(BUILD)/eco_metal

.PHONY: eco-metal eco-metal-bad signoff-eco

$(ECO_DIR):
	mkdir -p $@

# $(1) base stage, $(2) change list, $(3) output folder
eco_session = FLOW_ECO_BASE=$(1) FLOW_ECO_CHANGES=$(abspath $(2)) FLOW_ECO_OUT=$(abspath $(3)) $(LAYOUT) flow/eco_metal.tcl

$(eval $(call content_stamp,$(ECO_DIR)/inputs.sha256,$(LAYOUT_DIR)/$(ECO_BASE).odb $(ECO_CHANGES) flow/eco_metal.tcl \
  flow/parasitics.tcl $(FLOW_LIBRARY) $(SDC_FILES)))
$(ECO_DIR)/minv.odb: $(ECO_DIR)/inputs.sha256
	$(call eco_session,$(ECO_BASE),$(ECO_CHANGES),$(ECO_DIR)) > $(ECO_DIR)/eco_metal.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco_metal.log; exit 1; }
	grep -h '^eco:' $(ECO_DIR)/eco_metal.log

$(ECO_DIR)/minv.gds: $(ECO_DIR)/minv.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(ECO_DIR)/minv.def --out $@

eco-metal: $(ECO_DIR)/minv.gds

# the exercise judged whole at both grades against the base, one run at a time
signoff-eco: eco-metal
	status=0; for config in minv130_eco minv_eco; do signoff run signoff/$$config.toml || status=1; done; exit $$status

# Each bad list must be refused with its message, before anything is routed or written. The lists
# name only what every placed build holds, so the target runs on the placed database.
# $(1) case, $(2) and $(3) lines that the refusal must print
eco_refusal = rm -rf $(CHECKS_DIR)/eco_bad_$(1) && mkdir -p $(CHECKS_DIR)/eco_bad_$(1) && \
  { $(call eco_session,5_placed,tests/cases/eco_bad/$(1).changes,$(CHECKS_DIR)/eco_bad_$(1)) \
    > $(CHECKS_DIR)/eco_bad_$(1).txt 2>&1; status=$$?; grep '^eco: refused' $(CHECKS_DIR)/eco_bad_$(1).txt; \
    test $$status -ne 0 && grep -q '$(2)' $(CHECKS_DIR)/eco_bad_$(1).txt && grep -q '$(or $(3),$(2))' $(CHECKS_DIR)/eco_bad_$(1).txt && \
    ! grep -q '^eco: .* nets held' $(CHECKS_DIR)/eco_bad_$(1).txt && test -z "$$(ls -A $(CHECKS_DIR)/eco_bad_$(1))" && \
    echo "eco_bad/$(1): refused, as it must"; }

eco_singular = u_datapath.u_packer.singular$$_DFF_PP0_
eco-metal-bad: $(LAYOUT_DIR)/5_placed.odb flow/eco_metal.tcl | $(CHECKS_DIR)
	$(call eco_refusal,not_spare,: $(eco_singular) is not a spare cell (spare_\*)$(comma) so it cannot take new logic$$,: $(eco_singular) is not a spare cell (spare_\*)$(comma) so its output Q cannot drive new logic$$)
	$(call eco_refusal,moves_cell,: .place spare_m00_inv0 at 400.32 260.82. would move a cell; a metal-only change moves none$$)
	$(call eco_refusal,no_pin,: spare_m00_inv0 (sg13g2_inv_2) has no pin Z$$,: no instance spare_m99x_inv0 in 5_placed$$)
	$(call eco_refusal,wrong_net,: spare_m00_inv0/A is on spare_m00_tie0_net$(comma) not on spare_m00_tie3_net$$)
	$(call eco_refusal,moves_scd,: spare_m00_flop0/SCD would leave its chain; a used spare flip-flop keeps its chain)
