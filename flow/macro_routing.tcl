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
#
# TopMetal1 over these two is blocked too. With Metal4 and Metal5 closed, the nets that the global router
# still sent across them climbed to TopMetal1 at one edge and came down at the other; the detailed router
# then left TopMetal1 shorts (two nets on one track across a memory's height) and Metal4 shorts at the
# supply columns, and its first guides-tiles iteration spent hours on those nets on one thread (runs a9b
# and s5). With TopMetal1 closed as well, run a12's global route had 0 overflow and 5,993,071 um of wire
# against s5's 6,048,604 um, and -1.630 ns of setup after repair against -1.706 ns.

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
set topmetal1 [$tech findLayer TopMetal1]
if {$metal5 eq "NULL" || $topmetal1 eq "NULL"} { error "macro routing: no Metal5 or TopMetal1 in the technology" }
foreach name {u_chan0.u_mem u_chan1.u_mem} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "macro routing: no memory $name" }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  odb::dbObstruction_create $block $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "macro routing: Metal5 and TopMetal1 obstructions over the estimator's memories"
