# Parasitics views

source flow/common.tcl
read_kit
read_db $::env(RESULTS)/6_final.odb

# Stop where two corners would share their rules
set corners {slow typical fast}
set files [lmap corner $corners {set ::env(VIEW_RULES_[string toupper $corner])}]
if {[llength [lsort -unique $files]] != [llength $corners]} {
  error "write_parasitics: the corners $corners need a rules file each, not $files"
}

# Extract the routes once for each corner's rules
foreach corner $corners {
  set rules $::env(VIEW_RULES_[string toupper $corner])
  puts "write_parasitics: $corner corner from [file tail $rules]"
  extract_parasitics -ext_model_file $rules
  write_spef $::env(VIEWS)/$::env(DESIGN_TOP)_$corner.spef
}
