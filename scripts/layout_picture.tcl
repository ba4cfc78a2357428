# Picture of a placed or routed design

# Read the views and the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die at 2.5 um a pixel
save_image -resolution 2.5 $::env(PICTURE_PNG)
