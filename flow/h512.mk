# Short-history derivative settings
# The block's RTL with one 512-word history bank, laid out in its own 3:2
# outline with the block's rules. Only the values that differ from
# flow/settings.mk stand here.

# Synthesis
HISTORY_DEPTH = 512
# The derivative signs off at 82.29 MHz only, so it is synthesized and laid
# out at its own clock
CORE_PERIOD = 12.152

# Floorplan
# The 3:2 die whose free core holds the derivative's synthesized netlist,
# 450,621 um2 of cells with each flop counted at its scan twin, at 45%
# starting utilization beside five macros and the keep-out's share
DIE_WIDTH = 1913.55
DIE_HEIGHT = 1275.70
FREEZE_CELL_AREA = 450621
MACRO_ARRANGEMENT = rows
# Both work banks stand at the west end of the north row and spectrum 0 at
# its east end, the history at the west end of the south row and spectrum 1
# in its centre. Of the three arrangements tried at global route this one
# overflowed least (the floorplan guide, section Short-history
# derivative).
SOUTH_ROW = history0 34 spectrum1 *
NORTH_ROW = 25 work0 60 work1 * spectrum0
FREE_GAPS = north
MACRO_FACES = history0 din0*:north,addr0*:east spectrum0 din0*:south,addr0*:west \
  spectrum1 din0*:north,addr0*:west work0 din0*:south,addr0*:east work1 din0*:south,addr0*:east

# Pin map
# The pilot link and the AHB enter through the gap between work 1 and
# spectrum 0
PIN_GROUPS = rx_*,tx_*@left@history0.north@work0.south \
  res_*@right@keepout.north@spectrum0.south \
  pil_*@top@work1.east@work1.east+80 \
  hclk,hresetn,hsel,haddr*,htrans*,hwrite,hsize*,hwdata*,hready,hreadyout,hrdata*,hresp@top@work1.east+85@spectrum0.west \
  rst_n,test_mode,scan_en,scan_in*,scan_out*@bottom@spectrum1.east@keepout.west-20
CLOCK_PIN = clk@bottom@keepout.west-10

# Spare-cell field
# None of the block's overflow boxes applies to this outline
SPARE_AVOID =
# The work banks' outer read ports face pockets of 30 um at the north edge,
# where no group fits beside the macro's 25 um strip
SPARE_UNSERVED = 53
# The derivative is closed at the clock that it signs off at, so its
# paths sit at the flow's setup margin, whose detour budget gives this
# reach and pitch (make spare-field at 0.35 ns), as on the strip
SPARE_REACH = 281
SPARE_PITCH = 140

# Ties
# A new layout ties the pins behind buffered ties again, because the
# flow's timer takes tie nets as constant and repairs no slew on them
RETIE_BUFFERED_TIES = 1

# Clock tree
# No tree waits for a later one to spare hold cells. Here the band's tree
# was built up to 0.654 ns later than it could, and launch and capture
# registers in the band parted 1.0 to 1.1 ns above them at ff, against 0.45
# to 0.69 ns on the block, so the tree stage's hold repair took 324 cells
# against the block's 85; without the wait it takes 114 (release 1.9 run
# record). The strip keeps the wait: without it, its shift-mode hold at ff
# came out at +0.049 ns by the sign-off command.
CTS_TREE_WAIT = 0
