# Cells on a memory pin's net that the legalizer put behind the macro, brought back in front of the pin
# All signal pins of the kit's memories are on one edge, with a 40 um placement keep-out in front of it. Where
# the rows in front were full, the legalizer took a repair buffer, a hold buffer or an antenna diode of a memory
# pin to the nearest free row behind the macro, and the net then crossed the macro (runs a8 and s3: slew and
# capacitance misses on u_chan1's pins; run e2: a router marker on Metal4 over u_chan0). Such a cell, within
# 30 um behind the macro and within its width, goes to the first rows in front of the keep-out, and the
# legalizer takes it from there. Returns the cells moved.
#
# Only buffers, inverters, delay cells and antenna diodes move, and none on a clock net. Run s4 also moved
# registers and the memories' clock delay buffers, and where the rows in front were full the legalizer took
# them far off: setup on the global-route estimate went from -1.375 to -3.02 ns after the move.

proc macro_front_movable {inst} {
  if {![regexp {^sg13g2_(buf|inv|dlygate|antennanp)} [[$inst getMaster] getName]]} { return 0 }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc macro_front_cells {halo_um} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $halo_um]
  set behind [ord::microns_to_dbu 30.0]
  set row [ord::microns_to_dbu 3.78]
  set moved {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set outline [$macro getBBox]
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set pin_box [$pin getBBox]
      set pins_below [expr {[$pin_box yMin] + [$pin_box yMax] < [$outline yMin] + [$outline yMax]}]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
        if {$inst in $moved || ![macro_front_movable $inst]} continue
        set box [$inst getBBox]
        set x_center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x_center < [$outline xMin] || $x_center > [$outline xMax]} continue
        if {$pins_below && [$box yMin] >= [$outline yMax] && [$box yMin] < [$outline yMax] + $behind} {
          $inst setLocation [$box xMin] [expr {[$outline yMin] - $halo - 2 * $row}]
        } elseif {!$pins_below && [$box yMax] <= [$outline yMin] && [$box yMax] > [$outline yMin] - $behind} {
          $inst setLocation [$box xMin] [expr {[$outline yMax] + $halo + $row}]
        } else {
          continue
        }
        puts "macro front: [$inst getName] on [[$pin getMTerm] getName] of [$macro getName] brought in front of the pin"
        lappend moved $inst
      }
    }
  }
  return $moved
}

# Movable cells on memory pin nets still behind their macro: the count, for the stage's report
proc macro_front_behind {} {
  set block [ord::get_db_block]
  set behind [ord::microns_to_dbu 30.0]
  set count 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set outline [$macro getBBox]
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set pin_box [$pin getBBox]
      set pins_below [expr {[$pin_box yMin] + [$pin_box yMax] < [$outline yMin] + [$outline yMax]}]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock] || ![macro_front_movable $inst]} continue
        set box [$inst getBBox]
        set x_center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x_center < [$outline xMin] || $x_center > [$outline xMax]} continue
        if {($pins_below && [$box yMin] >= [$outline yMax] && [$box yMin] < [$outline yMax] + $behind)
            || (!$pins_below && [$box yMax] <= [$outline yMin] && [$box yMax] > [$outline yMin] - $behind)} {
          puts "macro front: [$inst getName] on [[$pin getMTerm] getName] of [$macro getName] still behind the macro"
          incr count
        }
      }
    }
  }
  return $count
}
