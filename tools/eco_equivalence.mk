ifndef ECO_EQUIVALENCE_MK
ECO_EQUIVALENCE_MK := 1

include tools/tools.mk

# MIRRORING REVISION WITH MIRROR CLEAR
# MIRROR reaches the query path only through the dispatcher's pair enables. The revision's
# dispatcher is synthesized in a shell with its ports, proved equal to its own RTL, and proved
# equal to the base dispatcher's RTL in the same shell with the pair enables held at 0. Without
# that constant the second proof must find a difference (exit 1), and no answer (exit 2) fails.
ECO_EQUIV_DIR = $(ECO_DIR)/equivalence/dispatcher
ECO_EQUIV_TOP = wmr_dispatcher_check
ECO_EQUIV_SHELL = eco/wmr_dispatcher_check.sv
ECO_EQUIV_FILES = rtl/wmr_skid_buffer.sv rtl/wmr_dispatcher.sv
ECO_EQUIV_INPUTS = $(ECO_EQUIV_DIR)/inputs

.PHONY: eco-equivalence

# SYNTHESIS WITH STAGES
$(ECO_EQUIV_INPUTS)/eco_synth.v: $(ECO_SRC)/patched.stamp $(ECO_EQUIV_SHELL) $(ECO_BLOCK_SDC) $(EQUIV_STAGES_SCRIPT)
	$(call synthesis_stages,$(ECO_EQUIV_TOP),$(addprefix $(ECO_SRC)/,$(ECO_EQUIV_FILES)) $(ECO_EQUIV_SHELL),$(ECO_BLOCK_SDC),,$(ASAP7_SS_LIBS),$(ASAP7_DONT_USE_SYNTH),$@,func,$(ECO_EQUIV_DIR)/stages)

# REFERENCES
$(ECO_EQUIV_INPUTS)/base_ref.v: $(ECO_EQUIV_FILES) $(ECO_EQUIV_SHELL)
	$(call equivalence_reference,$(ECO_EQUIV_TOP),$(ECO_EQUIV_FILES) $(ECO_EQUIV_SHELL),$(ASAP7_SS_LIBS),,$@)

$(ECO_EQUIV_INPUTS)/eco_ref.v: $(ECO_SRC)/patched.stamp $(ECO_EQUIV_SHELL)
	$(call equivalence_reference,$(ECO_EQUIV_TOP),$(addprefix $(ECO_SRC)/,$(ECO_EQUIV_FILES)) $(ECO_EQUIV_SHELL),$(ASAP7_SS_LIBS),,$@)

# JOBS
$(ECO_EQUIV_DIR)/dispatcher.yaml: tools/eqcheck_eco_dispatcher.yaml
	$(call equivalence_job,$<,$(ASAP7_SS_LIBS),$@)

$(ECO_EQUIV_DIR)/synthesis.yaml: tools/eqcheck_eco_synthesis.yaml
	$(call equivalence_job,$<,$(ASAP7_SS_LIBS),$@)

$(ECO_EQUIV_DIR)/selftest.yaml: $(ECO_EQUIV_DIR)/dispatcher.yaml tools/eco_equivalence.mk
	sed -e '/^constants:/d' -e 's/report\.json/report_selftest.json/' -e 's/eqcheck\.log/eqcheck_selftest.log/' $< > $@

# PROOFS
# $(call eco_prove,JOB,LOG,EXIT)
# Runs one job in the resolved folder and requires its exit status.
define eco_prove
	@echo "equivalence job $(1), log in $(ECO_EQUIV_DIR)/$(2)"
	@(cd "$$(realpath -e $(ECO_EQUIV_DIR))" && $(PINNED) $(EQUIV) --config $(1)) > $(ECO_EQUIV_DIR)/$(2) 2>&1; \
	status=$$?; \
	grep -h "Verdict:" $(ECO_EQUIV_DIR)/$(2) | sed 's/^.*\] //'; \
	if [ $$status -ne $(3) ]; then echo "exit $$status, expected $(3)"; exit 1; fi
endef

eco-equivalence: $(ECO_EQUIV_INPUTS)/eco_synth.v $(ECO_EQUIV_INPUTS)/base_ref.v $(ECO_EQUIV_INPUTS)/eco_ref.v \
  $(ECO_EQUIV_DIR)/dispatcher.yaml $(ECO_EQUIV_DIR)/synthesis.yaml $(ECO_EQUIV_DIR)/selftest.yaml
	$(call eco_prove,synthesis.yaml,synthesis.log,0)
	$(call eco_prove,dispatcher.yaml,dispatcher.log,0)
	$(call eco_prove,selftest.yaml,selftest.log,1)

endif
