# ==============================================================================
# tile.mk : selenge_tile build through global placement
# ==============================================================================

TILE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME    ?= /opt/orfs/flow

TILE_BUILD   ?= $(TILE_ROOT)/build/selenge_tile
TILE_CORES   ?= 4

# The speed mapping builds in the base variant and the stock mapping beside
# it, so that both stay runnable (TILE_MAPPING=stock).
TILE_MAPPING ?= speed
TILE_VARIANT := $(if $(filter speed,$(TILE_MAPPING)),base,$(TILE_MAPPING))
TILE_OUT     := $(TILE_BUILD)$(if $(filter base,$(TILE_VARIANT)),,/$(TILE_VARIANT))

TILE_RESULTS := $(TILE_BUILD)/results/asap7/selenge_tile/$(TILE_VARIANT)
TILE_REPORTS := $(TILE_BUILD)/reports/asap7/selenge_tile/$(TILE_VARIANT)

# The platform sets DONT_USE_CELLS after the design's configuration, so the
# list goes on the command line. DFFHQx4 has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              -f $(FLOW_HOME)/Makefile \
              -f $(TILE_ROOT)/flow/common/orfs_extra.mk \
              DESIGN_CONFIG=$(TILE_ROOT)/flow/tile/config.mk \
              WORK_HOME=$(TILE_BUILD) \
              FLOW_VARIANT=$(TILE_VARIANT) \
              NUM_CORES=$(TILE_CORES) \
              TILE_MAPPING=$(TILE_MAPPING) \
              DONT_USE_CELLS='$(TILE_DONT_USE)'

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
# Each stage reruns when the content of its inputs changes, not their dates.
# A stage's digest holds the digest of the stage before it.
TILE_SYNTH_INPUTS     = $(sort $(wildcard $(TILE_ROOT)/rtl/tile/*.sv)) \
                        $(TILE_ROOT)/rtl/lib/clock_gate.sv \
                        $(TILE_ROOT)/constraints/selenge_tile.sdc \
                        $(TILE_ROOT)/flow/tile/config.mk
TILE_FLOORPLAN_INPUTS = $(TILE_ROOT)/flow/tile/outline.tcl \
                        $(TILE_ROOT)/flow/tile/pins.tcl \
                        $(TILE_ROOT)/flow/tile/pdn.tcl \
                        $(TILE_ROOT)/flow/common/scan_replace.tcl
TILE_PLACE_INPUTS     = $(TILE_ROOT)/flow/common/connect_supplies.tcl
TILE_CHECK_INPUTS     = $(TILE_ROOT)/flow/common/check_placed.tcl \
                        $(TILE_ROOT)/flow/common/write_views.tcl \
                        $(TILE_ROOT)/flow/common/orfs_extra.mk \
                        $(TILE_ROOT)/scripts/check_floorplan.py

# digest OUTPUT, UPSTREAM DIGEST, FILES...
define tile_digest
	@mkdir -p $(dir $(1))
	@( cd $(TILE_ROOT) && echo '$(TILE_DONT_USE) $(TILE_MAPPING)' && cat $(2) && sha256sum $(patsubst $(TILE_ROOT)/%,%,$(3)) ) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: tile-digests
tile-digests:

$(TILE_OUT)/synth.sha256: tile-digests
	$(call tile_digest,$@,/dev/null,$(TILE_SYNTH_INPUTS))

$(TILE_OUT)/floorplan.sha256: $(TILE_OUT)/synth.sha256 tile-digests
	$(call tile_digest,$@,$<,$(TILE_FLOORPLAN_INPUTS))

$(TILE_OUT)/place.sha256: $(TILE_OUT)/floorplan.sha256 tile-digests
	$(call tile_digest,$@,$<,$(TILE_PLACE_INPUTS))

$(TILE_OUT)/check.sha256: $(TILE_OUT)/place.sha256 tile-digests
	$(call tile_digest,$@,$<,$(TILE_CHECK_INPUTS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(TILE_RESULTS)/1_synth.odb: $(TILE_OUT)/synth.sha256
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_OUT)/floorplan.sha256 | $(TILE_RESULTS)/1_synth.odb
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_OUT)/place.sha256 | $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_OUT)/placed.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	cp $< $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
$(TILE_OUT)/check.log: $(TILE_OUT)/check.sha256 | $(TILE_OUT)/placed.odb
	$(TILE_ORFS) CHECK_ODB=$(TILE_OUT)/placed.odb do-check-placed
	$(TILE_ORFS) CHECK_ODB=$(TILE_OUT)/placed.odb do-check-floorplan > $@.new
	mv $@.new $@

# A copy of the placed tile with the clock pin moved to the left edge must
# fail the floorplan check on that pin.
TILE_BAD_COPY = $(TILE_OUT)/negative/moved_pin.odb

$(TILE_BAD_COPY): $(TILE_OUT)/placed.odb
	@mkdir -p $(@D)
	printf '%s\n' \
	  'read_db $<' \
	  'place_pin -pin_name clk -layer M4 -location {0 30} -pin_size {0.192 0.024}' \
	  'write_db $@' > $(@D)/move_pin.tcl
	openroad -no_splash -exit $(@D)/move_pin.tcl > $(@D)/move_pin.log 2>&1

$(TILE_OUT)/negative/check.log: $(TILE_BAD_COPY) $(TILE_OUT)/check.sha256
	! $(TILE_ORFS) CHECK_ODB=$< CHECK_REPORT_DIR=$(@D) do-check-floorplan > $@.new
	grep -q "^FAIL  signal pins off their edge" $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------------------
TILE_VIEWS = $(TILE_OUT)/abstract

$(TILE_VIEWS)/selenge_tile.lef: $(TILE_OUT)/check.sha256 | $(TILE_OUT)/placed.odb
	$(TILE_ORFS) CHECK_ODB=$(TILE_OUT)/placed.odb VIEW_DIR=$(TILE_VIEWS) do-write-views

# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------
.PHONY: tile-synth tile-floorplan tile-place tile-check tile-abstract tile-clean

tile-synth: $(TILE_RESULTS)/1_synth.odb

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

tile-place: $(TILE_OUT)/placed.odb

tile-check: $(TILE_OUT)/check.log $(TILE_OUT)/negative/check.log

tile-abstract: $(TILE_VIEWS)/selenge_tile.lef

tile-clean:
	rm -rf $(TILE_BUILD)
