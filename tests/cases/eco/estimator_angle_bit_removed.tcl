# Bit 3 of the estimator's angle trimmed away
# expect: FAIL estimator angle u_eq.u_est_reader.u_angle/angle has 11 of 12 registers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_eq.u_est_reader.u_angle/angle\[3\]*} [string map {\\ {}} [$inst getName]]]
      && [[$inst getMaster] isSequential]} {
    odb::dbInst_destroy $inst
  }
}
