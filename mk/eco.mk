# ------------------------------------------------------------------
# eco.mk : functional ECO 1 on the released top
# ------------------------------------------------------------------

ECO1        := hpd_top_eco1
ECO1_DIR    := $(BUILD)/$(ECO1)
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_PATCH  := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/applied

# ------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ------------------------------------------------------------------

# The released rtl/ and tb/ stay as they are, so that make still builds
# release 1.1. The patches apply to a copy.
$(ECO1_DIR)/src.sha: FORCE
	$(call stamp,$(ECO1),$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(ECO1_PATCH),)

$(ECO1_SRC)/applied: $(ECO1_DIR)/src.sha
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCH); do \
	  patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	  echo "[$(ECO1)] applied $$patch"; \
	done
	@touch $@

# ------------------------------------------------------------------
# Stages on the released top
# ------------------------------------------------------------------

# Every stage runs in the ECO's own folder with the top's settings, on
# the routed top that make final-top writes. No stage of the released
# flow runs again.
eco1_env      = $(call late_env,hpd_top) LEVEL_DIR=$(ECO1_DIR)
ECO1_RTL      = $(patsubst %,$(ECO1_SRC)/%,$(RTL_FILES))
ECO1_START    := $(TOP_DIR)/final.odb

.PHONY: synth-eco1 diff-eco1 patch-eco1 route-eco1 final-eco1

synth-eco1: $(ECO1_DIR)/synth.v
diff-eco1:  $(ECO1_DIR)/changed_registers.txt
patch-eco1: $(ECO1_DIR)/patch.odb
route-eco1: $(ECO1_DIR)/eco.odb
final-eco1: $(ECO1_DIR)/final.odb

# The patched copy is made before the stamp reads it
$(ECO1_DIR)/synth.sha: $(ECO1_SRC)/applied FORCE
	$(call stamp,$(ECO1),flow/synth.tcl $(ECO1_RTL) $(CELL_LIB_SLOW),$(call level_env,hpd_top) $(TOOLS))

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.sha
	$(call run,$(ECO1),synth,env $(eco1_env) RTL_FILES="$(ECO1_RTL)" $(YOSYS) -c flow/synth.tcl)
	@cp $(@D)/synth_stat.rpt $(@D)/reports/synth.rpt

$(ECO1_DIR)/diff.sha: $(ECO1_DIR)/synth.sha $(TOP_DIR)/synth.sha FORCE
	$(call stamp,$(ECO1),$(ECO1_DIR)/synth.sha $(TOP_DIR)/synth.sha flow/eco_diff.tcl,)

$(ECO1_DIR)/changed_registers.txt: $(ECO1_DIR)/diff.sha $(ECO1_DIR)/synth.v $(TOP_DIR)/synth.v
	$(call run,$(ECO1),diff,env ECO_DIR=$(ECO1_DIR) START_NETLIST=$(TOP_DIR)/synth.v \
	  ECO_NETLIST=$(ECO1_DIR)/synth.v $(YOSYS) -c flow/eco_diff.tcl)
	@cp $(@D)/equiv_status.rpt $(@D)/reports/

$(ECO1_DIR)/patch.sha: $(ECO1_DIR)/diff.sha $(TOP_DIR)/final.sha FORCE
	$(call stamp,$(ECO1),$(ECO1_DIR)/diff.sha $(TOP_DIR)/final.sha flow/eco_patch.py,)

$(ECO1_DIR)/patch.odb: $(ECO1_DIR)/patch.sha $(ECO1_DIR)/changed_registers.txt $(ECO1_START)
	$(call run,$(ECO1),patch,env ECO_DIR=$(ECO1_DIR) STAGE_IN=$(ECO1_START) STAGE_OUT=$@ \
	  openroad -python -exit flow/eco_patch.py)
	@cp $(@D)/eco_patch.rpt $(@D)/reports/

$(ECO1_DIR)/route.sha: $(ECO1_DIR)/patch.sha FORCE
	$(call stamp,$(ECO1),$< flow/eco_route.tcl flow/parasitics.tcl flow/extract.tcl constraints/hpd_top_shift.sdc,$(eco1_env))

$(ECO1_DIR)/eco.odb: $(ECO1_DIR)/route.sha $(ECO1_DIR)/patch.odb $(PART_VIEWS)
	$(call run,$(ECO1),route,env $(eco1_env) START_DB=$(ECO1_START) STAGE_IN=$(ECO1_DIR)/patch.odb \
	  STAGE_OUT=$@ $(OPENROAD) -threads $(THREADS) flow/eco_route.tcl)

$(ECO1_DIR)/final.sha: $(ECO1_DIR)/route.sha FORCE
	$(call stamp,$(ECO1),$< flow/final.tcl flow/parasitics.tcl flow/gds.py $(hpd_top_GDS),$(eco1_env))

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.sha $(ECO1_DIR)/eco.odb $(hpd_top_GDS)
	$(call run,$(ECO1),final,env $(eco1_env) STAGE_IN=$(ECO1_DIR)/eco.odb STAGE_OUT=$@ \
	  $(OPENROAD) -threads $(THREADS) flow/final.tcl)
	$(call run,$(ECO1),gds,env DESIGN=hpd_top PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(@D)/final.def \
	  GDS_FILE=$(@D)/final.gds LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(hpd_top_MACRO_LEFS)" \
	  CELL_GDS="$(CELL_GDS) $(foreach m,$(hpd_top_MACRO_LEFS),$(call macro_gds,$(m)))" \
	  $(KLAYOUT) -r flow/gds.py)
	@grep -q "^gds.py: wrote" $(@D)/logs/gds.log || { tail -20 $(@D)/logs/gds.log; rm -f $@; exit 1; }
	$(call report,$(ECO1),final,eco1_env)

# ------------------------------------------------------------------
# Sign-off and own checks of the ECO top
# ------------------------------------------------------------------

ECO1_SIGNOFF := $(SIGNOFF_DIR)/$(ECO1)
ECO1_NETLIST := $(ECO1_SIGNOFF)/layout/final.v
ECO1_OWN     := $(OWN_DIR)/$(ECO1)
ECO1_CHECKS  := $(addsuffix _eco1,scan_shift reset_xcheck clock_report flat_timing power_idle gated_share \
                  floorplan_figures antenna scan_controls)

.PHONY: signoff-eco1 own-checks-eco1 $(addprefix own-,$(ECO1_CHECKS))

signoff-eco1: $(ECO1_DIR)/final.odb $(ECO1_DIR)/synth.v $(ECO1_SRC)/applied $(PART_VIEWS)
	signoff run signoff/$(ECO1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF)

# The same checks and limits as on the released top, on the ECO's
# netlist and parasitics with the released partition
own-checks-eco1:
	@mkdir -p $(ECO1_OWN)
	@status=0; \
	  for check in $(ECO1_CHECKS); do \
	    if $(MAKE) --no-print-directory own-$$check > $(ECO1_OWN)/$$check.log 2>&1; then \
	      echo "PASS  $$check"; \
	    else \
	      echo "FAIL  $$check (see $(ECO1_OWN)/$$check.log)"; status=1; \
	    fi; \
	  done; \
	  exit $$status

own-scan_shift_eco1:
	python3 scripts/scan_shift.py $(ECO1_NETLIST) $(PART_NETLIST) --top hpd_top \
	  --work $(ECO1_OWN)/scan_top --threads $(OWN_THREADS)

own-reset_xcheck_eco1:
	python3 scripts/reset_xcheck.py $(ECO1_NETLIST) $(PART_NETLIST) --top hpd_top \
	  --work $(ECO1_OWN)/reset_top

own-clock_report_eco1:
	TOP_SIGNOFF=$(ECO1) SIGNOFF_DIR=$(SIGNOFF_DIR) STA_DIR=$(ECO1_OWN)/sta python3 scripts/sta_check.py clock \
	  hpd_top --threads $(OWN_THREADS)

own-flat_timing_eco1:
	TOP_SIGNOFF=$(ECO1) SIGNOFF_DIR=$(SIGNOFF_DIR) STA_DIR=$(ECO1_OWN)/sta python3 scripts/sta_check.py flat \
	  --threads $(OWN_THREADS)

own-power_idle_eco1:
	python3 scripts/power_idle.py --top $(ECO1_DIR)/final.odb --part $(PART_DIR)/final.odb \
	  --design designs/$(ECO1).json --corners slow typical \
	  --top-spef  slow    $(ECO1_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  --part-spef slow    $(SIGNOFF_DIR)/hpd_part/parasitics/slow_1p08V_125C.spef \
	  --top-spef  typical $(ECO1_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  --part-spef typical $(SIGNOFF_DIR)/hpd_part/parasitics/typ_1p20V_25C.spef \
	  --build $(ECO1_OWN)/power --threads $(OWN_THREADS)

own-gated_share_eco1:
	python3 scripts/gated_share.py $(ECO1_DIR)/final.odb $(PART_DIR)/final.odb --work $(ECO1_OWN)/gated

own-floorplan_figures_eco1:
	openroad -python -exit scripts/floorplan_figures.py --part $(PART_DIR)/final.odb \
	  --top $(ECO1_DIR)/final.odb

$(eval $(call top_checks,eco1,$(ECO1_DIR)/final.gds,hpd_top,$(ECO1)))

# ------------------------------------------------------------------
# Hand-off views of the ECO top
# ------------------------------------------------------------------

# The views keep the top's module and file names, in a folder of the
# ECO's own, and are made by the released top's scripts.
ECO1_HANDOFF := $(HANDOFF_DIR)/$(ECO1)
ECO1_VIEWS   := $(addprefix $(ECO1_HANDOFF)/hpd_top,.gds .lef .v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff: $(ECO1_VIEWS)

$(ECO1_HANDOFF)/handoff.sha: FORCE
	$(call stamp,$(ECO1),flow/handoff_abstract.tcl flow/abstract_antenna.py flow/handoff_spef.tcl flow/handoff_sdc.tcl \
	  flow/handoff_view.tcl flow/parasitics.tcl flow/timing.tcl constraints/hpd_top_view.sdc \
	  constraints/hpd_top_func.sdc constraints/hpd_top_shift.sdc $(call sdc_files,hpd_top),$(eco1_env))

$(ECO1_HANDOFF)/hpd_top.gds: $(ECO1_HANDOFF)/handoff.sha $(ECO1_DIR)/final.odb
	cp $(ECO1_DIR)/final.gds $@

$(ECO1_HANDOFF)/hpd_top.v: $(ECO1_HANDOFF)/handoff.sha $(ECO1_DIR)/final.odb
	cp $(ECO1_DIR)/final.v $@

$(ECO1_HANDOFF)/hpd_top.lef: $(ECO1_HANDOFF)/handoff.sha $(ECO1_DIR)/final.odb
	$(call run,$(ECO1),handoff_lef,env STAGE_IN=$(ECO1_DIR)/final.odb LEF_OUT=$(@D)/hpd_top_abstract.lef \
	  $(OPENROAD) flow/handoff_abstract.tcl)
	$(call run,$(ECO1),handoff_lef_antenna,env STAGE_IN=$(ECO1_DIR)/final.odb LEF_IN=$(@D)/hpd_top_abstract.lef \
	  LEF_OUT=$@ openroad -python -exit flow/abstract_antenna.py)

$(foreach corner,$(HANDOFF_CORNERS),$(eval \
$(ECO1_HANDOFF)/hpd_top_$(corner).spef: $(ECO1_HANDOFF)/handoff.sha $(ECO1_DIR)/final.odb ; \
	$$(call run,$(ECO1),handoff_spef_$(corner),env CORNERS=$(corner) SPEF_IN=$(ECO1_DIR)/final.spef \
	  SPEF_OUT=$$@ $(OPENROAD) flow/handoff_spef.tcl)))

$(foreach mode,$(HANDOFF_MODES),$(eval \
$(ECO1_HANDOFF)/hpd_top_$(mode).sdc: $(ECO1_HANDOFF)/handoff.sha $(ECO1_DIR)/final.odb $(PART_VIEWS) ; \
	$$(call run,$(ECO1),handoff_sdc_$(mode),env $$(eco1_env) CORNERS="$(HANDOFF_CORNERS)" \
	  SDC=constraints/hpd_top_$(mode).sdc STAGE_IN=$(ECO1_DIR)/final.odb SDC_OUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/handoff_sdc.tcl)))

# One corner a session, as for the released top
eco1_view_env = $(eco1_env) CORNERS=$(1) SDC=constraints/hpd_top_view.sdc \
                STAGE_IN=$(ECO1_DIR)/final.odb SPEF=$(ECO1_HANDOFF)/hpd_top_$(1).spef \
                VIEW=$(ECO1_HANDOFF)/hpd_top_$(1).lib

$(foreach corner,$(HANDOFF_CORNERS),$(eval \
$(ECO1_HANDOFF)/hpd_top_$(corner).lib: $(ECO1_HANDOFF)/handoff.sha $(ECO1_DIR)/final.odb \
  $(PART_VIEWS) $(ECO1_HANDOFF)/hpd_top_$(corner).spef ; \
	$$(call run,$(ECO1),handoff_view_$(corner),env $$(call eco1_view_env,$(corner)) \
	  $(OPENROAD) -threads $(THREADS) flow/handoff_view.tcl)))

handoff-check: handoff-check-eco1

.PHONY: handoff-check-eco1

handoff-check-eco1: $(ECO1_VIEWS)
	env $(eco1_env) python3 scripts/handoff_check.py --views $(ECO1_HANDOFF) \
	  --stage-in $(ECO1_DIR)/final.odb --parasitics $(ECO1_SIGNOFF)/parasitics \
	  --signoff-timing $(ECO1_SIGNOFF)/timing/func --corners slow fast \
	  --work $(ECO1_HANDOFF)/check --threads $(HANDOFF_CHECK_THREADS)

# ------------------------------------------------------------------
# Checks on every landing
# ------------------------------------------------------------------

.PHONY: ci-eco1

ci: ci-eco1

ci-eco1: $(ECO1_SRC)/applied
	$(FUNCTION_RUN) signoff/$(ECO1).toml --only lock,design,bench --out $(CI_DIR)/$(ECO1)_function
