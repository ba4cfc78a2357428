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
SOUTH_ROW = history0 * history1 60 work1 25
NORTH_ROW = spectrum0 34 spectrum1 72 work0 *

# Pin map
PIN_GROUPS = rx_*,tx_*,res_*@bottom@history0.east@history1.west \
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
