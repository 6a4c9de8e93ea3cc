# PLACED ENGINE FOR FLAT TIMING
# The router writes the placed engine's netlist and its wires as estimated from the
# placement. The placed database is an input: a missing one stops the run, and no layout
# stage is started.
$(OWN_DIR)/placed_engine.stamp: FORCE
	$(call stamp_inputs,$(ENGINE_DIR)/placed.odb scripts/flat_timing.tcl $(ENGINE_OPEN) $(ENGINE_SDC),$(ENGINE_ENV))

$(FLAT_PLACED_NETLIST) $(FLAT_PLACED_SPEF) &: $(OWN_DIR)/placed_engine.stamp
	@echo "placed engine for flat timing, log in $(OWN_DIR)/placed_engine.log"
	@env $(ENGINE_ENV) FLAT_STEP=export FLAT_EXPORT_NETLIST=$(FLAT_PLACED_NETLIST) FLAT_EXPORT_SPEF=$(FLAT_PLACED_SPEF) \
	  $(call place_and_route,scripts/flat_timing.tcl,$(OWN_DIR)/placed_engine.log)

# FLAT TIMING SESSIONS
# The router times the engine with its six tiles flattened in, one mode and one corner a
# session. It links from Liberty alone when no LEF is read, which is all that timing needs.
# $(call flat_session,MODE,CORNER,SDC,DIR)
define flat_session
$(4)/$(1)_$(2).items: $(FLAT_DIR)/tile.v $(FLAT_DIR)/engine.v $(FLAT_TILE_SPEF_$(2)) $(FLAT_ENGINE_SPEF_$(2)) \
  $(3) scripts/flat_timing.tcl
	@mkdir -p $(4)
	@echo "flat timing, $(1) at $(2), log in $(4)/$(1)_$(2).log"
	@env FLAT_STEP=time SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	  FLAT_TOP=$(ENGINE) FLAT_TILE=$(TILE) FLAT_TILE_COUNT=6 FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(3) \
	  FLAT_TILE_NETLIST=$(FLAT_DIR)/tile.v FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) \
	  FLAT_ENGINE_NETLIST=$(FLAT_DIR)/engine.v FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF_$(2)) \
	  FLAT_ITEMS=$$@ FLAT_REPORTS=$(4)/$(1)_$(2) \
	  $(PINNED) $(PNR) scripts/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(4)/$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(eval $(call flat_session,$(mode),$(corner),$(FLAT_SDC),$(FLAT_DIR)))))

# SELF-TEST SESSION
# The constraints' functional period is cut in half in a copy, and the copy must differ.
$(FLAT_SELFTEST)/half_period.sdc: $(FLAT_SDC)
	@mkdir -p $(@D)
	sed 's/^\( *set clk_period \)900\.9$$/\1450.45/' $< > $@
	@! cmp -s $< $@ || { echo "the period line of $< was not found"; exit 1; }

$(eval $(call flat_session,func,slow,$(FLAT_SELFTEST)/half_period.sdc,$(FLAT_SELFTEST)))
