# Places of a revision's new gates at the registers that they feed, sourced by eco/NAME/layout.tcl
#
# The layout scripts first put each new cell at the middle of what it connects to. For a chain of gates between
# far registers (ECO A's compare, from the threshold register and the burst energy to u_comb.acc_valid) that
# spread the gates along the way: on run a12's base each of them drove about 0.1 pF, and the path read
# -16.8 ns on the scaled estimate after the repair's 94 buffers. eco_place_at_sinks moves every new
# combinational cell to the mean of the input pins that its output reaches through other new combinational
# cells: a cone then sits at its register, and only its inputs travel, each as one net that the repair
# (eco/repair.tcl) can buffer. New flops keep the places given to them. On a12's base, ECO A's worst path on
# the scaled estimate then was the base's own (-2.87 ns into u_store.g_select[1].data[38]); the repair added
# 12 buffers in 8 nets and resized one base cell, and the revision added 145 cells in all.

proc eco_place_at_sinks {created} {
  set comb [dict create]
  dict for {name inst} $created {
    if {![[$inst getMaster] isSequential]} { dict set comb [$inst getName] $inst }
  }
  set placed 0
  dict for {inst_name inst} $comb {
    set xs {}
    set ys {}
    set seen [dict create $inst_name 1]
    set front [list $inst]
    for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
      set next {}
      foreach cell $front {
        foreach out [$cell getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          foreach pin [[$out getNet] getITerms] {
            if {![$pin isInputSignal]} continue
            set peer [$pin getInst]
            set peer_name [$peer getName]
            if {[dict exists $seen $peer_name]} continue
            dict set seen $peer_name 1
            if {[dict exists $comb $peer_name]} {
              lappend next $peer
            } else {
              set box [$peer getBBox]
              lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
              lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
          }
        }
      }
      set front $next
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      incr placed
    }
  }
  puts "eco: $placed new gates placed at the registers that they feed"
}
