# Echo canceller sign-off, 10 MHz channels: clk at 9.722 ns (102.857 MHz)
#
# The same layout as the block's level, signed off at the faster speed
# grade's core clock. design_bw10.json is generated from design.json with
# only the period of clk changed (make grade-design), and
# make check-grade-design fails where the two differ in anything else.

include = ["signoff/echo_canceller_bw10.limits.toml", "signoff/echo_canceller.common.toml"]
design = "design_bw10.json"

[vars]
build = "build/echo_canceller"

# Modes: the functional constraints at the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "9.722" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# The grade's bench runs differ from the block's only in the period
[[fault]]
name = "grade_run_list"
build = "python3 tests/faults/grade_run_list.py design_bw10.json"
command = "make check-grade-design"
says = "grade_design: FAIL"
needs = ["design.json", "design_bw10.json"]

# Power on the workload, with the macro clocks gated; an estimate from the
# SRAMs' typical-only view, set so that one 512x32 gate left open fails it
[[goal]]
figure = "power_mw"
max = 72.5
