# Strip derivative settings
# The block's RTL in the compact repeater's 2:1 slot along its die's south
# edge, with the PLL keep-out at the northeast corner. Only the values that
# differ from flow/settings.mk stand here.

# Synthesis
# The strip signs off at 82.29 MHz only, so it is synthesized and laid out
# at its own clock
CORE_PERIOD = 12.152

# Floorplan
DIE_WIDTH = 2322.0
DIE_HEIGHT = 1161.0
KEEPOUT_CORNER = northeast
MACRO_ARRANGEMENT = rows
SOUTH_ROW = * history0 28 history1 25 work1 25
NORTH_ROW = spectrum0 34 spectrum1 72 work0 *

# Pin map
PIN_GROUPS = rx_*,tx_*,res_*@bottom@core.west@history0.west \
  pil_*@top@spectrum0.east@spectrum1.west \
  hclk,hresetn,hsel,haddr*,htrans*,hwrite,hsize*,hwdata*,hready,hreadyout,hrdata*,hresp@top@spectrum1.east@work0.west \
  rst_n,test_mode,scan_en,scan_in*,scan_out*@right@keepout.south-150@keepout.south-20
CLOCK_PIN = clk@right@keepout.south-10

# Spare-cell field
# The boxes to avoid are the block's overflow boxes, which the strip does
# not share
SPARE_AVOID =
# The work banks' outer read ports face pockets of 25 to 31 um, where no
# group fits beside the macro's 25 um strip, and the band's groups stand
# more than the reach away from them
SPARE_UNSERVED = 64
# The strip is closed at the clock that it signs off at, so its paths sit
# at the flow's setup margin, whose detour budget gives this reach and
# pitch (make spare-field at 0.35 ns)
SPARE_REACH = 281
SPARE_PITCH = 140

# Clock tree
# The band runs 2,280 um from west to east, and one tree below a tap at its
# centre put 4.82 ns of insertion on clk at the tree stage, against the
# block's 3.88 ns. Four parts, each with its own tap, gave 4.22 ns.
CTS_BAND_PARTS = 4

# Ties
# A buffered tie of the first attempt with the SRAM clock gates ran 700 um
# between two SRAMs' unused pins and broke the slew limit at sign-off
RETIE_BUFFERED_TIES = 1
