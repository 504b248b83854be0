# Cashew-RX flow settings

export DESIGN_NAME     = cashew_rx
export DESIGN_NICKNAME = cashew_rx
export PLATFORM        = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS        = RM_IHPSG13_2P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_256x64_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist

# Sources
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/flow.sdc
export LANE_COUNT        ?= 8
export VERILOG_TOP_PARAMS = LANE_COUNT $(LANE_COUNT)

# Pads and memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                              $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                              $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast

# The platform bars the clock gate that rx_clock_gate instantiates, and its own list is appended after this
# file is read. Override the whole list so the gate stays usable and ABC never maps logic onto pads.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# Synthesis
export SYNTH_HIERARCHICAL    = 1
export SYNTH_HIER_SEPARATOR  = /
export ABC_AREA              = 1
export REMOVE_ABC_BUFFERS    = 1
export DONT_BUFFER_PORTS     = 1

# The flow constraints name no period of their own, so give ABC the core clock's
export ABC_CLOCK_PERIOD_IN_PS = 8474

# Floorplan
# Core outline at RTL freeze: 52% starting utilization at 1.2:1, on the site and row grid
export CORE_WIDTH        = 2095.68
export CORE_HEIGHT       = 2517.48
export IO_PAD_WIDTH      = 80
export IO_PAD_DEPTH      = 180
export IO_CORNER_SIZE    = 180
export IO_OFFSET         = 140
export IO_BONDPAD_SIZE   = 70
export IO_SUPPLY_GAP     = 10
export CORE_PAD_GAP      = 120

# Macros
export CAPTURE_WIDTH         = 110
export MACRO_CHANNEL_HIST    = 130
export MACRO_GAP_HIST        = 20
export MACRO_CHANNEL_FFT     = 130
export MACRO_CHANNEL_VITERBI = 110
export MACRO_HALO            = 10
export MACRO_CHANNEL_MOUTH   = 30

# Power grid
export PDN_RING_WIDTH        = 25
export PDN_TM1_WIDTH         = 4
export PDN_TM2_WIDTH         = 16
export PDN_STRAP_PITCH       = 75.6
export PDN_MACRO_STRAP_WIDTH = 2
export PDN_MACRO_STRAP_PITCH = 20

# Spare cells, staggered rows of groups that put one group within SPARE_REACH um of every placeable site
export SPARE_PITCH_X = 260
export SPARE_PITCH_Y = 225
export SPARE_REACH   = 150

# Placement
export PLACE_DENSITY      = 0.50
export WRAPPER_NET_PINS   = 16
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export NUM_CORES         ?= 8

# Clock tree. The H-tree splits in two at every level, so a buffer every 300 um leaves at most three splits,
# and eight loads, between buffers on the lower levels. Leaf clusters are bounded by size and diameter alone.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE     = 300
export CTS_BUF_LIST     = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Clock nets route on the two upper signal layers, which have a third of the resistance of Metal2 and Metal3
export CLOCK_MIN_ROUTING_LAYER = Metal4
export CLOCK_MAX_ROUTING_LAYER = Metal5

# Timing repair after the tree
export TNS_END_PERCENT     = 100
export SETUP_REPAIR_PASSES = 5
export HOLD_SLACK_MARGIN   = 0.05

# Slew repair aims this many percent under each pin's limit, the SDC's 0.75 ns or a macro pin's own. On
# eco2.odb, slews extracted at the slow corner read 4 to 10% above the global-route and placement
# estimates for half the pins over 0.6 ns and up to 25% for nine in ten.
export SLEW_MARGIN = 20

# Routing. The placer reads ROUTING_LAYER_ADJUSTMENTS, global routing its own set.
export GLOBAL_ROUTE_ADJUSTMENTS     = Metal2 0.45 Metal3 0.3 Metal4 0.15 Metal5 0.15
export DIODE_CELL                   = sg13g2_antennanp
export FILL_CELLS                   = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export DETAILED_ROUTE_END_ITERATION = 64

# Timing ECO on the routed database. Parasitics come from the kit's OpenRCX rules with the technology LEF's
# cut resistances, and the capacitance is scaled by corner: maximum RC at the slow corner, minimum at the
# fast one, about 12% from nominal. The hand-off views use the same rules, nominal at the typical corner.
export ECO_HOLD_MARGIN = 0.05
export ECO_RCX_RULES   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export ECO_C_SCALE_slow = 1.12
export ECO_C_SCALE_typ  = 1.0
export ECO_C_SCALE_fast = 0.88
# Estimate of the changed nets in the repair sessions: global routes in the first round, placement in the
# later ones (see flow/eco_edit.tcl)
export ECO_ESTIMATE_eco  = global_routing
export ECO_ESTIMATE_eco2 = placement
export ECO_ESTIMATE_eco3 = placement
# The last round (the Makefile defines the rounds eco, eco2, eco3), which the port bypass stage reads
export ECO_LAST = eco3
# Port-to-port paths moved ahead of the hold delay cells of an input trunk, after the last round
# (flow/port_bypass.tcl), through a buffer of this cell
export BYPASS_BUFFER = sg13g2_buf_8
# Hold delay cells taken off input-to-register paths that miss their mission bound, after the port bypass
# stage (flow/input_trim.tcl): a path is mended to this setup slack (ns), and a cell goes only if every
# path through it keeps this hold slack (ns) in every mode at every corner; the clock sink stage reads its
# database
export TRIM_SETUP_MARGIN = 0.05
export TRIM_HOLD_MARGIN  = 0.10
# Clock sink ECO after the last round (flow/clock_sinks.tcl): a register clock pin farther than this from
# its leaf buffer (um, Manhattan) moves to a nearer leaf, or gets a buffer halfway along its wire
export CLOCK_SINK_MAX_DISTANCE = 400
export CLOCK_SINK_BUFFER = sg13g2_buf_8
# Macro inputs that still break the antenna rules after the clock sink stage get a buffer of this cell
# beside them (flow/antenna_buffers.tcl)
export ANTENNA_BUFFER = sg13g2_buf_2
# Macro outputs over their capacitance limit after the antenna buffer stage get a buffer of this cell
# beside them (flow/macro_loads.tcl)
export MACRO_LOAD_BUFFER = sg13g2_buf_4
# The database that the final stage reads
export FINAL_INPUT = macro_loads
export ROUTE_CORES                 ?= 12
