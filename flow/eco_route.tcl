# Routing of the nets that the timing ECO changed, then antennas and fill

read_db $::env(ECO_REPAIRED)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Nets routed again besides the changed ones
# The router stops with DRT-1231 at a pin that it cannot reach past the wires still standing. On an SRAM,
# whose pins lie off the routing grid (DRT-0418), the blocking wires belong to its neighbouring pins, so the
# nets of the macro's pins within 5 um of the named one are taken out too. Taking every net of the macro out
# (165 on u_chan0) crowded Metal4 over it and the route stalled there (run e1). On a cell, only the pin's
# net. It stops with DRT-0206
# on a net that it tore up and could not join again within the net's old guides, and a net with a pin
# outside its guides would do the same, so these get new guides too.
set reroute [dict create]
foreach name $::env(ECO_REROUTE_PINS) {
  set pin [$block findITerm $name]
  if {$pin eq "NULL"} { error "eco: no pin $name" }
  set inst [$pin getInst]
  set pins [list $pin]
  if {[[$inst getMaster] isBlock]} {
    set reach [ord::microns_to_dbu 5.0]
    set box [$pin getBBox]
    foreach other [$inst getITerms] {
      set near [$other getBBox]
      if {[$near xMin] <= [$box xMax] + $reach && [$near xMax] >= [$box xMin] - $reach
          && [$near yMin] <= [$box yMax] + $reach && [$near yMax] >= [$box yMin] - $reach} {
        lappend pins $other
      }
    }
  }
  foreach other $pins {
    set net [$other getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] $net }
  }
}
foreach name $::env(ECO_REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  dict set reroute $name $net
}
# Nets in the full route's leftover markers
# The detailed router can end with a few signal wires across a memory through its Metal4 obstruction (run
# a8). Those nets are taken out and get new guides, as the repair's nets do.
if {[info exists ::env(ECO_ROUTE_MARKERS)] && $::env(ECO_ROUTE_MARKERS) ne ""} {
  if {![file exists $::env(ECO_ROUTE_MARKERS)]} { error "eco: no router report $::env(ECO_ROUTE_MARKERS)" }
  set report [open $::env(ECO_ROUTE_MARKERS)]
  set marked 0
  set gone 0
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} {
        # taken out by the repair
        incr gone
        continue
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set reroute [$net getName] $net
      incr marked
    }
  }
  close $report
  puts "eco: $marked marker sources in $::env(ECO_ROUTE_MARKERS), $gone nets of it no longer in the database"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set guides [lmap guide [$net getGuides] { $guide getBox }]
  foreach pin [$net getITerms] {
    set box [$pin getBBox]
    set inside 0
    foreach guide $guides {
      if {[$box xMin] <= [$guide xMax] && [$box xMax] >= [$guide xMin] && [$box yMin] <= [$guide yMax] && [$box yMax] >= [$guide yMin]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      dict set reroute [$net getName] $net
      break
    }
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $reroute] more nets to route again: [lrange [dict keys $reroute] 0 19]"

# Guides
# Global routing skips every net that still has its wires, so only the changed nets get new guides.
global_route -allow_congestion -verbose

# Detailed routing and antennas, with the flow's own router settings
# The access points of the full route can't be reused: the routed database keeps none for the repair's new
# and resized cells, so -no_pin_access stops at their pins (DRT-0215, DRT-0218).
set route_args [list -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
foreach {name flag} {ECO_ROUTE_PROCESS_NODE -db_process_node ECO_ROUTE_VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                     ECO_ROUTE_VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer ECO_ROUTE_REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { lappend route_args $flag $::env($name) }
}
detailed_route -output_drc $::env(ECO_ROUTE_DRC) {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_ROUTE_DRC) {*}$route_args
}
check_antennas -report_violating_nets

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_ROUTED)
