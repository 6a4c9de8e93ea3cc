include tools/simulation.mk
ifndef ENGINE_DIR
include flow/engine.mk
endif

SCAN_DIR = build/scan_shift
FOUR_STATE_DIR = build/four_state
PREPARE_NETLIST = python3 tests/scan_shift/prepare_netlist.py

# CELL AND MACRO MODELS
# The kit's models are read where they lie. They exist for RVT only, and the netlist copies
# name the other thresholds' cells by their RVT twins.
CELL_MODEL_GROUPS = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
  SIMPLE_RVT_TT_201020
CELL_MODELS = $(foreach group,$(CELL_MODEL_GROUPS),$(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
MACRO_MODELS = rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv
GATE_MODELS = $(CELL_MODELS) $(MACRO_MODELS)

# NETLISTS
# The layouts are inputs here: a missing one stops the run, and no layout stage is started.
# The engine is simulated from its routed netlist once that exists, and from its placed
# database until then.
TILE_SIM_NETLIST ?= $(TILE_DIR)/final.v
ENGINE_PLACED_NETLIST = $(SCAN_DIR)/engine_placed.v
ENGINE_SIM_NETLIST ?= $(if $(wildcard $(ENGINE_DIR)/final.v),$(ENGINE_DIR)/final.v,$(ENGINE_PLACED_NETLIST))

# The router writes the netlist, and with it a copy without scan outputs that is not used here.
$(SCAN_DIR)/engine_placed.stamp: FORCE
	$(call stamp_inputs,$(ENGINE_DIR)/placed.odb flow/write_netlist.tcl,)

$(ENGINE_PLACED_NETLIST): $(SCAN_DIR)/engine_placed.stamp
	@echo "placed netlist of $(ENGINE), log in $(SCAN_DIR)/engine_placed.log"
	@env FLOW_NETLIST_DB=$(ENGINE_DIR)/placed.odb FLOW_NETLIST=$@ \
	  FLOW_CHECK_NETLIST=$(SCAN_DIR)/engine_placed_check.v FLOW_CHECK_OMIT_PORTS=scan_out \
	  $(call place_and_route,flow/write_netlist.tcl,$(SCAN_DIR)/engine_placed.log)

# COPIES FOR SIMULATION
# Each copy records its scan flop count beside it, the engine's with six tiles' worth.
$(SCAN_DIR)/tile.stamp: FORCE
	$(call stamp_inputs,$(TILE_SIM_NETLIST) tests/scan_shift/prepare_netlist.py,)

$(SCAN_DIR)/tile.v: $(SCAN_DIR)/tile.stamp
	$(PREPARE_NETLIST) $(TILE_SIM_NETLIST) $@ --top $(TILE)

$(SCAN_DIR)/engine.stamp: $(ENGINE_SIM_NETLIST) FORCE
	$(call stamp_inputs,$(ENGINE_SIM_NETLIST) tests/scan_shift/prepare_netlist.py,)

$(SCAN_DIR)/engine.v: $(SCAN_DIR)/engine.stamp $(SCAN_DIR)/tile.v
	$(PREPARE_NETLIST) $(ENGINE_SIM_NETLIST) $@ --top $(ENGINE) --block $(TILE)=$(SCAN_DIR)/tile.v.scan_flops

# SCAN SHIFT
# Every chain is loaded, left with the clock stopped and unloaded. A chain must be shorter than
# the shift by 256 bits, so the longest engine chain sets that level's figure.
SCAN_SHIFT_BITS_tile = 3072
SCAN_SHIFT_BITS_engine = 8192
SCAN_BENCH = tests/scan_shift/scan_shift_tb.sv

.PHONY: scan-shift scan-shift-tile scan-shift-engine scan-shift-selftest

scan-shift-tile: $(SCAN_DIR)/tile.v
	@echo "scan shift of $(TILE_SIM_NETLIST), log in $(SCAN_DIR)/tile.log"
	@$(call gate_simulation,$(GATE_MODELS) $< $(SCAN_BENCH),scan_shift_tb,,shift_bits=$(SCAN_SHIFT_BITS_tile) \
	  flop_count_file=$<.scan_flops,$(SCAN_DIR)/tile.log) || { tail -20 $(SCAN_DIR)/tile.log; exit 1; }
	@grep -E "^chain|flops in|passed" $(SCAN_DIR)/tile.log
	@grep -q "^scan shift passed" $(SCAN_DIR)/tile.log

scan-shift-engine: $(SCAN_DIR)/engine.v $(SCAN_DIR)/tile.v
	@echo "scan shift of $(ENGINE_SIM_NETLIST), log in $(SCAN_DIR)/engine.log"
	@$(call gate_simulation,$(GATE_MODELS) $(SCAN_DIR)/tile.v $< $(SCAN_BENCH),scan_shift_tb,ENGINE, \
	  shift_bits=$(SCAN_SHIFT_BITS_engine) flop_count_file=$<.scan_flops,$(SCAN_DIR)/engine.log) \
	  || { tail -40 $(SCAN_DIR)/engine.log; exit 1; }
	@grep -E "^chain|flops in|passed" $(SCAN_DIR)/engine.log
	@grep -q "^scan shift passed" $(SCAN_DIR)/engine.log

# Each level runs even when the other fails.
scan-shift:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k scan-shift-tile scan-shift-engine

# The check must fail on a tile whose middle scan flop has its scan input tied low.
$(SCAN_DIR)/tile_broken.v: $(SCAN_DIR)/tile.stamp
	$(PREPARE_NETLIST) $(TILE_SIM_NETLIST) $@ --top $(TILE) --break-scan

scan-shift-selftest: $(SCAN_DIR)/tile_broken.v
	@echo "scan shift of a broken tile, log in $(SCAN_DIR)/selftest.log"
	@! $(call gate_simulation,$(GATE_MODELS) $< $(SCAN_BENCH),scan_shift_tb,,shift_bits=$(SCAN_SHIFT_BITS_tile) \
	  flop_count_file=$<.scan_flops,$(SCAN_DIR)/selftest.log)
	@grep -E "^chain|^ERROR|flops in" $(SCAN_DIR)/selftest.log
	@grep -q "ERROR: .*chain [0-9]*: the output never repeats the stream" $(SCAN_DIR)/selftest.log
	@grep -q "ERROR: .*the chains hold" $(SCAN_DIR)/selftest.log

# FOUR STATES AFTER RESET
# Reset from an unknown start for its minimum length, then idle inputs. The engine runs for
# about 400 ring_clk cycles.
FOUR_STATE_CYCLES_tile = 400
FOUR_STATE_CYCLES_engine = 4500
FOUR_STATE_BENCH = tests/four_state/four_state_tb.sv

.PHONY: four-state four-state-tile four-state-engine four-state-selftest

four-state-tile: $(SCAN_DIR)/tile.v
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state run of $(TILE_SIM_NETLIST), log in $(FOUR_STATE_DIR)/tile.log"
	@$(call gate_simulation,$(GATE_MODELS) $< $(FOUR_STATE_BENCH),four_state_tb,,cycles=$(FOUR_STATE_CYCLES_tile), \
	  $(FOUR_STATE_DIR)/tile.log) || { grep -E "^resets|known in|^FATAL" $(FOUR_STATE_DIR)/tile.log; exit 1; }
	@grep -E "^resets|known in|passed" $(FOUR_STATE_DIR)/tile.log
	@grep -q "^four-state check passed" $(FOUR_STATE_DIR)/tile.log

four-state-engine: $(SCAN_DIR)/engine.v $(SCAN_DIR)/tile.v
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state run of $(ENGINE_SIM_NETLIST), log in $(FOUR_STATE_DIR)/engine.log"
	@$(call gate_simulation,$(GATE_MODELS) $(SCAN_DIR)/tile.v $< $(FOUR_STATE_BENCH),four_state_tb,ENGINE, \
	  cycles=$(FOUR_STATE_CYCLES_engine),$(FOUR_STATE_DIR)/engine.log) \
	  || { grep -E "^resets|known in|^FATAL" $(FOUR_STATE_DIR)/engine.log; exit 1; }
	@grep -E "^resets|known in|passed" $(FOUR_STATE_DIR)/engine.log
	@grep -q "^four-state check passed" $(FOUR_STATE_DIR)/engine.log

four-state:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k four-state-tile four-state-engine

# The check must fail on a tile whose tq_credit flop is fed from its own output and so never
# leaves its unknown start.
$(FOUR_STATE_DIR)/tile_unreset.v: $(SCAN_DIR)/tile.stamp
	@mkdir -p $(@D)
	$(PREPARE_NETLIST) $(TILE_SIM_NETLIST) $@ --top $(TILE) --unreset tq_credit

four-state-selftest: $(FOUR_STATE_DIR)/tile_unreset.v
	@echo "four-state run of a tile with an unreset tq_credit, log in $(FOUR_STATE_DIR)/selftest.log"
	@! $(call gate_simulation,$(GATE_MODELS) $< $(FOUR_STATE_BENCH),four_state_tb,,cycles=$(FOUR_STATE_CYCLES_tile), \
	  $(FOUR_STATE_DIR)/selftest.log)
	@grep -E "^ERROR" $(FOUR_STATE_DIR)/selftest.log
	@grep -q "ERROR: .*tq_credit is x in cycle 1 after reset" $(FOUR_STATE_DIR)/selftest.log

# ALL SCAN AND RESET CHECKS
.PHONY: test-scan
test-scan:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k scan-shift-selftest four-state-selftest scan-shift-tile scan-shift-engine \
	  four-state-tile four-state-engine
