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

export VIEW_ODB VIEW_SDC VIEW_DIR

.PHONY: do-write-views
do-write-views:
	@mkdir -p $(VIEW_DIR)
	for corner in $(CORNERS) typical; do \
	  VIEW_CORNER=$$corner $(OPENROAD_EXE) -no_splash -exit -threads $(NUM_CORES) \
	    $(COMMON_DIR)/write_views.tcl > $(VIEW_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done
