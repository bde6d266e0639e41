# Timing ECO on the routed database: repair on extracted parasitics at sign-off's RC corners

read_db $::env(ECO_INPUT)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_slack.tcl]

# Parasitics
# Routed nets keep their extracted values. A net that the repair changes is estimated from placement, which
# read a third of the routed capacitance on run r2's long nets. The estimate is therefore scaled up at the
# slow corner and left at the fast corner's RC, so that each errs on the side of its own check.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner rc} [list slow $::env(ECO_SLOW_WIRE_SCALE) fast $::env(ECO_FAST_WIRE_SCALE)] {
  lassign $rc resistance capacitance
  set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-3 * $resistance}] -capacitance [expr {1.73072e-4 * $capacitance}]
  set_wire_rc -corner $corner -clock -resistance [expr {2.48603e-3 * $resistance}] -capacitance [expr {1.44812e-4 * $capacitance}]
}
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
report_corner_slack before

# Cells and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# and each cell's nets by pin, since a pin swap reconnects a cell that keeps its master and place
proc cell_nets {inst} {
  set nets [dict create]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    dict set nets [[$pin getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set nets_before [$inst getName] [cell_nets $inst]
}

# Register clock pins over the clock-pin slew target get a buffer near them, before the repairs, so that
# these time the new arrivals (flow/clock_slew.tcl)
source [file join [file dirname [info script]] clock_slew.tcl]
set clock_count [clock_slew_buffers $::env(ECO_CLOCK_CELL) $::env(ECO_CLOCK_SLEW_LIMIT) $::env(ECO_CLOCK_SPAN) eco_clock]
puts "eco: $clock_count buffers at register clock pins over $::env(ECO_CLOCK_SLEW_LIMIT) ns at slow"
report_corner_slack clock_buffered

# Slew, capacitance and setup
# Slew and capacitance with the flow's 20% margins (CAP_MARGIN, SLEW_MARGIN): without them, run a12's stage
# left _136572_ (sg13g2_nand3_1 on 191 fF into u_store.g_select[1].data[47]) at 2.555 ns against 2.507, and
# run s6's routed layout read it at 2.595 ns and two buffers at 639 and 617 fF against 600, all within a few
# percent of the limit that the repair had worked to.
repair_design -slew_margin 20 -cap_margin 20 -verbose
# No buffer removal: in run a12's stage, removing one buffer on the path into u_store.g_select[1].data[47]
# took that endpoint from -0.120 to -2.354 ns on the estimate of the changed nets, and seven resizes then
# brought it back only to -0.843 ns.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
report_corner_slack setup_repaired

# Hold at the sinks
# A delay cell goes in front of each failing endpoint rather than at the shared driver: run r2's hold buffer
# hold32911 drove 423 fF against a 300 fF limit. Endpoints without the setup slack for one more delay cell
# are left and reported.
set hold_count 0
for {set round 1} {$round <= 4} {incr round} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend failing [get_property $path endpoint]
  }
  if {![llength $failing]} break
  set inserted 0
  foreach pin $failing {
    set setup [get_property $pin slack_max]
    if {[$pin is_top_level_port] || $setup < $::env(ECO_HOLD_SETUP_GUARD)} {
      puts "eco: hold at [get_full_name $pin] left, setup slack [format %.3f $setup]"
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set box [$db_pin getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    # At a memory pin, on the first row in front of the pin-edge keep-out: placed at the pin itself, the cell
    # was legalized to the nearest free row, behind the macro in run e2 (eco_hold_net_24129418 across u_chan0)
    set sink [$db_pin getInst]
    if {[[$sink getMaster] isBlock]} {
      set outline [$sink getBBox]
      set offset [expr {$::env(ECO_MACRO_HALO) + 3.78}]
      if {[$box yMin] + [$box yMax] < [$outline yMin] + [$outline yMax]} {
        set location [list [lindex $location 0] [expr {double([$outline yMin]) / $dbu - $offset - 3.78}]]
      } else {
        set location [list [lindex $location 0] [expr {double([$outline yMax]) / $dbu + $offset}]]
      }
    }
    incr hold_count
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] -location $location \
      -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
    incr inserted
  }
  puts "eco: hold round $round, [llength $failing] endpoints, $inserted delay cells"
  if {!$inserted} break
}
repair_design -slew_margin 20 -cap_margin 20 -verbose
report_corner_slack repaired_design

# Drivers that repair_design leaves over a slew or capacitance limit get a buffer at their output
# (flow/limit_buffers.tcl). Fanout is left to the flow's repair here: the timing report counts antenna
# diodes as fanout, and sign-off does not.
source [file join [file dirname [info script]] limit_buffers.tcl]
set limit_count [limit_buffers $::env(ECO_LIMIT_CELL) 8 sg13g2_antenna* eco_limit {electrical}]
puts "eco: $limit_count buffers at drivers left over a slew or capacitance limit"
report_corner_slack repaired

# Memory pins from behind the macro (flow/macro_front.tcl)
source [file join [file dirname [info script]] macro_front.tcl]
set brought [llength [macro_front_cells $::env(ECO_MACRO_HALO)]]
puts "eco: $brought cells brought from behind a memory to its pins"

# Legalization
# A resized register that flow/read_registers.tcl fixed at a memory's data pins (FIRM) is legalized as well:
# run s7's stage resized u_store.g_read[8].u_read/data[45] over an antenna diode, and the legalizer, which
# leaves FIRM cells where they are, stopped on the overlap (DPL-0033). It is FIRM again afterwards.
set refirm {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend refirm $inst
  }
}
puts "eco: [llength $refirm] resized fixed registers legalized"
# Cells that the repair left alone are locked, so that only new and resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
# Cells that the legalizer still took behind a memory go in front once more, with every other cell locked
set again [macro_front_cells $::env(ECO_MACRO_HALO)]
if {[llength $again]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $again} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
}
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
foreach inst $refirm {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $again] cells brought in front again after legalization, [macro_front_behind] left behind a memory"
check_placement -verbose

# Wires of every net on a new, resized or moved cell are taken out here, since global routing in
# flow/eco_route.tcl gives new guides only to nets without wires. On a cell that keeps its master and place,
# a pin that the repair connected to another net (a pin swap) has its old and new nets taken out: in trial t12
# the repair swapped pins on 8 cells, and the route stopped at DRT-0206 on eco_b_net056731, whose wire still
# ended on the pin that the swap had given to another net.
set touched [dict create]
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    set reconnected 0
    dict for {pin net_name} [cell_nets $inst] {
      set old_name [dict get $nets_before $name $pin]
      if {$net_name eq $old_name} continue
      set reconnected 1
      foreach other [list $net_name $old_name] {
        if {$other eq ""} continue
        set net [$block findNet $other]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $other $net }
      }
    }
    incr swapped $reconnected
    continue
  }
  incr changed
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, resized or moved, $swapped cells reconnected in place, $hold_count hold delay cells, [dict size $touched] nets to route again"

write_db $::env(ECO_REPAIRED)
