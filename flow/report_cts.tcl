# Clock tree report: port, bank read and gated registers against the tree, clock-pin slew, slack at both corners

read_db $::env(REPORT_DB)

# Typical views for the clock-pin slew, which sign-off judges at that corner; the kit names each view by its corner
if {[info exists ::env(REPORT_TYP_LIBS)]} {
  set typical_libs $::env(REPORT_TYP_LIBS)
} else {
  set typical_libs [lmap lib $::env(REPORT_SLOW_LIBS) { string map {slow_1p08V_125C typ_1p20V_25C} $lib }]
}
foreach lib $typical_libs {
  if {![file readable $lib]} { error "clock tree report: no typical view $lib" }
}

define_corners slow fast typ
foreach lib $::env(REPORT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lib $typical_libs {
  read_liberty -corner typ $lib
}

# The flow's own view of the constraints: scan is left free, as in repair
set ::clock_tree_built 1
read_sdc constraints/ulrx_slice.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# The port budgets take the register nearest the mean arrival, so read them again once the wires are estimated
read_sdc constraints/ulrx_slice.sdc
estimate_parasitics -placement

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# The active edge's latency at a clock pin, midway between early and late: {clock {corner seconds}}
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [::clock_arrival::at_vertex $vertex rise 1]
}

# A register by name with its clock pin; every flop of the kit has a pin CLK, and clock gates are left out
proc register_of {inst} {
  if {[$inst findITerm CLK] eq "NULL" || [string match *lgcp* [[$inst getMaster] getName]]} { return {} }
  set name [$inst getName]
  return [list $name [get_pins $name/CLK]]
}

# The registers that a net reaches through logic, forward to their inputs or back to their outputs
proc registers_on {net direction} {
  set found {}
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [$net getITerms] {
      if {$direction eq "forward" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock]} continue
      set register [register_of $inst]
      if {[llength $register]} {
        dict set found {*}$register
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        set next [$other getNet]
        if {$next eq "NULL" || [dict exists $seen $next]} continue
        dict set seen $next 1
        lappend queue $next
      }
    }
  }
  return $found
}

set breaches {}
set corners {slow fast}
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $registers]} { error "clock tree report: no register has a propagated clock" }

# Insertion delay and skew per clock
puts "\nInsertion delay and skew at the registers (ns)"
puts [format "%-8s %-5s %6s %7s %7s %7s %7s" clock corner sinks mean min max skew]
foreach clock [lsort [dict keys $registers]] {
  foreach corner $corners {
    set times {}
    dict for {pin by_corner} [dict get $registers $clock] { lappend times [dict get $by_corner $corner] }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-8s %-5s %6d %7s %7s %7s %7s" $clock $corner [llength $times] [ns $mean($clock,$corner)] [ns $low] \
      [ns $high] [ns [expr {$high - $low}]]]
  }
}

puts "\nThe tool's own skew"
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# Port registers against the mean
# Clocks, resets and the scan controls are left out: the resets are timed to no clock, and the scan controls are held
# off by case analysis in sign-off's functional mode.
set skipped {clk clk_reg rst_n rst_reg_n scan_en scan_mode}
set port_registers {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getName] in $skipped || [$port getNet] eq "NULL"} continue
  set direction [expr {[$port getIoType] eq "INPUT" ? "forward" : "back"}]
  set port_registers [dict merge $port_registers [registers_on [$port getNet] $direction]]
}
if {![dict size $port_registers]} { error "clock tree report: no register on a port path" }

set port_offset_limit 0.500
puts "\nPort registers against their clock's mean arrival (limit $port_offset_limit ns)"
puts [format "%-8s %-5s %9s %11s %14s  %s" clock corner registers "over limit" "worst offset" register]
foreach clock [lsort [dict keys $registers]] {
  foreach corner $corners {
    set count 0
    set over 0
    set worst 0.0
    set worst_name -
    dict for {name pin} $port_registers {
      set times [arrival $pin]
      if {![dict exists $times $clock $corner]} continue
      incr count
      set offset [expr {[dict get $times $clock $corner] - $mean($clock,$corner)}]
      if {abs([sta::time_sta_ui $offset]) > $port_offset_limit} {
        incr over
        lappend breaches "port register $name is [ns $offset] ns from the mean arrival of $clock at $corner, limit $port_offset_limit"
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    puts [format "%-8s %-5s %9d %11d %14s  %s" $clock $corner $count $over [ns $worst] $worst_name]
  }
}

# Bank macros against their read registers
puts "\nBank clock pins against their read registers' clock pins (ns, positive when the register is later)"
puts [format "%-14s %-5s %7s %9s %9s %9s" bank corner macro earliest latest margin]
set banks {}
foreach cell [get_cells -quiet u_bank*.u_mem] {
  lappend banks [get_full_name $cell]
}
if {![llength $banks]} { error "clock tree report: no bank macro" }
set late_banks 0
foreach bank [lsort -dictionary $banks] {
  set readers {}
  foreach pin [[[ord::get_db_block] findInst $bank] getITerms] {
    if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      set readers [dict merge $readers [registers_on [$pin getNet] forward]]
    }
  }
  if {![dict size $readers]} { error "clock tree report: $bank has no read register" }
  set macro_times [arrival [get_pins $bank/A_CLK]]
  foreach corner $corners {
    set macro_time [dict get $macro_times clk $corner]
    set times {}
    dict for {name pin} $readers { lappend times [dict get [arrival $pin] clk $corner] }
    set earliest [tcl::mathfunc::min {*}$times]
    set margin [expr {$earliest - $macro_time}]
    if {$margin < 0} {
      incr late_banks
      lappend breaches "read registers of $bank clocked [ns [expr {-$margin}]] ns before their bank at $corner"
    }
    puts [format "%-14s %-5s %7s %9s %9s %9s" $bank $corner [ns $macro_time] [ns $earliest] \
      [ns [tcl::mathfunc::max {*}$times]] [ns $margin]]
  }
}
puts "read registers clocked before their bank: $late_banks bank and corner pairs"

# Gated groups against the ungated registers
# A group is a clock gate with the copies that flow/clock_gates.tcl made of it (names ending in _leafN). Its
# registers' mean arrival must lie within the limit of the mean of the registers behind no gate at each corner.
# 0.15 ns is 2% of the 7.3 ns period and less than the 0.22 ns setup uncertainty, which a group clocked late takes
# from every path it launches. The bank read gates are left out: they are delayed behind their bank on purpose.
set gated_limit 0.150
proc clock_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match *_buf_* $master] || [string match *_inv_* $master] || [string match *dly* $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
        }
      } elseif {![string match *lgcp* $master] && ![$pin isSpecial]} {
        lappend found [get_full_name [get_pins [$inst getName]/[[$pin getMTerm] getName]]]
      }
    }
  }
  return $found
}

set bank_readers {}
foreach bank $banks {
  foreach pin [[[ord::get_db_block] findInst $bank] getITerms] {
    if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      dict for {name pin} [registers_on [$pin getNet] forward] { dict set bank_readers [get_full_name $pin] 1 }
    }
  }
}

set groups {}
set gate_counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  regsub {_leaf[0-9]+$} [$inst getName] {} group
  dict lappend groups $group {*}[clock_sinks $output]
  dict incr gate_counts $group
}
if {![dict size $groups]} { error "clock tree report: no clock gate" }

set clk_arrivals {}
dict for {pin by_corner} [dict get $registers clk] { dict set clk_arrivals [get_full_name $pin] $by_corner }
set gated_pins {}
dict for {group pins} $groups {
  foreach pin $pins { dict set gated_pins $pin 1 }
}
foreach corner $corners {
  set times {}
  dict for {pin by_corner} $clk_arrivals {
    if {![dict exists $gated_pins $pin]} { lappend times [dict get $by_corner $corner] }
  }
  if {![llength $times]} { error "clock tree report: no ungated register on clk" }
  set ungated($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

puts "\nGated groups against the ungated registers' mean (limit $gated_limit ns)"
puts [format "ungated mean: slow %s, fast %s ns" [ns $ungated(slow)] [ns $ungated(fast)]]
puts [format "%-44s %6s %5s %9s %9s %9s" group gates sinks "slow" "fast" "range"]
set late_groups 0
set worst_group 0.0
dict for {group pins} $groups {
  set gates [dict get $gate_counts $group]
  set timed [lmap pin $pins { if {[dict exists $clk_arrivals $pin]} { set pin } else continue }]
  if {![llength $timed]} { error "clock tree report: the registers of $group have no clk arrival" }
  set delayed 1
  foreach pin $timed {
    if {![dict exists $bank_readers $pin]} { set delayed 0 }
  }
  set offsets {}
  set spans {}
  foreach corner $corners {
    set times [lmap pin $timed { dict get $clk_arrivals $pin $corner }]
    lappend offsets [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $ungated($corner)}]
    lappend spans [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }
  set note ""
  if {$delayed} {
    set note "bank read, not judged"
  } else {
    foreach corner $corners offset $offsets {
      set worst_group [expr {max($worst_group, abs($offset))}]
      if {abs([sta::time_sta_ui $offset]) > $gated_limit} {
        incr late_groups
        lappend breaches "gated group $group is [ns $offset] ns from the ungated registers' mean at $corner, limit $gated_limit"
      }
    }
  }
  puts [format "%-44s %6d %5d %9s %9s %9s  %s" $group $gates [llength $timed] [ns [lindex $offsets 0]] \
    [ns [lindex $offsets 1]] [ns [tcl::mathfunc::max {*}$spans]] $note]
}
puts "gated groups [dict size $groups], largest offset [ns $worst_group] ns, over the limit: $late_groups group and corner pairs"

# Clock-pin slew
# Sign-off allows 150 ps at the typical corner on extracted wires. These are placement estimates, so the limit keeps
# 20 ps for what the routed wires add.
set slew_limit 0.130
set clock_pins [sta::all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} { lappend clock_pins [get_pins [$inst getName]/CLK] }
}
set slews {}
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set typical [$vertex slew_scenes_string rise [list [sta::find_scene typ]] max 0 4]
  set slow [$vertex slew_scenes_string rise [list [sta::find_scene slow]] max 0 4]
  lappend slews [list $typical $slow [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $slew_limit} { incr over }
}
puts "\nClock-pin slew at typical and slow (ns, limit $slew_limit at typical)"
foreach entry [lrange $slews 0 4] {
  puts [format "%-60s %7.3f %7.3f" [lindex $entry 2] [lindex $entry 0] [lindex $entry 1]]
}
puts [format "clock pins %d, worst %.3f ns at typical, %.3f ns at slow, over the limit: %d" [llength $slews] \
  [lindex $slews 0 0] [tcl::mathfunc::max {*}[lmap entry $slews { lindex $entry 1 }]] $over]
if {$over} {
  lappend breaches "$over clock pins over $slew_limit ns of slew at typical, worst [lindex $slews 0 2] at [lindex $slews 0 0] ns"
}

# Slack after repair
puts "\nSetup at the slow corner"
puts "worst slack max slow [ns [sta::worst_slack_scene [sta::find_scene slow] max]]"
puts "tns max slow [ns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]"
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
puts "\nHold at the fast corner"
puts "worst slack min fast [ns [sta::worst_slack_scene [sta::find_scene fast] min]]"
puts "tns min fast [ns [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]"
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
puts "\nPort paths, worst slack by start or end (ns)"
puts [format "%-9s %-5s %-6s %9s  %s" paths corner check slack endpoint]
foreach {side corner check} {from slow max to slow max from fast min to fast min} {
  set ports [expr {$side eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
  set path [lindex [find_timing_paths -$side $ports -path_delay $check -corner $corner] 0]
  set slack -
  set endpoint -
  if {$path ne ""} {
    set slack [ns [$path slack]]
    set endpoint [get_full_name [$path pin]]
  }
  puts [format "%-9s %-5s %-6s %9s  %s" "$side port" $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack $endpoint]
}

puts "\nWorst setup path"
report_checks -path_delay max -corner slow -fields {slew cap fanout}
puts "\nWorst hold path"
report_checks -path_delay min -corner fast -fields {slew cap fanout}

# Clock drivers against the kit's fanout limit
set fanout_limit 8
puts "\nClock drivers over a fanout of $fanout_limit"
set block [ord::get_db_block]
set clock_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm clk_reg] getNet]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  } elseif {[string match clkbuf* $name] || [string match clock_split* $name] || [string match bank*_read_delay* $name] ||
            [string match clock_slew_buffer* $name]} {
    lappend clock_nets [[$inst findITerm X] getNet]
  }
}
set largest 0
set over 0
foreach net $clock_nets {
  if {$net eq "NULL"} continue
  set fanout [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
  set largest [expr {max($largest, $fanout)}]
  if {$fanout > $fanout_limit} {
    incr over
    puts "[$net getName] $fanout"
    lappend breaches "clock net [$net getName] drives $fanout sinks, limit $fanout_limit"
  }
}
puts "clock nets [llength $clock_nets], largest fanout $largest, over $fanout_limit: $over"

# Cells that resizing, the tree and repair added
puts "\nAdded cells by name, from resizing on"
foreach prefix {clkbuf clkload clock_split clock_slew bank hold rebuffer split wire} {
  set added($prefix) 0
}
foreach inst [$block getInsts] {
  foreach prefix [array names added] {
    if {[string match ${prefix}* [$inst getName]]} { incr added($prefix) }
  }
}
foreach prefix [lsort [array names added]] {
  puts [format "%-12s %6d" $prefix $added($prefix)]
}
puts "instances [llength [$block getInsts]]"

# Verdict
puts ""
foreach text $breaches {
  puts "breach: $text"
}
if {[llength $breaches]} {
  puts "clock tree report: [llength $breaches] breaches"
  exit 1
}
puts "clock tree report: complete"
