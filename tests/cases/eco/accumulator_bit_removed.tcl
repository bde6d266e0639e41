# Bit 5 of the angle accumulator trimmed away
# expect: FAIL angle accumulator u_eq.u_eq_reader.u_angle/angle has 11 of 12 registers, missing bits: 5
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_eq.u_eq_reader.u_angle/angle\[5\]*} [string map {\\ {}} [$inst getName]]]
      && [[$inst getMaster] isSequential]} {
    odb::dbInst_destroy $inst
  }
}
