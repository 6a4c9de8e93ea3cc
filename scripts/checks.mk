ifndef ENGINE_DIR
include flow/engine.mk
endif

OWN_DIR = build/own_checks
OWN_PENDING ?= signoff/pending

# The engine is judged from its routed layout once that exists, and from its placed one until
# then. The tile is always judged routed.
ifndef OWN_ENGINE_STAGE
OWN_ENGINE_STAGE := $(if $(wildcard $(ENGINE_DIR)/final.v),final,placed)
endif

.PHONY: own-checks check-layout check-layout-selftest flat-timing flat-timing-selftest

# INPUTS OF THE LAYOUT CHECKS
LAYOUT_TILE_DEF ?= $(TILE_DIR)/final.def
LAYOUT_ENGINE_DEF ?= $(ENGINE_DIR)/$(OWN_ENGINE_STAGE).def
LAYOUT_LEFS = $(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS) $(ENGINE_TILE_LEF)
LAYOUT_CHECK = $(PINNED) python3 scripts/check_layout.py --lefs $(LAYOUT_LEFS)
LAYOUT_SELFTEST = $(OWN_DIR)/layout_selftest

# INPUTS OF FLAT TIMING
FLAT_DIR = $(OWN_DIR)/flat_$(OWN_ENGINE_STAGE)
FLAT_MODES = func shift capture
FLAT_CORNERS = slow fast
FLAT_SDC ?= $(ENGINE_SDC)
FLAT_LIBS_slow = $(TILE_VIEW_LIBS_slow)
FLAT_LIBS_fast = $(TILE_VIEW_LIBS_fast)
FLAT_TILE_NETLIST ?= $(TILE_DIR)/final.v
FLAT_TILE_SPEF_slow ?= $(TILE_DIR)/final.spef
FLAT_TILE_SPEF_fast ?= $(TILE_DIR)/final.spef
FLAT_PLACED_NETLIST = $(OWN_DIR)/placed_engine.v
FLAT_PLACED_SPEF = $(OWN_DIR)/placed_engine.spef
ifeq ($(OWN_ENGINE_STAGE),final)
FLAT_ENGINE_NETLIST ?= $(ENGINE_DIR)/final.v
FLAT_ENGINE_SPEF_slow ?= $(ENGINE_DIR)/final.spef
FLAT_ENGINE_SPEF_fast ?= $(ENGINE_DIR)/final.spef
FLAT_CLOCKS ?= propagated
else
FLAT_ENGINE_NETLIST ?= $(FLAT_PLACED_NETLIST)
FLAT_ENGINE_SPEF_slow ?= $(FLAT_PLACED_SPEF)
FLAT_ENGINE_SPEF_fast ?= $(FLAT_PLACED_SPEF)
FLAT_CLOCKS ?= ideal
endif
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_ITEMS = $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.items)
FLAT_VERDICT = FLAT_STEP=verdict $(PINNED) tclsh scripts/flat_timing.tcl
FLAT_SELFTEST = $(OWN_DIR)/flat_selftest

include tools/layout_checks.mk

# LAYOUT CHECKS
check-layout:
	@mkdir -p $(OWN_DIR)
	@$(LAYOUT_CHECK) --tile-def $(LAYOUT_TILE_DEF) --engine-def $(LAYOUT_ENGINE_DEF) --pending $(OWN_PENDING) \
	  > $(OWN_DIR)/layout.log 2>&1; status=$$?; cat $(OWN_DIR)/layout.log; exit $$status

# $(call expect,CASE,COMMAND,LOG,STATUS,LAST_LINE,STATE/KEY ...)
# A case passes when the command exits with STATUS, ends on LAST_LINE and prints each item in
# its expected state.
define expect
	@$(2) > $(3) 2>&1; status=$$?; \
	if [ $$status -ne $(4) ]; then echo "self-test $(1): exit $$status, expected $(4)"; tail -20 $(3); exit 1; fi; \
	if [ "$$(tail -1 $(3))" != "$(5)" ]; then echo "self-test $(1): last line is not '$(5)'"; tail -20 $(3); exit 1; fi; \
	for expected in $(6); do \
	  awk -v state="$${expected%%/*}" -v key="$${expected#*/}" '$$1 == state && $$2 == key { found = 1 } END { exit !found }' $(3) \
	    || { echo "self-test $(1): no $$expected"; tail -20 $(3); exit 1; }; \
	done; \
	echo "self-test $(1): exit $$status, $$(tail -1 $(3)), as expected"
endef

# LAYOUT SELF-TEST
# Each bad input is a copy of a real layout. Every standard cell of the tile becomes its SLVT
# twin, half of the tile's standard cells go, a tile of the engine moves 20 um east, and a
# tile DEF stops inside its components.
check-layout-selftest:
	@rm -rf $(LAYOUT_SELFTEST)
	@mkdir -p $(LAYOUT_SELFTEST)
	@: > $(LAYOUT_SELFTEST)/no_rows
	@echo 'own:*:*  every failure of the self-test is listed' > $(LAYOUT_SELFTEST)/all_rows
	@echo 'own:wmr_tile:channels  a row that no failure needs' > $(LAYOUT_SELFTEST)/stale_row
	@sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(LAYOUT_TILE_DEF) > $(LAYOUT_SELFTEST)/slvt_tile.def
	@awk 'NR == FNR { if (/^COMPONENTS/) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
	    else if (inside && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ && ++cells % 2) dropped++; next } \
	  /^COMPONENTS/ { print "COMPONENTS", $$2 - dropped, ";"; inside = 1; next } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ && ++seen % 2 { next } \
	  { print }' $(LAYOUT_TILE_DEF) $(LAYOUT_TILE_DEF) > $(LAYOUT_SELFTEST)/sparse_tile.def
	@awk '$$2 == "u_tile2" && $$3 == "wmr_tile" && $$6 == "(" { $$7 += 20000; sub(/^/, "    ") } { print }' \
	  $(LAYOUT_ENGINE_DEF) > $(LAYOUT_SELFTEST)/moved_tile.def
	@sed '/^END COMPONENTS/,$$d' $(LAYOUT_TILE_DEF) > $(LAYOUT_SELFTEST)/cut_tile.def
	$(call expect,slvt,$(LAYOUT_CHECK) --tile-def $(LAYOUT_SELFTEST)/slvt_tile.def --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/no_rows,$(LAYOUT_SELFTEST)/slvt.log,1,own layout checks: FAIL, \
	  FAIL/own:wmr_tile:slvt_cells FAIL/own:wmr_tile:slvt_area FAIL/own:wmr_engine:slvt_cells_all FAIL/own:wmr_engine:slvt_area_all)
	$(call expect,sparse,$(LAYOUT_CHECK) --tile-def $(LAYOUT_SELFTEST)/sparse_tile.def --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/no_rows,$(LAYOUT_SELFTEST)/sparse.log,1,own layout checks: FAIL, \
	  FAIL/own:wmr_tile:utilization FAIL/own:wmr_tile:cells)
	$(call expect,channel,$(LAYOUT_CHECK) --tile-def $(LAYOUT_TILE_DEF) --engine-def $(LAYOUT_SELFTEST)/moved_tile.def \
	  --pending $(LAYOUT_SELFTEST)/no_rows,$(LAYOUT_SELFTEST)/channel.log,1,own layout checks: FAIL, \
	  FAIL/own:wmr_engine:channels)
	$(call expect,listed,$(LAYOUT_CHECK) --tile-def $(LAYOUT_SELFTEST)/slvt_tile.def --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/all_rows,$(LAYOUT_SELFTEST)/listed.log,0,own layout checks: OPEN, \
	  OPEN/own:wmr_tile:slvt_cells OPEN/own:wmr_engine:slvt_area_all)
	$(call expect,stale,$(LAYOUT_CHECK) --tile-def $(LAYOUT_TILE_DEF) --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/stale_row,$(LAYOUT_SELFTEST)/stale.log,1,own layout checks: FAIL, \
	  FAIL/pending/own:wmr_tile:channels)
	$(call expect,cut,$(LAYOUT_CHECK) --tile-def $(LAYOUT_SELFTEST)/cut_tile.def --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/no_rows,$(LAYOUT_SELFTEST)/cut.log,2,own layout checks: ERROR,)
	$(call expect,missing,$(LAYOUT_CHECK) --tile-def $(LAYOUT_TILE_DEF) --engine-def $(LAYOUT_SELFTEST)/none.def \
	  --pending $(LAYOUT_SELFTEST)/no_rows,$(LAYOUT_SELFTEST)/missing.log,2,own layout checks: ERROR,)

# FLAT TIMING
# Fill and tap cells have neither pins nor a timing view, so the netlists are timed from
# copies without them.
PHYSICAL_CELL_LINE = '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]* \(\);$$'

$(FLAT_DIR)/tile.v: $(FLAT_TILE_NETLIST)
	@mkdir -p $(@D)
	grep -Ev $(PHYSICAL_CELL_LINE) $< > $@

$(FLAT_DIR)/engine.v: $(FLAT_ENGINE_NETLIST)
	@mkdir -p $(@D)
	grep -Ev $(PHYSICAL_CELL_LINE) $< > $@

# One session at a time, for memory.
.NOTPARALLEL: flat-timing own-checks

flat-timing: $(FLAT_ITEMS)
	@env FLAT_PENDING=$(OWN_PENDING) FLAT_RESULTS="$(FLAT_ITEMS)" $(FLAT_VERDICT) > $(FLAT_DIR)/verdict.log 2>&1; \
	  status=$$?; cat $(FLAT_DIR)/verdict.log; exit $$status

# FLAT TIMING SELF-TEST
# A copy of the constraints with the functional period cut in half must fail setup. The
# verdict must also list a failure that a row covers as open, fail a row that nothing needs,
# and fail on missing or unfinished results.
flat-timing-selftest: $(FLAT_SELFTEST)/func_slow.items
	@echo 'own:*:flat_*  every failure of the self-test is listed' > $(FLAT_SELFTEST)/all_rows
	@echo 'own:wmr_engine:flat_setup/scan/slow  a row that no failure needs' > $(FLAT_SELFTEST)/stale_row
	@: > $(FLAT_SELFTEST)/no_rows
	@head -n 3 $(FLAT_SELFTEST)/func_slow.items > $(FLAT_SELFTEST)/unfinished.items
	$(call expect,half_period,env FLAT_PENDING=$(FLAT_SELFTEST)/no_rows FLAT_RESULTS=$(FLAT_SELFTEST)/func_slow.items \
	  $(FLAT_VERDICT),$(FLAT_SELFTEST)/half_period.log,1,flat timing: FAIL,FAIL/own:wmr_engine:flat_setup/func/slow)
	$(call expect,listed,env FLAT_PENDING=$(FLAT_SELFTEST)/all_rows FLAT_RESULTS=$(FLAT_SELFTEST)/func_slow.items \
	  $(FLAT_VERDICT),$(FLAT_SELFTEST)/listed.log,0,flat timing: OPEN,OPEN/own:wmr_engine:flat_setup/func/slow)
	$(call expect,stale,env FLAT_PENDING=$(FLAT_SELFTEST)/stale_row FLAT_RESULTS=$(FLAT_SELFTEST)/func_slow.items \
	  $(FLAT_VERDICT),$(FLAT_SELFTEST)/stale.log,1,flat timing: FAIL,FAIL/pending/own:wmr_engine:flat_setup/scan/slow)
	@env FLAT_PENDING=$(FLAT_SELFTEST)/no_rows FLAT_RESULTS="$(FLAT_SELFTEST)/none.items" $(FLAT_VERDICT) \
	  > $(FLAT_SELFTEST)/missing.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test missing: exit 0 without results"; exit 1; fi; \
	  echo "self-test missing: exit $$status, $$(head -1 $(FLAT_SELFTEST)/missing.log), as expected"
	@env FLAT_PENDING=$(FLAT_SELFTEST)/no_rows FLAT_RESULTS="$(FLAT_SELFTEST)/unfinished.items" $(FLAT_VERDICT) \
	  > $(FLAT_SELFTEST)/unfinished.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test unfinished: exit 0 on unfinished results"; exit 1; fi; \
	  echo "self-test unfinished: exit $$status, $$(head -1 $(FLAT_SELFTEST)/unfinished.log), as expected"

# ALL OWN CHECKS
own-checks: check-layout check-layout-selftest flat-timing flat-timing-selftest
