# Placed receiver slice against the floorplan and scan targets

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "check_floorplan: FAIL $text"
}
proc pass {text} {
  puts "check_floorplan: ok $text"
}

foreach setting {CHECK_DB CHECK_FLOORPLAN_DB MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO SCAN_CHAINS} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} { error "check_floorplan: $setting is not set" }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [ord::dbu_to_microns $value] }

# Targets
set utilization_target 46.0
set utilization_tolerance 2.0
set halo_target 40
set chains_target 8
set top_layer_target TopMetal1
set pin_sides {
  west  {clk rst_n smp_valid smp_ready smp_iq* smp_tag*}
  east  {dec_valid dec_ready dec_data* dec_last}
  south {clk_reg rst_reg_n reg_* scan_*}
}
# Macro orientations, R0 with its pins down and MX with them up
set orientations {
  u_bank0 R0 u_bank1 R0 u_bank2 R0
  u_bank3 MX u_bank4 MX u_bank5 MX
  u_surv R0 u_chan0 R0 u_chan1 MX
  u_bank6 R0 u_bank7 R0 u_soft0 MX u_soft1 MX
  u_bank8 MX u_bank9 MX
}
# Rows from north to south, each from west to east
set rows {
  N1 {u_bank0 u_bank1 u_bank2}
  N2 {u_bank3 u_bank4 u_bank5}
  S2 {u_bank6 u_bank7 u_soft0 u_soft1}
  S1 {u_bank8 u_bank9}
}
set channel_north 140
set channel_south 120
set island_gap 140
set row_height 3.78
set site_width 0.48
# Least space between two macros' outlines: the kit's 1.8 um between n-wells of different nets (NW.b1), which
# also clears Metal1's 0.18 um (M1.b) for macros that draw their metal up to 0.06 um inside the outline
set macro_space 1.8
set soft_gap 1.92

proc macro {wrapper} {
  set inst [[ord::get_db_block] findInst $wrapper.u_mem]
  if {$inst eq "NULL"} { return NULL }
  return $inst
}
proc box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc near {a b tolerance} { return [expr {abs($a - $b) <= $tolerance}] }

# Starting utilization: cells and macros over the core, as placement begins. Placement adds port buffers,
# repair buffers and ties, which are reported here but not held to the target.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  return [list $area [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]]
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_FLOORPLAN_DB)
lassign [utilization [[$start_db getChip] getBlock]] start_area start
lassign [utilization $block] placed_area placed
set text [format "starting utilization %.1f%% (%.0f um2 of cells and macros in a core of %.0f x %.0f um), target %.0f%%; %.1f%% once placed" \
  $start $start_area [um [$core dx]] [um [$core dy]] $utilization_target $placed]
if {abs($start - $utilization_target) > $utilization_tolerance} { fault $text } else { pass $text }


# Macro orientation
set orientation_faults 0
dict for {wrapper orient} $orientations {
  set inst [macro $wrapper]
  if {$inst eq "NULL"} {
    fault "no macro in $wrapper"
    incr orientation_faults
  } elseif {[$inst getOrient] ne $orient} {
    fault "$wrapper is [$inst getOrient], the plan has $orient"
    incr orientation_faults
  }
}
if {!$orientation_faults} { pass "orientation of [dict size $orientations] macros" }

# Rows: one level each, west to east without overlap, and the channels and stacks between them
set row_faults 0
set row_y {}
dict for {row wrappers} $rows {
  set previous {}
  foreach wrapper $wrappers {
    set inst [macro $wrapper]
    if {$inst eq "NULL"} { incr row_faults; continue }
    lassign [box $inst] x0 y0 x1 y1
    if {![dict exists $row_y $row]} { dict set row_y $row [list $y0 $y1] }
    if {![near $y0 [lindex [dict get $row_y $row] 0] 0.01]} {
      fault "$wrapper is not level with row $row"
      incr row_faults
    }
    if {$previous ne "" && $x0 < $previous - 0.01} {
      fault "$wrapper is not east of its western neighbour in row $row"
      incr row_faults
    }
    set previous $x1
  }
}
if {!$row_faults} {
  lassign [dict get $row_y N1] n1_low n1_high
  lassign [dict get $row_y N2] n2_low n2_high
  lassign [dict get $row_y S2] s2_low s2_high
  lassign [dict get $row_y S1] s1_low s1_high
  set core_low [um [$core yMin]]
  set core_high [um [$core yMax]]
  if {![near $n1_high $core_high $row_height]} { fault "row N1 is not at the north edge"; incr row_faults }
  if {![near $s1_low $core_low $row_height]} { fault "row S1 is not at the south edge"; incr row_faults }
  if {![near [expr {$n1_low - $n2_high}] $channel_north $row_height]} {
    fault [format "channel N is %.1f um, the plan has %d" [expr {$n1_low - $n2_high}] $channel_north]
    incr row_faults
  }
  if {![near [expr {$s2_low - $s1_high}] $channel_south $row_height]} {
    fault [format "channel S is %.1f um, the plan has %d" [expr {$s2_low - $s1_high}] $channel_south]
    incr row_faults
  }
  lassign [box [macro u_bank5]] x0 y0
  lassign [box [macro u_surv]] sx0 sy0 sx1 sy1
  if {![near $sx0 $x0 0.01] || ![near $sy1 $y0 $row_height]} { fault "u_surv is not right under u_bank5"; incr row_faults }
  lassign [box [macro u_soft0]] ax0 ay0 ax1
  lassign [box [macro u_soft1]] bx0 by0 bx1
  if {![near [expr {$bx0 - $ax1}] $soft_gap 0.01] || ![near $bx1 [um [$core xMax]] $site_width]} {
    fault [format "u_soft0 and u_soft1 are not %.2f um apart at the east edge" $soft_gap]
    incr row_faults
  }
  lassign [box [macro u_chan0]] cx0 cy0 cx1 cy1
  lassign [box [macro u_chan1]] dx0 dy0 dx1 dy1
  set centre [um [expr {([$core xMin] + [$core xMax]) / 2}]]
  if {![near $cx0 $dx0 0.01] || ![near [expr {$cy0 - $dy1}] $island_gap $row_height] || $cx1 > $centre + 0.01} {
    fault "the estimator island is not u_chan0 over u_chan1, $island_gap um apart, west of the centre"
    incr row_faults
  }
  if {$dy0 < $s2_high || $cy1 > $n2_low} { fault "the estimator island is outside the centre band"; incr row_faults }
}
if {!$row_faults} { pass "macro rows N1, N2, S2, S1, u_surv and the estimator island" }

# Space between macros: no two outlines closer than macro_space, abutted ones included
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set space_faults 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [box [lindex $macros $i]] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box [lindex $macros $j]] bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0.0)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0.0)}]
    if {sqrt($dx * $dx + $dy * $dy) < $macro_space - 0.001} {
      fault [format "%s and %s are %.2f um apart, under %.2f um" [[lindex $macros $i] getName] [[lindex $macros $j] getName] \
        [expr {sqrt($dx * $dx + $dy * $dy)}] $macro_space]
      incr space_faults
    }
  }
}
if {!$space_faults} { pass [format "%d macros at least %.2f um apart" [llength $macros] $macro_space] }

# Keep-outs: the flow's halo, blocked on every pin edge
if {$::env(MACRO_HALO) < $halo_target} {
  fault "the flow's halo is $::env(MACRO_HALO) um, the target is $halo_target"
}
set halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box $inst] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    lappend halos [list [$inst getName] $x0 [expr {$y0 - $halo_target}] $x1 $y0]
  } elseif {[$inst getOrient] eq "MX"} {
    lappend halos [list [$inst getName] $x0 $y1 $x1 [expr {$y1 + $halo_target}]]
  } else {
    fault "[$inst getName] has its pins neither down nor up"
  }
}
set halo_faults 0
foreach halo $halos {
  lassign $halo name x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft]} continue
    if {[um [$area xMin]] <= $x0 + 0.01 && [um [$area yMin]] <= $y0 + 0.01 && [um [$area xMax]] >= $x1 - 0.01 && [um [$area yMax]] >= $y1 - 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "no placement blockage covers the $halo_target um on the pin edge of $name"
    incr halo_faults
  }
}

# A fixed cell never stands in a halo. Global placement leaves some movable cells over the blockages, which
# legalization moves off, so only their total is bounded: 5% of the halos' area.
set intruders {}
set intruding_area 0.0
set halo_area 0.0
foreach halo $halos {
  set halo_area [expr {$halo_area + ([lindex $halo 3] - [lindex $halo 1]) * ([lindex $halo 4] - [lindex $halo 2])}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
  lassign [box $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach halo $halos {
    if {$x > [lindex $halo 1] && $x < [lindex $halo 3] && $y > [lindex $halo 2] && $y < [lindex $halo 4]} {
      if {[$inst isFixed]} {
        lappend intruders "[$inst getName] in the halo of [lindex $halo 0]"
      } else {
        set intruding_area [expr {$intruding_area + ($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
}
if {[llength $intruders]} {
  fault "[llength $intruders] fixed cells in macro halos, first [lindex $intruders 0]"
  incr halo_faults
}
if {$halo_area > 0 && $intruding_area > 0.05 * $halo_area} {
  fault [format "movable cells cover %.1f%% of the macro halos" [expr {100 * $intruding_area / $halo_area}]]
  incr halo_faults
}
if {!$halo_faults} {
  pass [format "%d um keep-outs on the pin edges of %d macros, %.1f%% covered by movable cells" \
    $halo_target [llength $halos] [expr {100 * $intruding_area / $halo_area}]]
}

# Keep-outs at the back and side edges: no row within one row's height above or below a macro, nor within
# eight sites beside it, where the cells' n-well would come closer to the macro's than the kit's 1.8 um (NW.b1)
set keepout_y 3.78
set keepout_x 3.84
set keepout_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box $inst] x0 y0 x1 y1
  foreach cell_row [$block getRows] {
    set area [$cell_row getBBox]
    set rx0 [um [$area xMin]]
    set ry0 [um [$area yMin]]
    set rx1 [um [$area xMax]]
    set ry1 [um [$area yMax]]
    if {$rx0 < $x1 + $keepout_x - 0.005 && $rx1 > $x0 - $keepout_x + 0.005 && $ry0 < $y1 + $keepout_y - 0.005 && $ry1 > $y0 - $keepout_y + 0.005} {
      lappend keepout_faults "[$cell_row getName] within the keep-out of [$inst getName]"
    }
  }
}
if {[llength $keepout_faults]} {
  fault "[llength $keepout_faults] rows inside macro keep-outs, first [lindex $keepout_faults 0]"
} else {
  pass "no row within $keepout_y um above or below or $keepout_x um beside a macro"
}

# Read registers: every load of a macro's data output within the halo and two rows of its pin
set read_reach [expr {$halo_target + 2 * $row_height + 20.0}]
set read_faults {}
set read_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    incr read_nets
    set px [um [[$pin getBBox] xCenter]]
    set py [um [[$pin getBBox] yCenter]]
    foreach other [[$pin getNet] getITerms] {
      set load [$other getInst]
      if {$load eq $inst} continue
      lassign [box $load] lx0 ly0 lx1 ly1
      set distance [expr {abs(($lx0 + $lx1) / 2 - $px) + abs(($ly0 + $ly1) / 2 - $py)}]
      if {$distance > $read_reach || ![$load isFixed]} {
        lappend read_faults [format "%s/%s to %s: %.1f um%s" [$inst getName] [[$pin getMTerm] getName] [$load getName] \
          $distance [expr {[$load isFixed] ? "" : ", not fixed"}]]
      }
    }
  }
}
if {[llength $read_faults]} {
  fault "[llength $read_faults] macro data outputs with a load beyond [format %.1f $read_reach] um, first [lindex $read_faults 0]"
} elseif {$read_nets == 0} {
  fault "no macro data output found"
} else {
  pass "$read_nets macro data outputs, each with its fixed load within [format %.1f $read_reach] um of the pin"
}

# Pin sides
set side_faults 0
set sides_found {}
foreach port [$block getBTerms] {
  set side ""
  foreach pin [$port getBPins] {
    if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} continue
    set area [$pin getBBox]
    if {[$area xMin] <= [$die xMin]} { set side west }
    if {[$area xMax] >= [$die xMax]} { set side east }
    if {[$area yMin] <= [$die yMin]} { set side south }
    if {[$area yMax] >= [$die yMax]} { set side north }
  }
  dict set sides_found [$port getName] $side
}
dict for {name side} $sides_found {
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
  set wanted ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $edge } }
  }
  if {$wanted eq ""} {
    fault "port $name has no side in the plan"
    incr side_faults
  } elseif {$side ne $wanted} {
    fault "port $name is [expr {$side eq "" ? "not placed on an edge" : "on the $side edge"}], the plan has $wanted"
    incr side_faults
  }
}
if {!$side_faults} { pass "[dict size $sides_found] ports on their interface's edge" }

# Scan chains, traced back from each scan output
proc driver_of {net} {
  foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
  return NULL
}
proc clock_root {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [$port getName] } }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set next [[$driver getInst] findITerm CLK]
    if {$next eq "NULL"} { set next [[$driver getInst] findITerm A] }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}
# The register or input port behind a net, past buffers
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] } }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} { return [list register $inst] }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [list other [$inst getName]] }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# A register whose data input a macro of the given name pattern drives
proc macro_read_register {inst pattern} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [set net [$data getNet]] eq "NULL"} { return 0 }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return 0 }
  set owner [$driver getInst]
  return [expr {[[$owner getMaster] isBlock] && [string match $pattern [$owner getName]]}]
}

set scan_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_registers [$inst getName] 0 }
}
set scan_faults 0
set chains 0
set lengths {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} continue
  incr chains
  set clock [expr {$chain == $chains_target - 1 ? "clk_reg" : "clk"}]
  set found [source_of [$port getNet]]
  set last [lindex $found 1]
  if {[lindex $found 0] eq "register" && [regexp {\.stage1(\$|$)} [$last getName]]} {
    fault "chain $chain ends on the synchronizer first stage [$last getName]"
    incr scan_faults
  }
  if {[lindex $found 0] eq "register" && [macro_read_register $last u_bank*]} {
    fault "chain $chain ends on the bank read register [$last getName], which is clocked late on purpose"
    incr scan_faults
  }
  set length 0
  while {[lindex $found 0] eq "register"} {
    set inst [lindex $found 1]
    if {[dict get $scan_registers [$inst getName]]} {
      fault "chain $chain passes [$inst getName] again"
      incr scan_faults
      break
    }
    dict set scan_registers [$inst getName] 1
    incr length
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne $clock} {
      fault "chain $chain on $clock holds [$inst getName], clocked from [expr {$root eq "" ? "nothing" : $root}]"
      incr scan_faults
    }
    set found [source_of [[$inst findITerm SCD] getNet]]
  }
  if {$found ne [list port "scan_in\[$chain\]"]} {
    fault "chain $chain does not start at scan_in\[$chain\] (found [expr {$found eq "" ? "nothing" : $found}])"
    incr scan_faults
  }
  lappend lengths $length
}
if {$chains != $chains_target || $::env(SCAN_CHAINS) != $chains_target} {
  fault "$chains scan outputs and $::env(SCAN_CHAINS) chains in the flow, the plan has $chains_target"
  incr scan_faults
}
set unchained [dict keys [dict filter $scan_registers value 0]]
if {[llength $unchained]} {
  fault "[llength $unchained] scan registers on no chain, first [lindex $unchained 0]"
  incr scan_faults
}
if {[dict size $scan_registers] == 0} {
  fault "no scan register in the design"
  incr scan_faults
}
if {!$scan_faults} {
  pass "$chains scan chains of $lengths registers, 0 to [expr {$chains_target - 2}] on clk and [expr {$chains_target - 1}] on clk_reg"
}

# Routing layers: the flow's range, and nothing on the chip grid's layer
set layer_faults 0
if {$::env(MAX_ROUTING_LAYER) ne $top_layer_target} {
  fault "the flow routes up to $::env(MAX_ROUTING_LAYER), the target is $top_layer_target"
  incr layer_faults
}
set top [[$tech findLayer $top_layer_target] getRoutingLevel]
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
  fault "the flow's lowest routing layer $::env(MIN_ROUTING_LAYER) is above its highest"
  incr layer_faults
}
proc above_top {layer top} {
  if {$layer eq "NULL"} { return 0 }
  set level [$layer getRoutingLevel]
  if {$level == 0} {
    set upper [$layer getUpperLayer]
    return [expr {$upper ne "NULL" && [$upper getRoutingLevel] > $top}]
  }
  return [expr {$level > $top}]
}
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[above_top $layer $top]} { lappend high "[$net getName] supply wire on [$layer getName]" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] ne "END_DECODE"} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [above_top $layer $top]} { lappend high "[$net getName] wire on [$layer getName]"; break }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[above_top [$shape getTechLayer] $top]} { lappend high "port [$port getName] on [[$shape getTechLayer] getName]" }
    }
  }
}
if {[llength $high]} {
  fault "[llength $high] shapes above $top_layer_target, first [lindex $high 0]"
  incr layer_faults
}
if {!$layer_faults} { pass "routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), nothing above $top_layer_target" }

if {[llength $faults]} {
  error "check_floorplan: [llength $faults] targets missed"
}
puts "check_floorplan: all targets met"
