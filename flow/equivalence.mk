ifndef ENGINE_DIR
include flow/engine.mk
endif

EQUIVALENCE_DIR = build/equivalence

# The scan outputs are tied off in the RTL and carry the chains in the layout, so they are left
# out on both sides, and scan_en is held low in the jobs. The chains are left to the scan shift
# simulation.
EQUIVALENCE_OMIT_PORTS = scan_out

.PHONY: tile-equivalence engine-equivalence equivalence-clean

# $(call equivalence_level,LEVEL,TOP,FLOW_DIR,RTL,SDC,LIBS)
# The last netlist of the level's flow, written from its finished database, is proved equal to
# the RTL. The checker wants its inputs one folder below the folder it runs in.
define equivalence_level
# STAGES OF SYNTHESIS
$(EQUIVALENCE_DIR)/$(1)/stages.stamp: $(3)/synth.v FORCE
	$$(call stamp_inputs,$(3)/synth.stamp $(3)/synth.v $$(EQUIV_STAGES_SCRIPT),$(2))

$(EQUIVALENCE_DIR)/$(1)/synth.v: $(EQUIVALENCE_DIR)/$(1)/stages.stamp
	$$(call synthesis_stages,$(2),$(4),$(5),$$(SIGNOFF_DIR),$(6),$$(ASAP7_DONT_USE_SYNTH),$$@,func,$(EQUIVALENCE_DIR)/$(1)/stages)
	@cmp -s $$@ $(3)/synth.v || echo "warning: the stages come from a netlist other than $(3)/synth.v and guide the proof less"

# REFERENCE
$(EQUIVALENCE_DIR)/$(1)/reference.stamp: $(4) $(6) FORCE
	$$(call stamp_inputs,$(4) $(6),$(2) $$(EQUIVALENCE_OMIT_PORTS))

$(EQUIVALENCE_DIR)/$(1)/inputs/ref.v: $(EQUIVALENCE_DIR)/$(1)/reference.stamp
	$$(call equivalence_reference,$(2),$(4),$(6),$$(EQUIVALENCE_OMIT_PORTS),$$@)

# FINISHED NETLIST
$(EQUIVALENCE_DIR)/$(1)/netlist.stamp: $(3)/final.odb FORCE
	$$(call stamp_inputs,$(3)/final.odb flow/write_netlist.tcl,$$(EQUIVALENCE_OMIT_PORTS))

$(EQUIVALENCE_DIR)/$(1)/inputs/final.v: $(EQUIVALENCE_DIR)/$(1)/netlist.stamp
	@echo "finished netlist of $(2), log in $(EQUIVALENCE_DIR)/$(1)/write_netlist.log"
	@mkdir -p $$(@D)
	@env FLOW_NETLIST_DB=$(3)/final.odb FLOW_NETLIST=$(EQUIVALENCE_DIR)/$(1)/final.v \
	  FLOW_CHECK_NETLIST=$$@ FLOW_CHECK_OMIT_PORTS="$$(EQUIVALENCE_OMIT_PORTS)" \
	  $$(call place_and_route,flow/write_netlist.tcl,$(EQUIVALENCE_DIR)/$(1)/write_netlist.log)

# JOB
$(EQUIVALENCE_DIR)/$(1)/job.stamp: $(6) FORCE
	$$(call stamp_inputs,$$(call equivalence_template,$(1)) $(6),$$(THREADS))

$(EQUIVALENCE_DIR)/$(1)/job.yaml: $(EQUIVALENCE_DIR)/$(1)/job.stamp
	$$(call equivalence_job,$$(call equivalence_template,$(1)),$(6),$$@)

# PROOF
$(EQUIVALENCE_DIR)/$(1)/proof.stamp: $(EQUIVALENCE_DIR)/$(1)/inputs/ref.v $(EQUIVALENCE_DIR)/$(1)/inputs/final.v \
  $(EQUIVALENCE_DIR)/$(1)/synth.v $(EQUIVALENCE_DIR)/$(1)/job.yaml FORCE
	$$(call stamp_inputs,$(EQUIVALENCE_DIR)/$(1)/inputs/ref.v $(EQUIVALENCE_DIR)/$(1)/inputs/ref.v.boxes \
	  $(EQUIVALENCE_DIR)/$(1)/inputs/final.v $(EQUIVALENCE_DIR)/$(1)/synth.v $(EQUIVALENCE_DIR)/$(1)/job.yaml,)

$(EQUIVALENCE_DIR)/$(1)/verdict.txt: $(EQUIVALENCE_DIR)/$(1)/proof.stamp
	$$(call prove_equal,$(EQUIVALENCE_DIR)/$(1),$(EQUIVALENCE_DIR)/$(1)/proof.log,$$@)
endef

# The engine sees each tile through the tile's timing view, as its synthesis does, so the tiles
# are compared at their pins.
$(eval $(call equivalence_level,tile,$(TILE),$(TILE_DIR),$(TILE_RTL),$(TILE_SDC),$(TILE_LIBS)))
$(eval $(call equivalence_level,engine,$(ENGINE),$(ENGINE_DIR),$(ENGINE_RTL),$(ENGINE_SDC),$(ENGINE_LIBS)))

# TARGETS
tile-equivalence: $(EQUIVALENCE_DIR)/tile/verdict.txt
engine-equivalence: $(EQUIVALENCE_DIR)/engine/verdict.txt

equivalence-clean:
	rm -rf $(EQUIVALENCE_DIR)/tile $(EQUIVALENCE_DIR)/engine
