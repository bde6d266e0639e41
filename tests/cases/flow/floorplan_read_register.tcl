# The load of u_chan0's A_DOUT[35] moved 300 um away from its pin
# check: floorplan
# expect: macro data outputs with a load beyond
set block [ord::get_db_block]
set net [[[$block findInst u_chan0.u_mem] findITerm {A_DOUT[35]}] getNet]
foreach pin [$net getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu 300]}] $y
}
