# ------------------------------------------------------------------
# race.mk : reset assertion swept across the clock, with delays
# ------------------------------------------------------------------

# The windows in which the readers split were 155 ps wide in the
# partition and under 100 ps at the top in the synthesized netlists, so
# each step is half a window or less.
RACE_THREADS      ?= 5
RACE_PART_STEP_PS ?= 75
RACE_TOP_STEP_PS  ?= 50
RACE_SPEF         := parasitics/slow_1p08V_125C.spef

RACE_PART_SPEF := $(SIGNOFF_DIR)/hpd_part/$(RACE_SPEF)
RACE_TOP_SPEF  := $(SIGNOFF_DIR)/hpd_top/$(RACE_SPEF)

OWN_CHECKS += reset_race_part reset_race_top

.PHONY: own-reset_race_part own-reset_race_top race-synth race-synth-part race-synth-top

# ------------------------------------------------------------------
# Sign-off netlists and parasitics
# ------------------------------------------------------------------

own-reset_race_part:
	python3 scripts/reset_race.py $(PART_NETLIST) --top hpd_part --spef $(RACE_PART_SPEF) \
	  --step-ps $(RACE_PART_STEP_PS) --work $(OWN_DIR)/race_part --threads $(RACE_THREADS)

own-reset_race_top:
	python3 scripts/reset_race.py $(TOP_NETLIST) $(PART_NETLIST) --top hpd_top \
	  --spef $(RACE_TOP_SPEF) --part-spef $(RACE_PART_SPEF) --fold-wires \
	  --step-ps $(RACE_TOP_STEP_PS) --work $(OWN_DIR)/race_top --threads $(RACE_THREADS)

# ------------------------------------------------------------------
# Synthesized netlists of the current tree, without layout
# ------------------------------------------------------------------

# Clock gates are ideal and high-fanout nets a fixed buffer tree here,
# so this run finds a race only where the logic cones alone split.
RACE_SYNTH_DIR := $(BUILD)/race

race-synth: race-synth-part race-synth-top

race-synth-part: $(PART_DIR)/synth.v
	python3 scripts/reset_race.py $(PART_DIR)/synth.v --top hpd_part \
	  --step-ps $(RACE_PART_STEP_PS) --work $(RACE_SYNTH_DIR)/part --threads $(RACE_THREADS)

race-synth-top: $(TOP_DIR)/synth.v $(PART_DIR)/synth.v
	python3 scripts/reset_race.py $(TOP_DIR)/synth.v $(PART_DIR)/synth.v --top hpd_top \
	  --step-ps $(RACE_TOP_STEP_PS) --work $(RACE_SYNTH_DIR)/top --threads $(RACE_THREADS)
