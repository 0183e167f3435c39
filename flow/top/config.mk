# ============================================================================
# config.mk : ORFS configuration of the top level
# ============================================================================

TOP_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_DIR)/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = selenge_top
export DESIGN_NICKNAME = selenge_top

export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/selenge_top.sdc

# The flow reads its SDC as a copy in the results folder, so hooks find the
# project's constraint files under names of their own.
export SELENGE_TOP_SDC      = $(PROJECT_ROOT)/constraints/selenge_top.sdc
export SELENGE_TOP_SCAN_SDC = $(PROJECT_ROOT)/constraints/selenge_top_scan.sdc
export RELOAD_SDC_TCL       = $(TOP_DIR)/reload_sdc.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# TILE_VIEWS_DIR names the tile's view folder: the placed tile's abstract
# (LEF and Liberty) through global placement, the routed tile's views (LEF,
# Liberty and GDS) for the full flow.
TILE_VIEWS_DIR ?= $(PROJECT_ROOT)/build/selenge_tile/abstract
export TILE_LEF      = $(TILE_VIEWS_DIR)/selenge_tile.lef
export TILE_SLOW_LIB = $(TILE_VIEWS_DIR)/selenge_tile_slow.lib
export TILE_FAST_LIB = $(TILE_VIEWS_DIR)/selenge_tile_fast.lib
TILE_GDS             = $(wildcard $(TILE_VIEWS_DIR)/selenge_tile.gds)

# The register file has a typical view only; it serves both corners, derated
# in the SDC.
SRAM_LEF          := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SRAM_LIB          := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS  = $(TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS  = $(TILE_SLOW_LIB) $(SRAM_LIB)
export ADDITIONAL_GDS   = $(TILE_GDS)

# The register file has no layout; its GDS cell stays empty.
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner; timing repair sees slow and fast.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_CANONICALIZE_TCL  = $(TOP_DIR)/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core follow the tile outline: four tiles and three channels across,
# two tile rows and the spine up. At 48 um the spine and channel rows were 70%
# full at global placement and the spine overflowed at global route; 60 um
# brings them to about 57%.
TOP_CHANNEL_WIDTH = 10.0
TOP_SPINE_HEIGHT  = 60.0
TOP_CORE_SPACE    = 2.16

TOP_OUTLINE := $(shell python3 $(TOP_DIR)/outline.py $(TILE_LEF) \
                 $(TOP_CHANNEL_WIDTH) $(TOP_SPINE_HEIGHT) $(TOP_CORE_SPACE))

ifneq ($(words $(TOP_OUTLINE)),8)
  $(error no top-level outline: the tile abstract $(TILE_LEF) is missing)
endif

export DIE_AREA          = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA         = $(wordlist 5,8,$(TOP_OUTLINE))
export TOP_CHANNEL_WIDTH

export POST_FLOORPLAN_TCL   = $(TOP_DIR)/scan.tcl
export SCAN_REPLACE_TCL     = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export SCAN_ENABLE_PORT     = scan_en

export MACRO_PLACEMENT_TCL  = $(TOP_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/keepouts.tcl
export PDN_TCL              = $(TOP_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 2.0
export MACRO_PLACE_HALO     = 2 2

export IO_PLACER_H          = M6
export IO_PLACER_V          = M7

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spine and channels are the only rows; the target density sits a margin
# above what the cells need of them.
export PLACE_DENSITY_LB_ADDON = 0.15
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Global placement pulls the input port buffers toward their loads; they go
# back to their pins before design repair.
export PRE_RESIZE_TCL         = $(TOP_DIR)/port_buffers.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are stitched by location once the cells are placed, so that the
# placed database already carries them: four on clk and one on ring_clk. No
# chain ends on a synchronizer's first stage, whose input is a crossing.
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS            = clk scan_in[32] scan_out[32] \
                                clk scan_in[33] scan_out[33] \
                                clk scan_in[34] scan_out[34] \
                                clk scan_in[35] scan_out[35] \
                                ring_clk scan_in[36] scan_out[36]
export SCAN_CHAIN_END_EXCLUDE = *stage_first*
export SCAN_BUFFER            = BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The register files leave the tree before it is built and join it after;
# timing repair runs once the SDC has been read against the built tree.
export PRE_CTS_TCL            = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL

# Repair margins in ps
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_post.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis; the hook sets them to the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_pre.tcl
