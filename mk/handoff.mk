# ------------------------------------------------------------------
# handoff.mk : hand-off views of both levels and their check
# ------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_LEVELS  := hpd_part hpd_top

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

.PHONY: handoff handoff-check

# Every view must be there and hold something, whatever make believes
handoff: $(HANDOFF_VIEWS)
	@status=0; \
	  for file in $^; do \
	    [ -s "$$file" ] || { echo "handoff: $$file is missing or empty"; status=1; }; \
	  done; \
	  [ $$status -eq 0 ] && echo "handoff: $(words $^) views in $(HANDOFF_DIR)"; \
	  exit $$status

# ------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------

# The routed database and the partition's views are prerequisites as
# files, as for sign-off. Each stamp holds the hand-off scripts and
# constraints, so that a change there remakes the views and a fresh
# checkout does not.
define handoff_rules

$(HANDOFF_DIR)/$(1)/handoff.sha: FORCE
	$$(call stamp,$(1),flow/handoff_abstract.tcl flow/abstract_antenna.py flow/handoff_spef.tcl flow/handoff_sdc.tcl \
	  flow/handoff_view.tcl flow/parasitics.tcl flow/timing.tcl constraints/hpd_top_view.sdc \
	  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $$(call sdc_files,$(1)),$$(call late_env,$(1)))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/handoff.sha $(BUILD)/$(1)/final.odb
	cp $(BUILD)/$(1)/final.gds $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/$(1)/handoff.sha $(BUILD)/$(1)/final.odb
	cp $(BUILD)/$(1)/final.v $$@

# The abstract's inputs carry the gate area behind them, for the antenna
# repair of the level above
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/handoff.sha $(BUILD)/$(1)/final.odb
	$$(call run,$(1),handoff_lef,env STAGE_IN=$(BUILD)/$(1)/final.odb LEF_OUT=$$(@D)/$(1)_abstract.lef \
	  $(OPENROAD) flow/handoff_abstract.tcl)
	$$(call run,$(1),handoff_lef_antenna,env STAGE_IN=$(BUILD)/$(1)/final.odb LEF_IN=$$(@D)/$(1)_abstract.lef \
	  LEF_OUT=$$@ openroad -python -exit flow/abstract_antenna.py)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef: $(HANDOFF_DIR)/$(1)/handoff.sha $(BUILD)/$(1)/final.odb
	$$(call run,$(1),handoff_spef_$(corner),env CORNERS=$(corner) SPEF_IN=$(BUILD)/$(1)/final.spef \
	  SPEF_OUT=$$@ $(OPENROAD) flow/handoff_spef.tcl)
)

# All three corners are loaded while the constraints are read
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc: $(HANDOFF_DIR)/$(1)/handoff.sha $(BUILD)/$(1)/final.odb $$($(1)_VIEWS)
	$$(call run,$(1),handoff_sdc_$(mode),env $$(call late_env,$(1)) CORNERS="$(HANDOFF_CORNERS)" \
	  SDC=constraints/$(1)_$(mode).sdc STAGE_IN=$(BUILD)/$(1)/final.odb SDC_OUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/handoff_sdc.tcl)
)

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

# The partition's views are those the top was built and signed off on.
$(foreach corner,$(HANDOFF_CORNERS),$(eval \
$(HANDOFF_DIR)/hpd_part/hpd_part_$(corner).lib: $(HANDOFF_DIR)/hpd_part/handoff.sha $(PART_VIEWS) ; \
	cp $(PART_DIR)/hpd_part_$(corner).lib $$@))

# The top's, one corner a session, on the partition's view of that corner
# and the top's own parasitics of that corner
handoff_view_env = $(call late_env,hpd_top) CORNERS=$(1) SDC=constraints/hpd_top_view.sdc \
                   STAGE_IN=$(TOP_DIR)/final.odb SPEF=$(HANDOFF_DIR)/hpd_top/hpd_top_$(1).spef \
                   VIEW=$(HANDOFF_DIR)/hpd_top/hpd_top_$(1).lib

$(foreach corner,$(HANDOFF_CORNERS),$(eval \
$(HANDOFF_DIR)/hpd_top/hpd_top_$(corner).lib: $(HANDOFF_DIR)/hpd_top/handoff.sha $(TOP_DIR)/final.odb \
  $(PART_VIEWS) $(HANDOFF_DIR)/hpd_top/hpd_top_$(corner).spef ; \
	$$(call run,hpd_top,handoff_view_$(corner),env $$(call handoff_view_env,$(corner)) \
	  $(OPENROAD) -threads $(THREADS) flow/handoff_view.tcl)))

# ------------------------------------------------------------------
# The top's Liberty views against its routed netlist
# ------------------------------------------------------------------

# Both sides read the sign-off run's parasitics, and the comparison
# includes that run's own output slacks.
HANDOFF_CHECK_THREADS ?= 2

handoff-check: $(call handoff_views,hpd_top)
	env $(call late_env,hpd_top) python3 scripts/handoff_check.py --views $(HANDOFF_DIR)/hpd_top \
	  --stage-in $(TOP_DIR)/final.odb --parasitics $(SIGNOFF_DIR)/hpd_top/parasitics \
	  --signoff-timing $(SIGNOFF_DIR)/hpd_top/timing/func --corners slow fast \
	  --work $(HANDOFF_DIR)/check --threads $(HANDOFF_CHECK_THREADS)
