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

.PHONY: handoff handoff-base handoff-tile handoff-mirroring pin-order pin-order-selftest

# A new run name rewrites the READMEs.
$(HANDOFF_DIR)/names.stamp: FORCE
	$(call stamp_inputs,scripts/handoff.py,$(HANDOFF_TILE_RUN) $(HANDOFF_ENGINE_RUN) $(HANDOFF_ECO_RUN))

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

# BASE REVISION
# The engine's GDS, views, netlist, parasitics and pin table, and its constraints once for each
# mode.
HANDOFF_BASE = $(HANDOFF_DIR)/base
HANDOFF_ENGINE_LIBS = $(foreach corner,$(TILE_VIEW_CORNERS),$(ENGINE_VIEW_DIR)/$(ENGINE)_$(corner).lib)

# Each timing view of the engine reads the tile's view of its corner, which must be made first.
$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(ENGINE_DIR)/view_$(corner).stamp: $(TILE_VIEW_DIR)/$(TILE)_$(corner).lib))

$(HANDOFF_BASE)/README.rst: $(ENGINE_DIR)/final.gds $(ENGINE_VIEW_DIR)/$(ENGINE).lef $(HANDOFF_ENGINE_LIBS) \
  $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/pin_order.csv $(TILE_DIR)/final.odb $(ENGINE_SDC) $(HANDOFF_DIR)/names.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ENGINE_DIR)/final.gds $(@D)/$(ENGINE).gds
	cp $(ENGINE_VIEW_DIR)/$(ENGINE).lef $(HANDOFF_ENGINE_LIBS) $(@D)/
	cp $(ENGINE_DIR)/final.v $(@D)/$(ENGINE).v
	cp $(ENGINE_DIR)/final.spef $(@D)/$(ENGINE).spef
	cp $(ENGINE_DIR)/pin_order.csv $(@D)/$(ENGINE)_pins.csv
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF) sdc $(ENGINE_SDC) $$mode $(@D)/$(ENGINE)_$$mode.sdc || exit 1; \
	done
	$(HANDOFF) readme base $(@D) --engine-database $(ENGINE_DIR)/final.odb --engine-run "$(HANDOFF_ENGINE_RUN)" \
	  --tile-database $(TILE_DIR)/final.odb --tile-run "$(HANDOFF_TILE_RUN)"

handoff-base: $(HANDOFF_BASE)/README.rst

# TILE
# Once for both revisions, since the tiles are frozen.
HANDOFF_TILE = $(HANDOFF_DIR)/tile
HANDOFF_TILE_LIBS = $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEW_DIR)/$(TILE)_$(corner).lib)

$(HANDOFF_TILE)/README.rst: $(TILE_DIR)/final.gds $(TILE_VIEW_DIR)/$(TILE).lef $(HANDOFF_TILE_LIBS) \
  $(TILE_DIR)/final.odb $(TILE_DIR)/pin_order.csv $(TILE_SDC) $(HANDOFF_DIR)/names.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TILE_DIR)/final.gds $(@D)/$(TILE).gds
	cp $(TILE_VIEW_DIR)/$(TILE).lef $(HANDOFF_TILE_LIBS) $(@D)/
	cp $(TILE_DIR)/final.v $(@D)/$(TILE).v
	cp $(TILE_DIR)/final.spef $(@D)/$(TILE).spef
	cp $(TILE_DIR)/pin_order.csv $(@D)/$(TILE)_pins.csv
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF) sdc $(TILE_SDC) $$mode $(@D)/$(TILE)_$$mode.sdc || exit 1; \
	done
	$(HANDOFF) readme tile $(@D) --tile-database $(TILE_DIR)/final.odb --tile-run "$(HANDOFF_TILE_RUN)"

handoff-tile: $(HANDOFF_TILE)/README.rst

handoff: handoff-base handoff-tile handoff-mirroring

# MIRRORING REVISION
# The ECO engine's GDS, views, netlist, parasitics, pin table and constraints, as the base's, and
# the change itself: eco/ and the ECO stage's scripts.
HANDOFF_MIRRORING = $(HANDOFF_DIR)/mirroring
HANDOFF_ECO_RUN ?=
HANDOFF_ECO_LIBS = $(foreach corner,$(TILE_VIEW_CORNERS),$(ECO_VIEW_DIR)/$(ENGINE)_$(corner).lib)
HANDOFF_ECO_SCRIPTS = $(wildcard flow/eco_*.tcl)
HANDOFF_ECO_FILES = $(shell git ls-files eco)

$(ECO_LAYOUT_DIR)/pin_order.csv: $(ECO_LAYOUT_DIR)/final.odb scripts/pin_order.py
	$(PIN_ORDER) $(ECO_LAYOUT_DIR)/final.def --design $(ENGINE) --out $@

$(HANDOFF_MIRRORING)/README.rst: $(ECO_LAYOUT_DIR)/final.gds $(ECO_VIEW_DIR)/$(ENGINE).lef $(HANDOFF_ECO_LIBS) \
  $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/pin_order.csv $(ENGINE_DIR)/final.odb $(TILE_DIR)/final.odb \
  $(ENGINE_SDC) $(HANDOFF_ECO_SCRIPTS) $(HANDOFF_ECO_FILES) $(HANDOFF_DIR)/names.stamp
	rm -rf $(@D)
	mkdir -p $(@D)/eco/flow
	cp $(ECO_LAYOUT_DIR)/final.gds $(@D)/$(ENGINE).gds
	cp $(ECO_VIEW_DIR)/$(ENGINE).lef $(HANDOFF_ECO_LIBS) $(@D)/
	cp $(ECO_LAYOUT_DIR)/final.v $(@D)/$(ENGINE).v
	cp $(ECO_LAYOUT_DIR)/final.spef $(@D)/$(ENGINE).spef
	cp $(ECO_LAYOUT_DIR)/pin_order.csv $(@D)/$(ENGINE)_pins.csv
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF) sdc $(ENGINE_SDC) $$mode $(@D)/$(ENGINE)_$$mode.sdc || exit 1; \
	done
	cp --parents $(HANDOFF_ECO_FILES) $(@D)/
	cp $(HANDOFF_ECO_SCRIPTS) $(@D)/eco/flow/
	$(HANDOFF) readme mirroring $(@D) --engine-database $(ECO_LAYOUT_DIR)/final.odb --engine-run "$(HANDOFF_ECO_RUN)" \
	  --base-database $(ENGINE_DIR)/final.odb --base-run "$(HANDOFF_ENGINE_RUN)" \
	  --tile-database $(TILE_DIR)/final.odb --tile-run "$(HANDOFF_TILE_RUN)"

handoff-mirroring: $(HANDOFF_MIRRORING)/README.rst
