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
$(ENGINE_DIR)/$(1).stamp: $(2) $(ENGINE_TILE_LEF) $(ENGINE_TILE_LIB) FORCE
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
$(eval $(call engine_stage,spares,$(ENGINE_DIR)/global_place.odb,$(ENGINE_DIR)/spares.odb))
$(eval $(call engine_stage,scan_stitch,$(ENGINE_DIR)/spares.odb,$(ENGINE_DIR)/scan_stitch.odb))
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

# SPARE CELLS PICTURE
# The placed spine with the spare cells highlighted. The highlight needs OpenROAD's GUI, which
# runs off screen.
$(ENGINE_DIR)/spares.png: $(ENGINE_DIR)/placed.odb flow/engine_spares_picture.tcl
	@echo "picture of the spare cells, log in $(ENGINE_DIR)/spares_picture.log"
	@env $(ENGINE_ENV) FLOW_PICTURE_DEF=$(ENGINE_DIR)/placed.def FLOW_PICTURE=$@ FLOW_PICTURE_AREA="0 170 532.224 227.5" \
	  QT_QPA_PLATFORM=offscreen $(PINNED) openroad -gui -no_splash flow/engine_spares_picture.tcl > $(ENGINE_DIR)/spares_picture.log 2>&1
	@test -s $@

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

# CLOCK TREE AND ROUTING
# From the clock tree on, both corners are loaded, the fast one with the tile's fast view for
# hold repair.
ENGINE_TILE_FAST_LIB ?= $(TILE_DIR)/views/$(TILE)_fast.lib
ENGINE_FAST_LIBS = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS)) $(ENGINE_TILE_FAST_LIB)
ENGINE_CLOCKED_ENV = $(ENGINE_ENV) FLOW_FAST_LIBS="$(ENGINE_FAST_LIBS)" SDC_CORNER=slow

.PHONY: engine-cts engine-groute engine-route engine-final engine-gds

# $(call engine_clocked_stage,STAGE,INPUT,RESULT)
define engine_clocked_stage
$(ENGINE_DIR)/$(1).stamp: $(2) $(ENGINE_TILE_LEF) $(ENGINE_TILE_FAST_LIB) FORCE
	$$(call stamp_inputs,$(2) flow/engine_$(1).tcl $(ENGINE_OPEN) $(FLOW_CORNERS) $(ENGINE_SDC) $(ENGINE_TILE_LEF) $(ENGINE_LIBS) $(ENGINE_FAST_LIBS),$$(ENGINE_CLOCKED_ENV))

$(3): $(ENGINE_DIR)/$(1).stamp
	@echo "engine stage $(1), log in $(ENGINE_DIR)/$(1).log"
	@env $$(ENGINE_CLOCKED_ENV) $$(call place_and_route,flow/engine_$(1).tcl,$(ENGINE_DIR)/$(1).log)
endef

$(eval $(call engine_clocked_stage,clock_tree,$(ENGINE_DIR)/placed.odb,$(ENGINE_DIR)/clock_tree.odb))
$(eval $(call engine_clocked_stage,timing_repair,$(ENGINE_DIR)/clock_tree.odb,$(ENGINE_DIR)/cts.odb))
$(eval $(call engine_clocked_stage,global_route,$(ENGINE_DIR)/cts.odb,$(ENGINE_DIR)/global_route.odb))
$(eval $(call engine_clocked_stage,detail_route,$(ENGINE_DIR)/global_route.odb,$(ENGINE_DIR)/routed.odb))
$(eval $(call engine_clocked_stage,final,$(ENGINE_DIR)/routed.odb,$(ENGINE_DIR)/final.odb))

engine-cts: $(ENGINE_DIR)/cts.odb
engine-groute: $(ENGINE_DIR)/global_route.odb
engine-route: $(ENGINE_DIR)/routed.odb
engine-final: $(ENGINE_DIR)/final.odb

# GDS
# The tile's own GDS stands in for each of its six copies.
$(ENGINE_DIR)/gds.stamp: $(ENGINE_DIR)/final.odb $(TILE_DIR)/final.gds FORCE
	$(call stamp_inputs,$(ENGINE_DIR)/final.def $(TILE_DIR)/final.gds $(TILE_CELL_GDS) $(ASAP7_DIR)/KLayout/asap7.lyt,$(ENGINE_LEFS))

$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/gds.stamp
	@echo "GDS of the engine, log in $(ENGINE_DIR)/gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(ENGINE_DIR)/klayout.lyt --lef-files $(ASAP7_TECH_LEF) $(ENGINE_LEFS) --reference-dir $(ENGINE_DIR) \
	  > $(ENGINE_DIR)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' $(PINNED) klayout -zz -rd design_name=$(ENGINE) -rd in_def=$(ENGINE_DIR)/final.def \
	  -rd in_files="$(TILE_CELL_GDS) $(TILE_DIR)/final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ENGINE_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(ENGINE_DIR)/gds.log 2>&1

engine-gds: $(ENGINE_DIR)/final.gds

# HAND-OFF VIEWS
# The engine's abstract and one timing view a corner, each view in a session with that corner
# alone, for the chip level. The tile's views of the same corner stand in for the tiles.
ENGINE_VIEW_DIR = $(ENGINE_DIR)/views
ENGINE_VIEW_LIBS_slow = $(ASAP7_SS_LIBS) $(TILE_VIEW_DIR)/$(TILE)_slow.lib
ENGINE_VIEW_LIBS_typical = $(subst _SS_,_TT_,$(ASAP7_SS_LIBS)) $(TILE_VIEW_DIR)/$(TILE)_typical.lib
ENGINE_VIEW_LIBS_fast = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS)) $(TILE_VIEW_DIR)/$(TILE)_fast.lib

$(ENGINE_DIR)/abstract.stamp: $(ENGINE_DIR)/final.odb FORCE
	$(call stamp_inputs,$(ENGINE_DIR)/final.odb flow/engine_abstract.tcl $(ENGINE_OPEN) $(ENGINE_TILE_LEF),$(ENGINE_ENV))

$(ENGINE_VIEW_DIR)/$(ENGINE).lef: $(ENGINE_DIR)/abstract.stamp
	@echo "engine abstract, log in $(ENGINE_DIR)/abstract.log"
	@env $(ENGINE_ENV) $(call place_and_route,flow/engine_abstract.tcl,$(ENGINE_DIR)/abstract.log)

# $(call engine_view,CORNER)
define engine_view
$(ENGINE_DIR)/view_$(1).stamp: $(ENGINE_DIR)/final.odb FORCE
	$$(call stamp_inputs,$(ENGINE_DIR)/final.odb flow/timing_view.tcl $(FLOW_COMMON) $(ENGINE_SDC) $$(ENGINE_VIEW_LIBS_$(1)),$$(ENGINE_ENV) $(1))

$(ENGINE_VIEW_DIR)/$(ENGINE)_$(1).lib: $(ENGINE_DIR)/view_$(1).stamp
	@echo "engine timing view $(1), log in $(ENGINE_DIR)/view_$(1).log"
	@env $$(ENGINE_ENV) FLOW_LIBS="$$(ENGINE_VIEW_LIBS_$(1))" FLOW_VIEW_CORNER=$(1) \
	  $$(call place_and_route,flow/timing_view.tcl,$(ENGINE_DIR)/view_$(1).log)
endef

$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call engine_view,$(corner))))

.PHONY: engine-views
engine-views: $(ENGINE_VIEW_DIR)/$(ENGINE).lef $(foreach corner,$(TILE_VIEW_CORNERS),$(ENGINE_VIEW_DIR)/$(ENGINE)_$(corner).lib)
