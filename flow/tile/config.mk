# synthesis
DESIGN_NAME        = gridder_tile
VERILOG_FILES      = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
VERILOG_TOP_PARAMS =
SDC_DIR            = constraints/tile
SDC_MODES          = func shift
SDC_FILE           = $(SDC_DIR)/func.sdc
SYNTH_SLVT_MAX_PCT = 32
synth_SETTINGS     = SYNTH_SLVT_MAX_PCT

# floorplan
CORE_UTILIZATION     = 58
CORE_ASPECT_RATIO    = 2
CORE_MARGIN          = 1.08
MIN_ROUTING_LAYER    = M2
MAX_ROUTING_LAYER    = M6
IO_PLACER_H          = M4
IO_PLACER_V          = M5
PIN_CORNER_AVOIDANCE = 2.0
floorplan_SETTINGS   = SCAN_CHAINS CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V PIN_CORNER_AVOIDANCE

# power grid
TAPCELL_DISTANCE = 25
PDN_PIN_LAYER    = M6
grid_SETTINGS    = TAPCELL_DISTANCE PDN_PIN_LAYER

# scan
SCAN_CHAINS   = 4
SCAN_EXCLUDE  =
scan_SETTINGS = SCAN_EXCLUDE
scan_SCRIPTS  = flow/common/scan.tcl

# placement
PLACE_DENSITY   = 0.66
global_SETTINGS = PLACE_DENSITY SCAN_CHAINS
global_SCRIPTS  = flow/common/scan.tcl
detail_SETTINGS =
detail_SCRIPTS  = flow/common/scan.tcl

# equivalence
EQUIV_CLOCKS       = clk_core
EQUIV_CONSTANTS    = scan_en=0
EQUIV_REMOVE_PORTS = scan_out

STAGES = floorplan grid scan global detail
