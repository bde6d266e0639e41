# Three delay cells in front of the clock pin of every gate of the equalizer's weight registers
# check: cts
# database: clock
# expect: breach: gated group u_eq.u_trellis.u_w_gate
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]] && [string match u_eq.u_trellis.u_w_gate.* [$inst getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set pin [$inst findITerm CLK]
  set clock [$pin getNet]
  lassign [$inst getLocation] x y
  $pin disconnect
  for {set stage 0} {$stage < 3} {incr stage} {
    set cell [odb::dbInst_create $block $master "gate_clock_delay_[llength [$block getInsts]]"]
    set output [odb::dbNet_create $block "gate_clock_delayed_[llength [$block getNets]]"]
    [$cell findITerm A] connect $clock
    [$cell findITerm X] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set clock $output
  }
  $pin connect $clock
}
