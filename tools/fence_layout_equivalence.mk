# EQUIVALENCE OF THE FENCE LAYOUT
# The fence engine's last netlist, written from its finished database, is proved equal to the
# fence RTL by eqcheck, with the synthesis stages of that RTL as hints and the base engine's
# job settings, since the clocks, scan ports and tiles are the same. The recipes are those of
# tools.mk.
FENCE_LAYOUT_EQUIVALENCE_DIR = $(FENCE_DIR)/equivalence/engine
FENCE_LAYOUT_EQUIVALENCE_RTL = $(addprefix $(FENCE_SRC)/,$(ENGINE_RTL))
FENCE_LAYOUT_EQUIVALENCE_SDC = $(FENCE_SRC)/$(ENGINE_SDC)

.PHONY: fence-layout-equivalence

# STAGES OF SYNTHESIS
$(FENCE_LAYOUT_EQUIVALENCE_DIR)/stages.stamp: $(FENCE_NETLIST) FORCE
	$(call stamp_inputs,$(FENCE_NETLIST) $(FENCE_LAYOUT_EQUIVALENCE_RTL) $(FENCE_LAYOUT_EQUIVALENCE_SDC) $(EQUIV_STAGES_SCRIPT) $(SYNTH_SCRIPT),$(ENGINE))

$(FENCE_LAYOUT_EQUIVALENCE_DIR)/synth.v: $(FENCE_LAYOUT_EQUIVALENCE_DIR)/stages.stamp
	$(call synthesis_stages,$(ENGINE),$(FENCE_LAYOUT_EQUIVALENCE_RTL),$(FENCE_LAYOUT_EQUIVALENCE_SDC),$(SIGNOFF_DIR),$(ENGINE_LIBS),$(ASAP7_DONT_USE_SYNTH),$@,func,$(FENCE_LAYOUT_EQUIVALENCE_DIR)/stages)
	@cmp -s $@ $(FENCE_NETLIST) || echo "warning: the stages come from a netlist other than $(FENCE_NETLIST) and guide the proof less"

# REFERENCE
$(FENCE_LAYOUT_EQUIVALENCE_DIR)/reference.stamp: $(FENCE_NETLIST) FORCE
	$(call stamp_inputs,$(FENCE_LAYOUT_EQUIVALENCE_RTL) $(ENGINE_LIBS),$(ENGINE) $(EQUIVALENCE_OMIT_PORTS))

$(FENCE_LAYOUT_EQUIVALENCE_DIR)/inputs/ref.v: $(FENCE_LAYOUT_EQUIVALENCE_DIR)/reference.stamp
	$(call equivalence_reference,$(ENGINE),$(FENCE_LAYOUT_EQUIVALENCE_RTL),$(ENGINE_LIBS),$(EQUIVALENCE_OMIT_PORTS),$@)

# FINISHED NETLIST
# The spare flops that hold the fence's state take the names of the fence RTL's registers, as
# the patch stage recorded them, and any that the record says holds a complement gets an inverter
# on each side, so that eqcheck pairs every register by name and polarity.
FENCE_PATCH_RECORD = $(FENCE_LAYOUT_DIR)/reports/fence_patch.txt

$(FENCE_LAYOUT_EQUIVALENCE_DIR)/netlist.stamp: $(FENCE_LAYOUT_DIR)/final.odb FORCE
	$(call stamp_inputs,$(FENCE_LAYOUT_DIR)/final.odb $(FENCE_PATCH_RECORD) flow/write_netlist.tcl scripts/fence_proof_netlist.py,$(EQUIVALENCE_OMIT_PORTS))

$(FENCE_LAYOUT_EQUIVALENCE_DIR)/inputs/final.v: $(FENCE_LAYOUT_EQUIVALENCE_DIR)/netlist.stamp
	@echo "finished netlist of the fence engine, log in $(FENCE_LAYOUT_EQUIVALENCE_DIR)/write_netlist.log"
	@mkdir -p $(@D)
	@env FLOW_NETLIST_DB=$(FENCE_LAYOUT_DIR)/final.odb FLOW_NETLIST=$(FENCE_LAYOUT_EQUIVALENCE_DIR)/final.v \
	  FLOW_CHECK_NETLIST=$(FENCE_LAYOUT_EQUIVALENCE_DIR)/written.v FLOW_CHECK_OMIT_PORTS="$(EQUIVALENCE_OMIT_PORTS)" \
	  $(call place_and_route,flow/write_netlist.tcl,$(FENCE_LAYOUT_EQUIVALENCE_DIR)/write_netlist.log)
	python3 scripts/fence_proof_netlist.py $(FENCE_LAYOUT_EQUIVALENCE_DIR)/written.v --records $(FENCE_PATCH_RECORD) --out $@

# The renaming must stop on a record whose spare flop is not in the netlist.
.PHONY: fence-proof-netlist-selftest
fence-proof-netlist-selftest: $(FENCE_LAYOUT_EQUIVALENCE_DIR)/inputs/final.v
	@sed 's/^register fence_0 [^ ]* /register fence_0 spare_99_flop_9 /' $(FENCE_PATCH_RECORD) > $(FENCE_LAYOUT_EQUIVALENCE_DIR)/bad_record.txt
	@! python3 scripts/fence_proof_netlist.py $(FENCE_LAYOUT_EQUIVALENCE_DIR)/written.v \
	  --records $(FENCE_LAYOUT_EQUIVALENCE_DIR)/bad_record.txt --out $(FENCE_LAYOUT_EQUIVALENCE_DIR)/bad.v \
	  > $(FENCE_LAYOUT_EQUIVALENCE_DIR)/bad_record.log 2>&1 || { echo "self-test: a missing spare flop was accepted"; exit 1; }
	@grep -q 'spare_99_flop_9 (fence_0) is not in' $(FENCE_LAYOUT_EQUIVALENCE_DIR)/bad_record.log
	@echo "self-test: a record of a missing spare flop failed as expected"

# JOB
$(FENCE_LAYOUT_EQUIVALENCE_DIR)/job.stamp: FORCE
	$(call stamp_inputs,$(call equivalence_template,engine) $(ENGINE_LIBS),$(THREADS))

$(FENCE_LAYOUT_EQUIVALENCE_DIR)/job.yaml: $(FENCE_LAYOUT_EQUIVALENCE_DIR)/job.stamp
	$(call equivalence_job,$(call equivalence_template,engine),$(ENGINE_LIBS),$@)

# PROOF
$(FENCE_LAYOUT_EQUIVALENCE_DIR)/proof.stamp: $(FENCE_LAYOUT_EQUIVALENCE_DIR)/inputs/ref.v $(FENCE_LAYOUT_EQUIVALENCE_DIR)/inputs/final.v \
  $(FENCE_LAYOUT_EQUIVALENCE_DIR)/synth.v $(FENCE_LAYOUT_EQUIVALENCE_DIR)/job.yaml FORCE
	$(call stamp_inputs,$(FENCE_LAYOUT_EQUIVALENCE_DIR)/inputs/ref.v $(FENCE_LAYOUT_EQUIVALENCE_DIR)/inputs/ref.v.boxes \
	  $(FENCE_LAYOUT_EQUIVALENCE_DIR)/inputs/final.v $(FENCE_LAYOUT_EQUIVALENCE_DIR)/synth.v $(FENCE_LAYOUT_EQUIVALENCE_DIR)/job.yaml,)

$(FENCE_LAYOUT_EQUIVALENCE_DIR)/verdict.txt: $(FENCE_LAYOUT_EQUIVALENCE_DIR)/proof.stamp
	$(call prove_equal,$(FENCE_LAYOUT_EQUIVALENCE_DIR),$(FENCE_LAYOUT_EQUIVALENCE_DIR)/proof.log,$@)

fence-layout-equivalence: $(FENCE_LAYOUT_EQUIVALENCE_DIR)/verdict.txt fence-proof-netlist-selftest
