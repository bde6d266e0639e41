# Repair of a revision's new logic before its route, sourced by eco/NAME/layout.tcl
#
# The layout scripts create the new cones at the cells' minimum sizes and place them by their connections. On
# run a8's base, ECO A's layout without repair read a 3.53 ns slew at u_reg_file.erase_threshold[5]'s data
# input (limit 2.507), fanout 23 and 20 on two drivers that the new cones read (limit 8), and -14.466 ns of
# setup at slow from u_reg_file.erase_threshold[1] to u_comb.acc_valid (its sign-off in build/signoff,
# commit 094040f): long wires from the register bridge and the combiner driven by cells of the smallest size.
#
# Here every base net that the revision does not touch, and every base cell on none of the touched nets, is
# set do-not-touch. The base's nets read the timing ECO stage's extracted SPEFs at sign-off's RC corners, and
# the new nets are estimated from placement at the stage's scaled RC (pessimistic for setup at slow, at
# sign-off's RC for hold at fast). The resizer then repairs slew, capacitance and fanout, setup and hold on
# what is left free: the new cells and their nets, the base nets that gained a load, and the base cells on
# them; drivers that it leaves over a limit get buffers by name (flow/limit_buffers.tcl). The base's own
# paths keep the base's figures. The new buffers and delay cells count as added cells (limit
# 300); they and any base cell that the repair resized (::eco_resized) are legalized with the new cells.
#
# eco_repair before touched: before is the census of base cells (name to location), touched the base nets
# that the revision rewired (name to net). Returns nothing; prints the cells that the repair added.

set ::eco_repair_dir [file dirname [file normalize [info script]]]

proc eco_repair {before touched} {
  set block [ord::get_db_block]
  foreach var {ECO_SLOW_LIBS ECO_FAST_LIBS ECO_SDC PLATFORM_DIR DONT_USE_CELLS} {
    if {![info exists ::env($var)] || $::env($var) eq ""} { error "eco repair: $var is not set" }
  }
  define_corners slow fast
  foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {corner resistance capacitance} {slow 1.5 2.24 fast 1.0 0.88} {
    set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-3 * $resistance}] -capacitance [expr {1.73072e-4 * $capacitance}]
    set_wire_rc -corner $corner -clock -resistance [expr {2.48603e-3 * $resistance}] -capacitance [expr {1.44812e-4 * $capacitance}]
  }

  # Nets left free: each net with a pin on a new cell, and each rewired base net, but no clock or supply net
  set free [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL"} { dict set free [$net getName] $net }
    }
  }
  dict for {name net} $touched { dict set free $name $net }
  set held_cells 0
  set held_nets 0
  # A base cell on a free net stays free too, since the resizer cannot buffer in front of a held load
  # (RSZ-3006 at u_comb.acc_valid's data input); it may be resized, and is then legalized with the new cells
  set open_cells [dict create]
  dict for {name net} $free {
    foreach pin [$net getITerms] { dict set open_cells [[$pin getInst] getName] [[[$pin getInst] getMaster] getName] }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $open_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held_cells
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $free [$net getName]]} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  puts "eco repair: $held_cells base cells and $held_nets nets held, [expr {[dict size $free]}] nets free"

  estimate_parasitics -placement
  # The base's nets then take the base's extracted parasitics at sign-off's RC corners (the timing ECO stage's
  # SPEFs of the same database), and only the free nets keep the estimate: they are left out of the SPEFs
  # (flow/spef_drop_nets.py), since a rewired net's extracted wire lacks its new loads. On placement
  # estimates at the scaled RC, run s7's base read 8,403 endpoints below zero (worst -2.871 ns in the store
  # select), the setup repair took only that held base path, and ECO B's angle adder stayed at -2.289 ns at
  # sign-off. With every base net on the SPEF, rewired ones included, run t9's ECO B read +0.013 ns here and
  # -0.628 ns at sign-off.
  set work [file dirname $::env(ECO_OUTPUT)]
  set names [open [file join $work free_nets.txt] w]
  dict for {name net} $free { puts $names $name }
  close $names
  foreach {corner var} {slow ECO_BASE_SLOW_SPEF fast ECO_BASE_FAST_SPEF} {
    if {![info exists ::env($var)] || ![file exists $::env($var)]} { error "eco repair: no base SPEF in $var" }
    set filtered [file join $work base_$corner.spef]
    if {[catch {exec python3 [file join $::eco_repair_dir .. flow spef_drop_nets.py] $::env($var) $filtered \
                  [file join $work free_nets.txt]} message]} {
      error "eco repair: $message"
    }
    puts "eco repair: $message"
    read_spef -corner $corner $filtered
  }
  set cells_before [llength [$block getInsts]]
  report_worst_slack -max
  report_worst_slack -min
  repair_design -verbose
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
  # Every violating endpoint, which on the base's extracted parasitics are the revision's, without buffer
  # removal, cloning or pin swaps: those moves connected a pin to a held net (ODB-0373)
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 100 -skip_buffer_removal -skip_gate_cloning \
    -skip_pin_swap -skip_last_gasp -verbose
  repair_timing -hold -hold_margin 0.05 -max_passes 100 -skip_buffer_removal -verbose
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
  foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }
  # Drivers on the free nets that the repair left over a slew, capacitance or fanout limit (the kit's 8) get
  # buffers (flow/limit_buffers.tcl): run s7's ECO A kept eco_a180325/Y at fanout 20
  source [file join $::eco_repair_dir .. flow limit_buffers.tcl]
  set limit_count [limit_buffers sg13g2_buf_2 8 sg13g2_antenna* eco_limit {electrical fanout} $free]
  puts "eco repair: $limit_count buffers at drivers left over a limit"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts "eco repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the repair"
  set ::eco_resized {}
  dict for {name master} $open_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $before $name] && [[$inst getMaster] getName] ne $master} {
      lappend ::eco_resized $name
      puts "eco repair: base cell $name resized from $master to [[$inst getMaster] getName]"
    }
  }
}
