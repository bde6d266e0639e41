# A clock gate and the copies that flow/clock_gates.tcl made of it for its leaf clusters, sourced by
# eco/NAME/layout.tcl
#
# The copies are named after the gate with _leafN appended, and each takes the gate's enable. A revision that
# gives a gate a new enable rewires every copy as well: run s7's ECO B rewired only
# u_eq.u_eq_reader.u_angle_gate.u_cell, so the angle bits on u_cell_leaf1 kept the base's enable, and sign-off's
# equivalence found 12 angle registers whose next states differ from the patched synthesis.
#
# eco_with_copies inst: the instance and its copies, the instance first

proc eco_with_copies {inst} {
  set found [list $inst]
  set pattern "^[string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$ ( \\( ) \\) * \\* + \\+ ? \\?} [$inst getName]]_leaf\\d+\$"
  foreach other [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$other getName]]} { lappend found $other }
  }
  return $found
}
