# Hold at fast and setup at slow on the flow's global-route estimate against extraction at sign-off's RC, on a
# routed database (make correlate). The database is routed again globally with the flow's layer settings and
# wire RC (flow/fastroute.tcl, flow/layer_rc.tcl), each endpoint's slack is written, then the extracted SPEF of
# each corner is read and the same endpoints written again. scripts/correlate.py joins the two.
foreach corner {slow fast} {
  if {![info exists ::env(CORR_[string toupper $corner]_LIBS)] || ![file exists $::env(CORR_[string toupper $corner]_SPEF)]} {
    error "correlate: no libraries or no extracted SPEF for the $corner corner"
  }
}
define_corners slow fast
foreach lib $::env(CORR_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(CORR_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(CORR_DB)
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -global_routing
proc write_slacks {tag} {
  report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
    > $::env(CORR_OUT)/hold_$tag.rpt
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
    > $::env(CORR_OUT)/setup_$tag.rpt
  puts "correlate: $tag hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
}
write_slacks estimate
read_spef -corner slow $::env(CORR_SLOW_SPEF)
read_spef -corner fast $::env(CORR_FAST_SPEF)
write_slacks extracted
