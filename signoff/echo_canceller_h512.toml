# Echo canceller sign-off, short-history derivative: clk at 12.152 ns
# (82.29 MHz)
#
# The block's design with one 512-word history bank, set by the design
# description's define, laid out in its own 3:2 outline.

include = ["signoff/echo_canceller_h512.limits.toml", "signoff/echo_canceller.common.toml"]
design = "design_h512.json"

[vars]
build = "build/echo_canceller_h512"

# Modes: the functional constraints at the block's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "12.152" }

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

# The floorplan check catches an SRAM turned from its orientation
[[fault]]
name = "turned_history_macro"
build = "tclsh tests/faults/turn_history_macro.tcl build/echo_canceller_h512/results/3_3_detail.def"
command = "make VARIANT=h512 -o build/echo_canceller_h512/results/3_3_detail.def -o build/echo_canceller_h512/results/1_synth.v check-floorplan"
says = "FAIL macro_orientation_history"
needs = ["build/echo_canceller_h512/results/3_3_detail.def", "build/echo_canceller_h512/results/1_synth.v", "build/echo_canceller_h512/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/echo_canceller_h512/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"]

# The technology map catches a clock gate missing from the IHP reference
[[fault]]
name = "dropped_ihp_clock_gate"
build = "tclsh tests/faults/drop_ihp_clock_gate.tcl build/echo_canceller_h512/ihp/1_synth.v"
command = "make VARIANT=h512 -o build/echo_canceller_h512/ihp/1_synth.v -o build/echo_canceller_h512/results/1_synth.v tech-map"
says = "has no IHP counterpart"
needs = ["build/echo_canceller_h512/ihp/1_synth.v", "build/echo_canceller_h512/results/1_synth.v"]

# The scan shift bench catches a chain cut in the final netlist
[[fault]]
name = "cut_scan_chain"
build = "tclsh tests/faults/cut_scan_chain.tcl build/echo_canceller_h512/results/6_final.v"
command = "make VARIANT=h512 -o build/echo_canceller_h512/results/6_final.v scan-shift"
says = "scan-shift: FAIL"
needs = ["build/echo_canceller_h512/results/6_final.v", "build/echo_canceller_h512/reports/check_floorplan.txt"]

# The four-state reset check catches a flop of the final netlist that never resets
[[fault]]
name = "untied_spectrum_reset"
build = "tclsh tests/faults/untie_spectrum_reset.tcl build/echo_canceller_h512/results/6_final.v"
command = "make VARIANT=h512 -o build/echo_canceller_h512/results/6_final.v reset-4state"
says = "reset-4state: FAIL"
needs = ["build/echo_canceller_h512/results/6_final.v"]

# The comparison with the IHP reference catches one inverted residual bit
[[fault]]
name = "inverted_ihp_residual_bit"
build = "python3 tests/faults/invert_ihp_residual_bit.py build/echo_canceller_h512/ihp/1_synth.v build/echo_canceller_h512/ihp/1_synth.v"
command = "make VARIANT=h512 -o build/echo_canceller_h512/ihp/1_synth.v -o build/echo_canceller_h512/results/6_final.v compare-ihp COMPARE_TESTS=workload"
says = "compare_residuals: FAIL"
needs = ["build/echo_canceller_h512/ihp/1_synth.v", "build/echo_canceller_h512/results/6_final.v"]

# The floorplan check holds the derivative to its own targets: with the
# block's, the outline is the block's
[[fault]]
name = "block_targets_on_h512"
build = "cp signoff/echo_canceller.targets.tcl signoff/echo_canceller_h512.targets.tcl"
command = "make VARIANT=h512 -o build/echo_canceller_h512/results/3_3_detail.def -o build/echo_canceller_h512/results/1_synth.v check-floorplan"
says = "FAIL die_outline"
needs = ["build/echo_canceller_h512/results/3_3_detail.def", "build/echo_canceller_h512/results/1_synth.v", "build/echo_canceller_h512/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/echo_canceller_h512/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"]

# Power on the workload, with the macro clocks gated; an estimate from the
# SRAMs' typical-only view, with room for a new layout's standard cells
[[goal]]
figure = "power_mw"
max = 52.8

# The macro clock check catches a macro clock gate whose enable is tied high
[[fault]]
name = "tied_macro_clock_enable"
build = "python3 tests/faults/tie_macro_clock_enable.py build/echo_canceller_h512/results/6_final.v build/echo_canceller_h512/results/6_final.v"
command = "make VARIANT=h512 -o build/echo_canceller_h512/results/6_final.v macro-clock"
says = "macro-clock: FAIL, 1 of 7 pins: u_history.u_sram0.u_macro/clk0"
needs = ["build/echo_canceller_h512/results/6_final.v"]
