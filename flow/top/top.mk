# ============================================================================
# top.mk : top-level synthesis, floorplan and global placement
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
TOP_CORES    ?= 4

TOP_WORK     := build/selenge_top
TOP_RESULTS   = $(TOP_WORK)/results/asap7/selenge_top/base
TOP_DIGESTS   = $(TOP_WORK)/digests
TOP_ABSTRACT := build/selenge_tile/abstract

# The platform resets DONT_USE_CELLS, so the flow gets it on the command line.
# DFFHQx4 has no scan twin, and scan replacement swaps flops by their names.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
             WORK_HOME=$(CURDIR)/$(TOP_WORK) \
             FLOW_VARIANT=base \
             TILE_ABSTRACT_DIR=$(CURDIR)/$(TOP_ABSTRACT) \
             NUM_CORES=$(TOP_CORES) \
             DONT_USE_CELLS="$(TOP_DONT_USE)"

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

TOP_SCRIPTS     := flow/top/top.mk flow/top/config.mk flow/top/outline.py
TOP_CONSTRAINTS := constraints/selenge_top.sdc constraints/selenge_top_scan.sdc
TOP_HOOKS       := flow/top/scan.tcl flow/top/keepouts.tcl flow/common/scan_replace.tcl \
                   flow/common/connect_supplies.tcl

TOP_SYNTH_INPUTS = $(sort $(wildcard rtl/lib/*.sv rtl/top/*.sv)) \
                   $(TOP_SCRIPTS) $(TOP_CONSTRAINTS) \
                   $(TOP_ABSTRACT)/selenge_tile_slow.lib

TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_2_yosys.v \
                       $(TOP_SCRIPTS) $(TOP_CONSTRAINTS) \
                       flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_HOOKS) \
                       $(TOP_ABSTRACT)/selenge_tile.lef \
                       $(TOP_ABSTRACT)/selenge_tile_slow.lib \
                       $(TOP_ABSTRACT)/selenge_tile_fast.lib

TOP_PLACE_INPUTS = $(TOP_DIGESTS)/floorplan.sha256 \
                   $(TOP_SCRIPTS) $(TOP_CONSTRAINTS) $(TOP_HOOKS)

# ----------------------------------------------------------------------------
# Content digests
# ----------------------------------------------------------------------------

# A digest file is rewritten only when the content of its inputs changes, so
# a stage reruns on new content and never on a newer date alone.
define top_digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@cmp -s $@.next $@ || mv $@.next $@
	@rm -f $@.next
endef

.PHONY: top-digest-force
top-digest-force:

$(TOP_DIGESTS)/synth.sha256: top-digest-force
	$(call top_digest,$(TOP_SYNTH_INPUTS))

$(TOP_DIGESTS)/floorplan.sha256: $(TOP_RESULTS)/1_synth.odb top-digest-force
	$(call top_digest,$(TOP_FLOORPLAN_INPUTS))

$(TOP_DIGESTS)/place.sha256: $(TOP_RESULTS)/2_floorplan.odb top-digest-force
	$(call top_digest,$(TOP_PLACE_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP_RESULTS)/1_synth.odb: $(TOP_DIGESTS)/synth.sha256
	$(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_DIGESTS)/floorplan.sha256
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_DIGESTS)/place.sha256
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

.PHONY: top-synth top-floorplan top-place top-report

top-synth: $(TOP_RESULTS)/1_synth.odb

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-place: $(TOP_RESULTS)/3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

top-report: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl \
	  REPORT_STAGE=1_synth RUN_LOG_NAME_STEM=report_synth
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl \
	  REPORT_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=report_place
