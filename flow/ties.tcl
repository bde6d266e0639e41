# Shared tie cells at the macros' pin edges, after macro placement
# The flow gives each tied pin its own tie cell, about 2,900 of them at the macros' pin edges. They are shared
# instead, eight pins to a cell by the kit's fanout limit, and fixed in the third and fourth rows outside the halo
# (tie-low cells in the third, tie-high in the fourth), because the placer would pull them into the halo after the
# pins. The first two rows hold the macros' read registers (flow/floorplan.tcl).
set block [ord::get_db_block]
set core [$block getCoreArea]
set fanout 8
set site [ord::microns_to_dbu 0.48]
set row [ord::microns_to_dbu 3.78]
set row_origin [$core yMin]
set outside 3
set row_orient {}
foreach cell_row [$block getRows] {
  dict set row_orient [lindex [$cell_row getOrigin] 1] [$cell_row getOrient]
}
foreach {master output} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach pin [[[$inst findITerm $output] getNet] getITerms] {
      set owner [$pin getInst]
      if {$owner ne $inst && [[$owner getMaster] isBlock]} {
        dict lappend loads [$owner getName] [list [[$pin getBBox] xMin] $pin $inst]
      }
    }
  }
  dict for {name pins} $loads {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
    if {[$macro getOrient] eq "R0"} {
      set y [expr {$row_origin + (([$box yMin] - $halo - $row_origin) / $row - $outside) * $row}]
    } else {
      set y [expr {$row_origin + (([$box yMax] + $halo - $row_origin + $row - 1) / $row + $outside - 1) * $row}]
    }
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
      set group [lrange $pins $first [expr {$first + $fanout - 1}]]
      set tie [lindex $group 0 2]
      set net [[$tie findITerm $output] getNet]
      foreach load $group {
        set pin [lindex $load 1]
        $pin disconnect
        $pin connect $net
      }
      set x [lindex $group [expr {[llength $group] / 2}] 0]
      $tie setOrient [dict get $row_orient $y]
      $tie setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}] $y
      $tie setPlacementStatus FIRM
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set net [[$inst findITerm $output] getNet]
    if {[$net getITermCount] + [$net getBTermCount] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  incr outside
}
