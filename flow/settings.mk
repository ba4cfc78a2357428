# Layout settings

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SLOW = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export POWER_NET = vccd1
export GROUND_NET = vssd1
export SITE = unithd
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TIE_CELL = sky130_fd_sc_hd__conb_1
# Pins behind the buffers that setup repair puts after tie cells are tied
# again to cells of their own (1), or left (0)
export RETIE_BUFFERED_TIES = 0

# Cells that the flow never uses: probes, low-power cells, flip-flops
# without a plain scan twin, the clock gate without a test enable, and
# and2_0, whose npc layer breaks the kit's npc.2 spacing beside several cells
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__and2_0 \
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfbb* \
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* \
  sky130_fd_sc_hd__dlclkp_*

# Synthesis
export DESIGN_TOP = echo_canceller
export SDC_FILE = constraints/func.sdc
# The layout is closed at the faster speed grade's clock, 9.722 ns, and
# signed off at both grades; the functional constraints take the period
# from here
export CORE_PERIOD = 9.722

# History depth in samples: 1,024, or 512 for the short-history derivative
export HISTORY_DEPTH = 1024

# Scan flops and latches come from the flow, never from synthesis
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) sky130_fd_sc_hd__sdf* \
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* \
  sky130_fd_sc_hd__dlrb*

# Reference synthesis for IHP SG13G2
export IHP_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export IHP_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export IHP_TECH_LEF = $(IHP_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
export IHP_SC_LEF = $(IHP_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export IHP_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export IHP_LIB_SLOW = $(IHP_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export IHP_DONT_USE_CELLS = sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2

# Floorplan
# Outline of the RTL freeze, held from then on: the 3:2 die whose free core
# held the frozen netlist's 436,487 um2 of cells, each flop counted at its
# scan twin, at 45% starting utilization. A later netlist moves the
# utilization, not the outline.
export DIE_WIDTH = 2012.70
export DIE_HEIGHT = 1341.80
export FREEZE_CELL_AREA = 436487
export CORE_MARGIN = 20
export KEEPOUT_SIZE = 300
export KEEPOUT_CORNER = southeast
export KEEPOUT_CLEARANCE = 25

# Macro arrangement: the block's rows along the south and north edges with
# the work column at the east end, or the strip's two rows (SOUTH_ROW and
# NORTH_ROW, west to east, macros and channel widths in um, with one open
# gap * that takes what is left). Each macro's orientation is found from the
# faces that its pins lie on, so that the pins named here face the side
# given.
export MACRO_ARRANGEMENT = column
export MACRO_FACES = history0 din0*:north,addr0*:east history1 din0*:north,addr0*:west \
  spectrum0 din0*:south,addr0*:east spectrum1 din0*:south,addr0*:west \
  work0 din0*:south,addr0*:west work1 din0*:north,addr0*:west
export SOUTH_ROW =
export NORTH_ROW =
# Rows (south, north) whose open gap is kept free of logic
export FREE_GAPS =
export FACE_ROWS = 25
export SOUTH_CHANNEL = 28
export NORTH_CHANNEL = 31
export EAST_CHANNEL_SOUTH = 60
export EAST_CHANNEL_NORTH = 72
export WORK_CHANNEL = 60
export WORK_SOUTH_ROWS = 60
export WORK_EAST_ROWS = 14
export WORK_NORTH_ROWS = 25
export BAND_MIN = 120
export GCELL_SIZE = 6.9
export MACRO_GCELL_OVERLAP = 0.8
export HISTORY_MACROS = *u_history*u_macro
export SPECTRUM_MACROS = *u_spectrum*u_macro
export WORK_MACROS = *u_work*u_macro
export PIN_LAYER_HORIZONTAL = met3
export PIN_LAYER_VERTICAL = met2

# Pin map: ports (comma-separated), edge, and the stretch between two
# anchors, each a macro's, the core's or the keep-out's side with an offset
# in um. The pilot stretch starts one large macro's width from the core's
# west edge, as it has since the first three-lane layout. The core clock
# stands beside the PLL.
export PIN_GROUPS = rx_*,tx_*@left@history0.north@spectrum0.south \
  res_*@right@keepout.north@work1.south \
  pil_*@top@core.west+683.1@spectrum1.west \
  hclk,hresetn,hsel,haddr*,htrans*,hwrite,hsize*,hwdata*,hready,hreadyout,hrdata*,hresp@top@spectrum1.east@work0.west \
  rst_n,test_mode,scan_en,scan_in*,scan_out*@bottom@history1.east@keepout.west
export CLOCK_PIN = clk@bottom@keepout.west-10

# Power grid
export RAIL_WIDTH = 0.48
export STRIPE_WIDTH = 1.6
export STRIPE_PITCH = 27.14
export STRAP_WIDTH = 1.6
export STRAP_PITCH = 27.2

# Spare-cell field, derived in the floorplan document: the cells of one
# group (type:count), the reach from a register to a group, the lattice
# pitch, the strip kept clear round each macro, the keep-out and inside the
# core's edge, the half-size of a group, the boxes (x0 y0 x1 y1) where
# release 1.1's global route overflowed by 20 tracks or more a 100 um box,
# and the register ports whose output buffers a group must reach
export SPARE_GROUP = sdfrtp_1:2 sdfxtp_1:1 inv_2:2 nand2_2:2 a21o_2:2 and2_2:1 or2_2:1 mux2_2:1 buf_2:1 \
  nor2_1:2 a21oi_1:1 a211oi_1:1 a31oi_1:1 and2b_1:1 and3_1:1 and3b_1:1 nor2b_1:1 nor3b_1:1 nor4_1:1 \
  o21ai_1:1 o21bai_1:1 o22ai_1:1 or4_1:1 xor2_1:1
export SPARE_REACH = 320
export SPARE_PITCH = 160
export SPARE_STRIP = 25
export SPARE_SPAN = 12
export SPARE_AVOID = 400 500 500 700 700 600 800 900 1300 800 1500 900
export SPARE_PORTS = hrdata*
# Captured read data pins and register ports that may stay beyond the reach
# of every group, where no group fits beside them
export SPARE_UNSERVED = 0

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
export PLACE_DENSITY = 0.66
export PLACE_SEED = 1
export SCAN_CHAINS = 8
export LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1
export SRAM_PIN_DRIVER = sky130_fd_sc_hd__buf_16
export PORT_BUFFER = sky130_fd_sc_hd__buf_4
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Clock tree
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE = 20
export CTS_MAX_SKEW = 0.15
# Whether the tree builder may build a tree to end later than it could,
# to spare hold cells on paths into a later tree. The stage balances the
# regions to the band afterwards in any case; the block's tree is the same
# either way (release 1.9 run record).
export CTS_TREE_WAIT = 1
# Clock gate in front of every used SRAM clock pin
export CTS_MACRO_GATE = sky130_fd_sc_hd__sdlclkp_4
# Window of the SRAM clock pins at the tree stage, one-sided (floorplan
# guide, section Clock tree). A pin may end no later than CTS_MACRO_LATE
# after the mean of the registers that it is judged against, at the slow
# and at the fast corner. After routing, with the sign-off parasitics, a
# pin may be 0.055 ns late at ff on a port that writes, and the largest
# move measured on release 1.8's layouts from the tree stage's end to the
# sign-off parasitics was +0.123 ns at ss (the strip's work 1 clk1), with
# a pin's ss to ff ratio of 2.33 and 2.45, so about +0.053 ns at ff:
# 0.055 - 0.053 leaves 0.002 ns at ff, and at ss 0.055 x 2.33 - 0.123
# leaves 0.005 ns, both taken as zero. A pin earlier than CTS_MACRO_EARLY
# at ss takes delay cells; an early pin costs only the inputs' setup and
# the read's half period, and 0.30 ns is about two of the smallest delay
# steps (clkbuf_2, 0.12 to 0.16 ns at ss).
export CTS_MACRO_LATE = 0.0
export CTS_MACRO_EARLY = 0.30
# Passes of climbs, delay cells and timing before a late pin stops the stage
export CTS_MACRO_PASSES = 4
# A net on a gate's path whose driver the climbs make slower or faster by
# more than this, to its other loads, is mended: a few buffer inputs slow a
# driver by about 0.02 ns
export CTS_SHARED_SLOWDOWN = 0.03
# Parts of the central band, each with its own tap
export CTS_BAND_PARTS = 1
# Setup repair works to 0.35 ns of the flow's own slack. The sign-off
# slack came out 0.13 to 0.17 ns above the flow's on release 1.4's first
# two layouts, so a margin of 0.1 left one of them at +0.32 ns against the
# floor of +0.40 ns.
export SETUP_MARGIN = 0.35
export HOLD_MARGIN = 0.1

# Extraction of the routed design, with the kit's maximum RC rules
export EXTRACT_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export EXTRACT_RULES_MIN = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Global routing
# 30% of met1 is kept for pin access. On the strip, whose band has 806
# tracks from east to west against the block's 1,334, 45% left 2,447 tracks
# over and 30% 327 (release 1.6). On the first block layout with the SRAM
# clock gates, the lanes at the band's west end overflowed the horizontal
# layers by up to 15 tracks a 20 um square, and 30% took the block from 601
# tracks over to 186 with the detailed route clean (release 1.7).
export ROUTE_LAYER_ADJUSTMENTS = met1 0.30 met2 0.15 met3 0.1 met4 0.0
export CELL_AREA_LAYERS = met2
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30

# Repair of the routed design
export ECO_ROUNDS = 3

# Fill and GDS
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
export SC_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export LAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
