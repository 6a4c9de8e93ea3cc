include tools/tools.mk
include flow/asap7.mk

TILE = wmr_tile
TILE_DIR = build/wmr_tile
TILE_RTL ?= $(sort $(wildcard rtl/*.sv))
TILE_SDC = constraints/wmr_tile.sdc
SIGNOFF_DIR ?= /opt/signoff

TILE_LEFS = $(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS)
TILE_LIBS = $(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS)

# Every layout stage is timed in the functional mode at the slow corner.
TILE_ENV = FLOW_DESIGN=$(TILE) FLOW_STAGE_DIR=$(TILE_DIR) FLOW_SDC=$(TILE_SDC) \
  FLOW_KIT_DIR=$(ASAP7_DIR) FLOW_TECH_LEF=$(ASAP7_TECH_LEF) FLOW_LEFS="$(TILE_LEFS)" \
  FLOW_LIBS="$(TILE_LIBS)" FLOW_DONT_USE="$(ASAP7_DONT_USE_LAYOUT)" SIGNOFF_MODE=func

.DELETE_ON_ERROR:
.PHONY: FORCE tile tile-synth tile-floorplan tile-grid tile-scan tile-place tile-picture tile-abstract \
  tile-congestion tile-clean

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and its settings, and is rewritten only when
# they change, so a stage reruns on new content and never on a newer date alone.
# $(call stamp_inputs,FILES,SETTINGS)
define stamp_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FLOW_COMMON = flow/common.tcl

# SYNTHESIS
$(TILE_DIR)/synth.stamp: $(TILE_RTL) $(TILE_SDC) FORCE
	$(call stamp_inputs,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(TILE_LIBS),$(ASAP7_DONT_USE_SYNTH))

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_SDC),$(SIGNOFF_DIR),$(TILE_LIBS),$(ASAP7_DONT_USE_SYNTH),$@,func)

# LAYOUT STAGES
# $(call layout_stage,SCRIPT,INPUT,RESULT)
define layout_stage
$(TILE_DIR)/$(1).stamp: $(2) FORCE
	$$(call stamp_inputs,$(2) flow/$(1).tcl $(FLOW_COMMON) $(TILE_SDC),$$(TILE_ENV))

$(3): $(TILE_DIR)/$(1).stamp
	@echo "layout stage $(1), log in $(TILE_DIR)/$(1).log"
	@env $$(TILE_ENV) $$(call place_and_route,flow/$(1).tcl,$(TILE_DIR)/$(1).log)
endef

$(eval $(call layout_stage,floorplan,$(TILE_DIR)/synth.v,$(TILE_DIR)/floorplan.odb))
$(eval $(call layout_stage,grid,$(TILE_DIR)/floorplan.odb,$(TILE_DIR)/grid.odb))
$(eval $(call layout_stage,scan_swap,$(TILE_DIR)/grid.odb,$(TILE_DIR)/scan_swap.odb))
$(eval $(call layout_stage,global_place,$(TILE_DIR)/scan_swap.odb,$(TILE_DIR)/global_place.odb))
$(eval $(call layout_stage,scan_stitch,$(TILE_DIR)/global_place.odb,$(TILE_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,detail_place,$(TILE_DIR)/scan_stitch.odb,$(TILE_DIR)/placed.odb))
$(eval $(call layout_stage,abstract,$(TILE_DIR)/placed.odb,$(TILE_DIR)/$(TILE).lef))
$(eval $(call layout_stage,congestion,$(TILE_DIR)/placed.odb,$(TILE_DIR)/reports/congestion.rpt))

# PICTURE
# The router draws no pictures, so OpenROAD renders the placed DEF off screen.
$(TILE_DIR)/picture.stamp: $(TILE_DIR)/placed.odb FORCE
	$(call stamp_inputs,$(TILE_DIR)/placed.def flow/picture.tcl,$(TILE_ENV))

$(TILE_DIR)/placed.png: $(TILE_DIR)/picture.stamp
	@echo "picture of the placed tile, log in $(TILE_DIR)/picture.log"
	@env $(TILE_ENV) FLOW_PICTURE_DEF=$(TILE_DIR)/placed.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -no_splash -exit flow/picture.tcl > $(TILE_DIR)/picture.log 2>&1

# TARGETS
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-grid: $(TILE_DIR)/grid.odb
tile-scan: $(TILE_DIR)/scan_stitch.odb
tile-place: $(TILE_DIR)/placed.odb
tile-picture: $(TILE_DIR)/placed.png
tile-abstract: $(TILE_DIR)/$(TILE).lef
tile-congestion: $(TILE_DIR)/reports/congestion.rpt
tile: tile-place tile-picture tile-abstract

tile-clean:
	rm -rf $(TILE_DIR)
