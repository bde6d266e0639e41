# Cells of a database by unit
# Flops carry their unit's name. A logic cell or buffer of the flat netlist has none, so it is counted with the
# unit of the nearest named cell that it drives, found breadth first backward from every named cell's inputs.
if {![info exists ::env(UNIT_DB)] || ![file exists $::env(UNIT_DB)]} { error "unit_cells: UNIT_DB is not set or missing" }
read_db $::env(UNIT_DB)
set block [ord::get_db_block]

proc kind_of {inst} {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $name]} { return tie }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dly* $name]} { return buffer }
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} { return flop }
  return logic
}

# Named cells first
set unit_of {}
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    regexp {^(u_[a-z_]+)} [$inst getName] -> unit
    dict set unit_of [$inst getId] $unit
    lappend frontier $inst
    continue
  }
  if {[string match sg13g2_fill* [$master getName]]} continue
  if {[regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
    dict set unit_of [$inst getId] $unit
    lappend frontier $inst
  }
}

# Backward through the inputs' drivers
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set unit [dict get $unit_of [$inst getId]]
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [set net [$pin getNet]] eq "NULL"} continue
      if {[$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        if {[dict exists $unit_of [$driver getId]]} continue
        dict set unit_of [$driver getId] $unit
        lappend next $driver
      }
    }
  }
  set frontier $next
}

set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set unit [expr {[dict exists $unit_of [$inst getId]] ? [dict get $unit_of [$inst getId]] : "unreached"}]
  dict incr counts "$unit [kind_of $inst]"
}
set units [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
puts [format "unit_cells: %-12s %8s %8s %8s %8s %8s" unit flops logic buffers ties total]
set sums {0 0 0 0 0}
foreach unit $units {
  set row {}
  set total 0
  foreach kind {flop logic buffer tie} {
    set value [expr {[dict exists $counts "$unit $kind"] ? [dict get $counts "$unit $kind"] : 0}]
    lappend row $value
    incr total $value
  }
  lappend row $total
  set sums [lmap sum $sums value $row { expr {$sum + $value} }]
  puts [format "unit_cells: %-12s %8d %8d %8d %8d %8d" $unit {*}$row]
}
puts [format "unit_cells: %-12s %8d %8d %8d %8d %8d" total {*}$sums]
