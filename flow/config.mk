export PLATFORM = sky130hd
export DESIGN_NAME = tou
export DESIGN_NICKNAME = tou

FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_THREADS ?= 6
export FLOW_BUILD FLOW_THREADS

# views
LIBERTY_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS = build/flow/views
SRAM_LEFS = $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef \
            $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
SRAM_LIBS = $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
            $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(LIBERTY_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(LIBERTY_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export CORNERS = slow fast

# approved cells
CELL_LISTS = build/flow/cells
export DONT_USE_CELLS = $(if $(wildcard $(CELL_LISTS)/dont_use.txt),$(shell cat $(CELL_LISTS)/dont_use.txt))
export APPROVED_CELLS = $(CELL_LISTS)/approved.txt
export DONT_USE_TCL = $(CELL_LISTS)/dont_use.tcl

# synthesis
export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = constraints/tou_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 12500

# ABC_AREA = 0 selects ORFS's other ABC script, which maps to fewer and larger cells: 45,383
# against 51,977 with ABC_AREA = 1, and 13% less wire at global route for the same slack. Leaving
# out Yosys's own ABC pass and the adder map keeps carry chains for ABC to restructure.
# FSM extraction is left out: it ran for minutes without end on the full design, and the
# state registers keep their RTL names and encodings.
export ABC_AREA = 0
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =

# floorplan
export DIE_AREA = 0 0 2551.84 1600.32
export CORE_AREA = 10.12 10.88 2541.5 1588.48
export UPSTREAM_BAND = 130
export DOWNSTREAM_BAND = 130
export MACRO_CHANNEL = 60
export MACRO_HALO = 10
export MACRO_ROWS = split
export MACRO_EDGE_CHANNEL = 40
# global route gcell (15 met2 pitches, as the router's congestion report shows) and the wanted
# position of the upper macro row's top edge inside its gcell
export GCELL_SIZE = 6.9
export MACRO_TOP_GCELL_OFFSET = 0.8
export STREAM_CHANNEL_MIN = 380
export STREAM_WIDTH = 264
export STREAM_STAGE_WIDTH = 60
# span in um over which the resize stage spreads the repeaters of the stream nets from stage 1 to
# stage 2 (flow/resize.tcl)
export STREAM_REPEATER_SPREAD = 250
# the west part of the stream channel, under ROB lane 1 and over lane 3, takes core logic: the
# blockage starts 415 um east of the stage-2 strip (x 1,995.42 um, at lane 1's east edge plus its
# halo), which relieves the core's west half, where met3 guides reached 86 to 109% of the tracks
export STREAM_CHANNEL_OPEN ?= 415

# pins
export PIN_LAYER_NORTH_SOUTH = met2
export PIN_LAYER_EAST_WEST = met3

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# taps
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14

# scan
export SCAN_CORE_CHAINS = 6
export SCAN_STREAM_CHAIN = 6
export SCAN_REGISTER_CHAIN = 7

# placement
export MAX_FANOUT = 40
# target density 0.45: the dense band of tracker logic in the west half of the core (x 400 to
# 1,000 um, y 600 to 1,000 um) holds 39% cell area at the clock tree against 43.5% at 0.50, and
# its detailed route stood at 5,856 violations after iteration 5 against 10,807 at 0.50, with
# setup +0.035 ns after the global route stage against -0.558 ns from the same scan database
# (build folders flowD45 and flow, runs/closure.rst); 0.40 left -2.974 ns after that stage
export PLACE_DENSITY = 0.45
export PLACE_PAD = 1
export PLACE_ROUTABILITY = 0
# placement blockage strips over a region: x0 y0 x1 y1 pitch width in um, or empty (flow/global_place.tcl)
export PLACE_BAND_STRIPS ?=
export PLACE_TIMING_OVERFLOW = 30
export PLACE_SETUP_MARGIN = 0.1

# timing report
export REPORT_CORNER = slow

# stream_clk's tree: 1 moves the stage-2 leaves under the west branch to the east branch, and a
# delay cell can go ahead of each leaf of stage-3 flops (empty: none; flow/cts.tcl). On the
# placement of build folder flowV, at the slow corner on placement parasitics, the mean arrivals
# of stage 1, stage 2 and stage 3 read 3.670, 3.589 and 3.545 ns as the tree builder leaves them;
# with the move 3.319, 3.603 and 3.544 ns, stage 2 within 3.506 to 3.670 ns (build folder
# exp/cts_s2b); a clkdlybuf4s15_2 ahead of the stage-3 leaves adds 0.35 ns to stage 3. Routed and
# extracted, stage 1 came 0.76 ns after stage 3 (build folder flowT), with the west branch then
# also serving part of stage 2 over 1.5 mm of wire; the flow moves the leaves and adds no delay
export STREAM_STAGE2_EAST ?= 1
export STREAM_CLOCK_DELAY_CELL ?=

# global routing
# met1 and met2 keep 30% for the detailed router's pin access; met3 and met4, which carry the
# stream bus across the core, keep no reserve
export ROUTING_ADJUSTMENT = met1 0.3 met2 0.3 met3 0 met4 0

# detailed routing to the router's own end, at a thread count of its own, since the router repeats
# a run exactly only at the same count; what it leaves over the antenna ratio stays a listed miss
DETAIL_ROUTE_THREADS ?= 14
# a number of iterations after which the router stops and the stage writes what it has, with its
# violations counted (0: the router's own end)
export DETAIL_ROUTE_END_ITERATION ?= 0

# repair at global route: rounds of repair, each in a session of its own and followed by a new
# global route, a setup margin for what extraction of the detailed routes takes away, slew and
# capacitance margins, and a wire length above which nets are buffered
export GRT_REPAIR_ROUNDS ?= 2
export GRT_SETUP_MARGIN = 0.3
export GRT_SLEW_MARGIN = 20
export GRT_CAP_MARGIN = 20
export GRT_MAX_WIRE_LENGTH = 500
# 1: the stream nets from the stage-1 repeaters to stage 2 are kept from repair (flow/global_route_setup.tcl).
# From one clock-tree database (build folder flowV), the stage's round 1 inserted 3,587 buffers
# with it against 4,670 without, and the stage ended at setup -0.124 ns against -0.311 ns on
# global-route parasitics (build folders flowW and flowV); the dense band's guides were the same
export GRT_STREAM_KEEP ?= 1
export GRT_CRITICAL_NETS ?= 0
# resistance-aware global routing: on the clock tree database of the RTL of commit 147fdff, before
# any repair, setup on global-route parasitics read -0.959 ns (TNS -43.0 ns) with it and -3.735 ns
# (TNS -174.5 ns) without, for 0.6% less wire and no overflow either way (runs/closure.rst)
export GRT_RESISTANCE_AWARE ?= 1
# antenna repair after the rounds, on their routes, in a session of its own: iterations (0: none)
# and the margin on the antenna ratio. Repair on routes whose long nets were not yet buffered cost
# 8 to 11 ns of setup on this RTL at density 0.50 (build folders exp/q0 and exp/q1), and on the
# earlier RTL five iterations at 30% left the detailed route at 8 violations (runs/closure.rst)
export GRT_ANTENNA_ITERATIONS ?= 0
export GRT_ANTENNA_MARGIN = 30
