# TIMING BUDGET OF THE 1.25 GHZ GRADE
# The finished tile, base and mirroring revision at SS in the functional mode: by class of path,
# the worst setup slack at 1.11 GHz and the end points that a 0.8 ns period would leave below
# zero. Port paths lose only the period's difference less the 50 ps by which their budget
# shrinks, so their count is an upper bound.
BUDGET_DIR = build/budget
BUDGET_TILE_CLASSES = tile_ports {^[a-z]+_[a-z_]+(\[[0-9]+\])?$$=>.} pstage {u_bank\.p_} stageA {u_bank\.(a_|return_)} xstage {u_bank\.x_} arbitration {u_hub\.grant_|u_arbiter\.upper|u_context\.(request|state)} contexts {u_hub\.g_context} result {u_result_port} loader {u_load_path} registers {u_registers}
BUDGET_ENGINE_CLASSES = credit {u_dispatcher\.(free|u_skid)=>u_dispatcher\.(free|u_skid)} inputs {^(r|q|ld)_[a-z]+(\[|$$)=>.} dispatcher {u_dispatcher} collector {u_collector} loader {u_loader} ring {ring_node|u_top_registers} outputs {^(r|q|ld)_} hops {_hop|g_queue}

# $(call grade_budget,ENV,STAGE_DIR,CLASSES,REPORT)
define grade_budget
	@env $(1) FLOW_STAGE_DIR=$(2) SIGNOFF_MODE=func BUDGET_CLASSES='$(3)' BUDGET_REPORT=$(4) \
	  $(call place_and_route,scripts/grade_budget.tcl,$(4:.txt=.log))
	@echo "== $(notdir $(4:.txt=))"; cat $(4)
endef

.PHONY: grade-budget
grade-budget: $(TILE_DIR)/final.odb $(ENGINE_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.odb
	@mkdir -p $(BUDGET_DIR)
	$(call grade_budget,$(TILE_CLOCKED_ENV),$(TILE_DIR),$(BUDGET_TILE_CLASSES),$(BUDGET_DIR)/tile.txt)
	$(call grade_budget,$(ENGINE_CLOCKED_ENV),$(ENGINE_DIR),$(BUDGET_ENGINE_CLASSES),$(BUDGET_DIR)/base.txt)
	$(call grade_budget,$(ENGINE_CLOCKED_ENV),$(ECO_LAYOUT_DIR),$(BUDGET_ENGINE_CLASSES),$(BUDGET_DIR)/mirroring.txt)
