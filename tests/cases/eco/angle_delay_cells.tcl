# Six delay cells in front of bit 0 of the angle accumulator
# expect: FAIL angle stage setup slack
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach inst [$block getInsts] {
  if {[string match {u_eq.u_eq_reader.u_angle/angle\[0\]*} [string map {\\ {}} [$inst getName]]]
      && [[$inst getMaster] isSequential]} {
    set flop $inst
  }
}
set input [$flop findITerm D]
set net [$input getNet]
$input disconnect
lassign [$flop getLocation] x y
for {set index 0} {$index < 6} {incr index} {
  set cell [odb::dbInst_create $block $delay angle_delay_$index]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block angle_delay_net_$index]
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
$input connect $net
