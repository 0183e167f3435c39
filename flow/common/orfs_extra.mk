# ==============================================================================
# orfs_extra.mk : checks and views inside the ORFS environment
# ==============================================================================

COMMON_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR      := $(abspath $(COMMON_DIR)/../..)

CHECK_ODB        ?= $(RESULTS_DIR)/3_3_place_gp.odb
CHECK_SDC        ?= $(SDC_FILE)
CHECK_MODES      ?= func shift
CHECK_LEVEL      ?= $(DESIGN_NICKNAME)
CHECK_REPORT_DIR ?= $(REPORTS_DIR)/check

export CHECK_ODB CHECK_SDC CHECK_REPORT_DIR

# ------------------------------------------------------------------------------
# Constraints, placement and supplies
# ------------------------------------------------------------------------------
# One session for each mode, since OpenSTA cannot take an SDC back.
.PHONY: do-check-placed
do-check-placed:
	@mkdir -p $(CHECK_REPORT_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  SIGNOFF_MODE=$$mode $(OPENROAD_EXE) -no_splash -exit -threads $(NUM_CORES) \
	    $(COMMON_DIR)/check_placed.tcl > $(CHECK_REPORT_DIR)/check_$$mode.log 2>&1 || status=1; \
	  grep -h "^CHECK\|^SDC warnings" $(CHECK_REPORT_DIR)/check_$$mode.log; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
.PHONY: do-check-floorplan
do-check-floorplan:
	@mkdir -p $(CHECK_REPORT_DIR)
	$(OPENROAD_EXE) -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
	  --level $(CHECK_LEVEL) \
	  --odb $(CHECK_ODB) \
	  --synth-report $(REPORTS_DIR)/synth_stat.txt \
	  --max-routing-layer $(MAX_ROUTING_LAYER) \
	  > $(CHECK_REPORT_DIR)/floorplan.txt 2>&1; \
	status=$$?; \
	grep "^PASS\|^FAIL\|failures" $(CHECK_REPORT_DIR)/floorplan.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------------------
VIEW_ODB ?= $(CHECK_ODB)
VIEW_SDC ?= $(SDC_FILE)
VIEW_DIR ?= $(WORK_HOME)/abstract
VIEW_SPEF ?=

export VIEW_ODB VIEW_SDC VIEW_DIR VIEW_SPEF

.PHONY: do-write-views
do-write-views:
	@mkdir -p $(VIEW_DIR)
	for corner in $(CORNERS) typical; do \
	  VIEW_CORNER=$$corner $(OPENROAD_EXE) -no_splash -exit -threads $(NUM_CORES) \
	    $(COMMON_DIR)/write_views.tcl > $(VIEW_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------
# One session for each mode, on the extracted parasitics of every corner.
CHECK_SPEF  ?= $(RESULTS_DIR)/6_final.spef
EXCERPT_DIR ?= $(REPORTS_DIR)/excerpts

export CHECK_SPEF EXCERPT_DIR

.PHONY: do-final-timing
do-final-timing:
	@mkdir -p $(CHECK_REPORT_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  SIGNOFF_MODE=$$mode $(OPENROAD_EXE) -no_splash -exit -threads $(NUM_CORES) \
	    $(COMMON_DIR)/final_timing.tcl > $(CHECK_REPORT_DIR)/final_timing_$$mode.log 2>&1 || status=1; \
	  grep -h "^FINAL" $(CHECK_REPORT_DIR)/final_timing_$$mode.log; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Repair on the routed block
# ------------------------------------------------------------------------------
# Run in a flow variant of its own: the result is that variant's 6_1_fill.odb,
# from which do-6_report and do-gds write its 6_final files.
ECO_INPUT_ODB   ?= $(RESULTS_DIR)/6_final.odb
ECO_INPUT_SPEF  ?= $(RESULTS_DIR)/6_final.spef
ECO_RESULTS_DIR ?= $(RESULTS_DIR)

export ECO_INPUT_ODB ECO_INPUT_SPEF ECO_RESULTS_DIR

# do-eco repairs on the extracted parasitics and routes every signal net
# again (eco_repair.tcl).
.PHONY: do-eco
do-eco:
	@mkdir -p $(ECO_RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_EXE) -no_splash -exit -threads $(NUM_CORES) \
	  $(COMMON_DIR)/eco_repair.tcl > $(LOG_DIR)/6_0_eco.log 2>&1
	@grep "^ECO\|FLW-0941\|violations" $(LOG_DIR)/6_0_eco.log | tail -5
