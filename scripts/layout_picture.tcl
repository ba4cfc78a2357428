# Picture of a placed or routed design

# Read the views and the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros, with the routing layers asked for; names of
# controls differ between releases, so a missing one is only reported
proc show {control visible} {
  if {[catch {gui::set_display_controls $control visible $visible} message]} {
    puts "layout_picture: no display control $control"
  }
}
show "Layers" false
foreach layer $::env(PICTURE_LAYERS) {
  show "Layers/$layer" true
}
show "Nets/Power" false
show "Misc/Rows" false
show "Rows" false
show "Nets/Ground" false
show "Shape Types/Obstructions" false
show "Instances/*" true
show "Misc/Instances/*" true
save_image -resolution 2.5 $::env(PICTURE_PNG)
