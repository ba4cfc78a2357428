# History pair model for the miter

# Read the pair at its history depth with the macro stub
yosys read_slang --ignore-assertions --top history_pair -G DEPTH=$::env(PREP_DEPTH) {*}$::env(PREP_SOURCES)
yosys hierarchy -top history_pair
yosys proc
yosys chformal -remove

# Keep the slip flag, which the check reads and the control's pair_start
# does not
yosys setattr -set keep 1 w:u_sample_in.tx_slip
yosys flatten
yosys opt_clean

# List the flops and latches by the nets they drive
yosys tee -q -o $::env(PREP_REGISTERS) select -list {t:$dff} {t:$adff} {t:$aldff} {t:$dlatch} {%x:+[Q]} {t:*} %d

# Make every flop, net and macro pin a port
yosys expose -dff
yosys expose -evert
yosys rename history_pair history_pair_$::env(PREP_NAME)
yosys write_rtlil $::env(PREP_RTLIL)
yosys stat
