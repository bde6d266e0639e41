# Clock gates copied by leaf group ahead of the tree

# A gate with many registers spread over the core gets a tree of several levels of its own, whose delay the tree
# builder misjudges (the equalizer's weight registers were clocked 0.6 ns after the lanes at placement and 1 ns
# after them at global route), and whose long leaf wires break the clock-pin slew limit. So each gate is copied once
# for every group of at most eight of its registers and placed among them, and every branch then ends in a small
# local tree that the builder balances with the ungated leaves.
# The bank read gates are left whole, because flow/cts.tcl delays each of them behind its bank on purpose.
set block [ord::get_db_block]
set group_limit 8
set kept_gates {u_store.g_read*}

proc location_of {pin} {
  return [[$pin getInst] getLocation]
}

# Groups of at most the limit, by halving along the longer side of the group's box
proc split_sinks {sinks limit} {
  set count [llength $sinks]
  if {$count <= $limit} { return [list $sinks] }
  set xs {}
  set ys {}
  foreach pin $sinks {
    lassign [location_of $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set ranked [lsort -integer -index 0 [lmap pin $sinks { list [lindex [location_of $pin] $axis] $pin }]]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  set lower [lmap entry [lrange $ranked 0 [expr {$first - 1}]] { lindex $entry 1 }]
  set upper [lmap entry [lrange $ranked $first end] { lindex $entry 1 }]
  return [concat [split_sinks $lower $limit] [split_sinks $upper $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set skip 0
  foreach pattern $kept_gates {
    if {[string match $pattern [$inst getName]]} { set skip 1 }
  }
  if {!$skip} { lappend gates $inst }
}
if {![llength $gates]} { error "clock gates: no clock gate found" }

set added 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} { lappend sinks $pin }
  }
  set groups [split_sinks $sinks $group_limit]
  set index 0
  foreach group $groups {
    set xs {}
    set ys {}
    foreach pin $group {
      lassign [location_of $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

    # The first group keeps the gate and its net
    if {$index == 0} {
      set copy $gate
      foreach pin $sinks {
        if {$pin ni $group} { $pin disconnect }
      }
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
      foreach pin [$gate getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_leaf$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach pin $group {
        $pin connect $net
      }
      incr added
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "clock gates: [$gate getName] [llength $sinks] sinks in [llength $groups] groups"
}
global_connect
puts "clock gates: [llength $gates] gates, $added copies added"

# The copies load their enable and scan enable nets many times over
estimate_parasitics -placement
repair_design_helper
