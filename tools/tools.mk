ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

# TOOLS
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SYNTH_EXE ?= gatesyn
export OPENROAD_EXE ?= /usr/local/bin/laypnr
SYNTH_THREADS ?= 4

# SLOW CORNER LIBRARIES
# Synthesis maps into LVT with SLVT allowed, at SS 0.63 V 100 C. The SRAM
# comes last because the first library sets the units.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LIBS = $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib
SYNTH_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/fakeram_256x64.lef

# SYNTHESIS
# $(call synthesize,TOP,FILE_LIST,SDC,NETLIST,REPORT_DIR,DONT_USE,PARAMETERS)
# where PARAMETERS are NAME=VALUE words for the top module.
synthesize = mkdir -p $(dir $(4)) $(5) && \
  $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl -top $(1) -f $(2) -sdc $(3) -o $(4) -reports $(5) \
    $(foreach lib,$(SYNTH_LIBS),-lib $(lib)) $(foreach lef,$(SYNTH_LEFS),-lef $(lef)) \
    -dont_use "$(6)" $(foreach parameter,$(7),-G $(parameter)) -threads $(SYNTH_THREADS) \
    > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }

endif
