PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

VT_TAGS = L R SL
MACRO_NAMES = fakeregfile_128x64

# cell libraries by corner
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)

# the macros have one typical view only, so both corners read it
SLOW_LIB_FILES = $(call corner_libs,SS) $(MACRO_LIBS)
TYPICAL_LIB_FILES = $(call corner_libs,TT) $(MACRO_LIBS)
FAST_LIB_FILES = $(call corner_libs,FF) $(MACRO_LIBS)

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
PLACE_SITE = asap7sc7p5t
TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# flops are held to those with a scan twin (DFFHQNx1 to x3 become SDFHx1 to x3
# after the floorplan); DFFHQx4 and the set/reset flop have none
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
