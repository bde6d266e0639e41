# Room kept free in the estimator's island during global placement
# The island between u_chan1 (pins up) and u_chan0 (pins down) has about 60 um of rows between the two pin-edge
# keep-outs. Global placement filled it to the flow's density of 0.61, and the repairs, the tree and the antenna
# diodes at the memories' pins then took it to 0.89 at global route (run a8: 1,075 cells placed there, 1,784
# after global routing). The legalizer then found no free site in front of some memory pins and put their hold
# buffers and antenna diodes behind the macro, so their nets crossed it: the slew and capacitance misses of run
# s3 on u_chan1's pins. The island also had room for only 148 cells near the angle stage against the 300 that
# ECO B needs (eco-ready).
#
# A placement blockage over the middle rows of the island, across the macros' width, holds global placement
# back from them; flow/place.tcl takes it away after global placement, so the resizer, the tree, the repairs and
# the diodes find those rows free.
#
# It costs setup on the global-route estimate (run a9: -1.625 ns after repair against a8's -1.208 ns on the same
# lane branch-metric endpoints). Without it, run s4 (commit e6e4263, clean checkout) left 40 memory pin cells
# behind u_chan0 and u_chan1 after global routing, since the island had no free row in front of their pins, and
# its detailed route stalled at 124 markers after 11 iterations, shorts on TopMetal1 and on the Metal4
# obstruction over those two macros. With it, run a9b left none behind.

set block [ord::get_db_block]
foreach wrapper {u_chan0 u_chan1} {
  set inst [$block findInst $wrapper.u_mem]
  if {$inst eq "NULL"} { error "island room: no memory $wrapper.u_mem" }
  set box($wrapper) [$inst getBBox]
}
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set row [ord::microns_to_dbu 3.78]
# The free rows between the keep-outs
set bottom [expr {[$box(u_chan1) yMax] + $halo}]
set top [expr {[$box(u_chan0) yMin] - $halo}]
if {$top - $bottom < 9 * $row} { error "island room: only [ord::dbu_to_microns [expr {$top - $bottom}]] um between the keep-outs" }
# Five rows in the middle, snapped to the row grid from the core's lower edge
set core_y [[$block getCoreArea] yMin]
set rows [expr {($top - $bottom) / $row}]
set first [expr {$core_y + int(ceil(double($bottom - $core_y) / $row)) * $row + (($rows - 5) / 2) * $row}]
set x0 [expr {max([$box(u_chan0) xMin], [$box(u_chan1) xMin])}]
set x1 [expr {min([$box(u_chan0) xMax], [$box(u_chan1) xMax])}]
set ::island_room [odb::dbBlockage_create $block $x0 $first $x1 [expr {$first + 5 * $row}]]
puts "island room: rows [ord::dbu_to_microns $first] to [ord::dbu_to_microns [expr {$first + 5 * $row}]] um, x [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um, kept free during global placement"
