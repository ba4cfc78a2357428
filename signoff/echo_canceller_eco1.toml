# Echo canceller ECO 1 sign-off

include = ["signoff/echo_canceller_eco1.limits.toml", "signoff/echo_canceller.common.toml"]
name = "echo_canceller_eco1"
design = "build/eco1/design.json"

[vars]
build = "build/eco1"

# The resynthesized patched RTL, and the ECO's layout
[files]
synth = "$build/results/1_synth.v"
def = "$build/results/6_final.def"
gds = "$build/results/6_final.gds"

# SRAM views that the layout was made with
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Release 1.1's final layout, which the ECO's script starts from, as the DEF
# written with it, since the command's OpenROAD reads no database of the
# layout's newer schema
[frozen]
start = "build/echo_canceller/results/6_final.def"
keep = ["pins", "outline", "placement"]
reason = "ECO 1 adds the clipped-residual count to release 1.1's routed layout in free sites, with no start cell moved"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Margins of release 1.1 kept: setup at the slow corner, hold at the fast
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.40

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.05
