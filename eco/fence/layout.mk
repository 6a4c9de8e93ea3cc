ifndef ECO_LAYOUT_DIR
include eco/layout.mk
endif

# The fence revision is a change in metal alone on the mirroring revision's routed database:
# the fence logic is made of the base's spare cells, and only wires change. The mirroring
# revision's database and parasitics are inputs here and are never targets.
FENCE_LAYOUT_DIR = build/fence/layout
FENCE_MIRRORING_FILES = $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.spef
FENCE_LAYOUT_ENV = $(ENGINE_CLOCKED_ENV) FLOW_STAGE_DIR=$(FENCE_LAYOUT_DIR) FLOW_BASE_DIR=$(ECO_LAYOUT_DIR)
FENCE_OPEN = $(ENGINE_OPEN) $(FLOW_CORNERS) flow/eco_open.tcl

.PHONY: fence-layout fence-patch fence-route fence-final fence-gds

# $(call fence_stage,STAGE,INPUT,RESULT,MIRRORING_INPUTS)
define fence_stage
$(FENCE_LAYOUT_DIR)/$(1).stamp: $(2) FORCE
	$$(call stamp_inputs,$(2) $(4) flow/fence_$(1).tcl $(FENCE_OPEN) $(ENGINE_SDC) $(ENGINE_TILE_LEF) $(ENGINE_LIBS) $(ENGINE_FAST_LIBS),$$(FENCE_LAYOUT_ENV))

$(3): $(FENCE_LAYOUT_DIR)/$(1).stamp
	@echo "fence stage $(1), log in $(FENCE_LAYOUT_DIR)/$(1).log"
	@env $$(FENCE_LAYOUT_ENV) $$(call place_and_route,flow/fence_$(1).tcl,$(FENCE_LAYOUT_DIR)/$(1).log)
endef

# STAGES
# The patch maps the fence onto spare cells and rewires, routing redoes the nets whose pins
# changed, and the final stage writes the netlist and parasitics and stops on any changed cell,
# router marker or negative slack.
$(eval $(call fence_stage,patch,$(ECO_LAYOUT_DIR)/final.odb,$(FENCE_LAYOUT_DIR)/patched.odb,$(FENCE_MIRRORING_FILES)))
$(eval $(call fence_stage,route,$(FENCE_LAYOUT_DIR)/patched.odb,$(FENCE_LAYOUT_DIR)/routed.odb))
$(eval $(call fence_stage,final,$(FENCE_LAYOUT_DIR)/routed.odb,$(FENCE_LAYOUT_DIR)/final.odb))

fence-patch: $(FENCE_LAYOUT_DIR)/patched.odb
fence-route: $(FENCE_LAYOUT_DIR)/routed.odb
fence-final: $(FENCE_LAYOUT_DIR)/final.odb

# GDS
$(FENCE_LAYOUT_DIR)/gds.stamp: $(FENCE_LAYOUT_DIR)/final.odb FORCE
	$(call stamp_inputs,$(FENCE_LAYOUT_DIR)/final.def $(TILE_DIR)/final.gds $(TILE_CELL_GDS) $(ASAP7_DIR)/KLayout/asap7.lyt,$(ENGINE_LEFS))

$(FENCE_LAYOUT_DIR)/final.gds: $(FENCE_LAYOUT_DIR)/gds.stamp
	@echo "GDS of the fence engine, log in $(FENCE_LAYOUT_DIR)/gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(FENCE_LAYOUT_DIR)/klayout.lyt --lef-files $(ASAP7_TECH_LEF) $(ENGINE_LEFS) --reference-dir $(FENCE_LAYOUT_DIR) \
	  > $(FENCE_LAYOUT_DIR)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' $(PINNED) klayout -zz -rd design_name=$(ENGINE) -rd in_def=$(FENCE_LAYOUT_DIR)/final.def \
	  -rd in_files="$(TILE_CELL_GDS) $(TILE_DIR)/final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FENCE_LAYOUT_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(FENCE_LAYOUT_DIR)/gds.log 2>&1

fence-gds: $(FENCE_LAYOUT_DIR)/final.gds

fence-layout: fence-final fence-gds

# NETLIST OF THE FENCE RTL
# The fence copy's synthesis, with the tile's slow view for the tiles, for the proof of the
# finished netlist and for sign-off's comparison.
FENCE_NETLIST = $(FENCE_DIR)/cells/fence/$(ENGINE)/synth.v

$(FENCE_NETLIST): $(FENCE_SRC)/patched.stamp
	test -s $(ENGINE_TILE_LIB)
	$(call synthesize,$(ENGINE),$(addprefix $(FENCE_SRC)/,$(ENGINE_RTL)),$(FENCE_SRC)/$(ENGINE_SDC),$(SIGNOFF_DIR),$(ENGINE_LIBS),$(ASAP7_DONT_USE_SYNTH),$@,func)

# DESIGN DESCRIPTION
# Sign-off reads the revision's sources from the fence copy, and the flow is this file.
FENCE_DESIGN = $(FENCE_DIR)/design/$(ENGINE).json

$(FENCE_DESIGN): $(FENCE_SRC)/patched.stamp
	mkdir -p $(@D)
	sed -E -e 's#"(rtl|tb|model|constraints|doc)/#"$(FENCE_SRC)/\1/#' -e 's#"flow/engine.mk"#"eco/fence/layout.mk"#' \
	  $(FENCE_SRC)/designs/$(ENGINE).json > $@

fence-layout: $(FENCE_NETLIST) $(FENCE_DESIGN)

# TIMING
# Setup at the slow corner and hold at the fast one, on the mirroring and the fence revision,
# with the worst slack into the dispatcher's credit counters.
FENCE_TIMING_DIR = $(FENCE_LAYOUT_DIR)/timing

.PHONY: fence-timing

fence-timing: $(FENCE_LAYOUT_DIR)/final.odb
	@mkdir -p $(FENCE_TIMING_DIR)
	$(call eco_worst_paths,$(ECO_LAYOUT_DIR),slow,func,$(FENCE_TIMING_DIR)/mirroring_setup_slow.txt)
	$(call eco_worst_paths,$(FENCE_LAYOUT_DIR),slow,func,$(FENCE_TIMING_DIR)/fence_setup_slow.txt)
	$(call eco_worst_paths,$(FENCE_LAYOUT_DIR),fast,func,$(FENCE_TIMING_DIR)/fence_hold_fast.txt)
	$(call eco_worst_paths,$(FENCE_LAYOUT_DIR),fast,shift,$(FENCE_TIMING_DIR)/fence_shift_hold_fast.txt)

# HAND-OFF VIEWS
# The fence engine's abstract and one timing view a corner, by the scripts and settings of the
# mirroring revision's views.
FENCE_VIEW_DIR = $(FENCE_LAYOUT_DIR)/views
FENCE_VIEW_ENV = $(ENGINE_ENV) FLOW_STAGE_DIR=$(FENCE_LAYOUT_DIR)

$(FENCE_LAYOUT_DIR)/abstract.stamp: $(FENCE_LAYOUT_DIR)/final.odb FORCE
	$(call stamp_inputs,$(FENCE_LAYOUT_DIR)/final.odb flow/engine_abstract.tcl $(ENGINE_OPEN) $(ENGINE_TILE_LEF),$(FENCE_VIEW_ENV))

$(FENCE_VIEW_DIR)/$(ENGINE).lef: $(FENCE_LAYOUT_DIR)/abstract.stamp
	@echo "fence engine abstract, log in $(FENCE_LAYOUT_DIR)/abstract.log"
	@env $(FENCE_VIEW_ENV) $(call place_and_route,flow/engine_abstract.tcl,$(FENCE_LAYOUT_DIR)/abstract.log)

# $(call fence_view,CORNER)
define fence_view
$(FENCE_LAYOUT_DIR)/view_$(1).stamp: $(FENCE_LAYOUT_DIR)/final.odb $(TILE_VIEW_DIR)/$(TILE)_$(1).lib FORCE
	$$(call stamp_inputs,$(FENCE_LAYOUT_DIR)/final.odb flow/timing_view.tcl $(FLOW_COMMON) $(ENGINE_SDC) $$(ENGINE_VIEW_LIBS_$(1)),$$(FENCE_VIEW_ENV) $(1))

$(FENCE_VIEW_DIR)/$(ENGINE)_$(1).lib: $(FENCE_LAYOUT_DIR)/view_$(1).stamp
	@echo "fence engine timing view $(1), log in $(FENCE_LAYOUT_DIR)/view_$(1).log"
	@env $$(FENCE_VIEW_ENV) FLOW_LIBS="$$(ENGINE_VIEW_LIBS_$(1))" FLOW_VIEW_CORNER=$(1) \
	  $$(call place_and_route,flow/timing_view.tcl,$(FENCE_LAYOUT_DIR)/view_$(1).log)
endef

$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call fence_view,$(corner))))

.PHONY: fence-views
fence-views: $(FENCE_VIEW_DIR)/$(ENGINE).lef $(foreach corner,$(TILE_VIEW_CORNERS),$(FENCE_VIEW_DIR)/$(ENGINE)_$(corner).lib)

# OWN CHECKS OF THE FENCE REVISION
# The base engine's own checks again, on the fence engine: scan shift and four-state runs of its
# netlist, with the spare flops that the fence uses in their chains, the layout checks and flat
# timing, the proof of its netlist against the fence RTL, the grant traces of the fence RTL and
# the worst paths. Each part runs even when an earlier one fails, and the target fails if any did.
FENCE_CHECK_DIR = $(FENCE_LAYOUT_DIR)/checks
FENCE_CHECK_SETTINGS = SCAN_DIR=$(FENCE_CHECK_DIR)/scan_shift FOUR_STATE_DIR=$(FENCE_CHECK_DIR)/four_state \
  ENGINE_SIM_NETLIST=$(FENCE_LAYOUT_DIR)/final.v OWN_DIR=$(FENCE_CHECK_DIR)/own OWN_ENGINE_STAGE=final \
  LAYOUT_ENGINE_DEF=$(FENCE_LAYOUT_DIR)/final.def FLAT_ENGINE_NETLIST=$(FENCE_LAYOUT_DIR)/final.v \
  FLAT_ENGINE_SPEF_slow=$(FENCE_LAYOUT_DIR)/final.spef FLAT_ENGINE_SPEF_fast=$(FENCE_LAYOUT_DIR)/final.spef
FENCE_OWN_CHECKS = fence-test-scan fence-own-layout fence-layout-equivalence fence-grant-trace fence-timing

.PHONY: fence-own-checks fence-test-scan fence-own-layout

fence-test-scan: $(FENCE_LAYOUT_DIR)/final.odb
	@$(MAKE) --no-print-directory -k scan-shift-engine four-state-engine $(FENCE_CHECK_SETTINGS)

fence-own-layout: $(FENCE_LAYOUT_DIR)/final.odb
	@$(MAKE) --no-print-directory own-checks $(FENCE_CHECK_SETTINGS)

fence-own-checks:
	@status=0; \
	for check in $(FENCE_OWN_CHECKS); do echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# EQUIVALENCE
include tools/fence_layout_equivalence.mk
