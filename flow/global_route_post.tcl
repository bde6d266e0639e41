# After global routing, its repairs and antenna repair: memory pin cells back in front of their macros
# (flow/macro_front.tcl). Every other cell is locked while the legalizer places the moved ones, and global
# routing takes the changed nets again.
#
# Bringing a hold buffer in front of its pin shortens its wire and so its delay: in run a12 the hold estimate
# went from +0.105 ns after repair to -0.22 ns after 26 cells were moved. Hold is therefore repaired again
# after the move, while it reads below its level before the move (or HOLD_SLACK_MARGIN, if lower), at the
# flow's HOLD_SLACK_MARGIN, and any new cell that the legalizer puts behind a macro
# is brought in front the same way. Two rounds at most; what is left is reported.
source [file join [file dirname [info script]] macro_front.tcl]

proc grt_post_front_legalize {moved} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_macro_front.rpt
  check_placement -verbose
}

estimate_parasitics -global_routing
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_goal [expr {min($hold_before, $::env(HOLD_SLACK_MARGIN)) - 0.005}]
set moved [macro_front_cells $::env(MACRO_HALO)]
puts "global route: [llength $moved] cells brought from behind a memory to its pins"
if {[llength $moved]} {
  grt_post_front_legalize $moved
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  for {set round 1} {$round <= 2} {incr round} {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "global route: hold [format %.3f $hold] ns after the move against [format %.3f $hold_before] before it"
    if {$hold >= $hold_goal} break
    puts "global route: hold repair round $round"
    global_route -start_incremental
    repair_timing_helper -hold
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_front.rpt
    set again [macro_front_cells $::env(MACRO_HALO)]
    puts "global route: [llength $again] cells brought in front after hold repair round $round"
    if {[llength $again]} { grt_post_front_legalize $again }
    check_placement -verbose
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
  }
}
puts "global route: [macro_front_behind] cells on memory pin nets left behind their macro"
