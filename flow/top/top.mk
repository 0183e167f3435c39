# ============================================================================
# top.mk : top-level flow from synthesis to the routed GDS
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow

# Every stage runs on this thread count, so that a rebuild repeats its results.
TOP_CORES      := 12

# TOP_WORK is the build folder; TOP_TILE_VIEWS the tile's view folder, the
# placed tile's abstract by default and the routed tile's views
# (build/selenge_tile/views) for the routed top. Yosys reads only the tile's
# ports, so it always takes the abstract; the database is made with the
# chosen views at the floorplan.
TOP_WORK       ?= build/selenge_top
TOP_TILE_VIEWS ?= build/selenge_tile/abstract
TOP_SYNTH_VIEWS = build/selenge_tile/abstract

TOP_RESULTS     = $(TOP_WORK)/results/asap7/selenge_top/base
TOP_REPORTS     = $(TOP_WORK)/reports/asap7/selenge_top/base
TOP_LOGS        = $(TOP_WORK)/logs/asap7/selenge_top/base
TOP_DIGESTS     = $(TOP_WORK)/digests

# The platform resets DONT_USE_CELLS, so the flow gets it on the command line.
# DFFHQx4 has no scan twin, and scan replacement swaps flops by their names.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             -f $(CURDIR)/flow/common/orfs_extra.mk \
             DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
             WORK_HOME=$(abspath $(TOP_WORK)) \
             FLOW_VARIANT=base \
             TILE_VIEWS_DIR=$(abspath $(TOP_TILE_VIEWS)) \
             NUM_CORES=$(TOP_CORES) \
             SKIP_REPORT_METRICS=1 \
             DONT_USE_CELLS="$(TOP_DONT_USE)"

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

TOP_SCRIPTS     := flow/top/top.mk flow/top/config.mk flow/top/outline.py
TOP_CONSTRAINTS := constraints/selenge_top.sdc constraints/selenge_top_scan.sdc

TOP_SYNTH_INPUTS = $(sort $(wildcard rtl/lib/*.sv rtl/top/*.sv)) \
                   $(TOP_SCRIPTS) $(TOP_CONSTRAINTS) \
                   flow/top/synth_canonicalize.tcl \
                   $(TOP_SYNTH_VIEWS)/selenge_tile_slow.lib

TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_2_yosys.v \
                       flow/top/floorplan.tcl flow/top/pdn.tcl \
                       flow/top/scan.tcl flow/top/reload_sdc.tcl flow/top/keepouts.tcl \
                       flow/common/scan_replace.tcl \
                       $(TOP_TILE_VIEWS)/selenge_tile.lef \
                       $(TOP_TILE_VIEWS)/selenge_tile_slow.lib \
                       $(TOP_TILE_VIEWS)/selenge_tile_fast.lib

TOP_PLACE_INPUTS = flow/common/scan_stitch.tcl

TOP_CTS_INPUTS   = flow/top/port_buffers.tcl \
                   flow/top/cts_pre.tcl flow/top/cts_post.tcl flow/top/clock_sinks.tcl

TOP_GRT_INPUTS   = flow/top/grt_pre.tcl flow/top/grt_post.tcl

TOP_ROUTE_INPUTS =

TOP_FINAL_INPUTS = flow/top/final_pre.tcl flow/top/feed_points.tcl \
                   flow/common/final_timing.tcl flow/common/orfs_extra.mk \
                   flow/top/clock_report.tcl flow/top/clock_sinks.tcl \
                   $(wildcard $(TOP_TILE_VIEWS)/selenge_tile.gds)

TOP_ECO_INPUTS   = flow/common/eco_repair.tcl flow/top/grt_pre.tcl

# ----------------------------------------------------------------------------
# Content digests
# ----------------------------------------------------------------------------

# A digest holds the digest of the stage before (from the floorplan on, with
# the tile view folder's name) and the content of the stage's own inputs. It
# is rewritten only when that changes, so a stage reruns on new content and
# never on a newer date alone.
define top_digest
	@mkdir -p $(@D)
	@( $(if $(2),echo "tile views $(TOP_TILE_VIEWS)"; cat $(2);) \
	   $(if $(1),sha256sum $(1)) ) > $@.next
	@cmp -s $@.next $@ || mv $@.next $@
	@rm -f $@.next
endef

.PHONY: top-digest-force
top-digest-force:

$(TOP_DIGESTS)/synth.sha256: top-digest-force
	$(call top_digest,$(TOP_SYNTH_INPUTS))

$(TOP_DIGESTS)/floorplan.sha256: $(TOP_RESULTS)/1_2_yosys.v top-digest-force
	$(call top_digest,$(TOP_FLOORPLAN_INPUTS),$(TOP_DIGESTS)/synth.sha256)

$(TOP_DIGESTS)/place.sha256: $(TOP_RESULTS)/2_floorplan.odb top-digest-force
	$(call top_digest,$(TOP_PLACE_INPUTS),$(TOP_DIGESTS)/floorplan.sha256)

$(TOP_DIGESTS)/cts.sha256: $(TOP_RESULTS)/3_3_place_gp.odb top-digest-force
	$(call top_digest,$(TOP_CTS_INPUTS),$(TOP_DIGESTS)/place.sha256)

$(TOP_DIGESTS)/grt.sha256: $(TOP_RESULTS)/4_cts.odb top-digest-force
	$(call top_digest,$(TOP_GRT_INPUTS),$(TOP_DIGESTS)/cts.sha256)

$(TOP_DIGESTS)/route.sha256: $(TOP_RESULTS)/5_1_grt.odb top-digest-force
	$(call top_digest,$(TOP_ROUTE_INPUTS),$(TOP_DIGESTS)/grt.sha256)

$(TOP_DIGESTS)/final.sha256: $(TOP_RESULTS)/5_route.odb top-digest-force
	$(call top_digest,$(TOP_FINAL_INPUTS),$(TOP_DIGESTS)/route.sha256)

$(TOP_DIGESTS)/eco.sha256: $(TOP_RESULTS)/6_final.gds top-digest-force
	$(call top_digest,$(TOP_ECO_INPUTS),$(TOP_DIGESTS)/final.sha256)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_DIGESTS)/synth.sha256
	$(TOP_FLOW) TILE_VIEWS_DIR=$(abspath $(TOP_SYNTH_VIEWS)) \
	  do-yosys-canonicalize do-yosys

# The database takes the tile's LEF here, so it is made with the floorplan.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_DIGESTS)/floorplan.sha256
	$(TOP_FLOW) do-1_synth do-floorplan

# Global placement ends with the scan chains stitched (scan_chains.txt).
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_DIGESTS)/place.sha256
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Design repair, detailed placement, clock tree and timing repair
$(TOP_RESULTS)/4_cts.odb: $(TOP_DIGESTS)/cts.sha256
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_DIGESTS)/grt.sha256
	$(TOP_FLOW) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_DIGESTS)/route.sha256
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report, routed timing of both modes with excerpts, feed points, GDS
$(TOP_RESULTS)/6_final.gds: $(TOP_DIGESTS)/final.sha256
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-final-timing \
	  CHECK_ODB=$(abspath $(TOP_RESULTS))/6_final.odb \
	  CHECK_SDC="$(abspath $(TOP_CONSTRAINTS))" \
	  CHECK_REPORT_DIR=$(abspath $(TOP_REPORTS))/final_timing \
	  EXCERPT_DIR=$(abspath $(TOP_WORK))/excerpts
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report \
	  CHECK_ODB=$(abspath $(TOP_RESULTS))/6_final.odb \
	  CHECK_SPEF=$(abspath $(TOP_RESULTS))/6_final.spef \
	  CHECK_SDC="$(abspath $(TOP_CONSTRAINTS))" \
	  CHECK_REPORT_DIR=$(abspath $(TOP_REPORTS))/clock > /dev/null
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/feed_points.tcl \
	  RUN_LOG_NAME_STEM=feed_points \
	  FEED_POINTS_FILE=$(abspath $(TOP_WORK))/power_sources.toml
	$(TOP_FLOW) do-gds

# ECO on the routed top: a buffer at each register clock pin over 60 ps,
# then design, setup and hold repair on the signed-off parasitics, an
# incremental global route of the changed nets and a detailed route of every
# signal net on its guides, then the final report, routed timing and GDS
# again, in the variant eco beside base. The setup and hold margins cover the
# change from the repair's parasitics to the new route: the setup margin
# covers the worst of every endpoint within 100 ps of its limit in run 35e,
# 36.2 ps (Run record: timing and slew shift of the ECO's full route (run
# 35e)), and hold repair keeps the same setup margin. The hold margin stays
# at 10 ps: it left no endpoint negative in run 35e, while the 25 ps that
# would cover that run's worst shift (23.8 ps, on one port path) put 12,452
# endpoints under repair in run 37e. The 20% slew margin covers the 16.8%
# seen on unchanged nets, and the second design repair, on the new global
# route, keeps 10% of slew.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/selenge_top/eco
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/selenge_top/eco

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_DIGESTS)/eco.sha256
	$(TOP_FLOW) do-eco \
	  ECO_INPUT_ODB=$(abspath $(TOP_RESULTS))/6_final.odb \
	  ECO_INPUT_SPEF=$(abspath $(TOP_RESULTS))/6_final.spef \
	  ECO_RESULTS_DIR=$(abspath $(TOP_ECO_RESULTS)) \
	  FLOW_SDC_FILES="$(abspath $(TOP_CONSTRAINTS))" \
	  ECO_GRT_TCL=$(CURDIR)/flow/top/grt_pre.tcl \
	  ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=10 ECO_HOLD_MARGIN=10 \
	  ECO_SETUP_MARGIN=40 ECO_HOLD_SETUP_MARGIN=40 ECO_ROUTE_SLEW_MARGIN=10 \
	  ECO_CLOCK_SLEW=60 ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_SL
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report
	$(TOP_FLOW) FLOW_VARIANT=eco do-final-timing \
	  CHECK_ODB=$(abspath $(TOP_ECO_RESULTS))/6_final.odb \
	  CHECK_SDC="$(abspath $(TOP_CONSTRAINTS))" \
	  CHECK_REPORT_DIR=$(abspath $(TOP_ECO_REPORTS))/final_timing \
	  EXCERPT_DIR=$(abspath $(TOP_WORK))/excerpts
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/top/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report \
	  CHECK_ODB=$(abspath $(TOP_ECO_RESULTS))/6_final.odb \
	  CHECK_SPEF=$(abspath $(TOP_ECO_RESULTS))/6_final.spef \
	  CHECK_SDC="$(abspath $(TOP_CONSTRAINTS))" \
	  CHECK_REPORT_DIR=$(abspath $(TOP_ECO_REPORTS))/clock > /dev/null
	$(TOP_FLOW) FLOW_VARIANT=eco do-gds

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-report

top-synth: $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-place: $(TOP_RESULTS)/3_3_place_gp.odb

top-cts: $(TOP_RESULTS)/4_cts.odb

top-grt: $(TOP_RESULTS)/5_1_grt.odb

top-route: $(TOP_RESULTS)/5_route.odb

top-final: $(TOP_RESULTS)/6_final.gds

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

top-report: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl \
	  REPORT_STAGE=1_synth RUN_LOG_NAME_STEM=report_synth
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl \
	  REPORT_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=report_place
