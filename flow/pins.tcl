# Pins

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {$core_x0 + $core_width / 2}]
set spine_y0 [expr {$core_y0 + $tier_height}]
set spine_y1 [expr {$core_y1 - $tier_height}]

# Place clock pin
# The core clock enters at the middle of the south edge, under the central region, so that the tree starts halfway to both tiers.
place_pin -pin_name clk -layer M5 -location [list $centre_x $die_y0] -force_to_die_boundary

# Constrain pin regions
set south_x0 [expr {$centre_x - $pin_span(south) / 2}]
set south_x1 [expr {$centre_x + $pin_span(south) / 2}]
set north_x0 [expr {$centre_x - $pin_span(north) / 2}]
set north_x1 [expr {$centre_x + $pin_span(north) / 2}]
set_io_pin_constraint -pin_names $pin_groups(south_west) -region bottom:$south_x0-[expr {$centre_x - 0.5}]
set_io_pin_constraint -pin_names $pin_groups(south_east) -region bottom:[expr {$centre_x + 0.5}]-$south_x1
set_io_pin_constraint -pin_names $pin_groups(north) -region top:$north_x0-$north_x1
set_io_pin_constraint -pin_names $pin_groups(west) -region left:$spine_y0-[expr {$spine_y0 + $macro_halo + $axi_height}]
set_io_pin_constraint -pin_names $pin_groups(east) -region right:$spine_y0-$spine_y1

# Place pins
place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers -min_distance $pin_distance
