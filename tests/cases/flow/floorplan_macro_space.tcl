# u_soft0 moved east to abut u_soft1, as the floorplan had it before run s13's M1.b markers
# check: floorplan
# expect: u_soft0.u_mem and u_soft1.u_mem are 0.00 um apart
set block [ord::get_db_block]
set soft0 [$block findInst u_soft0.u_mem]
set soft1 [$block findInst u_soft1.u_mem]
lassign [$soft0 getLocation] x y
$soft0 setPlacementStatus PLACED
$soft0 setLocation [expr {[[$soft1 getBBox] xMin] - [[$soft0 getMaster] getWidth]}] $y
