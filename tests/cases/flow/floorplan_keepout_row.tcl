# A row put back against the top edge of u_bank3, inside its keep-out
# check: floorplan
# expect: rows inside macro keep-outs
set block [ord::get_db_block]
set macro [[$block findInst u_bank3.u_mem] getBBox]
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block keepout_row $site [$macro xMin] [$macro yMax] R0 HORIZONTAL 100 [$site getWidth]
