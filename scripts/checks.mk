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
# twin, half of the tile's standard cells go, a tile of the engine moves 20 um east, the tile's
# clock gates become buffers, one scan flop of the tile becomes a plain flop, two scan flops
# of the top become a clock gate and a plain flop, and a tile DEF stops inside its
# components. A pending row in the old form, one not in lower-case words and a bare * must
# each stop the check before it reads a layout.
check-layout-selftest:
	@rm -rf $(LAYOUT_SELFTEST)
	@mkdir -p $(LAYOUT_SELFTEST)
	@: > $(LAYOUT_SELFTEST)/no_rows
	@printf '%s\n' 'tile_*  every failure of the self-test is listed' 'engine_*  every failure of the self-test is listed' \
	  > $(LAYOUT_SELFTEST)/all_rows
	@echo 'engine_channels  a row that no failure needs' > $(LAYOUT_SELFTEST)/stale_row
	@echo 'own:wmr_engine:cells  a row in the old form' > $(LAYOUT_SELFTEST)/old_row
	@echo 'Tile-cells  a row that is not in lower-case words' > $(LAYOUT_SELFTEST)/bad_row
	@echo '*  a row that names no check' > $(LAYOUT_SELFTEST)/bare_row
	@sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(LAYOUT_TILE_DEF) > $(LAYOUT_SELFTEST)/slvt_tile.def
	@awk 'NR == FNR { if (/^COMPONENTS/) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
	    else if (inside && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ && ++cells % 2) dropped++; next } \
	  /^COMPONENTS/ { print "COMPONENTS", $$2 - dropped, ";"; inside = 1; next } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ && ++seen % 2 { next } \
	  { print }' $(LAYOUT_TILE_DEF) $(LAYOUT_TILE_DEF) > $(LAYOUT_SELFTEST)/sparse_tile.def
	@awk '$$2 == "u_tile2" && $$3 == "wmr_tile" && $$6 == "(" { $$7 += 20000; sub(/^/, "    ") } { print }' \
	  $(LAYOUT_ENGINE_DEF) > $(LAYOUT_SELFTEST)/moved_tile.def
	@sed '/^COMPONENTS/,/^END COMPONENTS/s/ ICG[A-Za-z0-9]*_ASAP7_75t_\([SLR]*\) / BUFx2_ASAP7_75t_\1 /' $(LAYOUT_TILE_DEF) \
	  > $(LAYOUT_SELFTEST)/ungated_tile.def
	@! cmp -s $(LAYOUT_TILE_DEF) $(LAYOUT_SELFTEST)/ungated_tile.def || { echo "no clock gate in $(LAYOUT_TILE_DEF)"; exit 1; }
	@awk -v victim=$(LAYOUT_SELFTEST)/plain_flop.name \
	  '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$1 == "-" && $$3 ~ /^SDFHx1_ASAP7_75t_/ && $$2 !~ /sync/ { \
	    sub(/SDFHx1_/, "DFFHQNx1_", $$3); sub(/^/, "    "); name = $$2; gsub(/\\/, "", name); print name > victim; done = 1 } \
	  { print }' $(LAYOUT_TILE_DEF) > $(LAYOUT_SELFTEST)/plain_flop_tile.def
	@test -s $(LAYOUT_SELFTEST)/plain_flop.name || { echo "no SDFHx1 flop in $(LAYOUT_TILE_DEF)"; exit 1; }
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && changed < 2 && $$1 == "-" && $$3 ~ /^SDFHx1_ASAP7_75t_/ && $$2 !~ /sync/ { \
	    sub(/SDFHx1_/, changed++ ? "DFFHQNx1_" : "ICGx1_", $$3); sub(/^/, "    ") } \
	  { print }' $(LAYOUT_ENGINE_DEF) > $(LAYOUT_SELFTEST)/stray_top.def
	@sed '/^END COMPONENTS/,$$d' $(LAYOUT_TILE_DEF) > $(LAYOUT_SELFTEST)/cut_tile.def
	$(call expect,slvt,$(LAYOUT_CHECK) --tile-def $(LAYOUT_SELFTEST)/slvt_tile.def --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/no_rows,$(LAYOUT_SELFTEST)/slvt.log,1,own layout checks: FAIL, \
	  FAIL/tile_slvt_cells FAIL/tile_slvt_area FAIL/engine_slvt_cells FAIL/engine_slvt_area)
	$(call expect,sparse,$(LAYOUT_CHECK) --tile-def $(LAYOUT_SELFTEST)/sparse_tile.def --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/no_rows,$(LAYOUT_SELFTEST)/sparse.log,1,own layout checks: FAIL, \
	  FAIL/tile_utilization FAIL/tile_cells)
	$(call expect,channel,$(LAYOUT_CHECK) --tile-def $(LAYOUT_TILE_DEF) --engine-def $(LAYOUT_SELFTEST)/moved_tile.def \
	  --pending $(LAYOUT_SELFTEST)/no_rows,$(LAYOUT_SELFTEST)/channel.log,1,own layout checks: FAIL, \
	  FAIL/engine_channels)
	$(call expect,ungated,$(LAYOUT_CHECK) --tile-def $(LAYOUT_SELFTEST)/ungated_tile.def --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/no_rows,$(LAYOUT_SELFTEST)/ungated.log,1,own layout checks: FAIL, \
	  FAIL/tile_clock_gates pass/engine_top_clock_gates)
	$(call expect,plain_flop,$(LAYOUT_CHECK) --tile-def $(LAYOUT_SELFTEST)/plain_flop_tile.def --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/no_rows,$(LAYOUT_SELFTEST)/plain_flop.log,1,own layout checks: FAIL, \
	  FAIL/tile_scan_share pass/engine_top_scan_share)
	@victim="$$(cat $(LAYOUT_SELFTEST)/plain_flop.name)"; \
	  grep '^FAIL  tile_scan_share ' $(LAYOUT_SELFTEST)/plain_flop.log | grep -qF "not a reset synchronizer: $$victim (DFFHQNx1_" \
	  || { echo "self-test plain_flop: $$victim is not named"; exit 1; }; \
	  echo "self-test plain_flop: names $$victim"
	$(call expect,stray_top,$(LAYOUT_CHECK) --tile-def $(LAYOUT_TILE_DEF) --engine-def $(LAYOUT_SELFTEST)/stray_top.def \
	  --pending $(LAYOUT_SELFTEST)/no_rows,$(LAYOUT_SELFTEST)/stray_top.log,1,own layout checks: FAIL, \
	  FAIL/engine_top_clock_gates FAIL/engine_top_scan_share)
	$(call expect,listed,$(LAYOUT_CHECK) --tile-def $(LAYOUT_SELFTEST)/slvt_tile.def --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/all_rows,$(LAYOUT_SELFTEST)/listed.log,0,own layout checks: OPEN, \
	  OPEN/tile_slvt_cells OPEN/engine_slvt_area)
	$(call expect,stale,$(LAYOUT_CHECK) --tile-def $(LAYOUT_TILE_DEF) --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/stale_row,$(LAYOUT_SELFTEST)/stale.log,1,own layout checks: FAIL, \
	  FAIL/pending/engine_channels)
	$(call expect,old_row,$(LAYOUT_CHECK) --tile-def $(LAYOUT_TILE_DEF) --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/old_row,$(LAYOUT_SELFTEST)/old_row.log,2,own layout checks: ERROR,)
	$(call expect,bad_row,$(LAYOUT_CHECK) --tile-def $(LAYOUT_TILE_DEF) --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/bad_row,$(LAYOUT_SELFTEST)/bad_row.log,2,own layout checks: ERROR,)
	$(call expect,bare_row,$(LAYOUT_CHECK) --tile-def $(LAYOUT_TILE_DEF) --engine-def $(LAYOUT_ENGINE_DEF) \
	  --pending $(LAYOUT_SELFTEST)/bare_row,$(LAYOUT_SELFTEST)/bare_row.log,2,own layout checks: ERROR,)
	@grep -q "own:wmr_engine:cells looks like an own row" $(LAYOUT_SELFTEST)/old_row.log \
	  && grep -q "unreadable own key Tile-cells" $(LAYOUT_SELFTEST)/bad_row.log \
	  && grep -q "unreadable own key \*," $(LAYOUT_SELFTEST)/bare_row.log \
	  || { echo "self-test old_row, bad_row or bare_row: stopped for another reason"; exit 1; }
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
# and stop on missing or unfinished results and on a pending row in the old form or not in
# lower-case words.
flat-timing-selftest: $(FLAT_SELFTEST)/func_slow.items
	@echo 'flat_*  every failure of the self-test is listed' > $(FLAT_SELFTEST)/all_rows
	@echo 'flat_setup_shift_ss  a row that no failure needs' > $(FLAT_SELFTEST)/stale_row
	@echo 'own:wmr_engine:flat_setup/func/slow  a row in the old form' > $(FLAT_SELFTEST)/old_row
	@echo 'flat-setup  a row that is not in lower-case words' > $(FLAT_SELFTEST)/bad_row
	@: > $(FLAT_SELFTEST)/no_rows
	@head -n 3 $(FLAT_SELFTEST)/func_slow.items > $(FLAT_SELFTEST)/unfinished.items
	$(call expect,half_period,env FLAT_PENDING=$(FLAT_SELFTEST)/no_rows FLAT_RESULTS=$(FLAT_SELFTEST)/func_slow.items \
	  $(FLAT_VERDICT),$(FLAT_SELFTEST)/half_period.log,1,flat timing: FAIL,FAIL/flat_setup_func_ss)
	$(call expect,listed,env FLAT_PENDING=$(FLAT_SELFTEST)/all_rows FLAT_RESULTS=$(FLAT_SELFTEST)/func_slow.items \
	  $(FLAT_VERDICT),$(FLAT_SELFTEST)/listed.log,0,flat timing: OPEN,OPEN/flat_setup_func_ss)
	$(call expect,stale,env FLAT_PENDING=$(FLAT_SELFTEST)/stale_row FLAT_RESULTS=$(FLAT_SELFTEST)/func_slow.items \
	  $(FLAT_VERDICT),$(FLAT_SELFTEST)/stale.log,1,flat timing: FAIL,FAIL/pending/flat_setup_shift_ss)
	@for case in 'missing:no_rows:none.items:no results in' 'unfinished:no_rows:unfinished.items:ends early' \
	    'old_row:old_row:func_slow.items:looks like an own row' 'bad_row:bad_row:func_slow.items:unreadable own key flat-setup'; do \
	  IFS=: read name pending results message <<< "$$case"; \
	  env FLAT_PENDING=$(FLAT_SELFTEST)/$$pending FLAT_RESULTS=$(FLAT_SELFTEST)/$$results $(FLAT_VERDICT) \
	    > $(FLAT_SELFTEST)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test $$name: exit 0"; exit 1; fi; \
	  grep -q "$$message" $(FLAT_SELFTEST)/$$name.log \
	    || { echo "self-test $$name: no '$$message'"; head -5 $(FLAT_SELFTEST)/$$name.log; exit 1; }; \
	  echo "self-test $$name: exit $$status, $$(head -1 $(FLAT_SELFTEST)/$$name.log), as expected"; \
	done

# ALL OWN CHECKS
own-checks: check-layout check-layout-selftest flat-timing flat-timing-selftest
