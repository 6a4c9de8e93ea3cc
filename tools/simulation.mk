ifndef SIMULATION_MK
SIMULATION_MK := 1

include tools/tools.mk

# GATE-LEVEL SIMULATION
# The kit's cell models give every path and check zero delay, so their specify blocks are
# left out.
GATE_SIM_OPTIONS = -nospecify

# $(call gate_simulation,SOURCES,TOP,DEFINES,PLUSARGS,LOG)
# The simulator ends with status 1 on $error, $fatal or a failed assertion.
define gate_simulation
	$(PINNED) $(SIM) --threads $(THREADS) $(GATE_SIM_OPTIONS) $(addprefix -D,$(3)) --top $(2) \
	  --seed $(SIM_SEED) $(1) $(addprefix +,$(4)) > $(5) 2>&1
endef

endif
