# Echo canceller limits, short-history derivative
#
# The block's targets with one 512x32 history SRAM (512 samples) in its own
# 3:2 outline, with the core clock at 82.29 MHz only.

kind = "block"
kit = "sky130hd"

# Planned size about 38,000 cells as placed; the bar is twice that
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"

# Macro power for the static drop, per instance
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.5

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.152
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 20 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Sample ports
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 4.9]

# Pilot link from the demodulator
[[timing.port]]
name = ["pil_*"]
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

# AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp", "hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
modes = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Sustained rate and latencies from the workload run
[[goal]]
figure = "bench_residual_interval_clocks"
max = 9

[[goal]]
figure = "bench_residual_latency_clocks"
max = 4

[[goal]]
figure = "bench_tap_latency_symbols"
max = 2

# All five SRAM macros placed
[[goal]]
figure = "macro_area_um2"
min = 1235000

# Outline: the 3:2 die that the 45% starting utilization gives, about
# 1,900 x 1,267 um, with room for the macro arrangement
[[goal]]
figure = "die_area_um2"
max = 2500000
