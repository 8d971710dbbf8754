# Kit and memory settings of every stage, from synthesis to sign-off's views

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

# Memory list
# The views are found by query among the platform's fakeram files and narrowed to
# the two macros in use. fakeram_256x128 is withdrawn (its rows are rebanked onto
# fakeram_256x64 pairs) and is left out by name as well, so that a wider pattern
# can never bring it back. make check-memory-list reads these lists as resolved.
MACRO_NAMES = fakeram_256x64 fakeram7_64x28
MACRO_WITHDRAWN = fakeram_256x128
macro_pick = $(filter-out %/$(MACRO_WITHDRAWN).$(2),$(filter $(foreach name,$(MACRO_NAMES),%/$(name).$(2)),$(wildcard $(1)/fakeram*.$(2))))
MACRO_LEFS = $(call macro_pick,$(LEF_DIR),lef)
MACRO_LIBS = $(call macro_pick,$(LIB_DIR),lib)

# Cells that synthesis and repair must leave alone: the platform's own list, flops
# without a scan twin (DFFHQx4, falling-edge and latch cells) and clock gates, which
# the RTL instantiates itself
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# The kit's delay cells, which the platform's pattern *xp*_ASAP7* bars: hold
# repair alone may use them (flow/lib/util.tcl, repair_hold), and one of them
# gives a hold path as much as two or three of the smallest buffers. Only the
# LVT ones: the SLVT ones give less delay and count towards the SLVT share.
HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
