ifndef TOP_SIZE_MK
TOP_SIZE_MK := 1

# CELLS BY UNIT
# The engine's synthesis again, with its top units kept as modules, for the cell count by unit.
# The flow goes on from its flat netlist, and nothing reads this one. The tile's timing view is
# read where the tile flow left it and is not rebuilt from here, and a missing one stops the run.
TOP_SIZE_DIR = build/top_size
TOP_SIZE_SCRIPT = tools/top_size.tcl
TOP_SIZE_NETLIST = $(TOP_SIZE_DIR)/synth.v

$(TOP_SIZE_DIR)/synth.stamp: $(ENGINE_RTL) $(ENGINE_SDC) FORCE
	$(call stamp_inputs,$(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) $(TOP_SIZE_SCRIPT) $(ENGINE_LIBS),$(ASAP7_DONT_USE_SYNTH))

$(TOP_SIZE_NETLIST) $(TOP_SIZE_DIR)/cells.txt &: $(TOP_SIZE_DIR)/synth.stamp
	@echo "synthesis of $(ENGINE) by unit, log in $(TOP_SIZE_DIR)/synth.log"
	@mkdir -p $(TOP_SIZE_DIR)/reports
	@SIGNOFF_MODE=func $(PINNED) $(SYNTH) --run-record $(TOP_SIZE_DIR)/synth.run.json $(TOP_SIZE_SCRIPT) \
	  $(TOP_SIZE_DIR)/cells.txt -top $(ENGINE) -files "$(ENGINE_RTL)" -sdc $(ENGINE_SDC) -sdc_dir "$(SIGNOFF_DIR)" \
	  -libs "$(ENGINE_LIBS)" -dont_use "$(ASAP7_DONT_USE_SYNTH)" -out $(TOP_SIZE_NETLIST) \
	  -reports $(TOP_SIZE_DIR)/reports -threads $(THREADS) > $(TOP_SIZE_DIR)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SIZE_DIR)/synth.log; exit 1; }

.PHONY: top-size
top-size: $(TOP_SIZE_NETLIST)

endif
