# ASAP7 from the installed OpenROAD flow scripts
PLATFORM     = asap7
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF   = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# liberty by corner, every flavour mixed
ASAP7_USE_VT = RVT LVT SLVT
corner_libs = $(foreach vt,$(ASAP7_USE_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIB_FILES    = $(call corner_libs,SS)
FAST_LIB_FILES    = $(call corner_libs,FF)
TYPICAL_LIB_FILES = $(call corner_libs,TT)

PLACE_SITE     = asap7sc7p5t
TAP_CELL_NAME  = TAPCELL_ASAP7_75t_R
SET_RC_TCL     = $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS    = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RCX_RULES      = $(PLATFORM_DIR)/rcx_patterns.rules

# layout of the cells and the layer map of the stream
CELL_GDS      = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt

# the kit bars the smallest drive strengths, which crowd the pins. Flops
# without a scan twin of the same pins (DFFHQx4 has Q, SDFHx4 only QN), the
# latches and the flop with set and clear are barred too, because every flop
# is swapped for a scan flop after the floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7*
NO_SCAN_TWIN   = DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL*
SCAN_CELLS     = SDF*

# scan twins by drive strength
SCAN_SWAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# clock gates, repeaters and cells without logic
CLOCK_GATE_CELL    = ICGx1_ASAP7_75t_R
CLOCK_GATE_PATTERN = ICG*
BUFFER_CELL        = BUFx2_ASAP7_75t_R
BUFFER_PATTERN     = BUF* HB*
HOLD_BUFFER_CELLS  = $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)
INVERTER_PATTERN   = INV*
FILL_CELLS         = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PHYSICAL_CELLS     = TAPCELL_ASAP7_75t_R $(FILL_CELLS)
