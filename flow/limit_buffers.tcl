# Buffers for drivers that the resizer's repair_design leaves over a slew, capacitance or fanout limit
#
# Sourced by the timing ECO stage (flow/eco.tcl) and by the revisions' repair (eco/repair.tcl), after their
# repair_design and repair_timing calls.
#
# Why: in runs a12 and s7 both of the ECO stage's repair_design calls found _136572_ (sg13g2_nand3_1, the
# kit's only nand3, on 191 fF of routed wire into u_store.g_select[1].data[47]) and left it at 2.611 ns
# against 2.507 at slow; in run s7's ECO A the layout's repair left eco_a180325/Y (the threshold register's
# write decode) at fanout 20 against 8, although it had reported and repaired seven other fanout pins.
#
# How: every pin that report_check_types lists over a max slew, max capacitance or max fanout limit is
# traced to the driver of its net. The driver's loads are split into groups of at most max_fanout loads,
# ordered along x then y; each group gets one buffer at the mean of its loads, or at the driver's own output
# when one group takes every load, so that the gate then drives a few micrometers and the buffer the wire.
# A second round handles the new buffers' own nets. A listed line that can't be parsed, a pin that can't be
# found or a net without exactly one driver stops the caller.
#
# limit_buffers cell max_fanout diodes prefix kinds: diodes is the pattern of antenna diode cells, kinds a
# list of "electrical" (slew and capacitance) and "fanout", nets a dict whose keys name the only nets
# (database names) to act on, or empty for every net; returns the number of buffers inserted, named prefix_N.

# Pins over a limit as a list of {pin kind}, kind "electrical" (the report's max slew and max capacitance
# sections) or "fanout" (its max fanout section)
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  set kind ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    switch -- $line {
      "max slew" - "max capacitance" { set kind electrical; continue }
      "max fanout" { set kind fanout; continue }
    }
    if {![string match "*VIOLATED*" $line]} continue
    # Pin, limit, value and slack; the report leaves the slack of a fanout pin blank
    if {$kind eq "" || ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+\s+)?\(VIOLATED\)$} $line -> pin]} {
      error "limit buffers: unparsed line of the limit report: $line"
    }
    lappend pins [list $pin $kind]
  }
  return [lsort -unique $pins]
}

proc limit_pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# A pin by the name that the report prints; the network keeps brackets of bus-like names escaped
proc limit_find_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set slash [string last / $name]
    set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set pin [get_pins -quiet "$inst[string range $name $slash end]"]
  }
  if {[llength $pin] != 1} { error "limit buffers: pin $name of the limit report not found" }
  return $pin
}

proc limit_buffers {cell max_fanout diodes prefix kinds {nets {}}} {
  set count 0
  set handled [dict create]
  for {set round 1} {$round <= 2} {incr round} {
    set drivers [dict create]
    foreach violator [limit_violators] {
      lassign $violator name kind
      if {$kind ni $kinds} continue
      set pin [limit_find_pin $name]
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} { error "limit buffers: pin $name is on no net" }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} { error "limit buffers: net [get_full_name $net] of $name has [llength $driver] drivers" }
      if {[llength $nets] && ![dict exists $nets [[sta::sta_to_db_net $net] getName]]} continue
      set found {}
      if {[dict exists $drivers [get_full_name $driver]]} { set found [lindex [dict get $drivers [get_full_name $driver]] 2] }
      dict set drivers [get_full_name $driver] [list $driver $net [lsort -unique [concat $found $kind]]]
    }
    if {![dict size $drivers]} break
    set changed 0
    dict for {driver objects} $drivers {
      lassign $objects driver_pin net found
      # A driver's own net keeps its extracted parasitics after the buffer takes its loads, so the report
      # still lists it; the new nets are estimated from placement, and only they are judged again
      if {[dict exists $handled $driver]} continue
      dict set handled $driver 1
      if {[llength [get_ports -quiet -of_objects $net]]} {
        puts "limit buffers: $driver drives a port; left"
        continue
      }
      # Antenna diodes stay on the driver's net and count as no load: sign-off counts them as capacitance and
      # not as fanout, while the report here counts them as fanout
      set loads {}
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[string match $diodes [get_property [get_cells -of_objects $load] ref_name]]} continue
        lassign [limit_pin_location $load] x y
        lappend loads [list $x $y $load]
      }
      if {$found eq "fanout" && [llength $loads] <= $max_fanout} {
        puts "limit buffers: $driver is over the fanout limit by antenna diodes only; left"
        continue
      }
      if {![llength $loads]} { error "limit buffers: $driver drives no load besides antenna diodes" }
      incr changed
      set loads [lsort -real -index 0 [lsort -real -index 1 $loads]]
      set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
      set size [expr {([llength $loads] + $groups - 1) / $groups}]
      for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        if {$groups == 1} {
          set location [limit_pin_location $driver_pin]
        } else {
          set location [list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}] \
                             [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]]
        }
        incr count
        insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 2}] \
          -location $location -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        if {[llength $nets]} { dict set nets ${prefix}_net_$count 1 }
      }
      puts "limit buffers: round $round, $driver ($found): [llength $loads] loads in $groups groups"
    }
    if {!$changed} break
  }
  return $count
}
