# Parasitics of the routed block at one corner

read_db $::env(VIEW_DB)

set rules $::env(VIEW_RCX_RULES)
if {![file readable $rules]} {
  error "spef: no extraction rules at $rules"
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} {
  error "spef: $::env(VIEW_DB) has no routed net"
}

# The extractor drops the router's patches from the database in memory, so this session writes no database back
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $rules

# Sign-off's RC at this corner: the capacitance scaled, the resistance as extracted
set scale $::env(VIEW_RC_SCALE)
if {![string is double -strict $scale] || $scale <= 0} {
  error "spef: RC factor '$scale' is not a positive number"
}
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(VIEW_SPEF)
puts "spef: $routed routed nets, $::env(VIEW_CORNER) from $rules, capacitance times $scale"
