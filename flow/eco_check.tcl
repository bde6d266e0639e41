# Checks of the ECO's routed database: router markers, unrouted nets, opens, and extracted slack against the input's

set failures {}

# Router markers
if {![file readable $::env(ECO_CHECK_DRC)]} { error "eco check: no router report $::env(ECO_CHECK_DRC)" }
set report [open $::env(ECO_CHECK_DRC)]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco check: $markers router violations"
if {$markers} { lappend failures "$markers router violations" }

# Unrouted nets
read_db $::env(ECO_CHECK_DB)
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "eco check: [llength $unrouted] unrouted nets [lrange $unrouted 0 9]"
if {[llength $unrouted]} { lappend failures "[llength $unrouted] unrouted nets" }

# Extracted slack before and after
proc extracted_slack {log corner check} {
  if {![file readable $log]} { error "eco check: no extraction log $log" }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line "^extracted: $corner $check wns (\\S+) tns (\\S+)\$" $text -> wns tns]
      || ![string is double -strict $wns] || ![string is double -strict $tns]} {
    error "eco check: no $corner $check slack in $log"
  }
  return [list $wns $tns]
}
# The worst slack may not end under the stage's margin for its check, nor under its value before the stage
# where that was under the margin already. A change above the margin passes: a route of the changed nets moves
# the coupling of the nets beside them by a few picoseconds (run s16: ECO A's hold 0.055 to 0.054 ns).
set slack_failures 0
foreach {corner check margin} [list slow setup $::env(ECO_CHECK_SETUP_MARGIN) fast hold $::env(ECO_CHECK_HOLD_MARGIN)] {
  if {![string is double -strict $margin]} { error "eco check: no $check margin" }
  lassign [extracted_slack $::env(ECO_CHECK_BEFORE) $corner $check] wns_before tns_before
  lassign [extracted_slack $::env(ECO_CHECK_AFTER) $corner $check] wns_after tns_after
  puts "eco check: $corner $check wns $wns_before to $wns_after, tns $tns_before to $tns_after, margin $margin"
  if {$wns_after < $wns_before && $wns_after < $margin} {
    lappend failures "$corner $check slack worse ($wns_after from $wns_before, margin $margin)"
    incr slack_failures
  }
}

# Opens after the route, from the extraction's list of drivers without parasitics
set channel [open $::env(ECO_CHECK_AFTER)]
set text [read $channel]
close $channel
if {![regexp -line {^extracted: unannotated drivers (\d+)(.*)$} $text -> unannotated names]} {
  error "eco check: no count of unannotated drivers in $::env(ECO_CHECK_AFTER)"
}
puts "eco check: $unannotated drivers without parasitics$names"
if {$unannotated} { lappend failures "$unannotated drivers without parasitics (opens)" }

# Exit status 3 says that slack alone failed, for which the stage repairs again (mk/eco_stage.mk)
if {[llength $failures]} {
  puts "eco check: failed: [join $failures {; }]"
  exit [expr {[llength $failures] == $slack_failures ? 3 : 1}]
}
puts "eco check: clean"
