# EQUIVALENCE OF THE MIRRORING LAYOUT
# The ECO engine's last netlist, written from its finished database, is proved equal to the
# patched RTL by eqcheck, with the synthesis stages of that RTL as hints and the base engine's
# job settings, since the clocks, scan ports and tiles are the same. The recipes are those of
# tools.mk.
ECO_LAYOUT_EQUIVALENCE_DIR = $(ECO_DIR)/equivalence/engine
ECO_LAYOUT_EQUIVALENCE_RTL = $(addprefix $(ECO_SRC)/,$(ENGINE_RTL))
ECO_LAYOUT_EQUIVALENCE_SDC = $(ECO_SRC)/$(ENGINE_SDC)

.PHONY: eco-layout-equivalence

# STAGES OF SYNTHESIS
$(ECO_LAYOUT_EQUIVALENCE_DIR)/stages.stamp: $(ECO_NETLIST) FORCE
	$(call stamp_inputs,$(ECO_NETLIST) $(ECO_LAYOUT_EQUIVALENCE_RTL) $(ECO_LAYOUT_EQUIVALENCE_SDC) $(EQUIV_STAGES_SCRIPT) $(SYNTH_SCRIPT),$(ENGINE))

$(ECO_LAYOUT_EQUIVALENCE_DIR)/synth.v: $(ECO_LAYOUT_EQUIVALENCE_DIR)/stages.stamp
	$(call synthesis_stages,$(ENGINE),$(ECO_LAYOUT_EQUIVALENCE_RTL),$(ECO_LAYOUT_EQUIVALENCE_SDC),$(SIGNOFF_DIR),$(ENGINE_LIBS),$(ASAP7_DONT_USE_SYNTH),$@,func,$(ECO_LAYOUT_EQUIVALENCE_DIR)/stages)
	@cmp -s $@ $(ECO_NETLIST) || echo "warning: the stages come from a netlist other than $(ECO_NETLIST) and guide the proof less"

# REFERENCE
$(ECO_LAYOUT_EQUIVALENCE_DIR)/reference.stamp: $(ECO_NETLIST) FORCE
	$(call stamp_inputs,$(ECO_LAYOUT_EQUIVALENCE_RTL) $(ENGINE_LIBS),$(ENGINE) $(EQUIVALENCE_OMIT_PORTS))

$(ECO_LAYOUT_EQUIVALENCE_DIR)/inputs/ref.v: $(ECO_LAYOUT_EQUIVALENCE_DIR)/reference.stamp
	$(call equivalence_reference,$(ENGINE),$(ECO_LAYOUT_EQUIVALENCE_RTL),$(ENGINE_LIBS),$(EQUIVALENCE_OMIT_PORTS),$@)

# FINISHED NETLIST
$(ECO_LAYOUT_EQUIVALENCE_DIR)/netlist.stamp: $(ECO_LAYOUT_DIR)/final.odb FORCE
	$(call stamp_inputs,$(ECO_LAYOUT_DIR)/final.odb flow/write_netlist.tcl,$(EQUIVALENCE_OMIT_PORTS))

$(ECO_LAYOUT_EQUIVALENCE_DIR)/inputs/final.v: $(ECO_LAYOUT_EQUIVALENCE_DIR)/netlist.stamp
	@echo "finished netlist of the ECO engine, log in $(ECO_LAYOUT_EQUIVALENCE_DIR)/write_netlist.log"
	@mkdir -p $(@D)
	@env FLOW_NETLIST_DB=$(ECO_LAYOUT_DIR)/final.odb FLOW_NETLIST=$(ECO_LAYOUT_EQUIVALENCE_DIR)/final.v \
	  FLOW_CHECK_NETLIST=$@ FLOW_CHECK_OMIT_PORTS="$(EQUIVALENCE_OMIT_PORTS)" \
	  $(call place_and_route,flow/write_netlist.tcl,$(ECO_LAYOUT_EQUIVALENCE_DIR)/write_netlist.log)

# JOB
$(ECO_LAYOUT_EQUIVALENCE_DIR)/job.stamp: FORCE
	$(call stamp_inputs,$(call equivalence_template,engine) $(ENGINE_LIBS),$(THREADS))

$(ECO_LAYOUT_EQUIVALENCE_DIR)/job.yaml: $(ECO_LAYOUT_EQUIVALENCE_DIR)/job.stamp
	$(call equivalence_job,$(call equivalence_template,engine),$(ENGINE_LIBS),$@)

# PROOF
$(ECO_LAYOUT_EQUIVALENCE_DIR)/proof.stamp: $(ECO_LAYOUT_EQUIVALENCE_DIR)/inputs/ref.v $(ECO_LAYOUT_EQUIVALENCE_DIR)/inputs/final.v \
  $(ECO_LAYOUT_EQUIVALENCE_DIR)/synth.v $(ECO_LAYOUT_EQUIVALENCE_DIR)/job.yaml FORCE
	$(call stamp_inputs,$(ECO_LAYOUT_EQUIVALENCE_DIR)/inputs/ref.v $(ECO_LAYOUT_EQUIVALENCE_DIR)/inputs/ref.v.boxes \
	  $(ECO_LAYOUT_EQUIVALENCE_DIR)/inputs/final.v $(ECO_LAYOUT_EQUIVALENCE_DIR)/synth.v $(ECO_LAYOUT_EQUIVALENCE_DIR)/job.yaml,)

$(ECO_LAYOUT_EQUIVALENCE_DIR)/verdict.txt: $(ECO_LAYOUT_EQUIVALENCE_DIR)/proof.stamp
	$(call prove_equal,$(ECO_LAYOUT_EQUIVALENCE_DIR),$(ECO_LAYOUT_EQUIVALENCE_DIR)/proof.log,$@)

eco-layout-equivalence: $(ECO_LAYOUT_EQUIVALENCE_DIR)/verdict.txt
