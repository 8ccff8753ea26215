# Share of SLVT among the logic cells

# Returns the SLVT cells and all logic cells, taps, decaps and fillers left out.
proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
