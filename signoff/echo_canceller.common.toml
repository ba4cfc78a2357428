# Echo canceller sign-off settings that both speed grades share; each
# grade's own file gives its modes, since the functional mode's core period
# is the one difference between them

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after the first global placement"

# SRAM address pins
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*"]
reason = "the SRAMs' Liberty limits the address slew to 0.04 ns, which no cell of the kit meets at the slow corner; each used pin has its own buf_16 beside it, kept from repair and fixed beside it, and on the final routes with sign-off's maximum-RC parasitics at the slow corner the 68 driven pins read 0.063 to 0.071 ns (make sram-slew); all are held to the SDC's limit of 0.75 ns"

# Scan ports in the functional mode, at the share of the period that the
# shift mode gives them
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from hclk to clk flops, open on the low phase of hclk"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] decides whether a transfer starts"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs_sync.set_request", "u_regs_sync.read_request"]
reason = "the request toggles of the register set and tap read handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_sync.set_ack", "u_regs_sync.read_ack"]
stages = 3
reason = "the acknowledge toggles, each into a three-stage synchronizer, so that the clk half's reset of an acknowledge reaches the hclk half no earlier than clk_running falls and never reads as an acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_sync.hclk_cleared"]
reason = "the hclk half's cleared flag into a two-stage synchronizer, for which the clk half's handshakes wait after rst_n"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed"]
to = ["u_regs_sync.pending"]
reason = "the committed set stays still from the set request until its acknowledge, and clk loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs_sync.read_select"]
to = ["u_regs_sync.read_target"]
reason = "the tap or status index stays still while its read request is in flight, and clk loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs_sync.read_result"]
to = ["u_regs_sync.read_data"]
reason = "the read result stays still until the read is acknowledged, also through rst_n, which does not reset it, and hclk loads it only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1", "u_rst_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the clk domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs_sync.u_rst_n_hclk.stage1", "u_regs_sync.u_rst_n_hclk.stage2"]
modes = ["func"]
reason = "rst_n into the hclk half of the handshakes: its hclk reset synchronizer asserts at once, and its output feeds only a second synchronizer (clk_running), which clears that half at hclk edges and sets COMMIT.CLK_RESET, so that the AHB slave never sees the assertion itself"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs_sync.u_hresetn_clk.stage1", "u_regs_sync.u_hresetn_clk.stage2"]
modes = ["func"]
reason = "hresetn reaches the clk half of every handshake through a reset synchronizer"
