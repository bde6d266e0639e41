# Before global routing: no signal routing on Metal4 over the memories
# Each memory's supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 over the whole macro, 2.8 um wide about
# every 11.2 um, with Via4 up to the Metal5 straps of the memory grid (flow/pdn.tcl). The global router already
# gives Metal4 over a macro no capacity, but the detailed router still took Metal4 tracks between the pins over
# the estimator's memories, and its markers there (Metal4 and Metal5 shorts to VDD and VSS) did not converge
# (runs a2 and a5). One Metal4 obstruction over each memory's outline leaves vertical crossings to TopMetal1,
# as the global router had planned them.
#
# The estimator's two memories lie across the centre band with logic on all four sides, so the global router
# also ran many horizontal nets over them on Metal5. With Metal4 blocked, such a wire can reach its Metal5 track
# only at the macro's ends or from TopMetal1, and the detailed router dipped into the outline on Metal4
# instead (run a7: 208 Metal4 shorts after five iterations, 102 of them with the obstruction). Metal5 over
# these two is blocked as well, so that the global router takes those nets round the island.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
if {$metal4 eq "NULL"} { error "macro routing: no Metal4 in the technology" }

set obstructed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr obstructed
}
if {$obstructed == 0} { error "macro routing: no memory macro found" }
puts "macro routing: Metal4 obstruction over $obstructed memories"

set metal5 [$tech findLayer Metal5]
foreach name {u_chan0.u_mem u_chan1.u_mem} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "macro routing: no memory $name" }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "macro routing: Metal5 obstruction over the estimator's memories"
