# Chain 0 cut short to end on a read register of u_bank8
# check: floorplan
# expect: ends on the bank read register
set block [ord::get_db_block]
set net [[[$block findInst u_bank8.u_mem] findITerm {A_DOUT[0]}] getNet]
foreach pin [$net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} continue
  set register [$pin getInst]
}
set buffer [[$block findInst scan_out_0_buffer] findITerm A]
$buffer disconnect
$buffer connect [[$register findITerm Q] getNet]
