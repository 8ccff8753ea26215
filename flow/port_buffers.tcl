# Port buffers
# Every signal port meets the logic through a buffer or an inverter of its own, so that the load that the chip sees
# at an input and the drive at an output are those of that cell. Repair may rebuild a cone of logic across an input's
# buffer (run eco-3 left req_valid driving an AO21 and an OA21), so each repairing stage puts back any that went.

proc port_buffer_cell {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

# Insert a buffer behind each input and ahead of each output that meets the logic directly
proc restore_port_buffers {buffer_cell clock_ports} {
  set block [ord::get_db_block]
  set restored {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    if {[lsearch -exact $clock_ports $name] >= 0} {
      continue
    }
    set iterms [$net getITerms]
    # Inputs that the logic does not read have nothing to buffer
    if {[llength $iterms] == 0} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1 && [port_buffer_cell [[lindex $iterms 0] getInst]]} {
        continue
      }
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set drivers {}
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        }
      }
      if {[llength $drivers] == 1 && [llength $iterms] == 1 && [port_buffer_cell [[lindex $drivers 0] getInst]]} {
        continue
      }
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] -load_pins [get_ports $name]
    } else {
      continue
    }
    lappend restored $name
  }
  set listed [expr {[llength $restored] ? ": [join [lrange $restored 0 9] {, }]" : ""}]
  puts "Port buffers: [llength $restored] put back$listed"
  return $restored
}
