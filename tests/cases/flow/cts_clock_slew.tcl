# The most loaded leaf clock buffer swapped for a delay cell and moved 400 um towards the core's middle
# check: cts
# database: clock
# expect: ns of slew at typical
set block [ord::get_db_block]
set leaf NULL
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [$net getITermCount] > $most} {
    set most [$net getITermCount]
    set leaf $inst
  }
}
$leaf swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
lassign [$leaf getLocation] x y
set step [$block micronsToDbu 400]
$leaf setLocation [expr {$x < $middle ? $x + $step : $x - $step}] $y
