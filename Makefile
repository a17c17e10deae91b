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

# The cells' Liberty is the flow platform's copy (revision 0.1.3), the
# one that sign-off times with. The kit's own (0.1.4) gave up to 10% less
# delay on some buffers, so flat timing read 0.05 ns less hold than
# sign-off on one top path in run 35.
TECH_LEF      := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF      := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEF       = $(KIT)/sg13g2_sram/lef/$(1).lef
SRAM_LIB_SLOW  = $(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
CELL_GDS      := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# Layout of a macro: the kit's SRAMs, or the routed partition
macro_gds = $(if $(findstring hpd_part,$(1)),$(PART_DIR)/final.gds,$(KIT)/sg13g2_sram/gds/$(basename $(notdir $(1))).gds)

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

# The partition is synthesized from its own files, which its design
# description lists, so that a change in the top's RTL leaves it as it is
hpd_part_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hpd_part.json"))["files"]))')
hpd_top_RTL  := $(RTL_FILES)

CLOCK_PERIOD_PS   := 7500
MACRO_HALO        := 8
MAX_ROUTING_LAYER := Metal5

PART_SRAMS  := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_SRAMS   := RM_IHPSG13_1P_256x48_c2_bm_bist
PART_DIR    := $(BUILD)/hpd_part
TOP_DIR     := $(BUILD)/hpd_top
ABSTRACT    := $(PART_DIR)/hpd_part_place.lef $(PART_DIR)/hpd_part_place.lib
PART_LEF    := $(PART_DIR)/hpd_part.lef
PART_VIEWS  := $(foreach corner,slow typical fast,$(PART_DIR)/hpd_part_$(corner).lib \
                 $(PART_DIR)/clock_arrival_$(corner).txt) $(PART_DIR)/clock_latency.txt

# Synthesis reads every SRAM of the design as a black box, because the
# SystemVerilog reader checks each module it parses, used or not.
SRAM_LIBS_SLOW := $(foreach m,$(PART_SRAMS) $(TOP_SRAMS),$(call SRAM_LIB_SLOW,$(m)))
export SRAM_LIBS_SLOW

hpd_part_BLACK_BOXES :=
hpd_part_MACRO_LEFS  := $(foreach m,$(PART_SRAMS),$(call SRAM_LEF,$(m)))
hpd_part_MACRO_LIBS  := $(foreach m,$(PART_SRAMS),$(call SRAM_LIB_SLOW,$(m)))
hpd_part_HALO        := $(MACRO_HALO)
hpd_part_DENSITY     := 0.55
hpd_part_ABSTRACT    :=
hpd_part_PDN         := pdn_part.tcl
hpd_part_VIEWS       :=
hpd_part_CTS_FILES   := flow/channel_buffers.tcl flow/clock_inverters.tcl flow/tree_part.tcl
hpd_part_PLACE_FILES := flow/channel_buffers.tcl
hpd_part_ROUTE_FILES :=
hpd_part_VIEWS_STAMP :=
hpd_part_GDS         :=
hpd_part_FINAL_IN    := eco
hpd_part_TOP_LAYER   := $(MAX_ROUTING_LAYER)

hpd_top_BLACK_BOXES  := hpd_part
hpd_top_MACRO_LEFS   := $(foreach m,$(TOP_SRAMS),$(call SRAM_LEF,$(m))) $(PART_LEF)
hpd_top_MACRO_LIBS   := $(foreach m,$(TOP_SRAMS),$(call SRAM_LIB_SLOW,$(m))) $(PART_DIR)/hpd_part_place.lib
hpd_top_HALO         := 2
hpd_top_DENSITY      := 0.60
hpd_top_ABSTRACT     := $(PART_LEF) $(PART_DIR)/hpd_part_place.lib
hpd_top_PDN          := pdn_top.tcl
hpd_top_VIEWS        := $(PART_VIEWS)
hpd_top_CTS_FILES    := flow/trunks_top.tcl flow/balance_top.tcl flow/clock_inverters.tcl
hpd_top_ROUTE_FILES  := flow/antennas_top.tcl
hpd_top_VIEWS_STAMP  := $(PART_DIR)/views.sha
hpd_top_GDS          := $(PART_DIR)/final.gds
hpd_top_FINAL_IN     := antenna
hpd_top_TOP_LAYER    := TopMetal1

# Settings that every stage of a level sees
hpd_part_SDC ?= constraints/hpd_part_flow.sdc
hpd_top_SDC  ?= constraints/hpd_top_flow.sdc

level_env = DESIGN=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC=$($(1)_SDC) \
            MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS)" \
            BLACK_BOXES="$($(1)_BLACK_BOXES)" MACRO_HALO=$($(1)_HALO) \
            SIGNAL_LAYERS=Metal2-$($(1)_TOP_LAYER) TOP_LAYER=$($(1)_TOP_LAYER) \
            CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) PLACE_DENSITY=$($(1)_DENSITY)
sdc_files = $($(1)_SDC) $(wildcard constraints/$(1)_common.sdc constraints/ocv.sdc)

# From the clock tree on, stages time the slow and fast corners, and the
# top reads the routed partition's views in place of its placed one
late_env = $(call level_env,$(1)) CORNERS="slow fast" PART_LATENCY=$(PART_DIR)/clock_latency.txt \
           MACRO_LIBS_SLOW="$(subst hpd_part_place.lib,hpd_part_slow.lib,$($(1)_MACRO_LIBS))"

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: all synth-part floorplan-part macros-part pins-part pdn-part place-part abstract-part \
        cts-part route-part eco-part final-part views-part synth-top floorplan-top macros-top pins-top \
        pdn-top place-top cts-top route-top eco-top final-top ci-flow clean FORCE

all: final-top views-part

synth-part:     $(PART_DIR)/synth.v
floorplan-part: $(PART_DIR)/floorplan.odb
macros-part:    $(PART_DIR)/macros.odb
pins-part:      $(PART_DIR)/pins.odb
pdn-part:       $(PART_DIR)/pdn.odb
place-part:     $(PART_DIR)/place.odb
abstract-part:  $(ABSTRACT) $(PART_LEF)
cts-part:       $(PART_DIR)/cts.odb
route-part:     $(PART_DIR)/route.odb
eco-part:       $(PART_DIR)/eco.odb
final-part:     $(PART_DIR)/final.odb
views-part:     $(PART_VIEWS)

synth-top:      $(TOP_DIR)/synth.v
floorplan-top:  $(TOP_DIR)/floorplan.odb
macros-top:     $(TOP_DIR)/macros.odb
pins-top:       $(TOP_DIR)/pins.odb
pdn-top:        $(TOP_DIR)/pdn.odb
place-top:      $(TOP_DIR)/place.odb
cts-top:        $(TOP_DIR)/cts.odb
route-top:      $(TOP_DIR)/route.odb
eco-top:        $(TOP_DIR)/eco.odb
final-top:      $(TOP_DIR)/final.odb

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
	$(call run,$(1),report_$(2),env $(call $(if $(3),$(3),level_env),$(1)) STAGE=$(2) STAGE_OUT=$@ \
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
	$$(call stamp,$(1),flow/synth.tcl $$($(1)_RTL) $(CELL_LIB_SLOW),$$(call level_env,$(1)) $$(TOOLS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@rm -f $$(@D)/reports/runtime.txt
	$$(call run,$(1),synth,env $$(call level_env,$(1)) RTL_FILES="$$($(1)_RTL)" $(YOSYS) -c flow/synth.tcl)
	@cp $$(@D)/synth_stat.rpt $$(@D)/reports/synth.rpt

$(BUILD)/$(1)/floorplan.sha: $(BUILD)/$(1)/synth.sha $$($(1)_ABSTRACT) FORCE
	$$(call stamp,$(1),$$< flow/netlist.tcl flow/timing.tcl flow/floorplan.py $$(call sdc_files,$(1)) $$($(1)_ABSTRACT),$$(call level_env,$(1)))

# The abstract's content is in the stamp, so its date only orders the
# steps. Rewritten with equal content, it must not rebuild the top.
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sha $(BUILD)/$(1)/synth.v | $$($(1)_ABSTRACT)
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
	$$(call stamp,$(1),$$< flow/scan_stitch.py flow/place_detail.tcl $$($(1)_PLACE_FILES),$$(call level_env,$(1)))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sha $(BUILD)/$(1)/place_global.odb
	$$(call run,$(1),scan_stitch,env $$(call level_env,$(1)) STAGE_IN=$$(@D)/place_global.odb \
	  STAGE_OUT=$$(@D)/place_scan.odb CHAIN_REPORT=$$(@D)/reports/scan_chains.rpt \
	  openroad -python -exit flow/scan_stitch.py)
	$$(call run,$(1),place_detail,env $$(call level_env,$(1)) STAGE_IN=$$(@D)/place_scan.odb STAGE_OUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/place_detail.tcl)
	$$(call report,$(1),place)

# The partition's views stamp is brought up to date first, because this
# stamp holds its content. Made later, it left the top's stamps behind and
# asked for a second top route after run 35.
$(BUILD)/$(1)/cts.sha: $(BUILD)/$(1)/place.sha $$($(1)_VIEWS_STAMP) FORCE
	$$(call stamp,$(1),$$< flow/cts.tcl $$($(1)_CTS_FILES) $$($(1)_VIEWS_STAMP),$$(call late_env,$(1)))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sha $(BUILD)/$(1)/place.odb $$($(1)_VIEWS)
	$$(call run,$(1),cts,env $$(call late_env,$(1)) STAGE_IN=$$(@D)/place.odb STAGE_OUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/cts.tcl)
	$$(call report,$(1),cts,late_env)

$(BUILD)/$(1)/route.sha: $(BUILD)/$(1)/cts.sha FORCE
	$$(call stamp,$(1),$$< flow/route.tcl $$($(1)_ROUTE_FILES),$$(call late_env,$(1)))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sha $(BUILD)/$(1)/cts.odb
	$$(call run,$(1),route,env $$(call late_env,$(1)) STAGE_IN=$$(@D)/cts.odb STAGE_OUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/route.tcl)

$(BUILD)/$(1)/eco.sha: $(BUILD)/$(1)/route.sha FORCE
	$$(call stamp,$(1),$$< flow/eco.tcl flow/parasitics.tcl flow/extract.tcl constraints/$(1)_shift.sdc,$$(call late_env,$(1)))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sha $(BUILD)/$(1)/route.odb
	$$(call run,$(1),eco,env $$(call late_env,$(1)) STAGE_IN=$$(@D)/route.odb STAGE_OUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/eco.tcl)

$(BUILD)/$(1)/final.sha: $(BUILD)/$(1)/$$($(1)_FINAL_IN).sha FORCE
	$$(call stamp,$(1),$$< flow/final.tcl flow/parasitics.tcl flow/gds.py $$($(1)_GDS),$$(call late_env,$(1)))

# The GDS is written by the final stage's recipe, so a level that reads
# another's GDS waits for that final stage.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb ;

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sha $(BUILD)/$(1)/$$($(1)_FINAL_IN).odb $$($(1)_GDS)
	$$(call run,$(1),final,env $$(call late_env,$(1)) STAGE_IN=$$(@D)/$$($(1)_FINAL_IN).odb STAGE_OUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/final.tcl)
	$$(call run,$(1),gds,env DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$$(@D)/final.def \
	  GDS_FILE=$$(@D)/final.gds LEF_FILES="$(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS)" \
	  CELL_GDS="$(CELL_GDS) $$(foreach m,$$($(1)_MACRO_LEFS),$$(call macro_gds,$$(m)))" \
	  $(KLAYOUT) -r flow/gds.py)
	@grep -q "^gds.py: wrote" $$(@D)/logs/gds.log || { tail -20 $$(@D)/logs/gds.log; rm -f $$@; exit 1; }
	$$(call report,$(1),final,late_env)

endef

$(eval $(call level_rules,hpd_part))
$(eval $(call level_rules,hpd_top))

# The top's antenna repair on its routed database, between the ECO and
# the final stage
$(TOP_DIR)/antenna.sha: $(TOP_DIR)/eco.sha FORCE
	$(call stamp,hpd_top,$< flow/antenna_repair_top.tcl,$(call late_env,hpd_top))

$(TOP_DIR)/antenna.odb: $(TOP_DIR)/antenna.sha $(TOP_DIR)/eco.odb
	$(call run,hpd_top,antenna,env $(call late_env,hpd_top) STAGE_IN=$(TOP_DIR)/eco.odb STAGE_OUT=$@ \
	  $(OPENROAD) -threads $(THREADS) flow/antenna_repair_top.tcl)

# ------------------------------------------------------------------
# Partition abstract for the top
# ------------------------------------------------------------------

$(PART_DIR)/abstract.sha: $(PART_DIR)/place.sha FORCE
	$(call stamp,hpd_part,$< flow/abstract.tcl flow/view_resets.tcl,$(call level_env,hpd_part))

$(ABSTRACT) &: $(PART_DIR)/abstract.sha $(PART_DIR)/place.odb
	$(call run,hpd_part,abstract,env $(call level_env,hpd_part) STAGE_IN=$(PART_DIR)/place.odb \
	  $(OPENROAD) -threads $(THREADS) flow/abstract.tcl)

# The top reads the abstract with the gate area behind each input pin,
# taken from the routed partition, so that its antenna repair sees the
# partition's gates. It therefore starts its floorplan once the partition
# is routed, and still times against the placed view until its tree.
$(PART_DIR)/abstract_antenna.sha: $(PART_DIR)/final.sha $(PART_DIR)/abstract.sha FORCE
	$(call stamp,hpd_part,$< $(PART_DIR)/abstract.sha flow/abstract_antenna.py,$(call level_env,hpd_part))

$(PART_LEF): $(PART_DIR)/abstract_antenna.sha $(PART_DIR)/final.odb $(ABSTRACT)
	$(call run,hpd_part,abstract_antenna,env STAGE_IN=$(PART_DIR)/final.odb LEF_IN=$(PART_DIR)/hpd_part_place.lef \
	  LEF_OUT=$@ openroad -python -exit flow/abstract_antenna.py)

# ------------------------------------------------------------------
# Routed partition's timing views, one session for each corner
# ------------------------------------------------------------------

# With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold misses at the top.
$(PART_DIR)/views.sha: $(PART_DIR)/final.sha FORCE
	$(call stamp,hpd_part,$< flow/views.tcl flow/parasitics.tcl flow/view_resets.tcl constraints/hpd_part_view.sdc,$(call level_env,hpd_part))

view_env = $(call level_env,hpd_part) CORNERS=$(1) STAGE_IN=$(PART_DIR)/final.odb \
           VIEW=$(PART_DIR)/hpd_part_$(1).lib SDC=constraints/hpd_part_view.sdc

$(PART_VIEWS) &: $(PART_DIR)/views.sha $(PART_DIR)/final.odb
	$(call run,hpd_part,view_slow,env $(call view_env,slow) $(OPENROAD) -threads $(THREADS) flow/views.tcl)
	$(call run,hpd_part,view_typical,env $(call view_env,typical) $(OPENROAD) -threads $(THREADS) flow/views.tcl)
	$(call run,hpd_part,view_fast,env $(call view_env,fast) $(OPENROAD) -threads $(THREADS) flow/views.tcl)

.PRECIOUS: $(PART_VIEWS)

# ------------------------------------------------------------------
# Checks on every landing
# ------------------------------------------------------------------

-include mk/ci.mk
-include mk/signoff.mk
-include mk/race.mk
include mk/handoff.mk
