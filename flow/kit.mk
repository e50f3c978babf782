# ASAP7 FROM THE INSTALLED FLOW
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef

# Vt flavours in use, by the tag of their files and cell names
VTS ?= R L
vt_file = $(if $(filter SL,$1),SLVT,$(if $(filter L,$1),LVT,RVT))
SC_LEFS := $(foreach vt,$(VTS),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# corner libraries: slow for synthesis and placement, fast and typical for views and hold
corner_libs = $(foreach vt,$(VTS),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(call vt_file,$(vt))_$1_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(call vt_file,$(vt))_$1_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(call vt_file,$(vt))_$1_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(call vt_file,$(vt))_$1_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(call vt_file,$(vt))_$1_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)
TT_LIBS := $(call corner_libs,TT)

# MEMORIES
# Only a typical view exists, so the same file serves every corner.
MACROS := fakeram_256x64 fakeregfile_128x64
MACRO_LEFS := $(foreach m,$(MACROS),$(KIT_LEF)/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(KIT_LIB)/$(m).lib)

# CELLS KEPT OUT
# DFFHQx4 has no scan twin, and the SDFH cells come only from the scan swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHLx* DLLx* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_*L

# Delay cells, barred by the *xp* pattern above, that a level may free for hold repair alone.
HOLD_CELLS ?=

# CLOCK TREE CELLS
# LVT buffers keep the insertion delay down.
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# ROUTING
MIN_CLOCK_LAYER := M4
ROUTING_ADJUSTMENT := 0.25
# Plain fillers of both flavours, since decap cells added around routed wires can break spacing.
FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# GDS
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
SC_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The memories ship no layout.
GDS_ALLOW_EMPTY := fake.*
