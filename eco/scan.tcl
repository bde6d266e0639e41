# Scan successor of a register for the revisions' stitching, sourced by eco/NAME/layout.tcl
#
# The base's hold repair puts buffers and delay cells on scan paths, so a register's Q can reach the next
# register's scan input through a few of them: in run a12's base, u_comb.acc_valid's Q net fed no scan input
# directly, and ECO A's layout stopped ("the accumulate enable feeds 0 scan inputs"). eco_scan_next follows Q
# through buffers and delay cells only (up to eight deep) and returns the output pin that drives the next
# scan input, and that scan input. Exactly one scan input must be found.

proc eco_scan_next {q_pin} {
  set front [list $q_pin]
  set found {}
  for {set depth 0} {$depth <= 8 && [llength $front]} {incr depth} {
    set next_front {}
    foreach driver $front {
      set net [$driver getNet]
      if {$net eq "NULL"} continue
      foreach pin [$net getITerms] {
        if {$pin eq $driver || ![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SCD"} {
          lappend found [list $driver $pin]
        } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { lappend next_front $out }
          }
        }
      }
    }
    set front $next_front
  }
  if {[llength $found] != 1} {
    error "eco: [[$q_pin getInst] getName] reaches [llength $found] scan inputs through buffers"
  }
  return [lindex $found 0]
}
