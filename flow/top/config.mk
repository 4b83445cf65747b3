# synthesis
DESIGN_NAME      = gridder
VERILOG_FILES    = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/tile/gridder_tile.sv
SDC_DIR          = constraints/top
SDC_MODES        = func shift
SDC_FILE         = $(SDC_DIR)/func.sdc
SYNTH_BLACKBOXES = gridder_tile
synth_SETTINGS   = SYNTH_BLACKBOXES

# macros: the grid and staging SRAMs and the placed tile's views
TILE_MACRO       = gridder_tile
BANK_MACRO       = fakeregfile_64x64
STAGING_MACRO    = fakeram_256x64
TILE_LEF        ?= build/tile/gridder_tile.lef
TILE_LIB        ?= build/tile/gridder_tile_slow.lib
ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef $(PLATFORM_DIR)/lef/$(STAGING_MACRO).lef $(TILE_LEF)
ADDITIONAL_LIBS  = $(LIB_DIR)/$(BANK_MACRO).lib $(LIB_DIR)/$(STAGING_MACRO).lib $(TILE_LIB)
top_SETTINGS     = ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES SDC_MODES DONT_USE_CELLS NO_SCAN_TWIN SET_RC_TCL \
  TILE_MACRO BANK_MACRO STAGING_MACRO
top_SCRIPTS      = flow/top/setup.tcl

# floorplan
CORE_MARGIN        = 1.08
EDGE_MARGIN        = 2.0
BANK_CHANNEL       = 6.0
SLOT_CHANNEL       = 6.0
ROW_GAP            = 9.5
MACRO_HALO         = 0.54
ROW_HALO           = 1.08
TAPCELL_DISTANCE   = 25
floorplan_SETTINGS = $(top_SETTINGS) TECH_LEF SC_LEF PLACE_SITE MAKE_TRACKS TAP_CELL_NAME PHYSICAL_CELLS \
  CORE_MARGIN EDGE_MARGIN BANK_CHANNEL SLOT_CHANNEL ROW_GAP MACRO_HALO ROW_HALO TAPCELL_DISTANCE
floorplan_SCRIPTS  = $(top_SCRIPTS) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

# pins
IO_PLACER_H          = M4
IO_PLACER_V          = M5
PIN_CORNER_AVOIDANCE = 2.0
pins_SETTINGS        = $(top_SETTINGS) IO_PLACER_H IO_PLACER_V PIN_CORNER_AVOIDANCE
pins_SCRIPTS         = $(top_SCRIPTS)

# power grid
PDN_PIN_LAYER  = M9
power_SETTINGS = $(top_SETTINGS) PDN_PIN_LAYER
power_SCRIPTS  = $(top_SCRIPTS)

# placement
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
PLACE_DENSITY     = 0.55
global_SETTINGS   = $(top_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY
global_SCRIPTS    = $(top_SCRIPTS)
detail_SETTINGS   = $(top_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER
detail_SCRIPTS    = $(top_SCRIPTS)

STAGES = floorplan pins power global detail
