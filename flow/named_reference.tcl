# Constraints that name the port budgets' reference registers

# Copy the functional constraints with each reference named
# The constraints count the port budgets from the register whose clock stands nearest the mean arrival, which the
# sign-off procedures (at_mean_arrival) find on the extracted trees of the corners that the session holds. The copy
# names the register that this session finds, so that it needs neither those procedures nor the layout's
# parasitics. The caller has read the constraints with the clock trees built; lines are those of the file, whose
# first line, its title, the header replaces. Returns the named registers as a list of clock and pin.
proc write_named_constraints {lines path header} {
  set out [open $path w]
  foreach comment $header {
    puts $out "# $comment"
  }
  set replaced 0
  set named {}
  foreach line [lrange $lines 1 end] {
    if {[regexp {^source .*/sdc\.tcl$} $line]} {
      puts $out "# The clock trees are built, and each clock's budgets count from the register named below."
      puts $out "set_propagated_clock \[all_clocks\]"
      incr replaced
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
      set words [at_mean_arrival $clock]
      if {[llength $words] != 4} {
        error "at_mean_arrival gives no reference register for $clock"
      }
      set pin [get_full_name [lindex $words 3]]
      puts $out "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      lappend named $clock $pin
      incr replaced
    } else {
      puts $out $line
    }
  }
  close $out
  if {$replaced != 3} {
    error "expected the sign-off procedures and two references in the constraints, replaced $replaced lines"
  }
  return $named
}
