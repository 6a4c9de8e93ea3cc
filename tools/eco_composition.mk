ifndef ECO_COMPOSITION_MK
ECO_COMPOSITION_MK := 1

include tools/tools.mk
include tools/eco_equivalence.mk

# MIRRORING REVISION BY ITS UNITS
# The whole engine gave eqcheck no answer, so the revision with MIRROR clear is compared with
# the base unit by unit. Exit 2 is no answer and fails like a difference.
ECO_COMPOSITION_DIR = $(ECO_DIR)/composition
ECO_PROVED_UNITS = wmr_dispatcher wmr_ring_node wmr_top_registers
ECO_WIRING_RULES = eco/engine_wiring.json
ECO_UNITS = python3 scripts/eco_units.py --base . --design designs/wmr_engine.json \
  --proved $(ECO_PROVED_UNITS) --wiring $(ECO_WIRING_RULES) --patched

.PHONY: eco-composition eco-units eco-ring-equivalence eco-mirror-write

# $(call eco_timed,COMMAND,LOG,EXIT)
# Runs COMMAND with its output in LOG, prints its time and fails unless it ends with EXIT.
define eco_timed
	@start=$$(date +%s.%N); \
	$(1) > $(2) 2>&1; \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}'); \
	grep -h "Verdict:" $(2) | sed 's/^.*\] //'; \
	echo "exit $$status in $$seconds s"; \
	if [ $$status -ne $(3) ]; then echo "expected exit $(3), log in $(2)"; exit 1; fi
endef

# UNITS AND TOP WIRING
# Two spoiled copies must fail: one with a further unit changed, and one whose top gives the
# top registers another reset.
ECO_UNITS_DIR = $(ECO_COMPOSITION_DIR)/units

eco-units: $(ECO_SRC)/patched.stamp
	@rm -rf $(ECO_UNITS_DIR)
	@mkdir -p $(ECO_UNITS_DIR)/spoiled_unit $(ECO_UNITS_DIR)/spoiled_wiring
	@$(ECO_UNITS) $(ECO_SRC) > $(ECO_UNITS_DIR)/units.txt; status=$$?; cat $(ECO_UNITS_DIR)/units.txt; \
	  echo "exit $$status"; test $$status -eq 0
	@for spoiled in spoiled_unit spoiled_wiring; do cp -r $(ECO_SRC)/rtl $(ECO_SRC)/designs $(ECO_UNITS_DIR)/$$spoiled/; done
	@echo "// spare" >> $(ECO_UNITS_DIR)/spoiled_unit/rtl/wmr_hop.sv
	@sed -i '/ u_top_registers (/,/);/ s/\.rst_n(west_rst_n)/.rst_n(east_rst_n)/' $(ECO_UNITS_DIR)/spoiled_wiring/rtl/wmr_engine.sv
	@$(ECO_UNITS) $(ECO_UNITS_DIR)/spoiled_unit > $(ECO_UNITS_DIR)/spoiled_unit.txt; status=$$?; \
	  grep "^no proof" $(ECO_UNITS_DIR)/spoiled_unit.txt; echo "spoiled unit: exit $$status"; \
	  test $$status -eq 1 && grep -q "^no proof for wmr_hop " $(ECO_UNITS_DIR)/spoiled_unit.txt
	@$(ECO_UNITS) $(ECO_UNITS_DIR)/spoiled_wiring > $(ECO_UNITS_DIR)/spoiled_wiring.txt; status=$$?; \
	  grep "outside the rules\|^no proof" $(ECO_UNITS_DIR)/spoiled_wiring.txt; echo "spoiled wiring: exit $$status"; \
	  test $$status -eq 1 && grep -q "u_top_registers: port rst_n is 'east_rst_n'" $(ECO_UNITS_DIR)/spoiled_wiring.txt

# RING NODES AND TOP REGISTERS
# The shell holds the top node and the top registers wired as in the engine, and the three
# column nodes with free inputs. The base's shell is read with MIRRORING=0. The netlist of the
# revision's shell is proved equal to its own RTL, then to the base's RTL with mirror_writes at
# 0, and must differ from it without that constant.
ECO_RING_DIR = $(ECO_COMPOSITION_DIR)/ring
ECO_RING_INPUTS = $(ECO_RING_DIR)/inputs
ECO_RING_TOP = wmr_ring_check
ECO_RING_SHELL = eco/wmr_ring_check.sv
ECO_RING_FILES = rtl/wmr_sync2.sv rtl/wmr_ring_node.sv rtl/wmr_top_registers.sv

$(ECO_RING_INPUTS)/eco_synth.v: $(ECO_SRC)/patched.stamp $(ECO_RING_SHELL) $(ECO_BLOCK_SDC) $(EQUIV_STAGES_SCRIPT)
	$(call synthesis_stages,$(ECO_RING_TOP),$(addprefix $(ECO_SRC)/,$(ECO_RING_FILES)) $(ECO_RING_SHELL),$(ECO_BLOCK_SDC),,$(ASAP7_SS_LIBS),$(ASAP7_DONT_USE_SYNTH),$@,func,$(ECO_RING_DIR)/stages)

$(ECO_RING_INPUTS)/base_ref.v: $(ECO_RING_FILES) $(ECO_RING_SHELL)
	$(call equivalence_reference,$(ECO_RING_TOP),$(ECO_RING_FILES) $(ECO_RING_SHELL),$(ASAP7_SS_LIBS),,$@,MIRRORING=0)

$(ECO_RING_INPUTS)/eco_ref.v: $(ECO_SRC)/patched.stamp $(ECO_RING_SHELL)
	$(call equivalence_reference,$(ECO_RING_TOP),$(addprefix $(ECO_SRC)/,$(ECO_RING_FILES)) $(ECO_RING_SHELL),$(ASAP7_SS_LIBS),,$@)

$(ECO_RING_DIR)/ring.yaml: tools/eqcheck_eco_ring.yaml
	$(call equivalence_job,$<,$(ASAP7_SS_LIBS),$@)

$(ECO_RING_DIR)/synthesis.yaml: tools/eqcheck_eco_ring_synthesis.yaml
	$(call equivalence_job,$<,$(ASAP7_SS_LIBS),$@)

$(ECO_RING_DIR)/selftest.yaml: $(ECO_RING_DIR)/ring.yaml tools/eco_composition.mk
	sed -e '/^constants:/d' -e "s/'report\.json'/'report_selftest.json'/" -e "s/'eqcheck\.log'/'eqcheck_selftest.log'/" $< > $@

# The checker refuses a path through a symbolic link, so it runs in the resolved folder.
ECO_RING_CHECK = cd "$$(realpath -e $(ECO_RING_DIR))" && $(PINNED) $(EQUIV) --config

eco-ring-equivalence: $(ECO_RING_INPUTS)/eco_synth.v $(ECO_RING_INPUTS)/base_ref.v $(ECO_RING_INPUTS)/eco_ref.v \
  $(ECO_RING_DIR)/ring.yaml $(ECO_RING_DIR)/synthesis.yaml $(ECO_RING_DIR)/selftest.yaml
	@echo "equivalence job synthesis.yaml, log in $(ECO_RING_DIR)/synthesis.log"
	$(call eco_timed,($(ECO_RING_CHECK) synthesis.yaml),$(ECO_RING_DIR)/synthesis.log,0)
	@echo "equivalence job ring.yaml, log in $(ECO_RING_DIR)/ring.log"
	$(call eco_timed,($(ECO_RING_CHECK) ring.yaml),$(ECO_RING_DIR)/ring.log,0)
	@echo "equivalence job selftest.yaml, log in $(ECO_RING_DIR)/selftest.log"
	$(call eco_timed,($(ECO_RING_CHECK) selftest.yaml),$(ECO_RING_DIR)/selftest.log,1)

# MIRROR WRITES FROM THE RING
# eqcheck gave no answer with the assumption on the ring side of the top node, so SBY proves
# by PDR that the node hands the registers a nonzero write at MIRROR only after the ring has
# sent one. The faulty run lets the ring write ones to MIRROR and must end in a counterexample.
ECO_MIRROR_WRITE_DIR = $(ECO_COMPOSITION_DIR)/mirror_write

# $(call mirror_write_run,NAME,MIRROR_WRITES,EXIT)
define mirror_write_run
	@sed -e "s|@ROOT@|$(CURDIR)|g" -e "s|@COPY@|$(abspath $(ECO_SRC))|g" -e "s|@MIRROR_WRITES@|$(2)|" \
	  tools/eco_mirror_write.sby > $(ECO_MIRROR_WRITE_DIR)/$(1).sby
	@echo "SBY run $(1), log in $(ECO_MIRROR_WRITE_DIR)/$(1).log"
	$(call eco_timed,$(PINNED) sby -f -d $(ECO_MIRROR_WRITE_DIR)/$(1) $(ECO_MIRROR_WRITE_DIR)/$(1).sby,$(ECO_MIRROR_WRITE_DIR)/$(1).log,$(3))
	@grep -h "summary: .*returned\|summary: .*failed assertion\|DONE" $(ECO_MIRROR_WRITE_DIR)/$(1).log | sed 's/^SBY *[0-9:]* \[[^]]*\] /$(1): /'
endef

eco-mirror-write: $(ECO_SRC)/patched.stamp
	@rm -rf $(ECO_MIRROR_WRITE_DIR)
	@mkdir -p $(ECO_MIRROR_WRITE_DIR)
	$(call mirror_write_run,proof,0,0)
	$(call mirror_write_run,faulty,1,2)
	@grep -q "DONE (PASS, rc=0)" $(ECO_MIRROR_WRITE_DIR)/proof.log || { echo "proof: no pass"; exit 1; }
	@grep -q "DONE (FAIL, rc=2)" $(ECO_MIRROR_WRITE_DIR)/faulty.log \
	  && grep -q "failed assertion" $(ECO_MIRROR_WRITE_DIR)/faulty.log \
	  || { echo "faulty: no counterexample"; exit 1; }

# ALL OF THEM
# Every part runs even when an earlier one fails, and the target fails if any did.
eco-composition:
	@status=0; \
	for target in eco-units eco-equivalence eco-ring-equivalence eco-mirror-write; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

endif
