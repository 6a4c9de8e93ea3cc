ifndef ASAP7_MK
ASAP7_MK := 1

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR = $(ASAP7_DIR)/lef

# LAYOUT VIEWS
ASAP7_TECH_LEF = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS = $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_MACRO_LEFS = $(ASAP7_LEF_DIR)/fakeram_256x64.lef $(ASAP7_LEF_DIR)/fakeram7_256x32.lef

# TIMING VIEWS
# Slow corner of all three thresholds, RVT first. The macros exist at typical only.
ASAP7_SS_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ASAP7_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin. The fractional sizes are barred to ease routing,
# and scan flops come in only by the scan swap.
ASAP7_DONT_USE_LAYOUT = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
ASAP7_DONT_USE_SYNTH = $(ASAP7_DONT_USE_LAYOUT) SDF*_ASAP7*

endif
