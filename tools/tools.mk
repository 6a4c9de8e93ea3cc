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

# $(call build_harness,TOP,SOURCES,CXX_SOURCES,INCLUDE_DIR,OUT_DIR,PROGRAM,LOG)
# The harness reads registers inside the design, so every signal is made public by option.
define build_harness
	$(PINNED) $(VERILATE) --cc --exe --build -j $(THREADS) --vpi --public-flat-rw --assert -Wno-fatal \
	  --top-module $(1) $(2) -CFLAGS "-O2 -I$(abspath $(4))" $(abspath $(3)) --Mdir $(5) -o $(6) > $(7) 2>&1
endef

# EQUIVALENCE
EQUIV = eqcheck
EQUIV_REFERENCE = gatesyn ref
EQUIV_STAGES_SCRIPT = tools/synth_stages.tcl

# $(call equivalence_template,LEVEL)
equivalence_template = tools/eqcheck_$(1).yaml

# $(call synthesis_stages,TOP,SOURCES,SDC,SDC_DIR,LIBS,DONT_USE,NETLIST,MODE,STAGES_DIR)
# The synthesis of the flow again, with the inner stages that guide the proof.
define synthesis_stages
	@echo "synthesis stages of $(1), log in $(7:.v=.log)"
	@rm -rf $(9)
	@mkdir -p $(dir $(7))reports
	@SIGNOFF_MODE=$(8) $(PINNED) $(SYNTH) --run-record $(7:.v=.run.json) $(EQUIV_STAGES_SCRIPT) $(9) \
	  -top $(1) -files "$(2)" -sdc $(3) -sdc_dir "$(4)" -libs "$(5)" -dont_use "$(6)" \
	  -out $(7) -reports $(dir $(7))reports -threads $(THREADS) > $(7:.v=.log) 2>&1
endef

# $(call equivalence_reference,TOP,SOURCES,LIBS,REMOVED_PORTS,REFERENCE[,TOP_PARAMETERS])
# Writes REFERENCE, its box list REFERENCE.boxes and the findings beside them. TOP_PARAMETERS
# are name=value words.
define equivalence_reference
	@echo "reference of $(1), log in $(5:.v=.log)"
	@mkdir -p $(dir $(5))
	@$(PINNED) $(EQUIV_REFERENCE) --top $(1) $(addprefix -G ,$(6)) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
	  -o $(5) --findings $(5:.v=.findings) $(2) > $(5:.v=.log) 2>&1
endef

# $(call equivalence_job,TEMPLATE,LIBS,JOB)
# The checker refuses a path through a symbolic link, so the libraries are named by their
# resolved paths, and a missing one stops the recipe.
define equivalence_job
	@libraries=""; \
	for library in $(2); do \
	  resolved=$$(realpath -e $$library) || exit 1; \
	  libraries="$$libraries'$$resolved', "; \
	done; \
	sed -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@THREADS@|$(THREADS)|" $(1) > $(3)
endef

# $(call prove_equal,DIR,LOG,VERDICT)
# The checker runs in the resolved folder, because it refuses a symbolic link on the way to its
# inputs. Only exit 0 is a proof. Exit 2 is no answer and can hide a real difference.
define prove_equal
	@echo "equivalence in $(1), log in $(2)"
	@rm -f $(3)
	@(cd "$$(realpath -e $(1))" && $(PINNED) $(EQUIV) --config job.yaml) > $(2) 2>&1; \
	status=$$?; \
	grep -h "Verdict:" $(2) | sed 's/^.*\] //'; \
	if [ $$status -ne 0 ]; then echo "no proof: exit $$status"; exit 1; fi; \
	grep -h "Verdict: EQUIVALENT (exit 0)" $(2) | sed 's/^.*\] //' > $(3); \
	test -s $(3)
endef

endif
