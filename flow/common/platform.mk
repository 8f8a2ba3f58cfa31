# ASAP7 platform settings

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Choose the threshold flavours
# The first one named gives the flops and the clock buffers.
FLOW_VT ?= RVT LVT

# Choose the flavours that layout repairs may use as well
LAYOUT_VT ?= $(FLOW_VT)

# List the slow and fast libraries of each flavour
vt_tag = $(patsubst %VT,%,$(1))
slow_libs = $(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(PLATFORM_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
            $(PLATFORM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
PLATFORM_SLOW_LIBS := $(foreach vt,$(FLOW_VT),$(call slow_libs,$(vt)))
PLATFORM_FAST_LIBS := $(subst _SS_,_FF_,$(PLATFORM_SLOW_LIBS))
PLATFORM_TYPICAL_LIBS := $(subst _SS_,_TT_,$(PLATFORM_SLOW_LIBS))
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Bar cells from the netlist
# DFFHQx4 has no scan twin, so every register maps to DFFHQN and is swapped for SDFH after the floorplan.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(FLOW_DONT_USE) SDF*

# Offer every threshold flavour to the timing ECO
# Synthesis and repair keep to FLOW_VT. The ECO swaps cells between flavours in place, so it also reads the others.
ECO_VT := RVT LVT SLVT
PLATFORM_ECO_LEFS := $(foreach vt,$(filter-out $(FLOW_VT),$(ECO_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
PLATFORM_ECO_SLOW_LIBS := $(foreach vt,$(ECO_VT),$(call slow_libs,$(vt)))
PLATFORM_ECO_FAST_LIBS := $(subst _SS_,_FF_,$(PLATFORM_ECO_SLOW_LIBS))
PLATFORM_ECO_TYPICAL_LIBS := $(subst _SS_,_TT_,$(PLATFORM_ECO_SLOW_LIBS))
