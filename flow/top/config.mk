# synthesis
DESIGN_NAME      = gridder
VERILOG_FILES    = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/tile/gridder_tile.sv
SDC_DIR          = constraints/top
SDC_MODES        = func shift
SDC_FILE         = $(SDC_DIR)/func.sdc
SYNTH_BLACKBOXES = gridder_tile
SYNTH_EFFORT     = high
synth_SETTINGS   = SYNTH_BLACKBOXES SYNTH_EFFORT CLOCK_GATE_MAX_BITS

# Clock gates keep the size that the gate's drive gives. The top's registers
# of one enable lie far apart, and with gates of up to 32 registers, as in
# the tile, the tree took 846 buffers for 398 and the hold repair 3,405
# buffers for 1,373. The setting is given empty here, since a make of the
# top called from the tile's settings would otherwise take the tile's value
# from the environment.
CLOCK_GATE_MAX_BITS =

# The core reset's copy in clk_reg is asserted at its flops' clear pins, so
# the top allows the one flop with set and clear. It and every synchronizer
# stage stay off the chains.
NO_SCAN_TWIN = DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*

# macros: the grid and staging SRAMs, whose views are typical only, and the
# tile's views by corner, which flow/top/rules.mk copies from the tile's build
TILE_MACRO       = gridder_tile
BANK_MACRO       = fakeregfile_64x64
STAGING_MACRO    = fakeram_256x64
TILE_LEF         = $(TILE_VIEWS)/$(TILE_MACRO).lef
TILE_SLOW_LIB    = $(TILE_VIEWS)/$(TILE_MACRO)_slow.lib
TILE_FAST_LIB    = $(TILE_VIEWS)/$(TILE_MACRO)_fast.lib
TILE_TYPICAL_LIB = $(TILE_VIEWS)/$(TILE_MACRO)_typical.lib
SRAM_LIBS        = $(LIB_DIR)/$(BANK_MACRO).lib $(LIB_DIR)/$(STAGING_MACRO).lib
ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef $(PLATFORM_DIR)/lef/$(STAGING_MACRO).lef $(TILE_LEF)
ADDITIONAL_LIBS  = $(SRAM_LIBS) $(TILE_SLOW_LIB)
top_SETTINGS     = ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES FAST_LIB_FILES SRAM_LIBS TILE_SLOW_LIB \
  TILE_FAST_LIB SDC_MODES DONT_USE_CELLS NO_SCAN_TWIN SET_RC_TCL TILE_MACRO BANK_MACRO STAGING_MACRO
top_SCRIPTS      = flow/top/setup.tcl $(TILE_FAST_LIB)

# floorplan
CORE_MARGIN         = 1.08
EDGE_MARGIN         = 2.0
BANK_CHANNEL        = 9.0
SLOT_CHANNEL        = 9.0
ROW_GAP             = 10.5
MACRO_HALO          = 0.54
ROW_HALO            = 1.08
NOTCH_PIN_CLEARANCE = 0.144
TAPCELL_DISTANCE    = 25
floorplan_SETTINGS = $(top_SETTINGS) TECH_LEF SC_LEF PLACE_SITE MAKE_TRACKS TAP_CELL_NAME PHYSICAL_CELLS \
  CORE_MARGIN EDGE_MARGIN BANK_CHANNEL SLOT_CHANNEL ROW_GAP MACRO_HALO ROW_HALO NOTCH_PIN_CLEARANCE \
  TAPCELL_DISTANCE
floorplan_SCRIPTS  = $(top_SCRIPTS) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

# pins
IO_PLACER_H          = M4
IO_PLACER_V          = M5
PIN_CORNER_AVOIDANCE = 2.0
pins_SETTINGS        = $(top_SETTINGS) IO_PLACER_H IO_PLACER_V PIN_CORNER_AVOIDANCE
pins_SCRIPTS         = $(top_SCRIPTS) flow/top/edge_pins.tcl

# power grid
PDN_PIN_LAYER  = M9
power_SETTINGS = $(top_SETTINGS) PDN_PIN_LAYER
power_SCRIPTS  = $(top_SCRIPTS)

# scan: the synchronizers and the core reset's copy in clk_reg stay plain,
# and the macros, which the swap would take for flops, are left out
SCAN_EXCLUDE   = u_reset_core_reg.* *sync.stage_* u_tile* *.u_macro
scan_SETTINGS  = $(top_SETTINGS) SCAN_EXCLUDE
scan_SCRIPTS   = $(top_SCRIPTS) flow/common/scan.tcl

# placement, with the chains stitched after the first pass
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
PLACE_DENSITY     = 0.55
global_SETTINGS   = $(top_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SCAN_EXCLUDE \
  ROUTING_LAYER_ADJUSTMENT TOOL_HOOKS $(SPARE_SETTINGS)
global_SCRIPTS    = $(top_SCRIPTS) flow/common/scan.tcl flow/top/chains.tcl flow/common/spares.tcl \
  $(wildcard $(TOOL_HOOKS)/top_global.tcl)

# spare cells, about 1% of the placed cells in groups of 14, denser at the
# control logic, with one group on clk_reg beside the register port
# (doc/top.rst)
SPARE_CELLS    = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
SPARE_GROUPS   = *:14:clk_core u_reg_core.*:4:clk_core u_dispatcher.*:1:clk_core \
  u_drain_chain.*:1:clk_core u_bank*:2:clk_core u_reg_port.*:1:clk_reg
SPARE_SETTINGS = SPARE_CELLS SPARE_TIE_CELL SPARE_GROUPS

# detailed placement, with a buffer at every port
BANK_GATE_SETBACK = 2.0
PORT_BUFFER_CELL  = BUFx2_ASAP7_75t_R
detail_SETTINGS   = $(top_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT \
  BANK_GATE_SETBACK PORT_BUFFER_CELL
detail_SCRIPTS    = $(top_SCRIPTS) flow/common/scan.tcl

# clock tree and the repair behind it, at both corners. The SRAM clock pins
# lead the tile port flops of their slot by SRAM_CLOCK_LEAD. The tile's
# slew target of 70 ps with 4x and 8x buffers made this tree some 150 ps
# longer and left the port flops 80 ps from its mean, so the top keeps 50 ps
# and 12x buffers.
CTS_BUFFERS             = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER         = BUFx12_ASAP7_75t_L
CTS_MAX_SKEW            = 30
CTS_MAX_SLEW            = 50
CTS_CLUSTER_DIAMETER    = 40
CLOCK_WIRE_LAYER        = M5
MIN_CLOCK_ROUTING_LAYER = M4
SRAM_CLOCK_LEAD         = 90
SRAM_CLOCK_TOLERANCE    = 8
SRAM_CLOCK_HEAD         = BUFx4_ASAP7_75t_L
SRAM_CLOCK_LONG_WAY     = 60
SRAM_CLOCK_BUFFER       = BUFx12_ASAP7_75t_L
SRAM_CLOCK_GATE_CELL    = ICGx4_ASAP7_75t_L
SETUP_SLACK_MARGIN      = 5
HOLD_SLACK_MARGIN       = 10
cts_SETTINGS = $(top_SETTINGS) CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_DIAMETER \
  CLOCK_WIRE_LAYER MIN_CLOCK_ROUTING_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER SRAM_CLOCK_LEAD \
  SRAM_CLOCK_TOLERANCE SRAM_CLOCK_HEAD SRAM_CLOCK_LONG_WAY SRAM_CLOCK_BUFFER SRAM_CLOCK_GATE_CELL \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_CELLS
cts_SCRIPTS  = $(top_SCRIPTS) flow/common/scan.tcl flow/top/chains.tcl flow/top/clock.tcl

# global route. ASAP7's own capacity cut on the lower layers, which carry
# the cells' pins, and a smaller one on M6 and M7, which carry the top's
# wires over the banks and the tiles. Placement sees the same capacity.
ROUTING_LAYER_ADJUSTMENT = M2 0.2 M3-M5 0.15 M6-M7 0.1
groute_SETTINGS = $(cts_SETTINGS) ROUTING_LAYER_ADJUSTMENT
groute_SCRIPTS  = $(top_SCRIPTS)

# detailed route, stopped where it does not converge. The global route ends
# with some 40 to 100 tracks over, most of them in one spot of the channel
# between the rows under tile 1, where no gcell edge is short of tracks; more
# than ROUTE_OVERFLOW_LIMIT stops the stage.
DETAILED_ROUTE_ITERATIONS = 64
DETAILED_ROUTE_SECONDS    = 5400
ROUTE_OVERFLOW_LIMIT      = 128
route_SETTINGS = $(cts_SETTINGS) DETAILED_ROUTE_ITERATIONS DETAILED_ROUTE_SECONDS ROUTE_OVERFLOW_LIMIT RCX_RULES
route_SCRIPTS  = $(top_SCRIPTS)

# hold repair on the routed database, timed on sign-off's extraction of it
# (HOLD_SPEF), whose figures the margin rests on
ROUTED_HOLD_MARGIN = 5
HOLD_SPEF = build/top/10_route.rc.spef
hold_SETTINGS = $(route_SETTINGS) ROUTED_HOLD_MARGIN HOLD_SPEF
hold_SCRIPTS  = $(top_SCRIPTS) $(HOLD_SPEF)

# fill and the final database, whose parasitics are sign-off's extraction
finish_SETTINGS = $(top_SETTINGS) FILL_CELLS RCX_RULES
finish_SCRIPTS  = $(top_SCRIPTS)
FINAL_SPEF_SOURCE = build/top/12_finish.rc.spef

# hand-off views, each corner's with the tile's view of that corner
export TILE_TYPICAL_LIB TYPICAL_LIB_FILES

# leakage recovery on the finished top, in rounds at falling setup slack
# (ps), timed with the tile's views after its own recovery. A swap must
# leave ECO_SETUP_MARGIN of setup and ECO_HOLD_MARGIN of hold, or the lesser
# slack that the top had before. The setup margin is large because the top's
# own timing counts the port budgets from the top's flops, about 50 ps later
# than flat timing does with the tiles' flops seen, and a recovery to 15 ps
# left scan_out[3] 8.2 ps short in flat timing.
ECO_TILE            = build/tile/eco
ECO_TILE_LIBS       = $(foreach corner,slow fast typical,$(ECO_TILE)/views/$(TILE_MACRO)_$(corner).lib)
ECO_SOURCE          = flow/top/setup.tcl
ECO_OPEN            = open_top_stage
ECO_SLACK_STEPS     = 300 150 80 50 35 25 20
ECO_SETUP_MARGIN    = 60
ECO_HOLD_MARGIN     = 10
ECO_SLVT_MAX_PCT    = 32
ECO_RVT_MIN_PCT     = 35
ECO_TIMING          = TILE_SLOW_LIB=$(word 1,$(ECO_TILE_LIBS)) TILE_FAST_LIB=$(word 2,$(ECO_TILE_LIBS)) \
  TILE_TYPICAL_LIB=$(word 3,$(ECO_TILE_LIBS))
ECO_GDS_SCRIPT      = flow/top/gds.py
ECO_GDS_INPUTS      = $(ECO_TILE)/$(TILE_MACRO).gds
ECO_GDS_ARGS        = -rd cells="$(CELL_GDS)" -rd tile=$(TILE_MACRO) -rd tile_gds=$(ECO_GDS_INPUTS) \
  -rd empty="$(BANK_MACRO) $(STAGING_MACRO)"
ECO_ABSTRACT_SCRIPT = flow/top/abstract.tcl
ECO_VIEW_SPEF       = build/top/eco/$(DESIGN_NAME).rc.spef
eco_SETTINGS = ECO_SOURCE ECO_OPEN ECO_SLACK_STEPS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLVT_MAX_PCT \
  ECO_RVT_MIN_PCT RCX_RULES PHYSICAL_CELLS
eco_SCRIPTS  = flow/top/setup.tcl $(ECO_TILE_LIBS)

# equivalence, with scan held off and the scan outputs left out
EQUIV_CLOCKS       = clk_core clk_reg
EQUIV_CONSTANTS    = scan_en=0
EQUIV_REMOVE_PORTS = scan_out

STAGES = floorplan pins power scan global detail cts groute route hold finish

# the top's stream holds the tile's layout, so it is the hand-off's
FINAL_GDS = build/top/handoff/$(DESIGN_NAME).gds

# the tile's views, the hand-off and the static drop
include flow/top/rules.mk
