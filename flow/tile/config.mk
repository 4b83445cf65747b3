# synthesis
DESIGN_NAME        = gridder_tile
VERILOG_FILES      = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
VERILOG_TOP_PARAMS =
SDC_DIR            = constraints/tile
SDC_MODES          = func shift
SDC_FILE           = $(SDC_DIR)/func.sdc
SYNTH_SLVT_MAX_PCT = 32
SYNTH_EFFORT       = high
synth_SETTINGS     = SYNTH_SLVT_MAX_PCT SYNTH_EFFORT CLOCK_GATE_MAX_BITS

# clock gates. The registers of one enable number about forty; the gate's
# drive alone would split them into gates of six, each of which costs clock
# power at every edge. In the workload no gate is open more than 47% of
# cycles, so every group keeps its gate.
CLOCK_GATE_MAX_BITS = 32

# floorplan
CORE_SITES           = 1071
CORE_ROWS            = 436
CORE_MARGIN          = 1.08
MIN_ROUTING_LAYER    = M2
MAX_ROUTING_LAYER    = M6
IO_PLACER_H          = M4
IO_PLACER_V          = M5
PIN_CORNER_AVOIDANCE = 2.0
floorplan_SETTINGS   = SCAN_CHAINS CORE_SITES CORE_ROWS CORE_MARGIN MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V PIN_CORNER_AVOIDANCE
floorplan_SCRIPTS    = flow/tile/south_pins.tcl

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
global_SETTINGS = PLACE_DENSITY SCAN_CHAINS TOOL_HOOKS $(SPARE_SETTINGS)
global_SCRIPTS  = flow/common/scan.tcl flow/common/spares.tcl $(wildcard $(TOOL_HOOKS)/tile_global.tcl)

# spare cells, about 1% of the placed cells in groups of 14 (doc/tile.rst)
SPARE_CELLS    = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
SPARE_GROUPS   = *:14:clk_core u_sequencer.*:2:clk_core u_coefficients.*:2:clk_core
SPARE_SETTINGS = SPARE_CELLS SPARE_TIE_CELL SPARE_GROUPS
detail_SETTINGS =
detail_SCRIPTS  = flow/common/scan.tcl

# clock tree and the repair behind it, at both corners. The tree's slew
# target at SS leaves the sign-off bar of 60 ps at TT some 15 ps, which the
# tree meets with 4x and 8x buffers. Since the flow's extraction matches
# sign-off's, the hold margin covers only what routing takes from the
# estimate.
PORT_BUFFER_CELL        = BUFx2_ASAP7_75t_R
CTS_BUFFERS             = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
CTS_ROOT_BUFFER         = BUFx12_ASAP7_75t_L
CTS_MAX_SKEW            = 30
CTS_MAX_SLEW            = 70
CLOCK_WIRE_LAYER        = M5
MIN_CLOCK_ROUTING_LAYER = M4
SETUP_SLACK_MARGIN      = 5
HOLD_SLACK_MARGIN       = 5
cts_SETTINGS = PORT_BUFFER_CELL CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW CLOCK_WIRE_LAYER \
  MIN_CLOCK_ROUTING_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  HOLD_BUFFER_CELLS
cts_SCRIPTS  = flow/common/scan.tcl

# global route. ASAP7's own capacity cut on every routing layer.
ROUTING_LAYER_ADJUSTMENT = 0.25
groute_SETTINGS = $(cts_SETTINGS) ROUTING_LAYER_ADJUSTMENT

# detailed route
DETAILED_ROUTE_ITERATIONS = 64
route_SETTINGS = $(cts_SETTINGS) DETAILED_ROUTE_ITERATIONS RCX_RULES

# fill and the final figures at every corner
finish_SETTINGS = FILL_CELLS RCX_RULES

# leakage recovery on the finished tile, in rounds at falling setup slack
# (ps). A swap must leave ECO_SETUP_MARGIN of setup and ECO_HOLD_MARGIN of
# hold, or the lesser slack that the tile had before. The setup margin
# covers the few ps that the tile's paths read worse in the top's flat
# timing and the spread between the flow's extraction and sign-off's.
ECO_SOURCE          = flow/common/stage.tcl
ECO_OPEN            = open_stage
ECO_SLACK_STEPS     = 300 150 80 50 35 25 20
ECO_SETUP_MARGIN    = 15
ECO_HOLD_MARGIN     = 10
ECO_SLVT_MAX_PCT    = 32
ECO_RVT_MIN_PCT     = 35
ECO_GDS_SCRIPT      = flow/common/gds.py
ECO_GDS_ARGS        = -rd cells="$(CELL_GDS) $(ADDITIONAL_GDS)"
ECO_ABSTRACT_SCRIPT = flow/common/abstract.tcl
eco_SETTINGS = ECO_SOURCE ECO_OPEN ECO_SLACK_STEPS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLVT_MAX_PCT \
  ECO_RVT_MIN_PCT RCX_RULES PHYSICAL_CELLS

# equivalence
EQUIV_CLOCKS       = clk_core
EQUIV_CONSTANTS    = scan_en=0
EQUIV_REMOVE_PORTS = scan_out

STAGES = floorplan grid scan global detail cts groute route finish
