# After global routing, its repairs and antenna repair: memory pin cells back in front of their macros
# (flow/macro_front.tcl). Every other cell is locked while the legalizer places the moved ones, and global
# routing takes the changed nets again.
source [file join [file dirname [info script]] macro_front.tcl]
set block [ord::get_db_block]
set moved [macro_front_cells $::env(MACRO_HALO)]
puts "global route: [llength $moved] cells brought from behind a memory to its pins"
if {[llength $moved]} {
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
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
puts "global route: [macro_front_behind] cells on memory pin nets left behind their macro"
