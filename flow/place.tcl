# Scan chains stitched by location after global placement, then the layout check

set block [ord::get_db_block]

# The port that clocks a register, through buffers, inverters and clock gates
proc clock_root {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { error "scan: cannot trace the clock through [$inst getName]" }
    set net [$next getNet]
  }
  error "scan: [[$pin getInst] getName] has no clock port"
}

proc synchronizer_first_stage {inst} {
  return [regexp {\.stage1(\$|$)} [$inst getName]]
}

# A bank's read register, which the tree clocks after its macro on purpose (flow/cts.tcl)
proc bank_read_register {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [set net [$data getNet]] eq "NULL"} { return 0 }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] isBlock] && [string match u_bank* [[$pin getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# A chain's last register drives a scan output, whose budget counts from the mean clock arrival
proc bad_chain_end {inst} {
  return [expr {[synchronizer_first_stage $inst] || [bank_read_register $inst]}]
}

# Registers by clock
set registers(clk) {}
set registers(clk_reg) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists registers($root)]} { error "scan: [$inst getName] is clocked from $root" }
  lappend registers($root) $inst
}

# Cut a domain into vertical strips of equal count; each chain runs up the west half of its strip and down the
# east half, so that it starts and ends near the south edge where the scan ports are
proc chains_of {registers count} {
  set by_x [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $registers]
  set chains {}
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}} [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -command {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}} [lrange $strip $half end]]
    set order [concat $up $down]
    # A chain never ends on a synchronizer's first stage, which the crossing check allows to feed only its second,
    # nor on a bank read register, which is clocked late on purpose and would set the scan output's budget apart
    set turns 0
    while {[bad_chain_end [lindex $order end]]} {
      if {[incr turns] > [llength $order]} { error "scan: chain $chain has no register that can end it" }
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    lappend chains $order
  }
  return $chains
}

# The net on a scan port, made if the port has none
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

# Free a scan output from the constant that the RTL ties it to, and drive it from the chain's last register
proc drive_scan_out {name last} {
  set block [ord::get_db_block]
  set label [string map {[ _ ] {}} $name]
  set sink [$block findBTerm $name]
  set net [$sink getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set sink [$inst findITerm A]
      set net [$sink getNet]
    } elseif {[string match sg13g2_tie* $master]} {
      if {[$net getITermCount] + [$net getBTermCount] == 2} {
        odb::dbInst_destroy $inst
      } else {
        $sink disconnect
        set net [odb::dbNet_create $block ${label}_scan]
        $sink connect $net
      }
      break
    } else {
      error "scan: $name is driven by $master"
    }
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${label}_scan]
    $sink connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${label}_buffer]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [output_net $last]
  [$buffer findITerm X] connect $net
}

# Scan input buffer
# The chain's first register would otherwise load the port itself, and the flow's port buffering has already run
# on the unstitched netlist (scan_in[6] reached sign-off without a buffer, run s2). The buffer stands at the port.
proc drive_scan_in {name} {
  set block [ord::get_db_block]
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${label}_buffer]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [port_net $name]
  set net [odb::dbNet_create $block ${label}_scan]
  [$buffer findITerm X] connect $net
  return $net
}

set chains [concat [chains_of $registers(clk) [expr {$::env(SCAN_CHAINS) - 1}]] [chains_of $registers(clk_reg) 1]]
set chain 0
foreach order $chains {
  set previous [drive_scan_in "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  drive_scan_out "scan_out\[$chain\]" [lindex $order end]
  puts "scan: chain $chain has [llength $order] registers"
  incr chain
}

# Shared tie cells
# Placement gives every tied pin its own tie cell, 4,156 tie-high cells on the reset pins of flops without a
# reset in run s1. The loads of the movable ties are split by location, halving along the longer side each time,
# into groups of at most eight, the kit's fanout limit, and each group keeps one tie at its middle load.
proc groups_of {loads} {
  if {[llength $loads] <= 8} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {8 * (([llength $loads] + 15) / 16)}]
  return [concat [groups_of [lrange $sorted 0 [expr {$half - 1}]]] [groups_of [lrange $sorted $half end]]]
}

foreach {master output} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] eq "FIRM"} continue
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    lappend ties $inst
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst} continue
      lassign [[$pin getInst] getLocation] x y
      lappend loads [list $pin $x $y]
    }
  }
  if {![llength $loads]} continue
  set groups [groups_of $loads]
  if {[llength $groups] > [llength $ties]} { error "ties: [llength $groups] groups for [llength $ties] $master cells" }
  set kept 0
  foreach group $groups {
    set tie [lindex $ties $kept]
    set net [[$tie findITerm $output] getNet]
    foreach load $group {
      set pin [lindex $load 0]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
      }
    }
    set middle [lindex [lsort -integer -index 1 $group] [expr {[llength $group] / 2}]]
    $tie setLocation [lindex $middle 1] [lindex $middle 2]
    $tie setPlacementStatus PLACED
    incr kept
  }
  foreach tie [lrange $ties $kept end] {
    set net [[$tie findITerm $output] getNet]
    odb::dbInst_destroy $tie
    if {[$net getITermCount] + [$net getBTermCount] == 0} { odb::dbNet_destroy $net }
  }
  puts "ties: [llength $loads] pins on $master share $kept cells in place of [llength $ties]"
}

global_connect

# The island's rows kept free during global placement (flow/island_room.tcl) open again for the resizer, the tree,
# the repairs and the antenna diodes
set opened 0
foreach wrapper {u_chan0 u_chan1} { set chan_box($wrapper) [[$block findInst $wrapper.u_mem] getBBox] }
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getInstance] eq "NULL" && [$box yMin] > [$chan_box(u_chan1) yMax] && [$box yMax] < [$chan_box(u_chan0) yMin]
      && [$box xMin] >= [$chan_box(u_chan0) xMin] && [$box xMax] <= [$chan_box(u_chan0) xMax]
      && [$box yMin] > [$chan_box(u_chan1) yMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != 1} { error "island room: $opened blockages found in the island after global placement, not 1" }
puts "island room: opened after global placement"

source [file join [file dirname [info script]] check_layout.tcl]
