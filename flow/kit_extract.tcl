# Extraction with the kit's rules

# Read the routed design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(KIT_DEF)

# Give the cut layers the kit's via resistance
# The technology LEF has none; the platform's RC settings give it per cut in kilohms.
set tech [ord::get_db_tech]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
while {[gets $settings line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "Via resistance set on $cuts cut layers"

# Extract the one corner of the kit's rules
# OpenROAD runs this extraction, not the layout tool, because sign-off's parasitics come from it: the layout tool's own
# read nets over the macros and along the die's edges up to 20% lighter. On run rtl-17 two INVx1 repeaters over the
# data macros carried 15.76 and 12.28 fF of wire here against 14.12 and 11.52 fF, and a path that the layout tool met
# by 0.95 ps missed by 19.9 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(KIT_SPEF)
puts "Parasitics written to $::env(KIT_SPEF)"
