# Read a design behind its clock trees

set corners {slow fast}
set load_db $::env(INPUT_DB)
source flow/load.tcl
source flow/clocked_constraints.tcl
if {$signoff_aim} {
  aim_at_signoff
}
set reports $::env(REPORTS_DIR)

# Set the routing layers
# M1 holds the cells' pins and rails, M8 and M9 the supply mesh. Clocks keep to the lower-resistance layers.
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
