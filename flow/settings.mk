# kit views
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export IO_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef
export BONDPAD_LEF = $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export MACRO_LEFS = $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
export SLOW_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# design
export DESIGN_NAME = mazzano
export NETLIST ?= build/synth/mazzano.v
export SDC_FILE ?= constraints/func.sdc
export FLOW_DIR = flow
export RESULTS_DIR ?= build/flow
export FLOW_THREADS = 6

# floorplan
export CORE_UTILIZATION = 53
export CORE_UTILIZATION_TOLERANCE = 2
export CORE_SIDE = auto
# three 1024x64 SRAMs in a row, their gaps and an east corridor
export CORE_SIDE_MIN = 2600
export SITE_GRID = 30.24
export CORE_TO_PAD = 60
export IO_LENGTH = 180
export IO_BONDPAD_NAME = bondpad_70x70
export IO_BONDPAD_SIZE = 70
export IO_SEALRING_OFFSET = 70
export IO_CORNER = sg13g2_Corner
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
export IO_PAD_SPACING = 10
export PLACE_SITE = CoreSite
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros
export RING_MASTER = RM_IHPSG13_1P_1024x64_c2_bm_bist
export BANK_MASTER = RM_IHPSG13_2P_1024x32_c2_bm_bist
export MACRO_COUNT = 12
export MACRO_HALO = 20
# the north-south buses run through 80 um gaps between aligned columns,
# because 40 um gaps overflowed at every capacity cut that was tried
export MACRO_GAP = 80
export MACRO_WEST_MARGIN = 40
# empty: no density limit in the west margin (route 22 tried 50)
export MACRO_WEST_DENSITY ?=
# density limit in the gaps between the columns, in percent. Routes 27 and
# 28 held them to 50: no overflow after the capacity cut with the smaller rail
# vias, but MBIST moved to a region of its own and the clock tree became
# 0.7 ns later with 2.1 ns of skew, so it is off (empty)
export MACRO_GAP_DENSITY ?=
export ROW_PAIR_GAP = 40
export CHANNEL_MARGIN = 80
export CHANNEL_DENSITY = 0.6
export NORTH_CHANNEL_CELLS = u_core.u_eng*
export SOUTH_CHANNEL_CELLS = u_core.u_chan* u_core.u_evq* u_core.u_res_tx*

# power grid
export CORE_RING_WIDTH = 10
export CORE_RING_SPACING = 3
export CORE_RING_OFFSET = 6
export STRAP_WIDTH = 8
export STRAP_PITCH = 50
export RAIL_VIA_COLUMNS = 4
export MACRO_STRIPE_WIDTH = 2
export MACRO_STRIPE_PITCH = 80

# scan
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = u_core.u_tap*
export SCAN_IN_PADS = u_pad_smp_i_%d
export SCAN_OUT_PADS = u_pad_res_data_%d
export SCAN_OUT_SELECT = u_pad_scan_en
export SCAN_OUT_MUX = sg13g2_mux2_2
export SYNC_FIRST_STAGE = *.meta*
export SCAN_HEAD_CLOCK = u_core.u_clk_rst.u_smp_gate*
export SCAN_COLUMN = 120

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_SEED = 1

# SPI fence below the SPI pads, made before the first placement
export SPI_PADS = u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
export SPI_CELLS = u_core.u_spi.* u_core.u_clk_rst.u_spi_mux.* u_core.u_clk_rst.u_rst_spi_*
export SPI_FENCE_DEPTH = 60

export TIMING_DERATE = 0.05
export SETUP_UNCERTAINTY = 0.3
export REPORT_PATHS = 20

# corners for clock tree and repair
export FAST_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib

# clock tree
# The spine's buffers stand about CLOCK_SPINE_STEP apart on the way from the
# pad to the core centre and through the H-tree to its taps, one in each of
# CLOCK_SPINE_TAPS regions of the core, about 670 um square.
export CLOCK_ROOT_PAD = u_pad_clk
export CLOCK_SPINE_TAPS = 16
export CLOCK_SPINE_STEP = 400
export CLOCK_SPINE_BUFFER = sg13g2_buf_16
export CLOCK_GATE_CELL = sg13g2_slgcp*
# the core gate stands at the root of the spine, so that the spine stops at
# idle, and the free-running loads get a second spine of smaller buffers
# (route 19: idle power 20.3% against 28.3% with the gate's copies below the
# taps). Empty puts the core gate's copies below the taps again.
export CLOCK_ROOT_GATE ?= u_core.u_clk_rst.u_core_gate.u_icg
# sg13g2_buf_4 on the free-running spine draws 0.12 mW less at idle than
# sg13g2_buf_8, with setup still met (route 21: 19.1% against route 19's 20.3%)
export CLOCK_FREE_SPINE_BUFFER = sg13g2_buf_4
# buffers between the core gate and its spine, to carry the delay that
# balances the gated spine against the free one below the gate, where it stops
# at idle. Route 23 took 8 (idle power 18.4% against 19.1%); with 0 the tree
# builder puts 10 buffers above the gate instead (sign-off 8).
export CLOCK_ROOT_GATE_DELAY ?= 8
export CLOCK_ROOT_GATE_DELAY_BUFFER = sg13g2_buf_4
# regions with fewer free-running sinks than this get no branch of the
# free-running spine and are served from the nearest region's tap; 0 gives
# every region with a load its own branch (sign-off 8). Route 24 tried 8: the
# taps' trees grew to reach the far sinks, and idle power rose to 27%.
export CLOCK_FREE_MIN_LOADS ?= 0
# Taps are balanced to the median tap by the register mean at the tree stage:
# an early tap gets a chain of CLOCK_BALANCE_BUFFER, one a step, and a late
# one loses the tree builder's padding chains below it (route 29: skew 0.62
# against 1.56 ns at the slow corner after routing). latest pads every tap to the latest
# (route 16); empty leaves the taps as the tree builder built them.
export CLOCK_BALANCE_BUFFER ?= sg13g2_buf_1
export CLOCK_BALANCE_STEP = 0.1
export CLOCK_BALANCE_TARGET ?= median
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_MAX_SKEW = 0.15
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_BUFFER = sg13g2_buf_4
export SRAM_CLOCK_DRIVER = sg13g2_buf_8
# the driver, the wire to the SRAM and its buffer, slow corner
export SRAM_CLOCK_PATH_DELAY = 0.45
# a gate copy's delay into one SRAM clock pin and its buffer, slow corner
export SRAM_GATE_DELAY = 0.35
export SCAN_DATA_BUFFER = sg13g2_buf_1
# registers of the irq and spi_miso pads, clocked ahead of the leaves
export EARLY_CLOCK_REGISTERS = u_core.u_regs.irq?_DFF* u_core.u_spi.shift_out*15*_DFF*
export EARLY_CLOCK_ADVANCE = 2.6
export EARLY_CLOCK_BUFFER = sg13g2_buf_8
export SETUP_SLACK_MARGIN = 0.3
export REPAIR_MAX_SLEW = 1.0
export HOLD_SLACK_MARGIN = 0.1

# global route
export GRT_LAYER_ADJUSTMENTS = Metal2 0.15 Metal3 0.15 Metal4 0.15 Metal5 0.15
export GRT_CONGESTION_ITERATIONS = 50
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30

# detailed route
# Decoupling cells are placed before detailed routing. A layout with every
# gap filled with them passed the kit's Metal1 rules, M1.b included. The
# workload switches about 64 pF a cycle (9.15 mW at 1.2 V and 100 MHz), and
# ten times that is placed. Each cell's capacitance is estimated from its
# gate area (2.84 and 1.42 um2) at about 13 fF/um2. Filling every gap with
# them instead would leak about 0.14 mW at the typical corner, a tenth of
# the idle power budget.
export DECAP_NET = VDD
export DECAP_TARGET_CAP = 600
export DECAP_CELLS = sg13g2_decap_8 0.037 sg13g2_decap_4 0.018
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DRT_END_ITERATION = 64
export DRT_TIME_LIMIT = 5400
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
# repair on the routed layout
export ROUTE_SETUP_MARGIN = 0.2
export STATIC_TEST_PADS = u_pad_test_mode u_pad_scan_en
export ROUTE_SLEW_MARGIN = 20
export ROUTE_CAP_MARGIN = 20

# GDS
export STREAM_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds
export KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# hand-off views
export TYP_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib

# modes repaired beside the functional one
export SCAN_SDC_FILE = constraints/scan.sdc
