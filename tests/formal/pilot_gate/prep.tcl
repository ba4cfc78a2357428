# Pilot path model for the miter

# Read the pilot path with the macro stub
yosys read_slang --ignore-assertions --top pilot_path {*}$::env(PREP_SOURCES)
yosys hierarchy -top pilot_path
yosys proc
yosys chformal -remove
yosys flatten
yosys opt_clean

# List the flops and latches by the nets they drive
yosys tee -q -o $::env(PREP_REGISTERS) select -list {t:$dff} {t:$aldff} {t:$dlatch} {%x:+[Q]} {t:*} %d

# Make every flop and macro pin a port
yosys expose -dff
yosys expose -evert
yosys rename pilot_path pilot_path_$::env(PREP_NAME)
yosys write_rtlil $::env(PREP_RTLIL)
yosys stat
