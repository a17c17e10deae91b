# ------------------------------------------------------------------
# Makefile : implementation flow for hpd_part and hpd_top
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# ------------------------------------------------------------------
# Kit and tools
# ------------------------------------------------------------------

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

TECH_LEF      := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF      := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEF       = $(KIT)/sg13g2_sram/lef/$(1).lef
SRAM_LIB_SLOW  = $(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

YOSYS    := yosys
OPENROAD := openroad -no_init -exit
KLAYOUT  := klayout -zz

THREADS       := 8
SYNTH_THREADS := 4

export PDK_ROOT FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEF CELL_LIB_SLOW SYNTH_THREADS
export TMPDIR := /tmp

# ------------------------------------------------------------------
# Designs
# ------------------------------------------------------------------

BUILD     := build
RTL_FILES := rtl/hpd_pkg.sv $(filter-out rtl/hpd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

CLOCK_PERIOD_PS   := 7500
PLACE_DENSITY     := 0.60
MACRO_HALO        := 8
MAX_ROUTING_LAYER := Metal5

PART_SRAMS  := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_SRAMS   := RM_IHPSG13_1P_256x48_c2_bm_bist
PART_DIR    := $(BUILD)/hpd_part
TOP_DIR     := $(BUILD)/hpd_top
ABSTRACT    := $(PART_DIR)/hpd_part.lef $(PART_DIR)/hpd_part.lib

# Synthesis reads every SRAM of the design as a black box, because the
# SystemVerilog reader checks each module it parses, used or not.
SRAM_LIBS_SLOW := $(foreach m,$(PART_SRAMS) $(TOP_SRAMS),$(call SRAM_LIB_SLOW,$(m)))
export SRAM_LIBS_SLOW

hpd_part_BLACK_BOXES :=
hpd_part_MACRO_LEFS  := $(foreach m,$(PART_SRAMS),$(call SRAM_LEF,$(m)))
hpd_part_MACRO_LIBS  := $(foreach m,$(PART_SRAMS),$(call SRAM_LIB_SLOW,$(m)))
hpd_part_HALO        := $(MACRO_HALO)
hpd_part_ABSTRACT    :=
hpd_part_PDN         := pdn_part.tcl
hpd_part_TOP_LAYER   := $(MAX_ROUTING_LAYER)

hpd_top_BLACK_BOXES  := hpd_part
hpd_top_MACRO_LEFS   := $(foreach m,$(TOP_SRAMS),$(call SRAM_LEF,$(m))) $(PART_DIR)/hpd_part.lef
hpd_top_MACRO_LIBS   := $(foreach m,$(TOP_SRAMS),$(call SRAM_LIB_SLOW,$(m))) $(PART_DIR)/hpd_part.lib
hpd_top_HALO         := 2
hpd_top_ABSTRACT     := $(ABSTRACT)
hpd_top_PDN          := pdn_top.tcl
hpd_top_TOP_LAYER    := TopMetal1

# Settings that every stage of a level sees
hpd_part_SDC ?= constraints/hpd_part_flow.sdc
hpd_top_SDC  ?= constraints/hpd_top_flow.sdc

level_env = DESIGN=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC=$($(1)_SDC) \
            MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS)" \
            BLACK_BOXES="$($(1)_BLACK_BOXES)" MACRO_HALO=$($(1)_HALO) \
            SIGNAL_LAYERS=Metal2-$($(1)_TOP_LAYER) \
            CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) PLACE_DENSITY=$(PLACE_DENSITY)
sdc_files = $($(1)_SDC) $(wildcard constraints/$(1)_common.sdc constraints/ocv.sdc)

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: all synth-part floorplan-part macros-part pins-part pdn-part place-part abstract-part \
        synth-top floorplan-top macros-top pins-top pdn-top place-top ci-flow clean FORCE

all: place-top

synth-part:     $(PART_DIR)/synth.v
floorplan-part: $(PART_DIR)/floorplan.odb
macros-part:    $(PART_DIR)/macros.odb
pins-part:      $(PART_DIR)/pins.odb
pdn-part:       $(PART_DIR)/pdn.odb
place-part:     $(PART_DIR)/place.odb
abstract-part:  $(ABSTRACT)

synth-top:      $(TOP_DIR)/synth.v
floorplan-top:  $(TOP_DIR)/floorplan.odb
macros-top:     $(TOP_DIR)/macros.odb
pins-top:       $(TOP_DIR)/pins.odb
pdn-top:        $(TOP_DIR)/pdn.odb
place-top:      $(TOP_DIR)/place.odb

# The partition through global placement, with every stage's checks
ci-flow: $(PART_DIR)/place_global.odb

clean:
	rm -rf $(PART_DIR) $(TOP_DIR)

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, never on a file
# date alone, because a fresh checkout dates every source anew while
# build/ keeps its results. Each stamp holds the hash of the stage's
# scripts, sources and settings and the stamp of the stage before it;
# it is rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ for file in $(2); do echo "== $$file"; cat "$$file"; done; echo "== settings"; echo '$(3)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs a step, logs it and appends its wall time to the level's record
define run
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	  $(3) > $(@D)/logs/$(2).log 2>&1 || { tail -30 $(@D)/logs/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(@D)/reports/runtime.txt
endef

# Report and picture after a stage
define report
	$(call run,$(1),report_$(2),env $(call level_env,$(1)) STAGE=$(2) STAGE_OUT=$@ \
	  $(OPENROAD) -threads $(THREADS) flow/report.tcl)
	@cp $(@D)/logs/report_$(2).log $(@D)/reports/$(2).rpt
	$(call run,$(1),picture_$(2),env BOXES_FILE=$(@D)/$(2).boxes PNG_FILE=$(@D)/$(2).png \
	  $(KLAYOUT) -r flow/layout_png.py)
	@rm -f $(@D)/$(2).boxes
endef

TOOLS = $(shell $(YOSYS) -V; openroad -version)

# ------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------

define level_rules

$(BUILD)/$(1)/synth.sha: FORCE
	$$(call stamp,$(1),flow/synth.tcl $(RTL_FILES),$$(call level_env,$(1)) $$(TOOLS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@rm -f $$(@D)/reports/runtime.txt
	$$(call run,$(1),synth,env $$(call level_env,$(1)) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)
	@cp $$(@D)/synth_stat.rpt $$(@D)/reports/synth.rpt

$(BUILD)/$(1)/floorplan.sha: $(BUILD)/$(1)/synth.sha FORCE
	$$(call stamp,$(1),$$< flow/netlist.tcl flow/timing.tcl flow/floorplan.py flow/report.tcl flow/layout_png.py $$(call sdc_files,$(1)) $$($(1)_ABSTRACT),$$(call level_env,$(1)))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sha $(BUILD)/$(1)/synth.v $$($(1)_ABSTRACT)
	$$(call run,$(1),netlist,env $$(call level_env,$(1)) $(OPENROAD) -threads $(THREADS) flow/netlist.tcl)
	$$(call run,$(1),floorplan,env $$(call level_env,$(1)) STAGE_IN=$$(@D)/synth.odb STAGE_OUT=$$@ \
	  openroad -python -exit flow/floorplan.py)
	$$(call report,$(1),floorplan)

$(BUILD)/$(1)/macros.sha: $(BUILD)/$(1)/floorplan.sha FORCE
	$$(call stamp,$(1),$$< flow/macros.py,$$(call level_env,$(1)))

$(BUILD)/$(1)/macros.odb: $(BUILD)/$(1)/macros.sha $(BUILD)/$(1)/floorplan.odb
	$$(call run,$(1),macros,env $$(call level_env,$(1)) STAGE_IN=$$(@D)/floorplan.odb STAGE_OUT=$$@ \
	  openroad -python -exit flow/macros.py)
	$$(call report,$(1),macros)

$(BUILD)/$(1)/pins.sha: $(BUILD)/$(1)/macros.sha FORCE
	$$(call stamp,$(1),$$< flow/pins.tcl,$$(call level_env,$(1)))

$(BUILD)/$(1)/pins.odb: $(BUILD)/$(1)/pins.sha $(BUILD)/$(1)/macros.odb
	$$(call run,$(1),pins,env $$(call level_env,$(1)) STAGE_IN=$$(@D)/macros.odb STAGE_OUT=$$@ \
	  $(OPENROAD) flow/pins.tcl)
	$$(call report,$(1),pins)

$(BUILD)/$(1)/pdn.sha: $(BUILD)/$(1)/pins.sha FORCE
	$$(call stamp,$(1),$$< flow/$$($(1)_PDN),$$(call level_env,$(1)))

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.sha $(BUILD)/$(1)/pins.odb
	$$(call run,$(1),pdn,env $$(call level_env,$(1)) STAGE_IN=$$(@D)/pins.odb STAGE_OUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/$$($(1)_PDN))
	$$(call report,$(1),pdn)

$(BUILD)/$(1)/place_global.sha: $(BUILD)/$(1)/pdn.sha FORCE
	$$(call stamp,$(1),$$< flow/place.tcl,$$(call level_env,$(1)))

$(BUILD)/$(1)/place_global.odb: $(BUILD)/$(1)/place_global.sha $(BUILD)/$(1)/pdn.odb
	$$(call run,$(1),place_global,env $$(call level_env,$(1)) STAGE_IN=$$(@D)/pdn.odb STAGE_OUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/place.tcl)
	$$(call report,$(1),place_global)

$(BUILD)/$(1)/place.sha: $(BUILD)/$(1)/place_global.sha FORCE
	$$(call stamp,$(1),$$< flow/scan_stitch.py flow/place_detail.tcl,$$(call level_env,$(1)))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sha $(BUILD)/$(1)/place_global.odb
	$$(call run,$(1),scan_stitch,env $$(call level_env,$(1)) STAGE_IN=$$(@D)/place_global.odb \
	  STAGE_OUT=$$(@D)/place_scan.odb CHAIN_REPORT=$$(@D)/reports/scan_chains.rpt \
	  openroad -python -exit flow/scan_stitch.py)
	$$(call run,$(1),place_detail,env $$(call level_env,$(1)) STAGE_IN=$$(@D)/place_scan.odb STAGE_OUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/place_detail.tcl)
	$$(call report,$(1),place)

endef

$(eval $(call level_rules,hpd_part))
$(eval $(call level_rules,hpd_top))

# ------------------------------------------------------------------
# Partition abstract for the top
# ------------------------------------------------------------------

$(PART_DIR)/abstract.sha: $(PART_DIR)/place.sha FORCE
	$(call stamp,hpd_part,$< flow/abstract.tcl,$(call level_env,hpd_part))

$(ABSTRACT) &: $(PART_DIR)/abstract.sha $(PART_DIR)/place.odb
	$(call run,hpd_part,abstract,env $(call level_env,hpd_part) STAGE_IN=$(PART_DIR)/place.odb \
	  $(OPENROAD) -threads $(THREADS) flow/abstract.tcl)

# ------------------------------------------------------------------
# Checks on every landing
# ------------------------------------------------------------------

-include mk/ci.mk
