ifndef FENCE_DIR
include eco/fence.mk
endif
include tools/simulation.mk

# FENCE TESTS
# The directed runs of the fence revision go on its copy, and each run with a wrong reference
# rule must fail there. The base bench's runs, a few mirroring runs and the fence bench's runs
# that leave FENCE clear, or never split an enabled pair, must give the same trace of every
# engine and tile port on the mirroring and fence revisions. A run that fences one tile of each
# pair must not.
FENCE_TEST_DIR = build/fence_tests
FENCE_TEST_BENCH = tb/wmr_shard_pkg.sv eco/fence/tb/wmr_fence_tb.sv

# The copy's file list is read only once the copy exists.
FENCE_TEST_RTL = $(addprefix $(FENCE_SRC)/,$(call design_files,$(FENCE_SRC)/designs/wmr_engine.json) $(ECO_TEST_MODELS)) \
  $(KIT_CELL_MODELS)

# Runs and seeds
FENCE_TEST_RUNS = fence_rule_table:21 fence_override:22 fence_both:23 fence_no_mirror:24 fence_mirror_clear:25 \
  fence_far_tiles:26 fence_drain:27 fence_write_hold:28 fence_reload:29 fence_serving:30 fence_register:31 \
  fence_core_reset:32 fence_ring_reset:33 fence_skewed:34 fence_zero:35 fence_unsplit:36
FENCE_BROKEN_RUNS = fence_rule_table:fence_ignored fence_rule_table:pair_room fence_rule_table:far_tiles_follow_fence \
  fence_rule_table:both_fenced_addressed fence_rule_table:fence_without_mirror \
  fence_override:fence_ignored fence_override:fence_to_fenced \
  fence_both:both_fenced_addressed fence_both:fence_or \
  fence_no_mirror:fence_without_mirror fence_no_mirror:mirror_write_clears_fence \
  fence_mirror_clear:fence_without_mirror fence_mirror_clear:mirror_write_clears_fence \
  fence_far_tiles:far_tiles_follow_fence fence_far_tiles:far_tiles_uncharged \
  fence_drain:fenced_queue_moves fence_drain:fenced_tile_uncounted \
  fence_write_hold:held_beat_keeps_fence fence_write_hold:fence_at_response \
  fence_reload:fence_to_fenced fence_reload:fence_clear_keeps_partner \
  fence_serving:reload_answers_old fence_serving:fence_to_fenced \
  fence_register:fence_bits_wide fence_register:fence_read_zero \
  fence_core_reset:core_reset_keeps_fence fence_core_reset:fence_without_mirror \
  fence_ring_reset:ring_reset_clears_fence \
  fence_skewed:fence_ignored
FENCE_IDENTITY_RUNS = base:workload:1 base:edges:2 base:errors:3 base:stalls:4 base:loads:5 base:core_reset:6 \
  base:ring_reset:7 base:both_resets:8 base:reset_ready:10 mirror:skewed:9 mirror:held_reload:12 \
  mirror:pair_reload:17 mirror:mirror_write_reset:14 fence:fence_zero:35 fence:fence_unsplit:36
FENCE_IDENTITY_BREAK = fence:fence_skewed:34

# Benches of the identity runs, each with the port trace
FENCE_TRACE_BENCH_base = tb/wmr_shard_pkg.sv tb/wmr_tb.sv eco/tb/wmr_port_trace.sv
FENCE_TRACE_TOP_base = wmr_tb
FENCE_TRACE_BENCH_mirror = tb/wmr_shard_pkg.sv eco/tb/wmr_mirror_tb.sv eco/tb/wmr_port_trace.sv
FENCE_TRACE_TOP_mirror = wmr_mirror_tb
FENCE_TRACE_BENCH_fence = $(FENCE_TEST_BENCH) eco/tb/wmr_port_trace.sv
FENCE_TRACE_TOP_fence = wmr_fence_tb

# $(call fence_bench_run,TEST,SEED,PLUSARGS,LOG)
# Sets the shell variable verdict to PASS when the run ends with BENCH PASS and status 0.
define fence_bench_run
$(call gate_simulation,$(FENCE_TEST_RTL) $(FENCE_TEST_BENCH),wmr_fence_tb,,test=$(1) seed=$(2) $(3),$(4)); \
	  if [ $$? -eq 0 ] && tail -1 $(4) | grep -q "^BENCH PASS"; then verdict=PASS; else verdict=FAIL; fi; \
	  grep -E '(PASS|FAIL)$$|^FIGURE' $(4) | grep -v "^BENCH" | sed 's/^/  /'
endef

# $(call fence_trace_run,RTL,BENCH,TOP,TEST,SEED,LOG,TRACE)
# Moves the port trace out of the log, and leaves the simulator's status in the shell variable
# status.
define fence_trace_run
$(call gate_simulation,$(1) $(2),$(3),,test=$(4) seed=$(5),$(6)); \
	  status=$$?; \
	  grep "^TRACE" $(6) > $(7); \
	  sed -i '/^TRACE/d' $(6)
endef

.PHONY: fence-tests

fence-tests: $(FENCE_SRC)/patched.stamp $(ECO_SRC)/patched.stamp
	@mkdir -p $(FENCE_TEST_DIR)/fence $(FENCE_TEST_DIR)/identity
	@passed=0; failed=0; \
	for run in $(FENCE_TEST_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(FENCE_TEST_DIR)/fence/$$test.log; \
	  echo "$$test, log in $$log"; \
	  $(call fence_bench_run,$$test,$$seed,,$$log); \
	  echo "$$test: $$verdict"; \
	  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for run in $(FENCE_BROKEN_RUNS); do \
	  test=$${run%:*}; rule=$${run#*:}; log=$(FENCE_TEST_DIR)/fence/$$test.$$rule.log; \
	  $(call fence_bench_run,$$test,1,broken=$$rule,$$log) > /dev/null; \
	  if [ $$verdict = FAIL ] && tail -1 $$log | grep -q "^BENCH FAIL"; then \
	    echo "$$test with the wrong rule $$rule: fails as it must, PASS"; passed=$$((passed + 1)); \
	  else \
	    echo "$$test with the wrong rule $$rule: $$verdict, FAIL (log in $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	for run in $(FENCE_IDENTITY_RUNS) $(FENCE_IDENTITY_BREAK); do \
	  bench=$${run%%:*}; test=$${run#*:}; seed=$${test#*:}; test=$${test%:*}; \
	  folder=$(FENCE_TEST_DIR)/identity; name=$$bench.$$test; \
	  case $$bench in \
	    base) sources="$(FENCE_TRACE_BENCH_base)"; top=$(FENCE_TRACE_TOP_base) ;; \
	    mirror) sources="$(FENCE_TRACE_BENCH_mirror)"; top=$(FENCE_TRACE_TOP_mirror) ;; \
	    *) sources="$(FENCE_TRACE_BENCH_fence)"; top=$(FENCE_TRACE_TOP_fence) ;; \
	  esac; \
	  $(call fence_trace_run,$(ECO_TEST_RTL),$$sources,$$top,$$test,$$seed,$$folder/$$name.mirror.log,$$folder/$$name.mirror.trace); \
	  mirror_status=$$status; \
	  $(call fence_trace_run,$(FENCE_TEST_RTL),$$sources,$$top,$$test,$$seed,$$folder/$$name.fence.log,$$folder/$$name.fence.trace); \
	  fence_status=$$status; \
	  lines=$$(wc -l < $$folder/$$name.mirror.trace); \
	  if [ "$$run" = "$(FENCE_IDENTITY_BREAK)" ]; then \
	    verdict=FAIL; \
	    if [ $$lines -gt 0 ] && grep -q "^summary:" $$folder/$$name.mirror.log && grep -q "^summary:" $$folder/$$name.fence.log \
	      && ! cmp -s $$folder/$$name.mirror.trace $$folder/$$name.fence.trace; then \
	      verdict=PASS; \
	    fi; \
	    echo "identity $$bench $$test, which fences one tile of each pair: the traces must differ, $$verdict"; \
	    cmp $$folder/$$name.mirror.trace $$folder/$$name.fence.trace | sed 's/^/  /'; \
	  elif [ $$mirror_status -ne 0 ] || [ $$lines -eq 0 ]; then \
	    verdict=FAIL; echo "identity $$bench $$test: the mirroring run failed or left no trace (log in $$folder/$$name.mirror.log), FAIL"; \
	  elif [ $$fence_status -eq 0 ] && cmp -s $$folder/$$name.mirror.trace $$folder/$$name.fence.trace; then \
	    verdict=PASS; echo "identity $$bench $$test: $$lines trace lines equal, PASS"; \
	    rm -f $$folder/$$name.mirror.trace $$folder/$$name.fence.trace; \
	  else \
	    verdict=FAIL; echo "identity $$bench $$test: the fence revision's trace differs or its run failed, FAIL"; \
	    diff $$folder/$$name.mirror.trace $$folder/$$name.fence.trace | head -4 | cut -c1-160; \
	  fi; \
	  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "fence-tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# MODEL AND GRANT TRACES
# The mirroring revision's checks on the fence copy, with FENCE written before MIRROR and then
# three times in each traffic phase. The values fence one tile of a pair, both tiles, a pair
# whose MIRROR bit is clear, and none. The last run writes FENCE to zero once and leaves it so.
# A model that ignores FENCE must fail, and so must a copy of the RTL whose dispatcher treats a
# pair with both tiles fenced as split.
FENCE_GRANT_DIR = $(FENCE_DIR)/grant_trace
FENCE_MODEL_SOURCES = $(addprefix $(FENCE_SRC)/,$(MODEL_SOURCES) model/wmr_dispatcher_model.cpp)
FENCE_PATTERNS = 0x01,0x2a,0x3f,0x14,0x21,0x0c,0x12,0x00
FENCE_GRANT_RUNS = 1:7:$(FENCE_PATTERNS) 2:7:0x2a,0x15,0x33,0x06,0x00,0x30,0x09 3:5:0x0c,0x01,0x24,0x3f,0x02 \
  2:5:0x00
FENCE_HARNESS = $(FENCE_GRANT_DIR)/obj/grant_trace
FENCE_BROKEN_HARNESS = $(FENCE_GRANT_DIR)/broken_rtl/obj/grant_trace
FENCE_BROKEN_SRC = $(FENCE_GRANT_DIR)/broken_rtl/src

.PHONY: fence-model-check fence-grant-trace

$(FENCE_GRANT_DIR)/model_check: $(FENCE_SRC)/patched.stamp
	mkdir -p $(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -o $@ $(FENCE_SRC)/model/model_check.cpp $(FENCE_MODEL_SOURCES)

fence-model-check: $(FENCE_GRANT_DIR)/model_check
	$(FENCE_GRANT_DIR)/model_check
	! $(FENCE_GRANT_DIR)/model_check --break-model > $(FENCE_GRANT_DIR)/model_check_broken.log 2>&1
	grep -c "^FAIL example E" $(FENCE_GRANT_DIR)/model_check_broken.log

$(FENCE_HARNESS): $(FENCE_SRC)/patched.stamp
	mkdir -p $(FENCE_GRANT_DIR)
	$(call build_harness,wmr_engine,$(addprefix $(FENCE_SRC)/,$(ENGINE_RTL) $(MACRO_MODELS)) $(KIT_CELL_MODELS),$(FENCE_SRC)/tests/grant_trace/grant_trace.cpp $(FENCE_MODEL_SOURCES),$(FENCE_SRC)/model,$(FENCE_GRANT_DIR)/obj,grant_trace,$(FENCE_GRANT_DIR)/build.log)

$(FENCE_BROKEN_HARNESS): $(FENCE_SRC)/patched.stamp eco/fence/break_fence.py
	rm -rf $(FENCE_BROKEN_SRC)
	python3 eco/fence/break_fence.py $(FENCE_SRC) $(FENCE_BROKEN_SRC)
	$(call build_harness,wmr_engine,$(addprefix $(FENCE_BROKEN_SRC)/,$(ENGINE_RTL) $(MACRO_MODELS)) $(KIT_CELL_MODELS),$(FENCE_SRC)/tests/grant_trace/grant_trace.cpp $(FENCE_MODEL_SOURCES),$(FENCE_SRC)/model,$(FENCE_GRANT_DIR)/broken_rtl/obj,grant_trace,$(FENCE_GRANT_DIR)/broken_rtl/build.log)

fence-grant-trace: $(FENCE_HARNESS) $(FENCE_BROKEN_HARNESS) fence-model-check
	for run in $(FENCE_GRANT_RUNS); do \
	  seed=$${run%%:*}; rest=$${run#*:}; mirror=$${rest%%:*}; fences=$${rest#*:}; \
	  log=$(FENCE_GRANT_DIR)/seed$${seed}_mirror$${mirror}.log; \
	  $(PINNED) $(FENCE_HARNESS) --seed $$seed --mirror $$mirror --fence $$fences > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
	  echo "seed $$seed, MIRROR $$mirror, FENCE $$fences: $$(grep '^dispatcher:' $$log)"; \
	  grep -E '^(ring: [0-9]|fence:)' $$log; \
	  tail -1 $$log; \
	done
	! $(PINNED) $(FENCE_HARNESS) --seed 1 --mirror 7 --fence $(FENCE_PATTERNS) --break-fence > $(FENCE_GRANT_DIR)/broken_model.log 2>&1
	grep -m1 "dispatcher (" $(FENCE_GRANT_DIR)/broken_model.log
	tail -1 $(FENCE_GRANT_DIR)/broken_model.log
	! $(PINNED) $(FENCE_BROKEN_HARNESS) --seed 1 --mirror 7 --fence $(FENCE_PATTERNS) > $(FENCE_GRANT_DIR)/broken_rtl.log 2>&1
	grep -m1 "dispatcher (" $(FENCE_GRANT_DIR)/broken_rtl.log
	tail -1 $(FENCE_GRANT_DIR)/broken_rtl.log

# MUTANT SURVIVORS
# The sign-off mutant check of the fence revision runs the base's engine bench on the fence
# copy, which never writes FENCE, so three of its mutants survive there. Each is made again as a
# text edit of the copy (eco/fence/make_mutants.py), and each named directed run must pass on the
# revision and fail on the mutant with a failed case or check. Survivor 106 is the base's 105.
FENCE_MUTANT_DIR = $(FENCE_TEST_DIR)/mutants
FENCE_MUTANT_RUNS = 6:fence_both:23 12:fence_register:31 96:fence_rule_table:21

.PHONY: fence-mutant-tests

fence-mutant-tests: $(FENCE_SRC)/patched.stamp
	@python3 eco/fence/make_mutants.py $(FENCE_SRC) $(FENCE_MUTANT_DIR)
	@passed=0; failed=0; \
	for run in $(FENCE_MUTANT_RUNS); do \
	  mutant=$${run%%:*}; test=$${run#*:}; seed=$${test#*:}; test=$${test%:*}; \
	  log=$(FENCE_MUTANT_DIR)/$$test.log; mutant_log=$(FENCE_MUTANT_DIR)/$$mutant/$$test.log; \
	  $(call gate_simulation,$(FENCE_TEST_RTL) $(FENCE_TEST_BENCH),wmr_fence_tb,,test=$$test seed=$$seed,$$log); \
	  if [ $$? -eq 0 ] && tail -1 $$log | grep -q "^BENCH PASS"; then revision=PASS; else revision=FAIL; fi; \
	  $(call gate_simulation,$(subst $(FENCE_SRC)/rtl/,$(FENCE_MUTANT_DIR)/$$mutant/rtl/,$(FENCE_TEST_RTL)) $(FENCE_TEST_BENCH),wmr_fence_tb,,test=$$test seed=$$seed,$$mutant_log); \
	  if [ $$? -eq 0 ] && tail -1 $$mutant_log | grep -q "^BENCH PASS"; then verdict=PASS; else verdict=FAIL; fi; \
	  if [ $$revision = PASS ] && [ $$verdict = FAIL ] && grep -v "^BENCH" $$mutant_log | grep -q "FAIL$$"; then \
	    outcome=PASS; passed=$$((passed + 1)); else outcome=FAIL; failed=$$((failed + 1)); fi; \
	  echo "mutant $$mutant, $$test: $$revision on the revision, $$verdict on the mutant, $$outcome (log in $$mutant_log)"; \
	  grep -v "^BENCH" $$mutant_log | grep -m1 "FAIL$$" | sed 's/^/  /'; \
	done; \
	echo "fence-mutant-tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
