# The engine needs the tile's views, so the tile flow comes along unless the
# including makefile has it already.
ifndef TILE_DIR
include flow/tile.mk
endif

ENGINE = wmr_engine
ENGINE_DIR = build/wmr_engine
ENGINE_RTL ?= $(sort $(wildcard rtl/*.sv))
ENGINE_SDC = constraints/wmr_engine.sdc

# The tile is a hardened macro here, seen through its abstract and its slow
# timing view, which the tile flow writes and sign-off reads too. Both can be
# pointed elsewhere on the command line.
ENGINE_TILE_LEF ?= $(TILE_DIR)/views/$(TILE).lef
ENGINE_TILE_LIB ?= $(TILE_DIR)/views/$(TILE)_slow.lib

ENGINE_LEFS = $(ASAP7_CELL_LEFS) $(ENGINE_TILE_LEF)
ENGINE_LIBS = $(ASAP7_SS_LIBS) $(ENGINE_TILE_LIB)
ENGINE_OPEN = flow/engine_open.tcl $(FLOW_COMMON)

# Every layout stage is timed in the functional mode at the slow corner.
ENGINE_ENV = FLOW_DESIGN=$(ENGINE) FLOW_STAGE_DIR=$(ENGINE_DIR) FLOW_SDC=$(ENGINE_SDC) \
  FLOW_KIT_DIR=$(ASAP7_DIR) FLOW_TECH_LEF=$(ASAP7_TECH_LEF) FLOW_LEFS="$(ENGINE_LEFS)" \
  FLOW_LIBS="$(ENGINE_LIBS)" FLOW_DONT_USE="$(ASAP7_DONT_USE_LAYOUT)" SIGNOFF_MODE=func

.PHONY: engine engine-synth engine-floorplan engine-grid engine-scan engine-place engine-timing \
  engine-picture engine-congestion engine-early engine-clean

# SYNTHESIS
# The tile's own modules are read too, but its timing view stands in for them.
$(ENGINE_DIR)/synth.stamp: $(ENGINE_RTL) $(ENGINE_SDC) $(ENGINE_TILE_LIB) FORCE
	$(call stamp_inputs,$(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) $(ENGINE_LIBS),$(ASAP7_DONT_USE_SYNTH))

$(ENGINE_DIR)/synth.v: $(ENGINE_DIR)/synth.stamp
	$(call synthesize,$(ENGINE),$(ENGINE_RTL),$(ENGINE_SDC),$(SIGNOFF_DIR),$(ENGINE_LIBS),$(ASAP7_DONT_USE_SYNTH),$@,func)

# LAYOUT STAGES
# $(call engine_stage,STAGE,INPUT,RESULT)
define engine_stage
$(ENGINE_DIR)/$(1).stamp: $(2) $(ENGINE_TILE_LEF) FORCE
	$$(call stamp_inputs,$(2) flow/engine_$(1).tcl $(ENGINE_OPEN) $(ENGINE_SDC) $(ENGINE_TILE_LEF) $(ENGINE_LIBS),$$(ENGINE_ENV))

$(3): $(ENGINE_DIR)/$(1).stamp
	@echo "engine stage $(1), log in $(ENGINE_DIR)/$(1).log"
	@env $$(ENGINE_ENV) $$(call place_and_route,flow/engine_$(1).tcl,$(ENGINE_DIR)/$(1).log)
endef

$(eval $(call engine_stage,floorplan,$(ENGINE_DIR)/synth.v,$(ENGINE_DIR)/floorplan.odb))
$(eval $(call engine_stage,taps,$(ENGINE_DIR)/floorplan.odb,$(ENGINE_DIR)/taps.odb))
$(eval $(call engine_stage,grid,$(ENGINE_DIR)/taps.odb,$(ENGINE_DIR)/grid.odb))
$(eval $(call engine_stage,scan_swap,$(ENGINE_DIR)/grid.odb,$(ENGINE_DIR)/scan_swap.odb))
$(eval $(call engine_stage,global_place,$(ENGINE_DIR)/scan_swap.odb,$(ENGINE_DIR)/global_place.odb))
$(eval $(call engine_stage,scan_stitch,$(ENGINE_DIR)/global_place.odb,$(ENGINE_DIR)/scan_stitch.odb))
$(eval $(call engine_stage,detail_place,$(ENGINE_DIR)/scan_stitch.odb,$(ENGINE_DIR)/placed.odb))
$(eval $(call engine_stage,placed_timing,$(ENGINE_DIR)/placed.odb,$(ENGINE_DIR)/reports/placed_summary.txt))
$(eval $(call engine_stage,congestion,$(ENGINE_DIR)/placed.odb,$(ENGINE_DIR)/reports/engine_congestion.rpt))

# PICTURE
# The router draws no pictures, so OpenROAD renders the placed DEF off screen.
$(ENGINE_DIR)/picture.stamp: $(ENGINE_DIR)/placed.odb FORCE
	$(call stamp_inputs,$(ENGINE_DIR)/placed.def flow/engine_picture.tcl $(FLOW_COMMON) $(ENGINE_TILE_LEF),$(ENGINE_ENV))

$(ENGINE_DIR)/placed.png: $(ENGINE_DIR)/picture.stamp
	@echo "picture of the placed engine, log in $(ENGINE_DIR)/picture.log"
	@env $(ENGINE_ENV) FLOW_PICTURE_DEF=$(ENGINE_DIR)/placed.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -no_splash -exit flow/engine_picture.tcl > $(ENGINE_DIR)/picture.log 2>&1

# EARLY SIGN-OFF
# Constraints and taps on the placed engine, before the clock tree.
engine-early: $(ENGINE_DIR)/placed.odb $(TILE_VIEW_DIR)/$(TILE)_typical.lib $(TILE_VIEW_DIR)/$(TILE)_fast.lib
	signoff run signoff/$(ENGINE).toml -j $(THREADS) --early $(ENGINE_DIR)/placed.def --out build/signoff/early_engine

# TARGETS
engine-synth: $(ENGINE_DIR)/synth.v
engine-floorplan: $(ENGINE_DIR)/taps.odb
engine-grid: $(ENGINE_DIR)/grid.odb
engine-scan: $(ENGINE_DIR)/scan_stitch.odb
engine-place: $(ENGINE_DIR)/placed.odb
engine-timing: $(ENGINE_DIR)/reports/placed_summary.txt
engine-picture: $(ENGINE_DIR)/placed.png
engine-congestion: $(ENGINE_DIR)/reports/engine_congestion.rpt
engine: engine-timing engine-picture

engine-clean:
	rm -rf $(ENGINE_DIR)
