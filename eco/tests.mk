include tools/simulation.mk

# MIRRORING TESTS
# The directed runs of the mirroring revision go on the patched copy. Each run with a wrong
# reference rule must fail there. The base bench's runs that leave MIRROR clear must give the
# same trace of every engine and tile port on both revisions, and its registers run, which sets
# the pairing bits, must not.
ECO_TEST_DIR = build/eco_tests
ECO_TEST_MODELS = rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv
ECO_TEST_BENCH = tb/wmr_shard_pkg.sv eco/tb/wmr_mirror_tb.sv
ECO_TRACE_BENCH = tb/wmr_shard_pkg.sv tb/wmr_tb.sv eco/tb/wmr_port_trace.sv

# The copy's file list is read only once the copy exists.
ECO_TEST_RTL = $(addprefix $(ECO_SRC)/,$(call design_files,$(ECO_SRC)/designs/wmr_engine.json) $(ECO_TEST_MODELS)) \
  $(KIT_CELL_MODELS)
ECO_BASE_RTL = $(ENGINE_RTL) $(ECO_TEST_MODELS) $(KIT_CELL_MODELS)

# Runs and seeds
ECO_TEST_RUNS = rule_table:1 tie:2 redirect:3 lanes:4 disabled:5 far_tiles:6 mirror_register:7 mirror_reset:8 \
  skewed:9 after_accept:10 held_far_tiles:11 held_reload:12 between_packets:13 mirror_write_reset:14 \
  held_mirror_write:15 answer_order:16 pair_reload:17
ECO_BROKEN_RUNS = rule_table:tie_to_partner rule_table:lanes_counted tie:tie_to_partner redirect:pairs_never_on \
  lanes:lanes_counted disabled:pairs_always_on far_tiles:far_tiles_paired far_tiles:far_tiles_uncharged \
  after_accept:one_lane_over held_far_tiles:far_tiles_apart held_far_tiles:credit_early held_reload:lanes_counted \
  held_reload:reload_answers_old held_reload:credit_early between_packets:loaded_between_packets \
  between_packets:reload_answers_old mirror_write_reset:ring_reset_clears_mirror mirror_write_reset:pairs_never_on \
  held_mirror_write:held_beat_keeps_bits held_mirror_write:write_at_response answer_order:order_by_admission \
  pair_reload:clear_reroutes_queue pair_reload:reload_answers_old
ECO_IDENTITY_RUNS = workload:1 edges:2 errors:3 stalls:4 loads:5 core_reset:6 ring_reset:7 both_resets:8 \
  reset_ready:10
ECO_IDENTITY_BREAK = registers:11

# The base revision never redirects and ignores MIRROR writes, so only these runs can pass on it.
ECO_BASE_PASSES = rule_table tie disabled after_accept
ECO_BASE_BROKEN_RUNS = rule_table:tie_to_partner rule_table:lanes_counted tie:tie_to_partner \
  disabled:pairs_always_on after_accept:one_lane_over

# $(call eco_bench_run,RTL,TEST,SEED,PLUSARGS,LOG)
# Sets the shell variable verdict to PASS when the run ends with BENCH PASS and status 0.
define eco_bench_run
$(call gate_simulation,$(1) $(ECO_TEST_BENCH),wmr_mirror_tb,,test=$(2) seed=$(3) $(4),$(5)); \
	  if [ $$? -eq 0 ] && tail -1 $(5) | grep -q "^BENCH PASS"; then verdict=PASS; else verdict=FAIL; fi; \
	  grep -E '(PASS|FAIL)$$|^FIGURE' $(5) | grep -v "^BENCH" | sed 's/^/  /'
endef

# $(call eco_trace_run,RTL,TEST,SEED,LOG,TRACE)
# Moves the port trace out of the log, and leaves the simulator's status in the shell variable
# status.
define eco_trace_run
$(call gate_simulation,$(1) $(ECO_TRACE_BENCH),wmr_tb,,test=$(2) seed=$(3),$(4)); \
	  status=$$?; \
	  grep "^TRACE" $(4) > $(5); \
	  sed -i '/^TRACE/d' $(4)
endef

.PHONY: eco-tests eco-tests-base

eco-tests: $(ECO_SRC)/patched.stamp
	@mkdir -p $(ECO_TEST_DIR)/eco $(ECO_TEST_DIR)/identity
	@passed=0; failed=0; \
	for run in $(ECO_TEST_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(ECO_TEST_DIR)/eco/$$test.log; \
	  echo "$$test, log in $$log"; \
	  $(call eco_bench_run,$(ECO_TEST_RTL),$$test,$$seed,,$$log); \
	  echo "$$test: $$verdict"; \
	  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for run in $(ECO_BROKEN_RUNS); do \
	  test=$${run%:*}; rule=$${run#*:}; log=$(ECO_TEST_DIR)/eco/$$test.$$rule.log; \
	  $(call eco_bench_run,$(ECO_TEST_RTL),$$test,1,broken=$$rule,$$log) > /dev/null; \
	  if [ $$verdict = FAIL ] && tail -1 $$log | grep -q "^BENCH FAIL"; then \
	    echo "$$test with the wrong rule $$rule: fails as it must, PASS"; passed=$$((passed + 1)); \
	  else \
	    echo "$$test with the wrong rule $$rule: $$verdict, FAIL (log in $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	for run in $(ECO_IDENTITY_RUNS) $(ECO_IDENTITY_BREAK); do \
	  test=$${run%:*}; seed=$${run#*:}; folder=$(ECO_TEST_DIR)/identity; \
	  $(call eco_trace_run,$(ECO_BASE_RTL),$$test,$$seed,$$folder/$$test.base.log,$$folder/$$test.base.trace); \
	  base_status=$$status; \
	  $(call eco_trace_run,$(ECO_TEST_RTL),$$test,$$seed,$$folder/$$test.eco.log,$$folder/$$test.eco.trace); \
	  eco_status=$$status; \
	  lines=$$(wc -l < $$folder/$$test.base.trace); \
	  if [ $$base_status -ne 0 ] || [ $$lines -eq 0 ]; then \
	    verdict=FAIL; echo "identity $$test: the base run failed or left no trace (log in $$folder/$$test.base.log), FAIL"; \
	  elif [ "$$run" = "$(ECO_IDENTITY_BREAK)" ]; then \
	    verdict=FAIL; \
	    if grep -q "^summary:" $$folder/$$test.eco.log && ! cmp -s $$folder/$$test.base.trace $$folder/$$test.eco.trace; then \
	      verdict=PASS; \
	    fi; \
	    echo "identity $$test, which sets MIRROR: the traces must differ, $$verdict"; \
	  elif [ $$eco_status -eq 0 ] && cmp -s $$folder/$$test.base.trace $$folder/$$test.eco.trace; then \
	    verdict=PASS; echo "identity $$test: $$lines trace lines equal, PASS"; \
	    rm -f $$folder/$$test.base.trace $$folder/$$test.eco.trace; \
	  else \
	    verdict=FAIL; echo "identity $$test: the revision's trace differs or its run failed, FAIL"; \
	    diff $$folder/$$test.base.trace $$folder/$$test.eco.trace | head -4 | cut -c1-160; \
	  fi; \
	  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "eco-tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# BASE REVISION
# The same runs on the base RTL, whose outcome each must match: a run in ECO_BASE_PASSES must
# pass and every other must fail, and the wrong rules must fail the runs that pass.
eco-tests-base:
	@mkdir -p $(ECO_TEST_DIR)/base
	@passed=0; failed=0; \
	for run in $(ECO_TEST_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(ECO_TEST_DIR)/base/$$test.log; \
	  echo "$$test, log in $$log"; \
	  $(call eco_bench_run,$(ECO_BASE_RTL),$$test,$$seed,,$$log); \
	  expected=FAIL; \
	  for name in $(ECO_BASE_PASSES); do if [ $$name = $$test ]; then expected=PASS; fi; done; \
	  if [ $$verdict = $$expected ]; then outcome=PASS; passed=$$((passed + 1)); else outcome=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$test on the base revision: $$verdict, expected $$expected, $$outcome"; \
	done; \
	for run in $(ECO_BASE_BROKEN_RUNS); do \
	  test=$${run%:*}; rule=$${run#*:}; log=$(ECO_TEST_DIR)/base/$$test.$$rule.log; \
	  $(call eco_bench_run,$(ECO_BASE_RTL),$$test,1,broken=$$rule,$$log) > /dev/null; \
	  if [ $$verdict = FAIL ] && tail -1 $$log | grep -q "^BENCH FAIL"; then \
	    echo "$$test with the wrong rule $$rule: fails as it must, PASS"; passed=$$((passed + 1)); \
	  else \
	    echo "$$test with the wrong rule $$rule: $$verdict, FAIL (log in $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "eco-tests-base: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# MUTANTS OF THE REVISION
# Sign-off survivors 10 and 96 are each applied to a copy of the revision's RTL by a script.
# Every run listed against a mutant must pass on the revision and fail one of its own cases on
# the copy. A failed assertion of the RTL does not count, because the mutant check runs a
# netlist without them. A run may stop at the case after the first that fails, which then
# leaves the engine busy. Survivor 106 is the base's 105, which tools/mutant_proofs.mk proves,
# and the script stops if the revision changes any tile source.
ECO_MUTANT_DIR = $(ECO_TEST_DIR)/mutants
ECO_MUTANT_RUNS = 10:after_accept:10 96:redirect:3 96:lanes:4

.PHONY: eco-mutant-tests

eco-mutant-tests: $(ECO_SRC)/patched.stamp
	@python3 eco/make_mutants.py $(ECO_SRC) $(ECO_MUTANT_DIR)
	@passed=0; failed=0; \
	for run in $(ECO_MUTANT_RUNS); do \
	  mutant=$${run%%:*}; test=$${run#*:}; seed=$${test#*:}; test=$${test%:*}; \
	  log=$(ECO_MUTANT_DIR)/$$test.log; mutant_log=$(ECO_MUTANT_DIR)/$$mutant/$$test.log; \
	  $(call eco_bench_run,$(ECO_TEST_RTL),$$test,$$seed,,$$log) > /dev/null; \
	  revision=$$verdict; \
	  $(call eco_bench_run,$(subst $(ECO_SRC)/rtl/,$(ECO_MUTANT_DIR)/$$mutant/rtl/,$(ECO_TEST_RTL)),$$test,$$seed,,$$mutant_log) \
	    > /dev/null; \
	  if [ $$revision = PASS ] && [ $$verdict = FAIL ] && grep -q "^case .*: FAIL$$" $$mutant_log; then \
	    outcome=PASS; passed=$$((passed + 1)); else outcome=FAIL; failed=$$((failed + 1)); fi; \
	  echo "mutant $$mutant, $$test: $$revision on the revision, $$verdict on the mutant, $$outcome (log in $$mutant_log)"; \
	  grep -m1 "^case .*: FAIL$$" $$mutant_log | sed 's/^/  /'; \
	  grep -m1 -o "cycle [0-9]*: .*" $$mutant_log | cut -c1-160 | sed 's/^/  /'; \
	done; \
	echo "eco-mutant-tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
