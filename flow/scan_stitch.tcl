# Scan chains

set load_db $::env(INPUT_DB)
source flow/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -]

# Trace a clock net back to its port through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find a port's net, making one if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find an output pin's net, making one if the pin drives nothing
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Sort scan flip-flops by clock domain
set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan flip-flop [$inst getName] is clocked from '$port', not from clk or axi_clk"
  }
  set location [$inst getLocation]
  dict lappend domains $port [list $inst [lindex $location 0] [lindex $location 1]]
}
puts "Scan flip-flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains axi_clk]] on axi_clk"

# Order a chain from the east end westwards along its lower half and back along its upper half
proc order_chain {flops} {
  set flops [lsort -integer -index 2 $flops]
  set middle [expr {[llength $flops] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$middle - 1}]]]
  set upper [lsort -integer -index 1 [lrange $flops $middle end]]
  return [concat $lower $upper]
}

# Cut the core domain into bands of equal count by height
set core_flops [lsort -integer -index 2 [dict get $domains clk]]
set core_chains [expr {$scan_chains - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [order_chain [lrange $core_flops $first $last]]
}
lappend chains [order_chain [dict get $domains axi_clk]]

# Stitch chains
set tie_nets {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-8s %8s %-40s %-40s" chain clock length first last]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    error "scan chain $chain has no flip-flops"
  }
  set net [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    lappend tie_nets $old
  }
  $scan_out connect $net
  puts $report [format "%-6d %-8s %8d %-40s %-40s" $chain [expr {$chain == $scan_axi_chain ? "axi_clk" : "clk"}] \
    [llength $flops] [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
close $report

# Remove the ties that held scan outputs low
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[string match TIELO* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}
puts "Stitched $scan_chains scan chains, listed in $::env(REPORTS_DIR)/scan_chains.txt"

# Save stitched placement
write_db $::env(RESULTS_DIR)/2_scan.odb
write_def $::env(RESULTS_DIR)/2_scan.def
