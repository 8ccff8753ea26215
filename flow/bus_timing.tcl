# Bus stage timing

source flow/load_clocked.tcl
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# Sort the bus registers by name
# Columns 0 to 7 and check column 0 stand in the west half, check column 1 and columns 8 to 15 in the east.
foreach name {read_west read_east write_west write_east write_source aligner allocator_row counters response victim decoded} {
  set group($name) {}
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^u_data_store\.(data|check)_column\[([0-9]+)\]\.(row|write)_inverted} $name -> kind column row]} {
    set half [expr {($kind eq "data" && $column < 8) || ($kind eq "check" && $column == 0) ? "west" : "east"}]
    lappend group([expr {$row eq "row" ? "read" : "write"}]_$half) $cell
  } elseif {[string match {u_segment_allocator.a1_row_inverted*} $name]} {
    lappend group(write_source) $cell
  } elseif {[string match {u_segment_allocator.al_row_inverted*} $name]} {
    lappend group(allocator_row) $cell
  } elseif {[string match {u_row_aligner.out_segments*} $name]} {
    lappend group(aligner) $cell
  } elseif {[regexp {^u_event_counters\.[a-z_]+(\[|\$)} $name]} {
    lappend group(counters) $cell
  } elseif {[regexp {^u_response_stage\.(station|skid|rsp)_} $name]} {
    lappend group(response) $cell
  } elseif {[regexp {^u_victim_stage\.(station|skid|vic)_} $name]} {
    lappend group(victim) $cell
  } elseif {[string match {u_decompressor.out_line_inverted*} $name]} {
    lappend group(decoded) $cell
  }
}
foreach name [lsort [array names group]] {
  if {[llength $group($name)] == 0} {
    error "no registers found for bus group $name"
  }
  puts "Bus group $name: [llength $group($name)] registers"
}
set address_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input && name =~ addr_in*"]
set write_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input && name =~ wd_in*"]
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *data_store*column*] -filter "name == ENA"]

# Time each bus stage
set summary [open $::env(REPORTS_DIR)/bus_timing.txt w]
set paths_file $::env(REPORTS_DIR)/bus_timing_paths.txt
close [open $paths_file w]
puts $summary [format "%-36s %8s %10s %10s  %s" stage endpoints slack_ps arrival_ps path]
proc report_stage {label from to} {
  global summary paths_file
  set ends [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no timed path for bus stage $label"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set finish [get_full_name [get_property $worst endpoint]]
  puts $summary [format "%-36s %8d %10.1f %10.1f  %s -> %s" $label [llength $ends] \
    [get_property $worst slack] [get_property $worst arrival] $start $finish]
  report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
    -path_delay max -corner slow -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $paths_file
  puts "Bus stage $label: worst slack [format %.1f [get_property $worst slack]] ps over [llength $ends] endpoints"
}
report_stage "set index to the SRAMs" [all_registers] $address_pins
report_stage "column loads and selects" [all_registers] $enable_pins
report_stage "read row west to the aligner" $group(read_west) $group(aligner)
report_stage "read row east to the aligner" $group(read_east) $group(aligner)
report_stage "read row west to the allocator" $group(read_west) $group(allocator_row)
report_stage "read row east to the allocator" $group(read_east) $group(allocator_row)
report_stage "finished row west" $group(write_source) $group(write_west)
report_stage "finished row east" $group(write_source) $group(write_east)
report_stage "write registers west to the SRAMs" $group(write_west) $write_pins
report_stage "write registers east to the SRAMs" $group(write_east) $write_pins
report_stage "events to the counters" [all_registers] $group(counters)
report_stage "line to the response registers" $group(decoded) $group(response)
report_stage "victim line" $group(decoded) $group(victim)
close $summary
