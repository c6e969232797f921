# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_NAMES = fakeregfile_64x64 fakeregfile_32x46
SLOW_CORNER = SS

# synthesis
SYNTH_VT = LVT
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
CLOCK_PERIOD = 888.8
SYNTH_KEEP_MODULES = fbd_*
TIE_HIGH = TIEHIx1_ASAP7_75t_L H
TIE_LOW = TIELOx1_ASAP7_75t_L L
INPUT_BUFFER = BUFx2_ASAP7_75t_L A Y

# floorplan
CORE_UTILIZATION = 46
ASPECT_RATIO = 2
DIE_AREA = 0 0 240.84 120.42
CORE_MARGIN = 1.08
SCAN_FLOP = SDFHx1_ASAP7_75t_L
FUNCTIONAL_FLOP = DFFHQNx1_ASAP7_75t_L
SCAN_ENABLE_PORT = scan_en
SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
MACRO_HALO = 2.16
BURST_CHANNEL = 19.44
BANK_CHANNEL = 19.44
OUTPUT_STRIP = 17.28
LANE_PATTERN = lanes\[([0-9]+)\]\.
LANE_GROUPS = 4
LANE_GROUPING = interleaved
LANE_REGION_DENSITY = 0.5
LANE_GRID_EAST_GAP = 8.64
LANE_REGION_TYPE = INCLUSIVE
MIN_ROW_LENGTH = 14
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25
PIN_LAYER_WEST = M6
PIN_LAYER_EAST = M4
PIN_LAYER_SOUTH = M5
PIN_PITCH_TRACKS = 3

# power grid
PDN_STRAP_M5_PITCH = 5.4
PDN_STRAP_M6_PITCH = 5.4
PDN_STRAP_M7_PITCH = 2.7
PDN_MACRO_M5_PITCH = 0.54
PDN_MACRO_M6_PITCH = 1.08

# routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# placement
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*
PLACE_DENSITY = 0.62
PLACE_TIMING_DRIVEN = 1
PLACE_KEEP_RESIZE_BELOW_OVERFLOW = 0
PLACE_TIMING_DRIVEN_OVERFLOWS = 30
SLVT_MAX_PCT = 32

# placement repair
PLACE_REPAIR_TNS = 100

# clock tree
CTS_WIRE_LAYER = M5
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
CTS_BUFFER_NAMES = clkbuf_*
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 30
MACRO_CLOCK_PINS = rclk wclk
MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
MIN_CLOCK_ROUTING_LAYER = M4
# setup: global route reads about 25 ps more slack than the extracted route
SETUP_MARGIN = 30
SLEW_MARGIN = 15
CAP_MARGIN = 10
HOLD_MARGIN = 10
TNS_END_PERCENT = 100

# global route
GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25
ANTENNA_MARGIN = 10

# detailed route
DRT_END_ITERATION = 64
ANTENNA_ROUNDS = 2

# route repair
ROUTE_SLEW_MARGIN = 5
ROUTE_CAP_MARGIN = 5
# setup: a full re-route after this repair can move the worst slack by about 16 ps
ROUTE_SETUP_MARGIN = 20
ROUTE_HOLD_MARGIN = 5

# final
FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# gds
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY = fakeregfile_.*

# views
VIEW_CORNERS = SS FF
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
ABSTRACT_ARGS = -bloat_occupied_layers
SUPPLY_PIN_LAYER = M7

# hooks
# settings of the hooks that wrap a stage (HOOK_STAGE in flow/flow.mk), which join the stamps of the
# hooked stages only
# hold cells that each hold repair of a hooked stage may use, and no other repair
HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# spare cells: their kinds, one of each a group, the bin in which a group stands, and the cells a bin
# needs for a group
SPARE_KINDS =
SPARE_TIE = TIELOx1_ASAP7_75t_L
SPARE_BIN_UM = 20
SPARE_MIN_CELLS = 400

# hold repair
# Every hold repair may take the kit's hold cells. The macros' hold time, derated to 55 ps, needs
# several buffers at each data pin on a macro's west edge, and buffers alone crowded those pins
# until a hold buffer could not be placed (DPL-0036 in the clock tree stage).
HOOK_CTS = flow/hold_cells.tcl
HOOK_SHIFT_HOLD = flow/hold_cells.tcl
HOOK_GLOBAL_ROUTE = flow/hold_cells.tcl
HOOK_ROUTE_REPAIR = flow/hold_cells.tcl
