# Layout picture

set platform $env(FLOW_HOME)/platforms/asap7/lef

# Read the views and the layout
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
  read_lef $platform/$lef
}
read_def $env(LAYOUT_DEF)

# Leave out the supply mesh
# The M8 and M9 straps, 2 um wide every 10 um for each rail, cover the whole block and would hide the rest.
set hidden {}
foreach layer {V7 M8 V8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}

# Write the picture
puts "picture: writing $env(LAYOUT_PICTURE)"
save_image -width 1400 {*}$hidden $env(LAYOUT_PICTURE)
