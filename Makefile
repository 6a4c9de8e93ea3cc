SHELL := /bin/bash
.DEFAULT_GOAL := ci

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/wmr_tile.json)
ENGINE_RTL := $(call design_files,designs/wmr_engine.json)

include flow/tile.mk
include flow/engine.mk
include flow/equivalence.mk
include scripts/checks.mk
include tests/tests.mk
include tools/top_size.mk
include tools/mutant_proofs.mk
include eco/eco.mk
include eco/tests.mk
include eco/layout.mk
include eco/fence.mk
include eco/fence/tests.mk
include eco/fence/layout.mk
include flow/handoff.mk
include flow/budget.mk

SIGNOFF = signoff
SIGNOFF_CORES ?= 4

.PHONY: ci bench early layout equivalence signoff pictures

# FUNCTION
# The bench runs at both levels, with the tile tested where it stands in the engine.
bench:
	$(SIGNOFF) run signoff/wmr_engine.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_engine
	$(SIGNOFF) run signoff/wmr_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_tile

# LAYOUT
# Both levels go through routing to their GDS, the tile first, since the engine is built on
# the tile's routed views.
layout: tile tile-final tile-gds engine engine-gds

# CONSTRAINTS BEFORE ROUTING
early: layout
	$(SIGNOFF) run signoff/wmr_tile.toml -j $(SIGNOFF_CORES) --early $(TILE_DIR)/placed.def --out build/signoff/early_tile
	$(SIGNOFF) run signoff/wmr_engine.toml -j $(SIGNOFF_CORES) --early $(ENGINE_DIR)/placed.def --out build/signoff/early_engine

equivalence: tile-equivalence engine-equivalence

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# FULL SIGN-OFF
# Every level of all three revisions in full, then the project's own checks of what the command
# does not measure, on the base revision, the mirroring one and the fence one. The tile runs
# first, since the engine's runs need the tile's. The base and the mirroring revision then run
# side by side, each with SIGNOFF_PAIR_CORES; the fence revision starts when the base's run ends,
# so that no more than two engine runs share the machine at once, and the own checks start when
# the mirroring revision's run ends. Reports are printed in turn. SIGNOFF_FLAGS goes to every run
# (--record, --release). Each part runs even when an earlier one fails, and the target fails if
# any did.
OWN_SIGNOFF_CHECKS = test-scan own-checks grant-trace equivalence check-floorplan eco-own-checks fence-own-checks
SIGNOFF_PAIR_CORES ?= $(SIGNOFF_CORES)
SIGNOFF_FLAGS ?=

signoff: layout eco-layout fence-layout
	@mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run signoff/wmr_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/wmr_engine.toml -j $(SIGNOFF_PAIR_CORES) $(SIGNOFF_FLAGS) > build/signoff/wmr_engine.log 2>&1 & base=$$!; \
	$(SIGNOFF) run signoff/wmr_engine_eco.toml -j $(SIGNOFF_PAIR_CORES) $(SIGNOFF_FLAGS) > build/signoff/wmr_engine_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	$(SIGNOFF) run signoff/wmr_engine_fence.toml -j $(SIGNOFF_PAIR_CORES) $(SIGNOFF_FLAGS) > build/signoff/wmr_engine_fence.log 2>&1 & fence=$$!; \
	wait $$eco || status=1; \
	own=0; for check in $(OWN_SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || own=1; done > build/signoff/own_checks.log 2>&1; \
	[ $$own = 0 ] || status=1; \
	wait $$fence || status=1; \
	cat build/signoff/wmr_engine.log build/signoff/wmr_engine_eco.log build/signoff/wmr_engine_fence.log build/signoff/own_checks.log; \
	exit $$status

# GRANT TRACES
# The kit's clock-gate cell model is read in place.
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MODEL_SOURCES = model/wmr_tile_model.cpp model/wmr_shard.cpp
GRANT_DIR = build/grant_trace
GRANT_SEEDS = 1 2

$(GRANT_DIR)/model_check: model/model_check.cpp $(MODEL_SOURCES) model/wmr_tile_model.h model/wmr_shard.h
	mkdir -p $(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -o $@ model/model_check.cpp $(MODEL_SOURCES)

$(GRANT_DIR)/obj/grant_trace: $(ENGINE_RTL) rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv \
  tests/grant_trace/grant_trace.cpp $(MODEL_SOURCES) model/wmr_tile_model.h model/wmr_shard.h
	mkdir -p $(GRANT_DIR)
	$(call build_harness,wmr_engine,$(ENGINE_RTL) rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv $(KIT_CELL_MODELS),tests/grant_trace/grant_trace.cpp $(MODEL_SOURCES),model,$(GRANT_DIR)/obj,grant_trace,$(GRANT_DIR)/build.log)

.PHONY: model-check grant-trace
model-check: $(GRANT_DIR)/model_check
	$(GRANT_DIR)/model_check
	! $(GRANT_DIR)/model_check --break-model > $(GRANT_DIR)/model_check_broken.log 2>&1

# Each seed must match in every cycle, and a model with its round-robin pointers held at zero
# must not.
grant-trace: $(GRANT_DIR)/obj/grant_trace model-check
	for seed in $(GRANT_SEEDS); do \
	  $(GRANT_DIR)/obj/grant_trace --seed $$seed > $(GRANT_DIR)/seed$$seed.log 2>&1 || { tail -30 $(GRANT_DIR)/seed$$seed.log; exit 1; }; \
	  tail -1 $(GRANT_DIR)/seed$$seed.log; \
	done
	! $(GRANT_DIR)/obj/grant_trace --seed 1 --break-model > $(GRANT_DIR)/broken_model.log 2>&1
	tail -1 $(GRANT_DIR)/broken_model.log

# FLOORPLAN AND SCAN TARGETS
# An own check in OpenROAD: outline, utilization, macro orientation and channels, keep-outs,
# pin edges, reserved M6 bands, scan chains and the flow's routing layers.
CHECK_DIR = build/checks
CHECK_ENV = CHECK_TECH_LEF=$(ASAP7_TECH_LEF) QT_QPA_PLATFORM=offscreen
CHECK_RUN = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-tile check-floorplan-engine check-floorplan-selftest

check-floorplan-tile: $(TILE_DIR)/placed.odb
	mkdir -p $(CHECK_DIR)
	env $(CHECK_ENV) CHECK_LEVEL=tile CHECK_DEF=$(TILE_DIR)/placed.def CHECK_LEFS="$(TILE_LEFS)" \
	  $(CHECK_RUN) > $(CHECK_DIR)/floorplan_tile.log 2>&1 || { grep -v '^\[' $(CHECK_DIR)/floorplan_tile.log; exit 1; }
	tail -1 $(CHECK_DIR)/floorplan_tile.log

check-floorplan-engine: $(ENGINE_DIR)/placed.odb
	mkdir -p $(CHECK_DIR)
	env $(CHECK_ENV) CHECK_LEVEL=engine CHECK_DEF=$(ENGINE_DIR)/placed.def CHECK_LEFS="$(ENGINE_LEFS)" \
	  $(CHECK_RUN) > $(CHECK_DIR)/floorplan_engine.log 2>&1 || { grep -v '^\[' $(CHECK_DIR)/floorplan_engine.log; exit 1; }
	tail -1 $(CHECK_DIR)/floorplan_engine.log

# The check must fail on a tile whose first word macro faces the wrong way.
check-floorplan-selftest: $(TILE_DIR)/placed.odb
	mkdir -p $(CHECK_DIR)
	sed '0,/fakeram_256x64 + FIXED \(.*\) FN ;/s//fakeram_256x64 + FIXED \1 N ;/' $(TILE_DIR)/placed.def > $(CHECK_DIR)/turned_macro.def
	! env $(CHECK_ENV) CHECK_LEVEL=tile CHECK_DEF=$(CHECK_DIR)/turned_macro.def CHECK_LEFS="$(TILE_LEFS)" \
	  $(CHECK_RUN) > $(CHECK_DIR)/floorplan_selftest.log 2>&1
	grep -q '^FAIL  .*u_words is MY (R0)' $(CHECK_DIR)/floorplan_selftest.log

check-floorplan: check-floorplan-tile check-floorplan-engine check-floorplan-selftest

# PICTURES
# The committed pictures are copies of the flow's own renders of the placed levels, and of the
# routed levels, which OpenROAD draws from their final DEFs.
$(TILE_DIR)/final.png: $(TILE_DIR)/final.odb flow/engine_picture.tcl
	@echo "picture of the routed tile, log in $(TILE_DIR)/final_picture.log"
	@env $(TILE_ENV) FLOW_PICTURE_DEF=$(TILE_DIR)/final.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -no_splash -exit flow/engine_picture.tcl > $(TILE_DIR)/final_picture.log 2>&1

$(ENGINE_DIR)/final.png: $(ENGINE_DIR)/final.odb flow/engine_picture.tcl
	@echo "picture of the routed engine, log in $(ENGINE_DIR)/final_picture.log"
	@env $(ENGINE_ENV) FLOW_PICTURE_DEF=$(ENGINE_DIR)/final.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -no_splash -exit flow/engine_picture.tcl > $(ENGINE_DIR)/final_picture.log 2>&1

pictures: $(TILE_DIR)/placed.png $(TILE_DIR)/final.png $(ENGINE_DIR)/placed.png $(ENGINE_DIR)/final.png $(ENGINE_DIR)/spares.png
	mkdir -p doc/pictures
	cp $(TILE_DIR)/placed.png doc/pictures/tile_placed.png
	cp $(TILE_DIR)/final.png doc/pictures/tile_routed.png
	cp $(ENGINE_DIR)/placed.png doc/pictures/engine_placed.png
	cp $(ENGINE_DIR)/final.png doc/pictures/engine_routed.png
	cp $(ENGINE_DIR)/spares.png doc/pictures/engine_spares.png
