# Echo canceller sign-off

include = "signoff/echo_canceller.limits.toml"
design = "design.json"

[files]
synth = "build/echo_canceller/results/1_synth.v"
def = "build/echo_canceller/results/6_final.def"
gds = "build/echo_canceller/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM views that the layout was made with
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/echo_canceller/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/echo_canceller/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after the first global placement"

# SRAM address pins
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*"]
reason = "the SRAMs' Liberty limits the address slew to 0.04 ns, which no cell of the kit meets at the slow corner; each used pin has its own buf_16 beside it and is held to the SDC's limit"

# Scan ports in the functional mode, at the share of the period that the
# shift mode gives them
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

# The floorplan check catches an SRAM turned from its orientation
[[fault]]
name = "turned_history_macro"
build = "tclsh tests/faults/turn_history_macro.tcl build/echo_canceller/results/3_3_detail.def"
command = "make -o build/echo_canceller/results/3_3_detail.def -o build/echo_canceller/results/1_synth.v check-floorplan"
says = "FAIL macro_orientation_history"
needs = ["build/echo_canceller/results/3_3_detail.def", "build/echo_canceller/results/1_synth.v", "build/echo_canceller/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/echo_canceller/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"]
