# PLATFORM
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
PLACE_SITE = asap7sc7p5t
THREADS = 4

# THRESHOLD VOLTAGES
# The first flavour gives the flops, ties and taps.
VT_FLAVOURS = L R SL
VT_MAIN = L
CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIB_GROUPS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group))))
SS_LIBS = $(call corner_libs,SS)
TT_LIBS = $(call corner_libs,TT)
FF_LIBS = $(call corner_libs,FF)
SS_FLOP_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# MACROS
# Both macro types have a typical view only, used at every corner with a 10% derate.
MACRO_NAMES = fakeregfile_64x64 fakeram7_256x256
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# CELL CHOICE
# DFFHQx4 has no scan twin, so flops are kept to DFFHQN and swapped to SDFH later.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TIE_LOW = TIELOx1_ASAP7_75t_L L
TIE_HIGH = TIEHIx1_ASAP7_75t_L H
PORT_BUFFER = BUFx2_ASAP7_75t_L A Y
TAP_CELL = TAPCELL_ASAP7_75t_L
SCAN_FLOP_PREFIX = SDFH

# SPARE CELLS
# The kit has no MUX2, so AO22x1 stands for it. Flops and the clock gate are those of the design.
SPARE_CELLS = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R \
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_R
SPARE_TIE = TIELOx1_ASAP7_75t_L L
SPARE_PITCH_UM = 22
SPARE_SAMPLE_ROWS = 10
SPARE_AREA_PCT = 1.25
