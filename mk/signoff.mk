# ------------------------------------------------------------------
# signoff.mk : sign-off of both levels and the project's own checks
# ------------------------------------------------------------------

SIGNOFF_DIR   := $(BUILD)/signoff
OWN_DIR       := $(BUILD)/own
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
OWN_THREADS   ?= 4

PART_NETLIST := $(SIGNOFF_DIR)/hpd_part/layout/final.v
TOP_NETLIST  := $(SIGNOFF_DIR)/hpd_top/layout/final.v

OWN_CHECKS := scan_shift_part scan_shift_top reset_xcheck_part reset_xcheck_top \
              clock_report flat_timing power_idle gated_share floorplan_figures \
              antenna_top scan_controls_top

.PHONY: signoff signoff-part signoff-top own-checks $(addprefix own-,$(OWN_CHECKS))

# Every step runs even when an earlier one fails, and the summary at
# the end fails when any did. The partition is signed off while the
# top is laid out, and before the top's sign-off, since the top's DRC
# and LVS read its report.
SIGNOFF_STEPS := "signoff-part $(TOP_DIR)/final.odb" "signoff-top" "own-checks"

signoff:
	@status=0; \
	  for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory -k -j 2 $$step || status=1; \
	  done; \
	  echo "make signoff: $$( [ $$status -eq 0 ] && echo passed || echo failed )"; \
	  exit $$status

# ------------------------------------------------------------------
# The sign-off command at each level
# ------------------------------------------------------------------

signoff-part: $(PART_DIR)/final.odb $(PART_VIEWS)
	signoff run signoff/hpd_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hpd_part

signoff-top: $(TOP_DIR)/final.odb $(PART_VIEWS)
	signoff run signoff/hpd_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/hpd_top

# ------------------------------------------------------------------
# The project's own checks, on the netlists and parasitics that the
# sign-off runs wrote
# ------------------------------------------------------------------

# The checks run OWN_JOBS at a time, the reset sweeps first because
# they take longest. A check that leaves no result counts as failed.
# The own-result targets are not phony, since make skips the pattern
# rule for a phony target, and no file of their names is ever made.
OWN_JOBS  ?= 3
OWN_ORDER  = $(filter reset_race_%,$(OWN_CHECKS)) $(filter-out reset_race_%,$(OWN_CHECKS))

own-checks:
	@mkdir -p $(OWN_DIR)
	@rm -f $(addprefix $(OWN_DIR)/,$(addsuffix .result,$(OWN_CHECKS)))
	@$(MAKE) --no-print-directory -k -j $(OWN_JOBS) $(addprefix own-result-,$(OWN_ORDER)) || true
	@status=0; \
	  for check in $(OWN_CHECKS); do \
	    if [ -s $(OWN_DIR)/$$check.result ]; then \
	      cat $(OWN_DIR)/$$check.result; \
	      grep -q '^PASS' $(OWN_DIR)/$$check.result || status=1; \
	    else \
	      echo "FAIL  $$check (no result)"; status=1; \
	    fi; \
	  done; \
	  exit $$status

own-result-%:
	@if $(MAKE) --no-print-directory own-$* > $(OWN_DIR)/$*.log 2>&1; then \
	  echo "PASS  $*" > $(OWN_DIR)/$*.result; \
	else \
	  echo "FAIL  $* (see $(OWN_DIR)/$*.log)" > $(OWN_DIR)/$*.result; \
	fi

own-scan_shift_part:
	python3 scripts/scan_shift.py $(PART_NETLIST) --top hpd_part \
	  --work $(OWN_DIR)/scan_part --threads $(OWN_THREADS)

own-scan_shift_top:
	python3 scripts/scan_shift.py $(TOP_NETLIST) $(PART_NETLIST) --top hpd_top \
	  --work $(OWN_DIR)/scan_top --threads $(OWN_THREADS)

own-reset_xcheck_part:
	python3 scripts/reset_xcheck.py $(PART_NETLIST) --top hpd_part --work $(OWN_DIR)/reset_part

own-reset_xcheck_top:
	python3 scripts/reset_xcheck.py $(TOP_NETLIST) $(PART_NETLIST) --top hpd_top \
	  --work $(OWN_DIR)/reset_top

own-clock_report:
	SIGNOFF_DIR=$(SIGNOFF_DIR) STA_DIR=$(OWN_DIR)/sta python3 scripts/sta_check.py clock \
	  hpd_part hpd_top --threads $(OWN_THREADS)

own-flat_timing:
	SIGNOFF_DIR=$(SIGNOFF_DIR) STA_DIR=$(OWN_DIR)/sta python3 scripts/sta_check.py flat \
	  --threads $(OWN_THREADS)

# The specification's idle target holds at the slow corner, and the
# typical corner is reported beside it.
own-power_idle:
	python3 scripts/power_idle.py --top $(TOP_DIR)/final.odb --part $(PART_DIR)/final.odb \
	  --corners slow typical \
	  --top-spef  slow    $(SIGNOFF_DIR)/hpd_top/parasitics/slow_1p08V_125C.spef \
	  --part-spef slow    $(SIGNOFF_DIR)/hpd_part/parasitics/slow_1p08V_125C.spef \
	  --top-spef  typical $(SIGNOFF_DIR)/hpd_top/parasitics/typ_1p20V_25C.spef \
	  --part-spef typical $(SIGNOFF_DIR)/hpd_part/parasitics/typ_1p20V_25C.spef \
	  --build $(OWN_DIR)/power --threads $(OWN_THREADS)

own-gated_share:
	python3 scripts/gated_share.py $(TOP_DIR)/final.odb $(PART_DIR)/final.odb

own-floorplan_figures:
	openroad -python -exit scripts/floorplan_figures.py --part $(PART_DIR)/final.odb \
	  --top $(TOP_DIR)/final.odb

# ------------------------------------------------------------------
# Checks that each top layout gets
# ------------------------------------------------------------------

# Instantiated once for each top: the suffix of the target, the top's
# GDS and cell name, and the name of its sign-off folder.
define top_checks

.PHONY: own-antenna_$(1) own-scan_controls_$(1)

own-antenna_$(1):
	python3 scripts/antenna_strict.py $(2) --top $(3) --work $(OWN_DIR)/antenna_$(1) \
	  --threads $(OWN_THREADS)

own-scan_controls_$(1):
	TOP_SIGNOFF=$(4) SIGNOFF_DIR=$(SIGNOFF_DIR) STA_DIR=$(OWN_DIR)/controls_$(1) python3 scripts/sta_check.py controls \
	  --threads $(OWN_THREADS)

endef

$(eval $(call top_checks,top,$(TOP_DIR)/final.gds,hpd_top,hpd_top))

# ------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------

# These read the sign-off netlists and parasitics, which CI does not
# build, so they run by hand after a sign-off run.
.PHONY: reject-scan_controls

reject-scan_controls:
	@mkdir -p $(OWN_DIR)
	$(call reject,SDC=tests/cases/test_mode_late.sdc SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  STA_DIR=$(OWN_DIR)/controls_late python3 scripts/sta_check.py controls --corners slow \
	  --threads $(OWN_THREADS),$(OWN_DIR)/controls_late.log,late test_mode,controls_check_test_mode_arrival_slow FAIL)

# ------------------------------------------------------------------
# Clock report document
# ------------------------------------------------------------------

# A limit miss goes into the document instead of stopping it. The
# generator refuses a session log that did not finish, failed any other
# check or is older than its inputs, so no stale figure gets through.
CLOCK_DOC_DIR := $(OWN_DIR)/clock_doc
CLOCK_DOC     := doc/clock_report.rst

.PHONY: clock-report

clock-report:
	@test -n "$(RUN)" || { echo "clock-report: name the sign-off run, as in make clock-report RUN=35"; exit 1; }
	@mkdir -p $(CLOCK_DOC_DIR)
	rm -f $(CLOCK_DOC_DIR)/clock_*.log
	SIGNOFF_DIR=$(SIGNOFF_DIR) STA_DIR=$(CLOCK_DOC_DIR) python3 scripts/sta_check.py clock \
	  hpd_part hpd_top --corners slow fast --threads $(OWN_THREADS) \
	  || echo "clock-report: the clock check failed, the document lists its misses"
	python3 scripts/clock_doc.py --sta $(CLOCK_DOC_DIR) --run $(RUN) --corners slow fast --out $(CLOCK_DOC)
