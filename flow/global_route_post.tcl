# After global routing, its repairs and antenna repair: memory pin cells back in front of their macros
# (flow/macro_front.tcl), then hold repaired again. Every other cell is locked while the legalizer places the
# moved ones, and global routing takes the changed nets again.
#
# Hold: the stage's repair ended at +0.105 ns on the estimate in runs a12 and s6, yet the estimate read
# -0.221 ns here, after the incremental route and antenna repair that follow it and before any cell was
# moved (s6's log: "hold -0.221 ns after the move against -0.221 before it"; u_chest.entry_phase[11] at
# its scan input). Commit 6e4537e repaired again only where the move made hold worse, so s6 went on with
# -0.221 ns. Hold is now repaired here whenever the estimate is below zero, at the flow's
# HOLD_SLACK_MARGIN, and a new cell that the legalizer puts behind a macro is brought in front the same
# way. Two rounds at most; what is left is reported. On a12's database two rounds took -0.221 ns to
# -0.009 and then -0.000 ns, with a few seconds of repair in each round.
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

set moved [macro_front_cells $::env(MACRO_HALO)]
puts "global route: [llength $moved] cells brought from behind a memory to its pins"
if {[llength $moved]} { grt_post_front_legalize $moved }
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
for {set round 1} {$round <= 2} {incr round} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "global route: hold [format %.3f $hold] ns on the estimate"
  if {$hold >= 0.0} break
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
puts "global route: [macro_front_behind] cells on memory pin nets left behind their macro"
