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
  tile-views tile-congestion tile-clean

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
$(eval $(call layout_stage,spares,$(TILE_DIR)/global_place.odb,$(TILE_DIR)/spares.odb))
$(eval $(call layout_stage,scan_stitch,$(TILE_DIR)/spares.odb,$(TILE_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,detail_place,$(TILE_DIR)/scan_stitch.odb,$(TILE_DIR)/placed.odb))
$(eval $(call layout_stage,congestion,$(TILE_DIR)/placed.odb,$(TILE_DIR)/reports/congestion.rpt))

# VIEWS FOR THE ENGINE
# The abstract and one timing view a corner, from the finished tile, each view in a session
# with that corner alone. The macros exist at typical only and are read at every corner.
TILE_VIEW_DIR = $(TILE_DIR)/views
TILE_VIEW_LIBS_slow = $(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS)
TILE_VIEW_LIBS_typical = $(subst _SS_,_TT_,$(ASAP7_SS_LIBS)) $(ASAP7_MACRO_LIBS)
TILE_VIEW_LIBS_fast = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS)) $(ASAP7_MACRO_LIBS)
TILE_VIEW_CORNERS = slow typical fast


# $(call timing_view,CORNER)
define timing_view
$(TILE_DIR)/view_$(1).stamp: $(TILE_DIR)/final.odb FORCE
	$$(call stamp_inputs,$(TILE_DIR)/final.odb flow/timing_view.tcl $(FLOW_COMMON) $(TILE_SDC) $$(TILE_VIEW_LIBS_$(1)),$$(TILE_ENV) $(1))

$(TILE_VIEW_DIR)/$(TILE)_$(1).lib: $(TILE_DIR)/view_$(1).stamp
	@echo "timing view $(1), log in $(TILE_DIR)/view_$(1).log"
	@env $$(TILE_ENV) FLOW_LIBS="$$(TILE_VIEW_LIBS_$(1))" FLOW_VIEW_CORNER=$(1) \
	  $$(call place_and_route,flow/timing_view.tcl,$(TILE_DIR)/view_$(1).log)
endef

$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

# PICTURE
# The router draws no pictures, so OpenROAD renders the placed DEF off screen.
$(TILE_DIR)/picture.stamp: $(TILE_DIR)/placed.odb FORCE
	$(call stamp_inputs,$(TILE_DIR)/placed.def flow/picture.tcl,$(TILE_ENV))

$(TILE_DIR)/placed.png: $(TILE_DIR)/picture.stamp
	@echo "picture of the placed tile, log in $(TILE_DIR)/picture.log"
	@env $(TILE_ENV) FLOW_PICTURE_DEF=$(TILE_DIR)/placed.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -no_splash -exit flow/picture.tcl > $(TILE_DIR)/picture.log 2>&1

# SPARE CELLS PICTURE
# The placed tile with its spare cells highlighted. The highlight needs OpenROAD's GUI, which runs
# off screen.
$(TILE_DIR)/spares.png: $(TILE_DIR)/placed.odb flow/engine_spares_picture.tcl
	@echo "picture of the tile's spare cells, log in $(TILE_DIR)/spares_picture.log"
	@env $(TILE_ENV) FLOW_PICTURE_DEF=$(TILE_DIR)/placed.def FLOW_PICTURE=$@ FLOW_PICTURE_AREA="0 0 172.8 172.8" \
	  QT_QPA_PLATFORM=offscreen $(PINNED) openroad -gui -no_splash flow/engine_spares_picture.tcl > $(TILE_DIR)/spares_picture.log 2>&1
	@test -s $@

# TARGETS
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-grid: $(TILE_DIR)/grid.odb
tile-scan: $(TILE_DIR)/scan_stitch.odb
tile-place: $(TILE_DIR)/placed.odb
tile-picture: $(TILE_DIR)/placed.png
tile-abstract: $(TILE_VIEW_DIR)/$(TILE).lef
tile-views: tile-abstract $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEW_DIR)/$(TILE)_$(corner).lib)
tile-congestion: $(TILE_DIR)/reports/congestion.rpt
tile: tile-place tile-picture

tile-clean:
	rm -rf $(TILE_DIR)

# CLOCK TREE AND ROUTING
# From the clock tree on, both corners are loaded, the fast one for hold repair.
TILE_CLOCKED_ENV = $(TILE_ENV) FLOW_FAST_LIBS="$(TILE_VIEW_LIBS_fast)"
FLOW_CORNERS = flow/corners.tcl

.PHONY: tile-cts tile-groute tile-route tile-final

# $(call clocked_stage,SCRIPT,INPUT,RESULT)
define clocked_stage
$(TILE_DIR)/$(1).stamp: $(2) FORCE
	$$(call stamp_inputs,$(2) flow/$(1).tcl $(FLOW_COMMON) $(FLOW_CORNERS) $(TILE_SDC) $$(TILE_VIEW_LIBS_fast),$$(TILE_CLOCKED_ENV))

$(3): $(TILE_DIR)/$(1).stamp
	@echo "layout stage $(1), log in $(TILE_DIR)/$(1).log"
	@env $$(TILE_CLOCKED_ENV) $$(call place_and_route,flow/$(1).tcl,$(TILE_DIR)/$(1).log)
endef

$(eval $(call clocked_stage,clock_tree,$(TILE_DIR)/placed.odb,$(TILE_DIR)/clock_tree.odb))
$(eval $(call clocked_stage,timing_repair,$(TILE_DIR)/clock_tree.odb,$(TILE_DIR)/cts.odb))
$(eval $(call clocked_stage,global_route,$(TILE_DIR)/cts.odb,$(TILE_DIR)/global_route.odb))
$(eval $(call clocked_stage,detail_route,$(TILE_DIR)/global_route.odb,$(TILE_DIR)/routed.odb))
$(eval $(call clocked_stage,final,$(TILE_DIR)/routed.odb,$(TILE_DIR)/final.odb))

$(eval $(call layout_stage,abstract,$(TILE_DIR)/final.odb,$(TILE_VIEW_DIR)/$(TILE).lef))

tile-cts: $(TILE_DIR)/cts.odb
tile-groute: $(TILE_DIR)/global_route.odb
tile-route: $(TILE_DIR)/routed.odb
tile-final: $(TILE_DIR)/final.odb
tile: tile-views

# GDS
# KLayout merges the cells' GDS into the final DEF. Its technology file is written here with
# absolute LEF paths, because the kit's own counts them from the DEF's folder and the GDS then
# loses its vias with only a warning. The SRAM views have no GDS, so their cells stay empty.
TILE_CELL_GDS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_DIR)/gds.stamp: $(TILE_DIR)/final.odb FORCE
	$(call stamp_inputs,$(TILE_DIR)/final.def $(TILE_CELL_GDS) $(ASAP7_DIR)/KLayout/asap7.lyt,$(TILE_LEFS))

$(TILE_DIR)/final.gds: $(TILE_DIR)/gds.stamp
	@echo "GDS of the tile, log in $(TILE_DIR)/gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TILE_DIR)/klayout.lyt --lef-files $(ASAP7_TECH_LEF) $(TILE_LEFS) --reference-dir $(TILE_DIR) \
	  > $(TILE_DIR)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' $(PINNED) klayout -zz -rd design_name=$(TILE) -rd in_def=$(TILE_DIR)/final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(TILE_DIR)/gds.log 2>&1

.PHONY: tile-gds
tile-gds: $(TILE_DIR)/final.gds

# WORST PATHS AND THE ARBITRATION LOOP
# Setup at SS and hold at FF on the finished tile, one corner a session, with the worst slack
# into the registers that end the arbitration loop's paths: the context requests, the arbiters'
# pointers and the grant registers. TILE_TIMING_FROM may name another finished tile's folder,
# to compare a release with this one.
TILE_TIMING_FROM ?= $(TILE_DIR)
TILE_TIMING_DIR ?= $(TILE_DIR)/timing
TILE_ARBITRATION_LOOP = requests *u_context.request* pointers *u_arbiter.upper* grants *u_hub.grant_*

# $(call tile_worst_paths,CORNER,REPORT)
define tile_worst_paths
	@env $(TILE_CLOCKED_ENV) FLOW_STAGE_DIR=$(TILE_TIMING_FROM) SIGNOFF_MODE=func SDC_CORNER= WORST_CORNER=$(1) \
	  WORST_REPORT=$(2) WORST_LOOPS="$(TILE_ARBITRATION_LOOP)" \
	  $(call place_and_route,scripts/worst_paths.tcl,$(2:.txt=.log))
	@awk '/ group /{group = $$0; shown = 0} /\((MET|VIOLATED)\)$$/ && !shown {print "$(notdir $(2:.txt=)), " group ": " $$(NF-1) " " $$NF; shown = 1} /^loop/' $(2)
endef

.PHONY: tile-timing
tile-timing: $(TILE_DIR)/final.odb
	@mkdir -p $(TILE_TIMING_DIR)
	$(call tile_worst_paths,slow,$(TILE_TIMING_DIR)/setup_slow.txt)
	$(call tile_worst_paths,fast,$(TILE_TIMING_DIR)/hold_fast.txt)
