ifndef MUTANT_PROOFS_MK
MUTANT_PROOFS_MK := 1

include tools/tools.mk
ifndef ASAP7_MK
include flow/asap7.mk
endif

# MUTANT PROOFS
# Sign-off survivors that no test can catch are proved equal to the RTL here, each on its
# unit with the drive that the unit sees in the tile or the engine.
MUTANT_PROOF_DIR = build/mutant_proofs
MUTANT_COPY_DIR = $(MUTANT_PROOF_DIR)/copies
MUTANT_PROOF_CPUS ?= 6-7
MUTANT_PROOF_THREADS ?= 2
MUTANT_PROOF_RUN = taskset -c $(MUTANT_PROOF_CPUS)

.PHONY: mutant-proofs mutant-copies mutant-proof-105 mutant-proof-107 mutant-proof-110

mutant-copies:
	python3 tests/mutant_proofs/make_mutants.py $(MUTANT_COPY_DIR)

# EQCHECK ON THE UNIT
# $(call prove_unit,NUMBER,TOP,RESET,SOURCES BEFORE THE UNIT,UNIT,WRAPPER)
define prove_unit
	@echo "mutant $(1) on $(5), logs in $(MUTANT_PROOF_DIR)/$(1)"
	@env PROOF_DIR=$(MUTANT_PROOF_DIR)/$(1) PROOF_TOP=$(2) PROOF_RESET=$(3) PROOF_BEFORE="$(4)" \
	  PROOF_UNIT=$(5) PROOF_WRAPPER=$(6) PROOF_COPIES=$(MUTANT_COPY_DIR)/$(1) \
	  PROOF_LIBS="$(ASAP7_SS_LIBS)" PROOF_DONT_USE="$(ASAP7_DONT_USE_SYNTH)" \
	  PROOF_THREADS=$(MUTANT_PROOF_THREADS) PROOF_RUN="$(MUTANT_PROOF_RUN)" \
	  tools/mutant_proofs/prove_unit.sh
endef

mutant-proof-105: mutant-copies
	$(call prove_unit,105,wmr_context_proof,rst_n,rtl/wmr_clock_gate.sv,rtl/wmr_context.sv,tests/mutant_proofs/wmr_context_proof.sv)

mutant-proof-110: mutant-copies
	$(call prove_unit,110,wmr_tile_registers_proof,stage_rst_n,,rtl/wmr_tile_registers.sv,tests/mutant_proofs/wmr_tile_registers_proof.sv)

# SYMBIYOSYS ON THE BANK PIPELINE
# eqcheck gave no answer on this unit, so the open tools prove it by k-induction. The RTL's
# own assertions are not read here, because read_slang does not take them.
# $(call bank_pipe_run,NAME,COPY FOLDER)
define bank_pipe_run
	@sed -e "s|@ROOT@|$(CURDIR)|g" -e "s|@COPIES@|$(abspath $(2))|g" tools/mutant_proofs/bank_pipe.sby \
	  > $(MUTANT_PROOF_DIR)/107/$(1).sby
	@$(MUTANT_PROOF_RUN) sby -f -d $(MUTANT_PROOF_DIR)/107/$(1) $(MUTANT_PROOF_DIR)/107/$(1).sby \
	  > $(MUTANT_PROOF_DIR)/107/$(1).log 2>&1; echo "exit $$?" >> $(MUTANT_PROOF_DIR)/107/$(1).log
	@grep -h "summary: \|DONE" $(MUTANT_PROOF_DIR)/107/$(1).log | sed 's/^SBY *[0-9:]* \[[^]]*\] /$(1): /'
endef

mutant-proof-107: mutant-copies
	@echo "mutant 107 on rtl/wmr_bank_pipe.sv, logs in $(MUTANT_PROOF_DIR)/107"
	@rm -rf $(MUTANT_PROOF_DIR)/107
	@mkdir -p $(MUTANT_PROOF_DIR)/107
	$(call bank_pipe_run,proof,$(MUTANT_COPY_DIR)/107/mutant)
	$(call bank_pipe_run,faulty,$(MUTANT_COPY_DIR)/107/faulty)
	@grep -q "DONE (PASS, rc=0)" $(MUTANT_PROOF_DIR)/107/proof.log || { echo "proof: no pass"; exit 1; }
	@grep -q "DONE (FAIL, rc=2)" $(MUTANT_PROOF_DIR)/107/faulty.log \
	  && grep -q "counterexample trace \[basecase\]" $(MUTANT_PROOF_DIR)/107/faulty.log \
	  || { echo "faulty: no counterexample from reset"; exit 1; }

# Every proof runs even when an earlier one fails, and the target fails if any did.
mutant-proofs:
	@status=0; \
	for number in 105 107 110; do $(MAKE) --no-print-directory mutant-proof-$$number || status=1; done; \
	exit $$status

endif
