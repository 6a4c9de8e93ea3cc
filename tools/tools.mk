ifndef TOOLS_MK
TOOLS_MK := 1

# RUN SETTINGS
# Every tool run is pinned to its own cores.
THREADS ?= 4
RUN_CPUS ?= 8-11
PINNED = taskset -c $(RUN_CPUS)

# SYNTHESIS
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# $(call synthesize,TOP,SOURCES,SDC,SDC_DIR,LIBS,DONT_USE,NETLIST,MODE)
# Reports go to reports/ beside the netlist, the log and the run record next to it.
define synthesize
	@echo "synthesis of $(1), log in $(7:.v=.log)"
	@mkdir -p $(dir $(7))reports
	@SIGNOFF_MODE=$(8) $(PINNED) $(SYNTH) --run-record $(7:.v=.run.json) $(SYNTH_SCRIPT) \
	  -top $(1) -files "$(2)" -sdc $(3) -sdc_dir "$(4)" -libs "$(5)" -dont_use "$(6)" \
	  -out $(7) -reports $(dir $(7))reports -threads $(THREADS) > $(7:.v=.log) 2>&1
endef

# LAYOUT
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# $(call place_and_route,SCRIPT,LOG)
# No run record here: its closing checks judge a finished layout and fail every stage before
# the clock tree on hold. A script error still ends the run with status 1.
define place_and_route
	$(PINNED) $(PNR) $(1) > $(2) 2>&1
endef

# SIMULATION
SIM = poppy sim
VERILATE = poppy verilate
SIM_SEED ?= 1

# $(call simulate,FILELIST,TOP,LOG)
define simulate
	$(PINNED) $(SIM) --threads $(THREADS) -f $(1) --top $(2) --seed $(SIM_SEED) > $(3) 2>&1
endef

# EQUIVALENCE
EQUIV = eqcheck
EQUIV_REFERENCE = gatesyn ref

# $(call prove_equal,JOB,LOG)
# Only exit 0 is a proof; 2 is no answer.
define prove_equal
	$(PINNED) $(EQUIV) --config $(1) > $(2) 2>&1
endef

endif
