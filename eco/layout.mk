ifndef ECO_DIR
include eco/eco.mk
endif
include tools/simulation.mk

# The mirroring revision is laid out as a patch on the routed base engine. The base's database
# and parasitics are inputs here: a missing one stops the run, and no base stage is started.
# Every stage saves its own database in ECO_LAYOUT_DIR.
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_NETLIST = $(ECO_DIR)/cells/eco/$(ENGINE)/synth.v
ECO_BASE_FILES = $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.spef
ECO_LAYOUT_ENV = $(ENGINE_CLOCKED_ENV) FLOW_STAGE_DIR=$(ECO_LAYOUT_DIR) FLOW_BASE_DIR=$(ENGINE_DIR) \
  FLOW_ECO_NETLIST=$(ECO_NETLIST)
ECO_OPEN = $(ENGINE_OPEN) $(FLOW_CORNERS) flow/eco_open.tcl

.PHONY: eco-layout eco-patch eco-place eco-route eco-final eco-gds eco-timing eco-scan-shift

# $(call eco_stage,STAGE,INPUT,RESULT,BASE_INPUTS)
# The base's files are hashed into the stamp, and are never targets here.
define eco_stage
$(ECO_LAYOUT_DIR)/$(1).stamp: $(2) FORCE
	$$(call stamp_inputs,$(2) $(4) flow/eco_$(1).tcl $(ECO_OPEN) $(ENGINE_SDC) $(ENGINE_TILE_LEF) $(ENGINE_LIBS) $(ENGINE_FAST_LIBS),$$(ECO_LAYOUT_ENV))

$(3): $(ECO_LAYOUT_DIR)/$(1).stamp
	@echo "ECO stage $(1), log in $(ECO_LAYOUT_DIR)/$(1).log"
	@env $$(ECO_LAYOUT_ENV) $$(call place_and_route,flow/eco_$(1).tcl,$(ECO_LAYOUT_DIR)/$(1).log)
endef

# STAGES
# The patch compares the ECO netlist with the base layout, copies in the logic that changed and
# sweeps what the base no longer needs. Placement moves only new cells, and routing redoes only
# the nets whose pins changed. The final stage fills, writes the netlist and parasitics, and
# counts the cells added, removed, resized and moved.
$(eval $(call eco_stage,patch,$(ECO_NETLIST),$(ECO_LAYOUT_DIR)/patched.odb,$(ECO_BASE_FILES)))
$(eval $(call eco_stage,place,$(ECO_LAYOUT_DIR)/patched.odb,$(ECO_LAYOUT_DIR)/placed.odb,$(ENGINE_DIR)/final.spef))
$(eval $(call eco_stage,route,$(ECO_LAYOUT_DIR)/placed.odb,$(ECO_LAYOUT_DIR)/routed.odb))
$(eval $(call eco_stage,final,$(ECO_LAYOUT_DIR)/routed.odb,$(ECO_LAYOUT_DIR)/final.odb))

eco-patch: $(ECO_LAYOUT_DIR)/patched.odb
eco-place: $(ECO_LAYOUT_DIR)/placed.odb
eco-route: $(ECO_LAYOUT_DIR)/routed.odb
eco-final: $(ECO_LAYOUT_DIR)/final.odb

# GDS
# As the base's, with the base tile's GDS for each of the six tiles.
$(ECO_LAYOUT_DIR)/gds.stamp: $(ECO_LAYOUT_DIR)/final.odb FORCE
	$(call stamp_inputs,$(ECO_LAYOUT_DIR)/final.def $(TILE_DIR)/final.gds $(TILE_CELL_GDS) $(ASAP7_DIR)/KLayout/asap7.lyt,$(ENGINE_LEFS))

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/gds.stamp
	@echo "GDS of the ECO engine, log in $(ECO_LAYOUT_DIR)/gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_LAYOUT_DIR)/klayout.lyt --lef-files $(ASAP7_TECH_LEF) $(ENGINE_LEFS) --reference-dir $(ECO_LAYOUT_DIR) \
	  > $(ECO_LAYOUT_DIR)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' $(PINNED) klayout -zz -rd design_name=$(ENGINE) -rd in_def=$(ECO_LAYOUT_DIR)/final.def \
	  -rd in_files="$(TILE_CELL_GDS) $(TILE_DIR)/final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_LAYOUT_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_LAYOUT_DIR)/gds.log 2>&1

eco-gds: $(ECO_LAYOUT_DIR)/final.gds

# DESIGN DESCRIPTION
# Sign-off reads the revision's sources from the patched copy, so the revision's design
# description names them there, and the flow is this file.
ECO_DESIGN = $(ECO_DIR)/design/$(ENGINE).json

$(ECO_DESIGN): $(ECO_SRC)/patched.stamp
	mkdir -p $(@D)
	sed -E -e 's#"(rtl|tb|model|constraints|doc)/#"$(ECO_SRC)/\1/#' -e 's#"flow/engine.mk"#"eco/layout.mk"#' \
	  $(ECO_SRC)/designs/$(ENGINE).json > $@

eco-layout: eco-final eco-gds $(ECO_DESIGN)

# TIMING
# Setup at the slow corner and hold at the fast one, each in a session of its own, on the base
# and on the ECO engine, with the worst slack into the dispatcher's credit counters. Hold of
# the scan hops is read in the shift mode, where scan_en is 1.
ECO_TIMING_DIR = $(ECO_LAYOUT_DIR)/timing
ECO_CREDIT_LOOP = credit *u_dispatcher.free*

# $(call eco_worst_paths,STAGE_DIR,CORNER,MODE,REPORT)
define eco_worst_paths
	@env $(ENGINE_CLOCKED_ENV) FLOW_STAGE_DIR=$(1) SIGNOFF_MODE=$(3) SDC_CORNER= WORST_CORNER=$(2) \
	  WORST_REPORT=$(4) WORST_LOOPS="$(if $(filter func,$(3)),$(ECO_CREDIT_LOOP))" \
	  $(call place_and_route,scripts/worst_paths.tcl,$(4:.txt=.log))
	@awk '/ group /{group = $$0; shown = 0} /\((MET|VIOLATED)\)$$/ && !shown {print "$(notdir $(4:.txt=)), " group ": " $$(NF-1) " " $$NF; shown = 1} /^loop/' $(4)
endef

eco-timing: $(ECO_LAYOUT_DIR)/final.odb
	@mkdir -p $(ECO_TIMING_DIR)
	$(call eco_worst_paths,$(ENGINE_DIR),slow,func,$(ECO_TIMING_DIR)/base_setup_slow.txt)
	$(call eco_worst_paths,$(ECO_LAYOUT_DIR),slow,func,$(ECO_TIMING_DIR)/eco_setup_slow.txt)
	$(call eco_worst_paths,$(ENGINE_DIR),fast,func,$(ECO_TIMING_DIR)/base_hold_fast.txt)
	$(call eco_worst_paths,$(ECO_LAYOUT_DIR),fast,func,$(ECO_TIMING_DIR)/eco_hold_fast.txt)
	$(call eco_worst_paths,$(ENGINE_DIR),fast,shift,$(ECO_TIMING_DIR)/base_shift_hold_fast.txt)
	$(call eco_worst_paths,$(ECO_LAYOUT_DIR),fast,shift,$(ECO_TIMING_DIR)/eco_shift_hold_fast.txt)

# SCAN SHIFT
# Every chain of the ECO engine with its new lengths, on the base tile's netlist, by the same
# bench and shift length as the base engine's.
ECO_SCAN_DIR = $(ECO_LAYOUT_DIR)/scan_shift

$(ECO_SCAN_DIR)/tile.v: $(TILE_SIM_NETLIST) tests/scan_shift/prepare_netlist.py
	@mkdir -p $(@D)
	$(PREPARE_NETLIST) $(TILE_SIM_NETLIST) $@ --top $(TILE)

$(ECO_SCAN_DIR)/engine.v: $(ECO_LAYOUT_DIR)/final.odb $(ECO_SCAN_DIR)/tile.v tests/scan_shift/prepare_netlist.py
	$(PREPARE_NETLIST) $(ECO_LAYOUT_DIR)/final.v $@ --top $(ENGINE) --block $(TILE)=$(ECO_SCAN_DIR)/tile.v.scan_flops

eco-scan-shift: $(ECO_SCAN_DIR)/engine.v $(ECO_SCAN_DIR)/tile.v
	@echo "scan shift of $(ECO_LAYOUT_DIR)/final.v, log in $(ECO_SCAN_DIR)/engine.log"
	@$(call gate_simulation,$(GATE_MODELS) $(ECO_SCAN_DIR)/tile.v $< $(SCAN_BENCH),scan_shift_tb,ENGINE, \
	  shift_bits=$(SCAN_SHIFT_BITS_engine) flop_count_file=$<.scan_flops,$(ECO_SCAN_DIR)/engine.log) \
	  || { tail -40 $(ECO_SCAN_DIR)/engine.log; exit 1; }
	@grep -E "^chain|flops in|passed" $(ECO_SCAN_DIR)/engine.log
	@grep -q "^scan shift passed" $(ECO_SCAN_DIR)/engine.log

# EQUIVALENCE
include tools/eco_layout_equivalence.mk

# HAND-OFF VIEWS
# The ECO engine's abstract and one timing view a corner, by the base engine's scripts and
# settings, each view in a session with that corner alone.
ECO_VIEW_DIR = $(ECO_LAYOUT_DIR)/views
ECO_VIEW_ENV = $(ENGINE_ENV) FLOW_STAGE_DIR=$(ECO_LAYOUT_DIR)

$(ECO_LAYOUT_DIR)/abstract.stamp: $(ECO_LAYOUT_DIR)/final.odb FORCE
	$(call stamp_inputs,$(ECO_LAYOUT_DIR)/final.odb flow/engine_abstract.tcl $(ENGINE_OPEN) $(ENGINE_TILE_LEF),$(ECO_VIEW_ENV))

$(ECO_VIEW_DIR)/$(ENGINE).lef: $(ECO_LAYOUT_DIR)/abstract.stamp
	@echo "ECO engine abstract, log in $(ECO_LAYOUT_DIR)/abstract.log"
	@env $(ECO_VIEW_ENV) $(call place_and_route,flow/engine_abstract.tcl,$(ECO_LAYOUT_DIR)/abstract.log)

# $(call eco_view,CORNER)
define eco_view
$(ECO_LAYOUT_DIR)/view_$(1).stamp: $(ECO_LAYOUT_DIR)/final.odb $(TILE_VIEW_DIR)/$(TILE)_$(1).lib FORCE
	$$(call stamp_inputs,$(ECO_LAYOUT_DIR)/final.odb flow/timing_view.tcl $(FLOW_COMMON) $(ENGINE_SDC) $$(ENGINE_VIEW_LIBS_$(1)),$$(ECO_VIEW_ENV) $(1))

$(ECO_VIEW_DIR)/$(ENGINE)_$(1).lib: $(ECO_LAYOUT_DIR)/view_$(1).stamp
	@echo "ECO engine timing view $(1), log in $(ECO_LAYOUT_DIR)/view_$(1).log"
	@env $$(ECO_VIEW_ENV) FLOW_LIBS="$$(ENGINE_VIEW_LIBS_$(1))" FLOW_VIEW_CORNER=$(1) \
	  $$(call place_and_route,flow/timing_view.tcl,$(ECO_LAYOUT_DIR)/view_$(1).log)
endef

$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call eco_view,$(corner))))

.PHONY: eco-views
eco-views: $(ECO_VIEW_DIR)/$(ENGINE).lef $(foreach corner,$(TILE_VIEW_CORNERS),$(ECO_VIEW_DIR)/$(ENGINE)_$(corner).lib)

# OWN CHECKS OF THE MIRRORING REVISION
# The base engine's own checks again, on the ECO engine: scan shift and four-state runs of its
# netlist, the layout checks and flat timing of its DEF, netlist and parasitics, the floorplan
# check of its placed DEF, the proof of its netlist, the grant traces of its RTL, and its
# worst paths beside the base's. The self-tests that read the tile alone run with the base's.
# Each part runs even when an earlier one fails, and the target fails if any did.
ECO_CHECK_DIR = $(ECO_LAYOUT_DIR)/checks
ECO_CHECK_SETTINGS = SCAN_DIR=$(ECO_CHECK_DIR)/scan_shift FOUR_STATE_DIR=$(ECO_CHECK_DIR)/four_state \
  ENGINE_SIM_NETLIST=$(ECO_LAYOUT_DIR)/final.v OWN_DIR=$(ECO_CHECK_DIR)/own OWN_ENGINE_STAGE=final \
  LAYOUT_ENGINE_DEF=$(ECO_LAYOUT_DIR)/final.def FLAT_ENGINE_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
  FLAT_ENGINE_SPEF_slow=$(ECO_LAYOUT_DIR)/final.spef FLAT_ENGINE_SPEF_fast=$(ECO_LAYOUT_DIR)/final.spef
ECO_OWN_CHECKS = eco-test-scan eco-own-layout eco-check-floorplan eco-layout-equivalence eco-grant-trace eco-timing

.PHONY: eco-own-checks eco-test-scan eco-own-layout eco-check-floorplan

eco-test-scan: $(ECO_LAYOUT_DIR)/final.odb
	@$(MAKE) --no-print-directory -k scan-shift-engine four-state-engine $(ECO_CHECK_SETTINGS)

eco-own-layout: $(ECO_LAYOUT_DIR)/final.odb
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS)

eco-check-floorplan: $(ECO_LAYOUT_DIR)/placed.odb
	@mkdir -p $(ECO_CHECK_DIR)
	@env $(CHECK_ENV) CHECK_LEVEL=engine CHECK_DEF=$(ECO_LAYOUT_DIR)/placed.def CHECK_LEFS="$(ENGINE_LEFS)" \
	  $(CHECK_RUN) > $(ECO_CHECK_DIR)/floorplan_engine.log 2>&1 || { grep -v '^\[' $(ECO_CHECK_DIR)/floorplan_engine.log; exit 1; }
	@tail -1 $(ECO_CHECK_DIR)/floorplan_engine.log

eco-own-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# SELF-TESTS OF THE PATCH CHECK AND THE LANDING GATES
# A changed gate is absorbed by the patch, which copies the cone of every changed input from the
# netlist, so the pattern check is given a netlist that leaves one route register of lane 0 to
# tile 3 unmirrored. The patch still redirects the lane's tile bit, which reaches that register,
# and only the check at the end can see the difference. The final stage runs again on the routed
# database with a budget one below the real count, and its gates must read as the real run's.
ECO_SELFTEST_DIR = $(ECO_LAYOUT_DIR)/selftest
ECO_SELFTEST_NETLIST = $(ECO_SELFTEST_DIR)/unmirrored/synth.v
ECO_SELFTEST_BUDGET_BELOW = 1

.PHONY: eco-layout-selftest

$(ECO_SELFTEST_DIR)/unmirrored/synth.v: $(ECO_NETLIST) eco/unmirror_route.py
	@mkdir -p $(@D)
	python3 eco/unmirror_route.py $(ECO_NETLIST) $@ --register 'u_dispatcher.route_held[12]' \
	  --enable 'u_top_registers.mirror_enable[1]'

eco-layout-selftest: $(ECO_SELFTEST_NETLIST) $(ECO_LAYOUT_DIR)/final.odb
	@rm -rf $(ECO_SELFTEST_DIR)/pattern $(ECO_SELFTEST_DIR)/budget
	@mkdir -p $(ECO_SELFTEST_DIR)/pattern $(ECO_SELFTEST_DIR)/budget
	@echo "self-test pattern: patch of $(ECO_SELFTEST_NETLIST), log in $(ECO_SELFTEST_DIR)/pattern/patch.log"
	@! env $(ECO_LAYOUT_ENV) FLOW_STAGE_DIR=$(ECO_SELFTEST_DIR)/pattern FLOW_ECO_NETLIST=$(ECO_SELFTEST_NETLIST) \
	  $(call place_and_route,flow/eco_patch.tcl,$(ECO_SELFTEST_DIR)/pattern/patch.log) \
	  || { echo "self-test pattern: the patch passed"; exit 1; }
	@message=$$(grep -o 'eco_patch: [0-9]* inputs differ from the ECO netlist after the patch' \
	  $(ECO_SELFTEST_DIR)/pattern/patch.log | tail -1); \
	test -n "$$message" || { echo "self-test pattern: no 'inputs differ from the ECO netlist after the patch'"; \
	  tail -20 $(ECO_SELFTEST_DIR)/pattern/patch.log; exit 1; }; \
	grep '^eco_patch: .* differs from the ECO netlist after the patch' $(ECO_SELFTEST_DIR)/pattern/patch.log; \
	echo "self-test pattern: failed as expected, $$message"
	@gates=$$(grep '^eco final gates: ' $(ECO_LAYOUT_DIR)/final.log); \
	count=$$(echo "$$gates" | sed -n 's/.*, \([0-9][0-9]*\) cells added or moved$$/\1/p'); \
	test -n "$$count" || { echo "self-test budget: no count of cells in $(ECO_LAYOUT_DIR)/final.log"; exit 1; }; \
	budget=$$((count - $(ECO_SELFTEST_BUDGET_BELOW))); \
	ln -s ../../routed.odb ../../base_cells.txt $(ECO_SELFTEST_DIR)/budget/; \
	echo "self-test budget: final stage with a budget of $$budget cells, log in $(ECO_SELFTEST_DIR)/budget/final.log"; \
	! env $(ECO_LAYOUT_ENV) FLOW_STAGE_DIR=$(ECO_SELFTEST_DIR)/budget FLOW_ECO_CELL_BUDGET=$$budget \
	  $(call place_and_route,flow/eco_final.tcl,$(ECO_SELFTEST_DIR)/budget/final.log) \
	  || { echo "self-test budget: the final stage passed"; exit 1; }; \
	grep -qxF "$$gates" $(ECO_SELFTEST_DIR)/budget/final.log \
	  || { echo "self-test budget: the gates differ from the real run's '$$gates'"; \
	    tail -20 $(ECO_SELFTEST_DIR)/budget/final.log; exit 1; }; \
	message=$$(grep -o "more than $$budget cells added or moved" $(ECO_SELFTEST_DIR)/budget/final.log | tail -1); \
	test -n "$$message" || { echo "self-test budget: no 'more than $$budget cells added or moved'"; \
	  tail -20 $(ECO_SELFTEST_DIR)/budget/final.log; exit 1; }; \
	echo "self-test budget: failed as expected, $$message"
