# Buffers for register clock pins over the clock-pin slew target
#
# Sourced by the timing ECO stage (flow/eco.tcl) before its repairs, so that they time the new clock arrivals.
#
# Why: in run s14 sign-off's clocks check failed on 4 of 7403 clock pins at typical, 196 ps against the
# specification's 150 ps. Both nets reach their far sinks round a memory: the tree's leaf buffer of the gated
# group u_eq.u_channel.sum_clk_leaf16 sits at (1142, 979) um, north of u_chan0, and two of its four registers
# lie in the estimator island south of it (196 ps); the tree net clknet_6_61_0_clk_regs drives buffers under
# u_surv and two registers of u_store in channel N, beyond u_surv and u_bank5 (183 ps). The tree builder
# clusters sinks by distance only, so the wire between them goes round the macro. The stage times the slow
# corner, where the same pins read 245 and 226 ps, 1.25 times typical; the limit is set at slow.
#
# How: every clock pin of a standard-cell register whose slew at the slow corner is over the limit is taken off its
# net with the other pins of the same net that are over it. They are split into groups no wider or taller
# than max_span um, halving along the longer side, and each group gets one buffer at the mean of its pins,
# driven from the old net, so that the long wire ends at a buffer input and the registers see a short one.
# A pin that can't be found or a net without exactly one driver stops the caller.
#
# clock_slew_buffers cell limit_ns max_span prefix; returns the number of buffers inserted, named prefix_N.

proc clock_slew_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# Groups of {x y pin} no wider or taller than span, by halving along the longer side
proc clock_slew_split {loads span} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ($width <= $span && $height <= $span)} { return [list $loads] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ranked [lsort -real -index $axis $loads]
  set half [expr {[llength $ranked] / 2}]
  return [concat [clock_slew_split [lrange $ranked 0 [expr {$half - 1}]] $span] \
                 [clock_slew_split [lrange $ranked $half end] $span]]
}

# Clock pins of standard-cell registers over the limit, as {slew pin}; a pin's slew is its worst over the corners,
# which is the slow one
proc clock_slew_violators {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    # A memory's clock is left: flow/cts.tcl delays some on purpose, and its pin is not a register's
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit} { lappend found [list $slew $pin] }
  }
  return $found
}

proc clock_slew_buffers {cell limit max_span prefix} {
  set nets [dict create]
  foreach violator [clock_slew_violators $limit] {
    lassign $violator slew pin
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} { error "clock slew: pin [get_full_name $pin] is on no net" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "clock slew: net [get_full_name $net] has [llength $driver] drivers" }
    puts [format "clock slew: %s %.3f ns at slow on %s, driven by %s" [get_full_name $pin] $slew [get_full_name $net] [get_full_name $driver]]
    lassign [clock_slew_location $pin] x y
    dict lappend nets [get_full_name $net] [list $x $y $pin]
  }
  set count 0
  dict for {net loads} $nets {
    foreach group [clock_slew_split $loads $max_span] {
      set location [list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}] \
                         [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]]
      incr count
      insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 2}] \
        -location $location -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      puts [format "clock slew: %s, %d pins to %s_%d at (%.1f, %.1f)" $net [llength $group] $prefix $count {*}$location]
    }
  }
  return $count
}
