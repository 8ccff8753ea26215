# Scan flip-flops

# Swap flip-flops for scan flip-flops
# The scan cells have two more pins, so each flip-flop is rebuilt under its own name with its nets and region.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> base vt] || ![dict exists $scan_flops $base]} {
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr excluded
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_master [[ord::get_db] findMaster [dict get $scan_flops $base]_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  incr swapped
}
puts "Swapped $swapped flip-flops for scan flip-flops, left $excluded synchronizer flip-flops"
set kept 0
foreach region [$block getRegions] {
  incr kept [llength [$region getRegionInsts]]
}
puts "Placement regions hold $kept flip-flops after the swap"
