# Read registers at the macros' data outputs, after macro placement
# Every load of a macro's data output is fixed in the two rows just outside the pin-edge halo, at the x of its
# pin, so that each A_DOUT net stays about as long as the halo is deep. A net with several loads gets a buffer
# there instead. In run s1, u_chan0's A_DOUT[35] drove 126 fF against the macro's 64 fF limit.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]
set row_origin [$core yMin]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set row_orient {}
foreach cell_row [$block getRows] {
  dict set row_orient [lindex [$cell_row getOrigin] 1] [$cell_row getOrient]
}
set read_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set first [expr {$row_origin + (([$box yMin] - $halo - $row_origin) / $row_height - 1) * $row_height}]
    set step [expr {-$row_height}]
  } else {
    set first [expr {$row_origin + (([$box yMax] + $halo - $row_origin + $row_height - 1) / $row_height) * $row_height}]
    set step $row_height
  }
  set loads {}
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $macro} { lappend sinks [$other getInst] }
    }
    if {[llength $sinks] == 0} continue
    if {[llength $sinks] == 1} {
      set load [lindex $sinks 0]
    } else {
      set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] [$macro getName]_read_buffer_$read_buffers]
      set output [odb::dbNet_create $block [$macro getName]_read_$read_buffers]
      foreach other [$net getITerms] {
        if {[$other getInst] ne $macro} {
          $other disconnect
          $other connect $output
        }
      }
      [$load findITerm A] connect $net
      [$load findITerm X] connect $output
      incr read_buffers
    }
    lappend loads [list [[$pin getBBox] xCenter] $load]
  }

  # Alternate rows, each filled west to east from its pins' x
  set cursor [list [$core xMin] [$core xMin]]
  set index 0
  foreach entry [lsort -integer -index 0 $loads] {
    lassign $entry x load
    set level [expr {$index % 2}]
    set y [expr {$first + $level * $step}]
    set width [[$load getMaster] getWidth]
    set x [expr {max($x - $width / 2, [lindex $cursor $level])}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    $load setOrient [dict get $row_orient $y]
    $load setLocation $x $y
    $load setPlacementStatus FIRM
    lset cursor $level [expr {$x + $width}]
    incr index
  }
}
puts "read registers: $read_buffers buffers added"
