# Clock tree fixes, then timing repair on the built tree at both corners, and legalization

# Clock nets over the kit's fanout limit
# Where a small tree's leaves stand closer than the buffer distance, its root drives up to 16 of them. Their loads
# are split in groups of at most eight behind a buffer each, which delays every branch of that root alike.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend loads $pin }
  }
  if {[llength $loads] <= 8} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_split_buffer_$split]
    set output [odb::dbNet_create $block clock_split_$split]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach pin [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      $pin disconnect
      $pin connect $output
    }
    set first [[lindex $loads [expr {$group * $size}]] getInst]
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    incr split
  }
  puts "cts: [$net getName] split in $groups groups"
}
global_connect

# Bank read registers
# The tree clocks a bank's read registers, through their clock gate, up to 0.35 ns before the macro, which takes that
# time from the read access. A buffer ahead of the gate's clock pin, added until the registers are at least
# 20 ps later than the macro at both corners, delays only them.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin corner} {
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner]
}

# The earliest read register's lead over the macro, in ns, at the worse corner
proc bank_margin {bank} {
  sta::worst_slack_cmd max
  set registers [lmap name [dict get $::read_registers $bank] { get_pins $name/CLK }]
  set margin 1.0
  foreach corner {slow fast} {
    set macro [clock_arrival [get_pins u_bank$bank.u_mem/A_CLK] $corner]
    foreach pin $registers {
      set margin [expr {min($margin, [sta::time_sta_ui [expr {[clock_arrival $pin $corner] - $macro}]])}]
    }
  }
  return $margin
}

# Each bank's read gate and registers, found in the kept module u_store.g_read[N].u_read
set read_gates {}
set ::read_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_store\.g_read\\\[([0-9]+)\\\]\.u_read/u_gate\.u_cell$} [$inst getName] -> bank]} {
    dict set read_gates $bank $inst
  } elseif {[regexp {^u_store\.g_read\\\[([0-9]+)\\\]\.u_read/data\\\[} [$inst getName] -> bank] && [$inst findITerm CLK] ne "NULL"} {
    dict lappend ::read_registers $bank [$inst getName]
  }
}
if {![dict size $read_gates]} { error "cts: no bank read clock gate" }
dict for {bank gate} $read_gates {
  if {![dict exists $::read_registers $bank]} { error "cts: no read register for bank $bank" }
}

foreach bank [lsort -integer [dict keys $read_gates]] {
  set gate [dict get $read_gates $bank]
  set location [lmap coordinate [$gate getLocation] { ord::dbu_to_microns $coordinate }]
  set added 0
  while {[set margin [bank_margin $bank]] < 0.02} {
    if {$added == 6} { error "cts: bank $bank read registers still [format %.3f $margin] ns from the macro" }
    insert_buffer -load_pins [get_pins "[$gate getName]/CLK"] -buffer_cell sg13g2_buf_2 -location $location \
      -buffer_name bank${bank}_read_delay -net_name bank${bank}_read_clock
    estimate_parasitics -placement
    incr added
  }
  puts "cts: bank $bank read registers [format %.3f $margin] ns after the macro, $added buffers"
}

# Late gated branches
# Each gated branch ends in a copy of its gate with a small tree of its own (flow/clock_gates.tcl), a stage more
# than an ungated leaf, and the tree builder leaves a few small groups up to 0.22 ns late. The gates of a group
# whose registers are more than 0.15 ns later than the ungated registers at the slow corner move their clock pin
# up the tree to the first net within three buffers that stays within the fanout limit. A smaller move is not made,
# because it moves capture edges that repair has already met. The bank read gates are left where they are.
proc gated_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match *_buf_* $master] || [string match *_inv_* $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
        }
      } elseif {![string match *lgcp* $master]} {
        lappend found [get_full_name [get_pins [$inst getName]/[[$pin getMTerm] getName]]]
      }
    }
  }
  return $found
}

proc input_pins {net} {
  return [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
}

set arrivals {}
dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set arrivals [get_full_name $pin] [dict get $by_corner slow]
}
set groups {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set registers [gated_registers [[$inst findITerm GCLK] getNet]]
  foreach pin $registers { dict set gated $pin 1 }
  if {[string match u_store.g_read* [$inst getName]]} continue
  regsub {_leaf[0-9]+$} [$inst getName] {} group
  dict lappend groups $group [list $inst $registers]
}
set times [lmap {pin time} $arrivals { if {![dict exists $gated $pin]} { set time } else continue }]
set ungated [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

dict for {group members} $groups {
  set times {}
  foreach member $members {
    foreach pin [lindex $member 1] {
      if {[dict exists $arrivals $pin]} { lappend times [dict get $arrivals $pin] }
    }
  }
  if {![llength $times]} continue
  set offset [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $ungated}]]
  if {$offset <= 0.15} continue
  set moved 0
  foreach member $members {
    set clock_pin [[lindex $member 0] findITerm CLK]
    set net [$clock_pin getNet]
    for {set level 0} {$level < 3} {incr level} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match *_buf_* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      if {[llength [input_pins $net]] < 8} {
        $clock_pin disconnect
        $clock_pin connect $net
        incr moved
        break
      }
    }
  }
  puts "cts: $group [format %.3f $offset] ns late, $moved of [llength $members] gates moved up the tree"
}
estimate_parasitics -placement

# Clock-pin slew
# Sign-off allows 150 ps at the typical corner, which this session does not load. At the slow corner a clock pin
# reads 1.1 to 1.5 times its typical slew, so 140 ps here keeps at least 20 ps for the routed wires. A register that
# the tree reaches over a long wire (one read_issued flop stood 1,000 um from its net's driver) gets a buffer of
# its own halfway along, twice at most.
set slew_limit 0.140

# The placement estimate reads clock wires too light: in run s2 the routed clock pins reached 162 ps at typical
# where this step had measured 131 ps at slow. The slew is judged here with the platform's clock wire RC scaled
# as flow/layer_rc.tcl scales the layers for the slow corner (1.15 in resistance, 1.63 in capacitance, from run
# e1's extraction), and the plain estimate is restored for repair.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $channel]
close $channel
if {![regexp -line {^set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} $platform_rc -> clock_r clock_c]} {
  error "cts: no clock wire RC in the platform's setRC.tcl"
}
set_wire_rc -clock -resistance [expr {$clock_r * 1.15}] -capacitance [expr {$clock_c * 1.63}]
estimate_parasitics -placement

proc clock_pins {} {
  set pins [sta::all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} { lappend pins [get_pins [$inst getName]/CLK] }
  }
  return $pins
}

# The vertex slews are read as they stand, so the caller brings timing up to date first
proc pin_slew {pin} {
  return [[lindex [$pin vertices] 0] slew_scenes_string rise [list [sta::find_scene slow]] max 0 4]
}

for {set round 0} {$round < 2} {incr round} {
  sta::worst_slack_cmd max
  set slow_pins [lmap pin [clock_pins] { if {[pin_slew $pin] > $slew_limit} { set pin } else continue }]
  if {![llength $slow_pins]} break
  foreach pin $slow_pins {
    set load [lindex [sta::sta_to_db_pin $pin] 0]
    set driver [[$load getNet] getFirstOutput]
    lassign [[$load getInst] getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set middle [lmap coordinate [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] {
      ord::dbu_to_microns $coordinate
    }]
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_16 -location $middle \
      -buffer_name clock_slew_buffer -net_name clock_slew
    puts "cts: [get_full_name $pin] buffered halfway from its driver for clock-pin slew"
  }
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set worst 0.0
foreach pin [clock_pins] {
  set worst [expr {max($worst, [pin_slew $pin])}]
}
puts "cts: worst clock-pin slew [format %.3f $worst] ns at slow, clock wires scaled"
set_wire_rc -clock -resistance $clock_r -capacitance $clock_c

# Constraints again on the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
estimate_parasitics -placement

# Setup and hold
repair_timing_helper

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
