# Read libraries and design

source flow/settings.tcl
source flow/port_buffers.tcl
set_thread_count $thread_count

# Read views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# From the clock tree on, the slow corner times setup and the fast corner hold. The SRAMs have one view for both.
if {[info exists corners]} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Read design
if {[info exists load_netlist]} {
  read_verilog $load_netlist
  link_design $design_top
} else {
  read_db $load_db
}
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FILE)
source $::env(LAYOUT_HOOKS)
# Work harder in placement and repair
# At the tool's normal effort, placement from the freeze's layout left TNS -4.2 ns after the clock trees (run
# rtl-30), and the repairs did not win it back; at high effort it left -0.10 ns there (run rtl-31).
raise_layout_effort
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops drop analysis; give them the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
