# Tool commands and kit paths, included by the Makefile

THREADS ?= 8

# Commands
SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -threads $(THREADS) -exit
SIM_RUN = poppy sim
EQ_RUN = eqcheck --config
SIGNOFF = signoff

# Platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
GDS_DIR = $(PLATFORM_DIR)/gds

# Standard cells by corner, LVT first so that it sets the flops and clock buffers
asap7_libs = \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz

LIBS_SS = $(call asap7_libs,LVT,SS) $(call asap7_libs,SLVT,SS)
LIBS_TT = $(call asap7_libs,LVT,TT) $(call asap7_libs,SLVT,TT)
LIBS_FF = $(call asap7_libs,LVT,FF) $(call asap7_libs,SLVT,FF)

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS = $(GDS_DIR)/asap7sc7p5t_28_L_220121a.gds $(GDS_DIR)/asap7sc7p5t_28_SL_220121a.gds

# Memory macros, found in the platform and narrowed to the two in use.
# fakeram_256x128 is withdrawn: its rows are rebanked onto fakeram_256x64 pairs.
MACRO_NAMES = fakeram_256x64 fakeram7_64x28
MACRO_WITHDRAWN = fakeram_256x128
macro_pick = $(filter-out %/$(MACRO_WITHDRAWN).$(2),$(filter $(foreach name,$(MACRO_NAMES),%/$(name).$(2)),$(wildcard $(1)/fakeram*.$(2))))
MACRO_LEFS = $(call macro_pick,$(LEF_DIR),lef)
MACRO_LIBS = $(call macro_pick,$(LIB_DIR),lib)

# Cells that synthesis and repair must leave alone: the platform's own list, flops
# without a scan twin (DFFHQx4, falling-edge and latch cells) and clock gates, which
# the RTL instantiates itself
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Equivalence of a layout stage's netlist with the RTL
EQ_LAYOUT_RUN = SYNTH_LIBS='$(LIBS_SS)' MACRO_LIBS='$(MACRO_LIBS)' THREADS=$(THREADS) tools/eq_layout.sh

# The four project tools must be on the path
TOOLS_PRESENT = for tool in gatesyn laypnr poppy eqcheck; do \
  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
  done; echo "tools present"

# Steps that only the place-and-route tool has, sourced by the layout stages
HOOK_DIR = tools/hooks
