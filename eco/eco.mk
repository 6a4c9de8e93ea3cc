include tools/tools.mk
ifndef ENGINE_DIR
include flow/engine.mk
endif

# The mirroring revision is kept as patches against the base sources, which stay as they are,
# so that make still rebuilds the base database. Every target here works on a patched copy.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tests.patch eco/tb.patch
ECO_COPIED = rtl model tb tests designs signoff constraints flow doc
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f)

.PHONY: eco-rtl eco-cells eco-model-check eco-grant-trace eco-bench eco-clean

# PATCHED COPY
# A patch that does not apply exactly stops the copy.
$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(ECO_COPIED_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-rtl: $(ECO_SRC)/patched.stamp

# CELLS OF THE CHANGE
# The engine is synthesized from the base and from the patched sources, with the tile's slow
# timing view standing in for the tiles, and the changed blocks alone, for their counts and
# their worst paths. The tile view is read where the tile flow left it and is never rebuilt here.
ECO_BLOCKS = wmr_dispatcher wmr_top_registers
ECO_BLOCK_FILES_wmr_dispatcher = rtl/wmr_skid_buffer.sv rtl/wmr_dispatcher.sv
ECO_BLOCK_FILES_wmr_top_registers = rtl/wmr_top_registers.sv
ECO_BLOCK_SDC = eco/blocks.sdc

$(ECO_DIR)/cells/base/wmr_engine/synth.v: $(ENGINE_RTL) $(ENGINE_SDC)
	test -s $(ENGINE_TILE_LIB)
	$(call synthesize,wmr_engine,$(ENGINE_RTL),$(ENGINE_SDC),$(SIGNOFF_DIR),$(ENGINE_LIBS),$(ASAP7_DONT_USE_SYNTH),$@,func)

$(ECO_DIR)/cells/eco/wmr_engine/synth.v: $(ECO_SRC)/patched.stamp
	test -s $(ENGINE_TILE_LIB)
	$(call synthesize,wmr_engine,$(addprefix $(ECO_SRC)/,$(ENGINE_RTL)),$(ECO_SRC)/$(ENGINE_SDC),$(SIGNOFF_DIR),$(ENGINE_LIBS),$(ASAP7_DONT_USE_SYNTH),$@,func)

define eco_block
$(ECO_DIR)/cells/base/$(1)/synth.v: $(ECO_BLOCK_FILES_$(1)) $(ECO_BLOCK_SDC)
	$$(call synthesize,$(1),$(ECO_BLOCK_FILES_$(1)),$(ECO_BLOCK_SDC),,$(ASAP7_SS_LIBS),$(ASAP7_DONT_USE_SYNTH),$$@,func)

$(ECO_DIR)/cells/eco/$(1)/synth.v: $(ECO_SRC)/patched.stamp $(ECO_BLOCK_SDC)
	$$(call synthesize,$(1),$(addprefix $(ECO_SRC)/,$(ECO_BLOCK_FILES_$(1))),$(ECO_BLOCK_SDC),,$(ASAP7_SS_LIBS),$(ASAP7_DONT_USE_SYNTH),$$@,func)
endef
$(foreach block,$(ECO_BLOCKS),$(eval $(call eco_block,$(block))))

ECO_CELL_NETLISTS = $(foreach revision,base eco,$(foreach block,wmr_engine $(ECO_BLOCKS),$(ECO_DIR)/cells/$(revision)/$(block)/synth.v))

# The engine's count moves by hundreds of cells between two syntheses of nearly the same RTL,
# so only its registers are printed. The blocks give the cells of the change.
eco-cells: $(ECO_CELL_NETLISTS)
	@for block in wmr_engine $(ECO_BLOCKS); do \
	  for revision in base eco; do \
	    results=$(ECO_DIR)/cells/$$revision/$$block/reports/synth_results.txt; \
	    cells=$$(awk '$$1 == "cells" {print $$2}' $$results); \
	    registers=$$(awk '$$1 == "registers" {print $$2}' $$results); \
	    slack=$$(awk '$$1 == "worst" && $$2 == "slack" {print $$3}' $$results); \
	    test -n "$$cells" -a -n "$$registers" -a -n "$$slack" || { echo "no figures in $$results"; exit 1; }; \
	    if [ $$block = wmr_engine ]; then \
	      echo "$$block, $$revision: $$registers registers"; \
	    else \
	      echo "$$block, $$revision: $$cells cells, $$registers registers, worst slack $$slack ps"; \
	    fi; \
	  done; \
	done

# MODEL AND GRANT TRACES
# The same checks as the base revision's, on the copy. Each seed runs with MIRROR clear and
# with pairs enabled, written over the ring while the engine is idle. A model with its
# round-robin pointers held at zero, and one that sends ties to the partner tile, must fail.
ECO_GRANT_DIR = $(ECO_DIR)/grant_trace
ECO_MODEL_SOURCES = $(addprefix $(ECO_SRC)/,$(MODEL_SOURCES) model/wmr_dispatcher_model.cpp)
ECO_GRANT_RUNS = 1:0 2:0 1:7 2:5
ECO_HARNESS = $(ECO_GRANT_DIR)/obj/grant_trace

$(ECO_GRANT_DIR)/model_check: $(ECO_SRC)/patched.stamp
	mkdir -p $(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -o $@ $(ECO_SRC)/model/model_check.cpp $(ECO_MODEL_SOURCES)

eco-model-check: $(ECO_GRANT_DIR)/model_check
	$(ECO_GRANT_DIR)/model_check
	! $(ECO_GRANT_DIR)/model_check --break-model > $(ECO_GRANT_DIR)/model_check_broken.log 2>&1
	grep -c "^FAIL example D" $(ECO_GRANT_DIR)/model_check_broken.log

$(ECO_HARNESS): $(ECO_SRC)/patched.stamp
	mkdir -p $(ECO_GRANT_DIR)
	$(call build_harness,wmr_engine,$(addprefix $(ECO_SRC)/,$(ENGINE_RTL) $(MACRO_MODELS)) $(KIT_CELL_MODELS),$(ECO_SRC)/tests/grant_trace/grant_trace.cpp $(ECO_MODEL_SOURCES),$(ECO_SRC)/model,$(ECO_GRANT_DIR)/obj,grant_trace,$(ECO_GRANT_DIR)/build.log)

eco-grant-trace: $(ECO_HARNESS) eco-model-check
	for run in $(ECO_GRANT_RUNS); do \
	  seed=$${run%:*}; mirror=$${run#*:}; log=$(ECO_GRANT_DIR)/seed$${seed}_mirror$${mirror}.log; \
	  $(PINNED) $(ECO_HARNESS) --seed $$seed --mirror $$mirror > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
	  echo "seed $$seed, MIRROR $$mirror: $$(grep '^dispatcher:' $$log)"; \
	  tail -1 $$log; \
	done
	! $(PINNED) $(ECO_HARNESS) --seed 1 --mirror 7 --break-model > $(ECO_GRANT_DIR)/broken_model.log 2>&1
	tail -1 $(ECO_GRANT_DIR)/broken_model.log
	! $(PINNED) $(ECO_HARNESS) --seed 1 --mirror 7 --break-dispatcher > $(ECO_GRANT_DIR)/broken_dispatcher.log 2>&1
	grep -m1 "dispatcher (" $(ECO_GRANT_DIR)/broken_dispatcher.log
	tail -1 $(ECO_GRANT_DIR)/broken_dispatcher.log

# EQUIVALENCE WITH MIRROR CLEAR
include tools/eco_equivalence.mk
include tools/eco_composition.mk

# ENGINE BENCH
# The engine bench on the patched copy, where eco/tb.patch makes the registers run expect MIRROR
# to read back what was written. The lock is left out, because the copy holds no lock to compare
# with and the ECO changes no locked file.
ECO_BENCH_OUT = $(abspath $(ECO_DIR)/signoff/bench_engine)

eco-bench: $(ECO_SRC)/patched.stamp
	cd $(ECO_SRC) && $(SIGNOFF) run signoff/wmr_engine.toml -j $(SIGNOFF_CORES) --only design,bench --out $(ECO_BENCH_OUT)

eco-clean:
	rm -rf $(ECO_DIR)/src $(ECO_DIR)/cells $(ECO_DIR)/grant_trace $(ECO_DIR)/signoff $(ECO_DIR)/equivalence \
	  $(ECO_DIR)/composition
