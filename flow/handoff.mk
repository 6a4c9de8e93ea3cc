ifndef ENGINE_DIR
include flow/engine.mk
endif

# The folders are filled by copies of the flow's results alone. Name the runs that made the
# databases, as in the run table, with HANDOFF_TILE_RUN and HANDOFF_ENGINE_RUN.
HANDOFF_DIR = build/handoff
HANDOFF_TILE_RUN ?=
HANDOFF_ENGINE_RUN ?=
HANDOFF_MODES = func shift capture
HANDOFF = $(PINNED) python3 scripts/handoff.py
PIN_ORDER = $(PINNED) python3 scripts/pin_order.py

.PHONY: handoff handoff-base handoff-tile handoff-mirroring handoff-fence pin-order pin-order-selftest

# A new run name rewrites the READMEs.
$(HANDOFF_DIR)/names.stamp: FORCE
	$(call stamp_inputs,scripts/handoff.py,$(HANDOFF_TILE_RUN) $(HANDOFF_ENGINE_RUN) $(HANDOFF_ECO_RUN) $(HANDOFF_FENCE_RUN))

# PIN ORDER
$(TILE_DIR)/pin_order.csv: $(TILE_DIR)/final.odb scripts/pin_order.py
	$(PIN_ORDER) $(TILE_DIR)/final.def --design $(TILE) --out $@

$(ENGINE_DIR)/pin_order.csv: $(ENGINE_DIR)/final.odb scripts/pin_order.py
	$(PIN_ORDER) $(ENGINE_DIR)/final.def --design $(ENGINE) --out $@

pin-order: $(TILE_DIR)/pin_order.csv $(ENGINE_DIR)/pin_order.csv

# The table must not be written from a DEF cut inside its pins or after them, nor from one whose
# pin count does not match its pins.
PIN_ORDER_CHECK_DIR = build/checks/pin_order

# $(call pin_order_case,NAME,MESSAGE)
define pin_order_case
	@! $(PIN_ORDER) $(PIN_ORDER_CHECK_DIR)/$(1).def --design $(TILE) --out $(PIN_ORDER_CHECK_DIR)/$(1).csv \
	  > $(PIN_ORDER_CHECK_DIR)/$(1).log 2>&1 || { echo "self-test $(1): the bad DEF was read"; exit 1; }
	@grep -q '$(2)' $(PIN_ORDER_CHECK_DIR)/$(1).log \
	  || { echo "self-test $(1): no '$(2)'"; cat $(PIN_ORDER_CHECK_DIR)/$(1).log; exit 1; }
	@echo "self-test $(1): failed as expected, $$(tail -1 $(PIN_ORDER_CHECK_DIR)/$(1).log)"
endef

pin-order-selftest: $(TILE_DIR)/pin_order.csv
	@mkdir -p $(PIN_ORDER_CHECK_DIR)
	@pins=$$(grep -n -m1 '^PINS ' $(TILE_DIR)/final.def | cut -d: -f1); \
	ended=$$(grep -n -m1 '^END PINS' $(TILE_DIR)/final.def | cut -d: -f1); \
	test -n "$$pins" -a -n "$$ended" || { echo "self-test: no PINS section in $(TILE_DIR)/final.def"; exit 1; }; \
	head -n $$((pins + 100)) $(TILE_DIR)/final.def > $(PIN_ORDER_CHECK_DIR)/cut_in_pins.def; \
	head -n $$((ended + 1000)) $(TILE_DIR)/final.def > $(PIN_ORDER_CHECK_DIR)/cut_in_nets.def; \
	awk '/^PINS [0-9]+ ;$$/ && !done { $$2 = $$2 + 1; done = 1 } { print }' $(TILE_DIR)/final.def \
	  > $(PIN_ORDER_CHECK_DIR)/count.def
	$(call pin_order_case,cut_in_pins,no END PINS)
	$(call pin_order_case,cut_in_nets,no END DESIGN)
	$(call pin_order_case,count,pins declared)
	@rm -f $(PIN_ORDER_CHECK_DIR)/missing.def
	$(call pin_order_case,missing,No such file)
	@rm -f $(PIN_ORDER_CHECK_DIR)/*.def

# PLAIN CONSTRAINTS
# Each level's constraints are read into a timing session of its routed layout, one mode and one
# corner a session, as sign-off reads them. The session records every constraint as it resolved
# it, and the plain SDC of that mode and corner is written from the record, with the register
# clock pin that the port budgets count from and the reset bounds as numbers. A corner needs a
# file of its own, because the register nearest the mean arrival differs between corners and the
# clock's common path to it moves the port slacks by several ps.
PLAIN_SDC_CORNERS = slow typical fast
PLAIN_SDC_RECORDS = build/handoff_records
PLAIN_SDC = $(PINNED) python3 scripts/plain_sdc.py
PLAIN_SDC_LIBS_tile = TILE_VIEW_LIBS
PLAIN_SDC_LIBS_base = ENGINE_VIEW_LIBS
PLAIN_SDC_LIBS_mirroring = ENGINE_VIEW_LIBS
PLAIN_SDC_LIBS_fence = ENGINE_VIEW_LIBS

# $(call plain_sdc_records,LEVEL)
plain_sdc_records = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PLAIN_SDC_CORNERS),$(PLAIN_SDC_RECORDS)/$(1)/$(mode)_$(corner).json))

# $(call plain_sdc_record,LEVEL,DATABASE_DIR,SDC,MODE,CORNER)
define plain_sdc_record
$(PLAIN_SDC_RECORDS)/$(1)/$(4)_$(5).json: $(2)/final.odb $(3) flow/plain_sdc.tcl $(FLOW_COMMON) $$($(PLAIN_SDC_LIBS_$(1))_$(5))
	@mkdir -p $$(@D)
	@echo "constraints of $(1), $(4) mode, $(5) corner, log in $$(@:.json=.log)"
	@env FLOW_LIBS="$$($(PLAIN_SDC_LIBS_$(1))_$(5))" FLOW_STAGE_DIR=$(2) FLOW_SDC=$(3) PLAIN_SDC_MODE=$(4) \
	  PLAIN_SDC_CORNER=$(5) PLAIN_SDC_RECORD=$$@.new $$(call place_and_route,flow/plain_sdc.tcl,$$(@:.json=.log))
	@mv $$@.new $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PLAIN_SDC_CORNERS), \
  $(eval $(call plain_sdc_record,tile,$(TILE_DIR),$(TILE_SDC),$(mode),$(corner))) \
  $(eval $(call plain_sdc_record,base,$(ENGINE_DIR),$(ENGINE_SDC),$(mode),$(corner))) \
  $(eval $(call plain_sdc_record,mirroring,$(ECO_LAYOUT_DIR),$(ENGINE_SDC),$(mode),$(corner))) \
  $(eval $(call plain_sdc_record,fence,$(FENCE_LAYOUT_DIR),$(ENGINE_SDC),$(mode),$(corner)))))

# $(call plain_sdc_files,LEVEL,DESIGN,SDC,DATABASE_DIR,RUN,FOLDER)
define plain_sdc_files
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(PLAIN_SDC_CORNERS); do \
	    $(PLAIN_SDC) write --sdc $(3) --design $(2) --mode $$mode --corner $$corner \
	      --origin "$(if $(5),run $(5), )$(4)/final.odb" --record $(PLAIN_SDC_RECORDS)/$(1)/$${mode}_$$corner.json \
	      --out $(6)/$(2)_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
endef

# BASE REVISION
# The engine's GDS, views, netlist, parasitics and pin table, and its constraints once for each
# mode.
HANDOFF_BASE = $(HANDOFF_DIR)/base
HANDOFF_ENGINE_LIBS = $(foreach corner,$(TILE_VIEW_CORNERS),$(ENGINE_VIEW_DIR)/$(ENGINE)_$(corner).lib)

# Each timing view of the engine reads the tile's view of its corner, which must be made first.
$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(ENGINE_DIR)/view_$(corner).stamp: $(TILE_VIEW_DIR)/$(TILE)_$(corner).lib))

$(HANDOFF_BASE)/README.rst: $(ENGINE_DIR)/final.gds $(ENGINE_VIEW_DIR)/$(ENGINE).lef $(HANDOFF_ENGINE_LIBS) \
  $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/pin_order.csv $(TILE_DIR)/final.odb $(ENGINE_SDC) $(HANDOFF_DIR)/names.stamp \
  $(call plain_sdc_records,base) scripts/plain_sdc.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ENGINE_DIR)/final.gds $(@D)/$(ENGINE).gds
	cp $(ENGINE_VIEW_DIR)/$(ENGINE).lef $(HANDOFF_ENGINE_LIBS) $(@D)/
	cp $(ENGINE_DIR)/final.v $(@D)/$(ENGINE).v
	cp $(ENGINE_DIR)/final.spef $(@D)/$(ENGINE).spef
	cp $(ENGINE_DIR)/pin_order.csv $(@D)/$(ENGINE)_pins.csv
	$(call plain_sdc_files,base,$(ENGINE),$(ENGINE_SDC),$(ENGINE_DIR),$(HANDOFF_ENGINE_RUN),$(@D))
	$(HANDOFF) readme base $(@D) --engine-database $(ENGINE_DIR)/final.odb --engine-run "$(HANDOFF_ENGINE_RUN)" \
	  --tile-database $(TILE_DIR)/final.odb --tile-run "$(HANDOFF_TILE_RUN)"

handoff-base: $(HANDOFF_BASE)/README.rst

# TILE
# Once for both revisions, since the tiles are frozen.
HANDOFF_TILE = $(HANDOFF_DIR)/tile
HANDOFF_TILE_LIBS = $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEW_DIR)/$(TILE)_$(corner).lib)

$(HANDOFF_TILE)/README.rst: $(TILE_DIR)/final.gds $(TILE_VIEW_DIR)/$(TILE).lef $(HANDOFF_TILE_LIBS) \
  $(TILE_DIR)/final.odb $(TILE_DIR)/pin_order.csv $(TILE_SDC) $(HANDOFF_DIR)/names.stamp \
  $(call plain_sdc_records,tile) scripts/plain_sdc.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TILE_DIR)/final.gds $(@D)/$(TILE).gds
	cp $(TILE_VIEW_DIR)/$(TILE).lef $(HANDOFF_TILE_LIBS) $(@D)/
	cp $(TILE_DIR)/final.v $(@D)/$(TILE).v
	cp $(TILE_DIR)/final.spef $(@D)/$(TILE).spef
	cp $(TILE_DIR)/pin_order.csv $(@D)/$(TILE)_pins.csv
	$(call plain_sdc_files,tile,$(TILE),$(TILE_SDC),$(TILE_DIR),$(HANDOFF_TILE_RUN),$(@D))
	$(HANDOFF) readme tile $(@D) --tile-database $(TILE_DIR)/final.odb --tile-run "$(HANDOFF_TILE_RUN)"

handoff-tile: $(HANDOFF_TILE)/README.rst

handoff: handoff-base handoff-tile handoff-mirroring handoff-fence

# MIRRORING REVISION
# The ECO engine's GDS, views, netlist, parasitics, pin table and constraints, as the base's, and
# the change itself: eco/ and the ECO stage's scripts. The fence change in eco/ goes to the fence
# set alone.
HANDOFF_MIRRORING = $(HANDOFF_DIR)/mirroring
HANDOFF_ECO_RUN ?=
HANDOFF_ECO_LIBS = $(foreach corner,$(TILE_VIEW_CORNERS),$(ECO_VIEW_DIR)/$(ENGINE)_$(corner).lib)
HANDOFF_ECO_SCRIPTS = $(wildcard flow/eco_*.tcl)
HANDOFF_FENCE_FILES = $(shell git ls-files eco/fence.mk eco/fence)
HANDOFF_ECO_FILES = $(filter-out $(HANDOFF_FENCE_FILES),$(shell git ls-files eco))

$(ECO_LAYOUT_DIR)/pin_order.csv: $(ECO_LAYOUT_DIR)/final.odb scripts/pin_order.py
	$(PIN_ORDER) $(ECO_LAYOUT_DIR)/final.def --design $(ENGINE) --out $@

$(HANDOFF_MIRRORING)/README.rst: $(ECO_LAYOUT_DIR)/final.gds $(ECO_VIEW_DIR)/$(ENGINE).lef $(HANDOFF_ECO_LIBS) \
  $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/pin_order.csv $(ENGINE_DIR)/final.odb $(TILE_DIR)/final.odb \
  $(ENGINE_SDC) $(HANDOFF_ECO_SCRIPTS) $(HANDOFF_ECO_FILES) $(HANDOFF_DIR)/names.stamp \
  $(call plain_sdc_records,mirroring) scripts/plain_sdc.py
	rm -rf $(@D)
	mkdir -p $(@D)/eco/flow
	cp $(ECO_LAYOUT_DIR)/final.gds $(@D)/$(ENGINE).gds
	cp $(ECO_VIEW_DIR)/$(ENGINE).lef $(HANDOFF_ECO_LIBS) $(@D)/
	cp $(ECO_LAYOUT_DIR)/final.v $(@D)/$(ENGINE).v
	cp $(ECO_LAYOUT_DIR)/final.spef $(@D)/$(ENGINE).spef
	cp $(ECO_LAYOUT_DIR)/pin_order.csv $(@D)/$(ENGINE)_pins.csv
	$(call plain_sdc_files,mirroring,$(ENGINE),$(ENGINE_SDC),$(ECO_LAYOUT_DIR),$(HANDOFF_ECO_RUN),$(@D))
	cp --parents $(HANDOFF_ECO_FILES) $(@D)/
	cp $(HANDOFF_ECO_SCRIPTS) $(@D)/eco/flow/
	$(HANDOFF) readme mirroring $(@D) --engine-database $(ECO_LAYOUT_DIR)/final.odb --engine-run "$(HANDOFF_ECO_RUN)" \
	  --base-database $(ENGINE_DIR)/final.odb --base-run "$(HANDOFF_ENGINE_RUN)" \
	  --tile-database $(TILE_DIR)/final.odb --tile-run "$(HANDOFF_TILE_RUN)"

handoff-mirroring: $(HANDOFF_MIRRORING)/README.rst

# FENCE REVISION
# The fence engine's files as the mirroring revision's, and the fence change: its make rules and
# eco/fence, with the fence stage's scripts.
HANDOFF_FENCE = $(HANDOFF_DIR)/fence
HANDOFF_FENCE_RUN ?=
HANDOFF_FENCE_LIBS = $(foreach corner,$(TILE_VIEW_CORNERS),$(FENCE_VIEW_DIR)/$(ENGINE)_$(corner).lib)
HANDOFF_FENCE_SCRIPTS = $(wildcard flow/fence_*.tcl)

$(FENCE_LAYOUT_DIR)/pin_order.csv: $(FENCE_LAYOUT_DIR)/final.odb scripts/pin_order.py
	$(PIN_ORDER) $(FENCE_LAYOUT_DIR)/final.def --design $(ENGINE) --out $@

$(HANDOFF_FENCE)/README.rst: $(FENCE_LAYOUT_DIR)/final.gds $(FENCE_VIEW_DIR)/$(ENGINE).lef $(HANDOFF_FENCE_LIBS) \
  $(FENCE_LAYOUT_DIR)/final.odb $(FENCE_LAYOUT_DIR)/pin_order.csv $(ECO_LAYOUT_DIR)/final.odb $(ENGINE_DIR)/final.odb \
  $(TILE_DIR)/final.odb $(ENGINE_SDC) $(HANDOFF_FENCE_SCRIPTS) $(HANDOFF_FENCE_FILES) $(HANDOFF_DIR)/names.stamp \
  $(call plain_sdc_records,fence) scripts/plain_sdc.py
	rm -rf $(@D)
	mkdir -p $(@D)/eco/flow
	cp $(FENCE_LAYOUT_DIR)/final.gds $(@D)/$(ENGINE).gds
	cp $(FENCE_VIEW_DIR)/$(ENGINE).lef $(HANDOFF_FENCE_LIBS) $(@D)/
	cp $(FENCE_LAYOUT_DIR)/final.v $(@D)/$(ENGINE).v
	cp $(FENCE_LAYOUT_DIR)/final.spef $(@D)/$(ENGINE).spef
	cp $(FENCE_LAYOUT_DIR)/pin_order.csv $(@D)/$(ENGINE)_pins.csv
	$(call plain_sdc_files,fence,$(ENGINE),$(ENGINE_SDC),$(FENCE_LAYOUT_DIR),$(HANDOFF_FENCE_RUN),$(@D))
	cp --parents $(HANDOFF_FENCE_FILES) $(@D)/
	cp $(HANDOFF_FENCE_SCRIPTS) $(@D)/eco/flow/
	$(HANDOFF) readme fence $(@D) --engine-database $(FENCE_LAYOUT_DIR)/final.odb --engine-run "$(HANDOFF_FENCE_RUN)" \
	  --mirroring-database $(ECO_LAYOUT_DIR)/final.odb --mirroring-run "$(HANDOFF_ECO_RUN)" \
	  --base-database $(ENGINE_DIR)/final.odb --base-run "$(HANDOFF_ENGINE_RUN)" \
	  --tile-database $(TILE_DIR)/final.odb --tile-run "$(HANDOFF_TILE_RUN)"

handoff-fence: $(HANDOFF_FENCE)/README.rst

# PLAIN CONSTRAINTS STAND ALONE
# A fresh session reads only a hand-off folder and the kit's Liberty, once with the project's
# constraints as the flow reads them and once with the plain SDC of the same mode and corner.
# Every end point and input must have the same setup and hold slack within 0.5 ps, and the worst
# slacks and the timed end points must agree. The three files of a mode may differ only in the
# reference pins and the reset bounds. A plain SDC with one output budget moved by 10 ps must
# fail both checks.
HANDOFF_CHECK_DIR = build/handoff_check
HANDOFF_CHECK_LEVELS = tile base mirroring fence
HANDOFF_CHECK_FOLDER_tile = $(HANDOFF_TILE)
HANDOFF_CHECK_FOLDER_base = $(HANDOFF_BASE)
HANDOFF_CHECK_FOLDER_mirroring = $(HANDOFF_MIRRORING)
HANDOFF_CHECK_FOLDER_fence = $(HANDOFF_FENCE)
HANDOFF_CHECK_DESIGN_tile = $(TILE)
HANDOFF_CHECK_DESIGN_base = $(ENGINE)
HANDOFF_CHECK_DESIGN_mirroring = $(ENGINE)
HANDOFF_CHECK_DESIGN_fence = $(ENGINE)
HANDOFF_CHECK_SDC_tile = $(TILE_SDC)
HANDOFF_CHECK_SDC_base = $(ENGINE_SDC)
HANDOFF_CHECK_SDC_mirroring = $(ENGINE_SDC)
HANDOFF_CHECK_SDC_fence = $(ENGINE_SDC)
HANDOFF_KIT_LIBS_slow = $(ASAP7_SS_LIBS)
HANDOFF_KIT_LIBS_typical = $(subst _SS_,_TT_,$(ASAP7_SS_LIBS))
HANDOFF_KIT_LIBS_fast = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS))

# $(call handoff_check_libs,LEVEL,CORNER)
handoff_check_libs = $(HANDOFF_KIT_LIBS_$(2)) $(if $(filter tile,$(1)),$(ASAP7_MACRO_LIBS),$(HANDOFF_TILE)/$(TILE)_$(2).lib)

# $(call handoff_check_session,LEVEL,MODE,CORNER,SOURCE,SDC,RESULTS)
define handoff_check_session
env CHECK_LIBS="$(call handoff_check_libs,$(1),$(3))" CHECK_DESIGN=$(HANDOFF_CHECK_DESIGN_$(1)) \
	  CHECK_NETLIST=$(HANDOFF_CHECK_FOLDER_$(1))/$(HANDOFF_CHECK_DESIGN_$(1)).v \
	  CHECK_SPEF=$(HANDOFF_CHECK_FOLDER_$(1))/$(HANDOFF_CHECK_DESIGN_$(1)).spef \
	  CHECK_MODE=$(2) CHECK_SOURCE=$(4) CHECK_SDC=$(5) CHECK_RESULTS=$(6) \
	  $(call place_and_route,flow/plain_sdc_check.tcl,$(6).log)
endef

# $(call handoff_check_case,LEVEL,MODE,CORNER)
define handoff_check_case
	@$(call handoff_check_session,$(1),$(2),$(3),project,$(HANDOFF_CHECK_SDC_$(1)),$(HANDOFF_CHECK_DIR)/$(1)/$(2)_$(3)_project.tsv) & \
	$(call handoff_check_session,$(1),$(2),$(3),plain,$(HANDOFF_CHECK_FOLDER_$(1))/$(HANDOFF_CHECK_DESIGN_$(1))_$(2)_$(3).sdc,$(HANDOFF_CHECK_DIR)/$(1)/$(2)_$(3)_plain.tsv); \
	wait $$!; \
	$(PLAIN_SDC) compare --project $(HANDOFF_CHECK_DIR)/$(1)/$(2)_$(3)_project.tsv \
	  --plain $(HANDOFF_CHECK_DIR)/$(1)/$(2)_$(3)_plain.tsv --label "$(1) $(2) $(3)" \
	  | tee -a $(HANDOFF_CHECK_DIR)/summary.txt; \
	test $${PIPESTATUS[0]} -eq 0 || touch $(HANDOFF_CHECK_DIR)/failed

endef

.PHONY: handoff-check handoff-check-selftest

handoff-check: $(HANDOFF_BASE)/README.rst $(HANDOFF_TILE)/README.rst $(HANDOFF_MIRRORING)/README.rst \
  $(HANDOFF_FENCE)/README.rst
	@rm -rf $(HANDOFF_CHECK_DIR)
	@mkdir -p $(addprefix $(HANDOFF_CHECK_DIR)/,$(HANDOFF_CHECK_LEVELS))
	$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PLAIN_SDC_CORNERS), \
	  $(call handoff_check_case,$(level),$(mode),$(corner)))))
	@for level in $(HANDOFF_CHECK_LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    folder=$(HANDOFF_DIR)/$$level; \
	    echo -n "$$level $$mode corners: "; \
	    $(PLAIN_SDC) corners $$(for corner in $(PLAIN_SDC_CORNERS); do ls $$folder/*_$${mode}_$$corner.sdc; done) \
	      || touch $(HANDOFF_CHECK_DIR)/failed; \
	  done; \
	done | tee -a $(HANDOFF_CHECK_DIR)/summary.txt
	@test ! -e $(HANDOFF_CHECK_DIR)/failed || { echo "handoff-check: a plain SDC does not time as the project's constraints"; exit 1; }
	@echo "handoff-check: $$(grep -c '^PASS' $(HANDOFF_CHECK_DIR)/summary.txt) cases passed"
	@$(MAKE) --no-print-directory handoff-check-selftest

# The base engine's func constraints at the slow corner, with the result stream's output budget
# raised from 450 to 460 ps.
HANDOFF_SELFTEST_SDC = $(HANDOFF_CHECK_DIR)/selftest/$(ENGINE)_func_slow.sdc

handoff-check-selftest: $(HANDOFF_BASE)/README.rst
	@mkdir -p $(HANDOFF_CHECK_DIR)/selftest
	@sed 's/^\(set_output_delay .* -max \)450\( \[get_ports {{r_tdata\[\*\]} r_tvalid}\]\)$$/\1460\2/' \
	  $(HANDOFF_BASE)/$(ENGINE)_func_slow.sdc > $(HANDOFF_SELFTEST_SDC)
	@! cmp -s $(HANDOFF_SELFTEST_SDC) $(HANDOFF_BASE)/$(ENGINE)_func_slow.sdc || { echo "self-test: the budget was not found"; exit 1; }
	@$(call handoff_check_session,base,func,slow,project,$(ENGINE_SDC),$(HANDOFF_CHECK_DIR)/selftest/project.tsv) & \
	$(call handoff_check_session,base,func,slow,plain,$(HANDOFF_SELFTEST_SDC),$(HANDOFF_CHECK_DIR)/selftest/plain.tsv); \
	wait $$!
	@if $(PLAIN_SDC) compare --project $(HANDOFF_CHECK_DIR)/selftest/project.tsv \
	  --plain $(HANDOFF_CHECK_DIR)/selftest/plain.tsv --label "self-test base func slow" > $(HANDOFF_CHECK_DIR)/selftest/compare.log 2>&1; then \
	  echo "self-test: a moved output budget was accepted"; cat $(HANDOFF_CHECK_DIR)/selftest/compare.log; exit 1; \
	fi
	@echo "self-test: failed as expected, $$(head -2 $(HANDOFF_CHECK_DIR)/selftest/compare.log | tail -1)"
	@if $(PLAIN_SDC) corners $(HANDOFF_BASE)/$(ENGINE)_func_fast.sdc $(HANDOFF_SELFTEST_SDC) > $(HANDOFF_CHECK_DIR)/selftest/corners.log 2>&1; then \
	  echo "self-test: a moved output budget passed as a corner difference"; exit 1; \
	fi
	@echo "self-test of the corners: failed as expected"
