# ECO readiness of the base revision's routed database

set failures 0
proc fault {text} {
  incr ::failures
  puts "eco readiness: FAIL $text"
}
proc pass {text} {
  puts "eco readiness: ok $text"
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
}
proc um {value} { return [ord::dbu_to_microns $value] }

# A sub-check that stops with an error counts as a failure
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    fault "$name could not run: $message"
  }
}

# Design names
set angle_prefix u_eq.u_eq_reader.u_angle/angle
set angle_width 12
set estimator_angle_prefix u_eq.u_est_reader.u_angle/angle
set rotator_prefix u_eq.g_rotator.u_rotator
set rotator_stages 4
set enable_registers {u_comb.acc_valid u_comb.acc_first u_comb.acc_energy}

# Instance name without the escapes that the database keeps before brackets
proc plain {inst} { return [string map {\\ {}} [$inst getName]] }
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match *lgcp* [$master getName]]}]
}

# Reserved registers
# The address decode lives in the register file alone, so a directed simulation of the register port
# (reg_bridge and reg_file) on both clocks shows it. Icarus cannot read the register file's struct
# assignment pattern, hence Verilator.
check "reserved registers" {
  set work [file normalize [setting ECO_WORK {}]]
  set sources [setting ECO_REGISTER_RTL "rtl/ulrx_pkg.sv rtl/sync_cell.sv rtl/reg_bridge.sv rtl/reg_file.sv"]
  file delete -force $work/registers
  file mkdir $work/registers
  exec verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module eco_registers_tb \
    -Mdir $work/registers -j 4 {*}$sources tb/eco_registers_tb.sv > $work/registers.build.log 2>@1
  set output [exec $work/registers/Veco_registers_tb 2>@1]
  set channel [open $work/registers.log w]
  puts $channel $output
  close $channel

  set bench_faults [lsearch -all -inline -glob [split $output \n] "registers: FAIL *"]
  if {[llength $bench_faults]} {
    foreach line $bench_faults { fault "reserved registers: [string range $line 16 end]" }
  } elseif {[lsearch [split $output \n] "registers: pass"] < 0} {
    fault "reserved registers: the simulation ended without its result (see $work/registers.log)"
  } else {
    pass "reserved registers 0x06 and 0x07 read as zero after reset and after writes of three patterns,\
      BLOCK_CFG and IDLE_LIMIT keep their values (RTL simulation of the register port, Verilator)"
  }
}

# Design
set loaded 0
check "database" {
  set database [setting ECO_DB {}]
  if {![file exists $database]} { error "no database at $database" }
  read_db $database
  foreach library [setting ECO_LIBS {}] {
    read_liberty $library
  }
  set block [ord::get_db_block]
  set loaded 1
}

# Angle accumulator and rotator after flat synthesis
# In the base the ramp increment is zero, so we look for every accumulator bit and for a path from
# each into the rotator's first stage, which shows that synthesis kept the fine rotation.
proc registers_reached {net} {
  set found {}
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[[$inst getMaster] isSequential]} {
        if {[[$pin getMTerm] getName] eq "D"} { dict set found [plain $inst] 1 }
        continue
      }
      foreach other [$inst getITerms] {
        if {![$other isOutputSignal]} continue
        set next [$other getNet]
        if {$next eq "NULL" || [dict exists $seen $next]} continue
        dict set seen $next 1
        lappend queue $next
      }
    }
  }
  return [dict keys $found]
}

check "angle accumulator" {
  if {!$loaded} { error "no database" }
  set angle_bits {}
  set rotator_registers 0
  set rotator_gates {}
  foreach inst [$block getInsts] {
    set name [plain $inst]
    if {[regexp "^[string map {. \\.} $angle_prefix]\\\[(\\d+)\\\]" $name -> bit] && [is_register $inst]} {
      dict set angle_bits $bit $inst
    }
    if {[string match $rotator_prefix.* $name]} {
      if {[is_register $inst]} { incr rotator_registers }
      # The flow copies each clock gate once for every leaf group (NAME_leafN), so groups are counted
      if {[string match *lgcp* [[$inst getMaster] getName]]} {
        regsub {_leaf[0-9]+$} $name {} gate
        dict set rotator_gates $gate 1
      }
    }
  }

  set missing {}
  set unused {}
  for {set bit 0} {$bit < $angle_width} {incr bit} {
    if {![dict exists $angle_bits $bit]} {
      lappend missing $bit
      continue
    }
    set output [[dict get $angle_bits $bit] findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend unused $bit
      continue
    }
    set reached [lsearch -all -inline -glob [registers_reached [$output getNet]] $rotator_prefix.*]
    if {![llength $reached]} { lappend unused $bit }
  }
  set extra [lmap bit [dict keys $angle_bits] { if {$bit < $angle_width} continue; set bit }]

  set found [expr {$angle_width - [llength $missing]}]
  if {[llength $missing]} {
    fault "angle accumulator $angle_prefix has $found of $angle_width registers, missing bits: [join $missing {, }]"
  } elseif {[llength $extra]} {
    fault "angle accumulator $angle_prefix has registers beyond bit [expr {$angle_width - 1}]:\
      [join [lsort -integer $extra] {, }]"
  } elseif {[llength $unused]} {
    fault "angle accumulator bits [join $unused {, }] reach no register of $rotator_prefix"
  } else {
    pass "angle accumulator $angle_prefix has $angle_width of $angle_width registers, each reaching the rotator"
  }
  if {$rotator_registers == 0 || [dict size $rotator_gates] != $rotator_stages} {
    fault "rotator $rotator_prefix has $rotator_registers registers and [dict size $rotator_gates] stage clock gates,\
      expected $rotator_stages gates"
  } else {
    pass "rotator $rotator_prefix has $rotator_registers registers and $rotator_stages stage clock gates"
  }
}

# Estimator's saved angle
# The estimator's samples pass the same rotator with an angle of their own, which the ramp must also advance.
# In the base it starts at zero and steps by 1024, so only the kept boundary of its accumulator holds all 12 bits.
check "estimator angle" {
  if {!$loaded} { error "no database" }
  set bits {}
  foreach inst [$block getInsts] {
    if {[regexp "^[string map {. \\.} $estimator_angle_prefix]\\\[(\\d+)\\\]" [plain $inst] -> bit] && [is_register $inst]} {
      lappend bits $bit
    }
  }
  if {[llength $bits] != $angle_width} {
    fault "estimator angle $estimator_angle_prefix has [llength $bits] of $angle_width registers\
      (bits [join [lsort -integer $bits] {, }]), so ECO B would add [expr {$angle_width - [llength $bits]}] flops"
  } else {
    pass "estimator angle $estimator_angle_prefix has $angle_width of $angle_width registers"
  }
}

# Angle stage setup slack, func mode at the slow corner
# Wire parasitics come from a SPEF when one is given, else from extraction on the routed database. The
# placement estimate reads several hundred ps away from extraction, so it is taken only on request.
check "angle stage slack" {
  if {!$loaded} { error "no database" }
  set limit [setting ECO_ANGLE_SLACK 2.5]
  set estimate [setting ECO_ESTIMATE 0]
  set unrouted 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted } else { incr routed }
  }

  if {[info exists ::env(ECO_SLOW_SPEF)] && $::env(ECO_SLOW_SPEF) ne ""} {
    set spef $::env(ECO_SLOW_SPEF)
    set source "SPEF $spef"
  } elseif {$estimate} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate, for development only"
  } elseif {$routed} {
    set work [file normalize [setting ECO_WORK {}]]
    file mkdir $work
    set spef $work/eco_ready.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting ECO_RCX_RULES {}]
    write_spef $spef
    set source "extracted"
  } else {
    error "the database has no routed nets: give ECO_SLOW_SPEF, or set ECO_ESTIMATE=1 for development"
  }

  # A SPEF entry that the reader cannot place (a net and an instance of one name, for example) only
  # warns, and its parasitics are lost, so every warning of the read is a failure.
  if {[info exists spef]} {
    if {![file exists $spef]} { error "no SPEF at $spef" }
    utl::teeStringBegin
    set failed [catch {read_spef $spef} message]
    set warnings [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} [utl::teeStringEnd]]
    if {$failed} { error $message }
    if {[llength $warnings]} {
      fault "parasitics: [llength $warnings] warnings reading $spef, the first: [lindex $warnings 0]"
    }
  }
  if {$unrouted && [info exists spef]} { append source ", $unrouted signal nets without wires" }

  set ::clock_tree_built 1
  read_sdc [setting ECO_SDC constraints/ulrx_slice.sdc]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  set accumulator {}
  foreach cell [all_registers -cells] {
    if {[string match "$angle_prefix\\\[*" [get_full_name $cell]]} { lappend accumulator $cell }
  }
  set inputs [get_pins -quiet -of_objects $accumulator -filter {lib_pin_name == D}]
  if {[llength $inputs] == 0} { error "no accumulator register with a D input" }

  # A search frees the paths of the one before, so each result is read at once
  set paths [find_timing_paths -path_delay max -to $inputs -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "no timed path into the accumulator" }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set paths [find_timing_paths -path_delay max -from $accumulator -to $inputs -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "no timed path from the accumulator through its adder" }
  set loop_slack [get_property [lindex $paths 0] slack]
  set text [format "angle stage setup slack %.3f ns at the slow corner, limit %.3f ns, from %s to %s;\
    %.3f ns through the adder; parasitics: %s" $slack $limit $start $end $loop_slack $source]
  if {$slack < $limit} { fault $text } else { pass $text }
}

# Placement room
# Row stretches that a box covers, by row index from the lowest row
proc occupy {occupiedName box row_base row_height} {
  upvar $occupiedName occupied
  set first [expr {int(floor(([um [$box yMin]] - $row_base) / $row_height + 1e-6))}]
  set last [expr {int(ceil(([um [$box yMax]] - $row_base) / $row_height - 1e-6)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied $index [list [um [$box xMin]] [um [$box xMax]]]
  }
}

# Free area is row area that no cell, macro or hard blockage covers, within the radius of any register of
# the group, with filler cells taken as free because an ECO placement removes them.
check "placement room" {
  if {!$loaded} { error "no database" }
  set radius [setting ECO_RADIUS 50]
  set cells [setting ECO_CELLS 300]
  if {![string is double -strict $radius] || $radius < 0} { error "ECO_RADIUS $radius is not a distance in um" }

  set total_area 0.0
  set total_cells 0
  set groups [dict create "accumulate enable" {} "angle stage" {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set total_area [expr {$total_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr total_cells
    }
    if {![is_register $inst]} continue
    set name [plain $inst]
    set box [$inst getBBox]
    set center [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    foreach prefix $enable_registers {
      if {$name eq $prefix || [string match "$prefix\\\[*" $name] || [string match "$prefix\$*" $name]} {
        dict lappend groups "accumulate enable" $center
      }
    }
    if {[string match "$angle_prefix\\\[*" $name]} { dict lappend groups "angle stage" $center }
  }
  set cell_area [setting ECO_CELL_AREA [expr {$total_area / $total_cells}]]
  set need [expr {$cells * $cell_area}]

  # Occupied stretches per row, from every cell but the fillers and from the hard blockages
  set rows [$block getRows]
  set row_height [um [[[lindex $rows 0] getSite] getHeight]]
  set row_base [um [[[lindex $rows 0] getBBox] yMin]]
  foreach row $rows { set row_base [expr {min($row_base, [um [[$row getBBox] yMin]])}] }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    occupy occupied [$inst getBBox] $row_base $row_height
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { occupy occupied [$blockage getBBox] $row_base $row_height }
  }

  dict for {group centers} $groups {
    if {![llength $centers]} { error "no register of the $group" }
    set free 0.0
    foreach row $rows {
      set box [$row getBBox]
      set low [um [$box xMin]]
      set high [um [$box xMax]]
      set middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set index [expr {int(round(([um [$box yMin]] - $row_base) / $row_height))}]

      # Stretches of this row within the radius of a register, merged
      set inside {}
      foreach center $centers {
        lassign $center x y
        set dy [expr {abs($middle - $y)}]
        if {$dy > $radius} continue
        set half [expr {sqrt($radius * $radius - $dy * $dy)}]
        lappend inside [list [expr {max($low, $x - $half)}] [expr {min($high, $x + $half)}]]
      }
      if {![llength $inside]} continue
      set merged {}
      foreach stretch [lsort -real -index 0 $inside] {
        lassign $stretch a b
        if {$b <= $a} continue
        if {[llength $merged] && $a <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
        } else {
          lappend merged [list $a $b]
        }
      }

      # Less what is occupied
      set taken [expr {[dict exists $occupied $index] ? [dict get $occupied $index] : {}}]
      foreach stretch $merged {
        lassign $stretch a b
        set length [expr {$b - $a}]
        set cover {}
        foreach span $taken {
          lassign $span c d
          if {$d > $a && $c < $b} { lappend cover [list [expr {max($a, $c)}] [expr {min($b, $d)}]] }
        }
        set end $a
        foreach span [lsort -real -index 0 $cover] {
          lassign $span c d
          set c [expr {max($c, $end)}]
          if {$d > $c} {
            set length [expr {$length - ($d - $c)}]
            set end $d
          }
        }
        set free [expr {$free + $length * $row_height}]
      }
    }
    set room [expr {int($free / $cell_area)}]
    set text [format "room within %s um of the %s (%d registers): %.0f um2 free, %d cells of %.2f um2, need %d" \
      $radius $group [llength $centers] $free $room $cell_area $cells]
    if {$free < $need} { fault $text } else { pass $text }
  }
}

if {$failures} {
  puts "eco readiness: $failures failures"
  exit 1
}
puts "eco readiness: clean"
