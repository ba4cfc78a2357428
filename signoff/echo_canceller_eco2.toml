# Echo canceller ECO 2 sign-off

include = ["signoff/echo_canceller_eco2.limits.toml", "signoff/echo_canceller.common.toml"]
name = "echo_canceller_eco2"
design = "$build/design.json"

[vars]
build = "build/eco2"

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

# Release 1.3's final layout, which the ECO's script starts from, as the DEF
# written with it, since the command's OpenROAD reads no database of the
# layout's newer schema
[frozen]
start = "build/echo_canceller/results/6_final.def"
keep = ["pins", "outline", "base_layers"]
reason = "ECO 2 is a metal-only change on release 1.3's routed layout: spare cells that the release placed are joined to the logic, and only wires and vias change"

# The mask list catches a cell moved in the ECO's GDS
[[fault]]
name = "moved_cell_in_eco_gds"
build = "make --no-print-directory move-gds-cell MOVE_GDS=build/eco2/results/6_final.gds"
command = "make --no-print-directory mask-list MASK_BASE=build/echo_canceller/results/6_final.gds MASK_CHANGED=build/eco2/results/6_final.gds"
says = "mask_list: FAIL, frozen layers changed"
needs = ["build/echo_canceller/results/6_final.gds", "build/eco2/results/6_final.gds"]

# The ECO's own targets: no cell added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Margins of release 1.3 kept: setup at the slow corner, hold at the fast
# corner in both modes
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.40

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.05
