# ------------------------------------------------------------------
# ci.mk : checks that run on every landing
# ------------------------------------------------------------------

CI_DIR         := $(BUILD)/ci
CI_CORES       ?= 4
FUNCTION_CORES ?= 8
PART_PLACED    := $(PART_DIR)/place_global.odb
TOP_SYNTH      := $(TOP_DIR)/synth.v
SIGNOFF_RUN    := signoff run -j $(CI_CORES)
FLOORPLAN      := openroad -python -exit scripts/check_floorplan.py

.PHONY: ci ci-model ci-function ci-early ci-floorplan ci-antenna

ci: ci-model ci-function ci-flow ci-early ci-floorplan ci-antenna ci-handoff

# ------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------

# pytest exits with 5 when it collects nothing, which is a failure here
ci-model:
	@status=0; python3 -m pytest -q model || status=$$?; \
	  if [ $$status -eq 5 ]; then echo "ci-model: pytest found no test in model/"; exit 1; fi; \
	  exit $$status

# ------------------------------------------------------------------
# Design description and testbench on the RTL
# ------------------------------------------------------------------

# Mutants repeat every bench run many times, so they get more cores
FUNCTION_RUN := signoff run -j $(FUNCTION_CORES)

ci-function:
	$(FUNCTION_RUN) signoff/hpd_part.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/hpd_part_function
	$(FUNCTION_RUN) signoff/hpd_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/hpd_top_function

# ------------------------------------------------------------------
# Constraints: placed partition, synthesized top
# ------------------------------------------------------------------

# The top's synthesis reads the partition's timing view, which the flow
# writes for the slow corner alone, so every corner takes that view. The
# abstract is the placed partition's, without the routed gate areas.
PART_VIEW   := $(PART_DIR)/hpd_part_place.lib
PLACE_VIEWS := $(foreach corner,slow typical fast,-D part_lib_$(corner)=$(PART_VIEW)) \
               -D part_lef=$(PART_DIR)/hpd_part_place.lef

ci-early: $(PART_PLACED) $(ABSTRACT) $(TOP_SYNTH)
	$(SIGNOFF_RUN) signoff/hpd_part.toml --early $(PART_PLACED) --out $(CI_DIR)/hpd_part_early
	$(SIGNOFF_RUN) signoff/hpd_top.toml --early $(TOP_SYNTH) $(PLACE_VIEWS) --out $(CI_DIR)/hpd_top_early

# ------------------------------------------------------------------
# Floorplan and scan of the placed partition
# ------------------------------------------------------------------

# Each bad input must be rejected, and for the reason it was made for
define reject
	@if $(1) > $(2) 2>&1; then cat $(2); echo "$@: $(3) passed"; exit 1; fi
	@grep -q -- "$(4)" $(2) || { cat $(2); echo "$@: $(3) failed without '$(4)'"; exit 1; }
	@echo "$@: $(3) rejected as expected"
endef

BAD_SETTINGS := tests/cases/floorplan_bad_settings.mk
BAD_DB       := $(CI_DIR)/floorplan_bad.odb

# The partition's settings as the flow evaluates them
PART_SETTINGS := $(CI_DIR)/hpd_part_settings.mk

PART_STITCHED := $(PART_DIR)/place.odb

ci-floorplan: $(PART_PLACED) $(PART_STITCHED)
	@mkdir -p $(CI_DIR)
	@printf 'MACRO_HALO        := %s\nMAX_ROUTING_LAYER := %s\n' '$(hpd_part_HALO)' '$(hpd_part_TOP_LAYER)' \
	  > $(PART_SETTINGS)
	$(FLOORPLAN) $(PART_PLACED) --settings $(PART_SETTINGS)
	$(FLOORPLAN) $(PART_STITCHED) --settings $(PART_SETTINGS)
	$(call reject,$(FLOORPLAN) $(PART_PLACED) --settings $(BAD_SETTINGS),$(CI_DIR)/bad_settings.log,bad settings,FAIL  top layer)
	env STAGE_IN=$(PART_PLACED) STAGE_OUT=$(BAD_DB) $(OPENROAD) tests/cases/floorplan_bad_macro.tcl
	$(call reject,$(FLOORPLAN) $(BAD_DB) --settings $(PART_SETTINGS),$(CI_DIR)/bad_macro.log,flipped macro,FAIL  orientation)

# ------------------------------------------------------------------
# Strict antenna deck on a drawn bad layout
# ------------------------------------------------------------------

# The late-diode gate passes the kit's own deck, so only the strict
# form can reject it.
ANTENNA_CASE := $(CI_DIR)/antenna_gates.gds
ANTENNA_RUN  := python3 scripts/antenna_strict.py $(ANTENNA_CASE) --top antenna_case --threads 1

ci-antenna:
	@mkdir -p $(CI_DIR)
	$(KLAYOUT) -b -r tests/cases/antenna_gates.py -rd output=$(abspath $(ANTENNA_CASE))
	$(call reject,$(ANTENNA_RUN) --work $(CI_DIR)/antenna_bare,$(CI_DIR)/antenna_bare.log,gate without diode,Ant.b_Metal2 *antenna_bare)
	$(call reject,$(ANTENNA_RUN) --work $(CI_DIR)/antenna_late,$(CI_DIR)/antenna_late.log,gate with its diode on Metal2,Ant.b_Metal1 *antenna_late_diode)

# ------------------------------------------------------------------
# Test control arcs of a small top view
# ------------------------------------------------------------------

# A view written with scan_en and test_mode free must pass, and one
# written under a setup false path from them must be rejected.
CONTROLS_CASE := $(CI_DIR)/handoff_controls
ARCS_CHECK    := python3 scripts/handoff_check.py --arcs-only

.PHONY: ci-handoff

ci-handoff:
	@rm -rf $(CONTROLS_CASE)
	@mkdir -p $(CONTROLS_CASE)
	@for case in free false_path; do \
	  for corner in slow typical fast; do \
	    log=$(CONTROLS_CASE)/view_$${case}_$$corner.log; \
	    env CASE=$$case CORNER=$$corner VIEW_DIR=$(CONTROLS_CASE)/$$case \
	      sta -no_init -no_splash -exit tests/cases/handoff_controls.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	  done; \
	done
	$(ARCS_CHECK) --views $(CONTROLS_CASE)/free --work $(CONTROLS_CASE)/free_check
	$(call reject,$(ARCS_CHECK) --views $(CONTROLS_CASE)/false_path --work $(CONTROLS_CASE)/false_path_check,$(CONTROLS_CASE)/false_path.log,view under a setup false path,scan_en has no setup arc)
