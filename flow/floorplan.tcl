# Macro rows, halos and scan flops of the receiver slice

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_x [ord::dbu_to_microns [$core xMin]]
set ::core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# The macro inside a memory wrapper
proc memory {wrapper} {
  set inst [[ord::get_db_block] findInst $wrapper.u_mem]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "no memory macro in $wrapper"
  }
  return $inst
}

proc memory_width {wrapper} {
  return [ord::dbu_to_microns [[[memory $wrapper] getMaster] getWidth]]
}

proc memory_height {wrapper} {
  return [ord::dbu_to_microns [[[memory $wrapper] getMaster] getHeight]]
}

# Place a memory by its lower-left corner in core coordinates, on the site and row grid toward the core's
# lower left, and keep cells off its pin edge. All signal pins are on the macro's bottom edge, so R0 has them
# facing down and MX facing up. The macro is placed through the database because place_macro moves it toward
# a track alignment that its pins, off any common pitch, never reach.
proc place_memory {wrapper x y orient} {
  set site_width 0.48
  set row_height 3.78
  set halo $::env(MACRO_HALO)
  set x [expr {$::core_x + floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {$::core_y + floor($y / $row_height + 1e-6) * $row_height}]
  set inst [memory $wrapper]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set x_end [expr {$x + [memory_width $wrapper]}]
  set y_end [expr {$y + [memory_height $wrapper]}]
  if {$orient eq "R0"} {
    create_blockage -region [list $x [expr {$y - $halo}] $x_end $y]
  } else {
    create_blockage -region [list $x $y_end $x_end [expr {$y_end + $halo}]]
  }
}

set bank_width [memory_width u_bank0]
set bank_height [memory_height u_bank0]
set chan_height [memory_height u_chan0]
set soft_width [memory_width u_soft0]
set channel_north 140
set channel_south 120
set south_gap 90
set island_gap 140

# North edge row N1, pins down into channel N
set north_y [expr {$core_height - $bank_height}]
place_memory u_bank0 0 $north_y R0
place_memory u_bank1 [expr {($core_width - $bank_width) / 2}] $north_y R0
place_memory u_bank2 [expr {$core_width - $bank_width}] $north_y R0

# Row N2, pins up into channel N, with equal gaps that open channel N to the centre band
set north2_y [expr {$north_y - $channel_north - $bank_height}]
place_memory u_bank3 0 $north2_y MX
place_memory u_bank4 [expr {($core_width - $bank_width) / 2}] $north2_y MX
place_memory u_bank5 [expr {$core_width - $bank_width}] $north2_y MX

# Survivors back to back under u_bank5, pins down to the decoder
place_memory u_surv [expr {$core_width - $bank_width}] [expr {$north2_y - $bank_height}] R0

# South edge row S1, pins up into channel S; the south-east corner stays open for the register port
place_memory u_bank8 0 0 MX
place_memory u_bank9 [expr {$bank_width + $south_gap}] 0 MX

# Row S2, banks with pins down into channel S, soft-bit buffers side by side at the east edge with pins up.
# The two buffers stand 1.92 um apart, not abutted: each macro draws Metal1 0.06 um inside its side edges, so
# abutted they leave 0.12 um against the kit's 0.18 um Metal1 space (M1.b, 101 markers in run s13), and their
# n-wells, merged when abutted, then keep the kit's 1.8 um between n-wells of different nets (NW.b1). The gap
# is under the rows' side keep-out (flow/tapcell.tcl), so no cell stands in it.
set soft_gap 1.92
set south2_y [expr {$bank_height + $channel_south}]
place_memory u_bank6 0 $south2_y R0
place_memory u_bank7 [expr {$bank_width + $south_gap}] $south2_y R0
place_memory u_soft1 [expr {$core_width - $soft_width}] $south2_y MX
place_memory u_soft0 [expr {[ord::dbu_to_microns [[[memory u_soft1] getBBox] xMin]] - $::core_x - $soft_width - $soft_gap}] $south2_y MX

# Estimator island west of centre: u_chan0 over u_chan1, pins facing each other across the address and
# read registers, with its east end at the core's centre line where the lanes fan out
set band_middle [expr {($south2_y + $bank_height + $north2_y) / 2}]
set island_x [expr {$core_width / 2 - [memory_width u_chan0]}]
place_memory u_chan1 $island_x [expr {$band_middle - $island_gap / 2 - $chan_height}] MX
place_memory u_chan0 $island_x [expr {$band_middle + $island_gap / 2}] R0

# Scan flops
# Replaced here because scan_replace crashes on this kit once the power grid exists. The chains are stitched
# by location after global placement.
scan_replace

# Scan enable on every new scan flop
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    $pin connect $scan_enable
  }
}
