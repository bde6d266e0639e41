# One rotator stage gate and its leaf copies taken out
# expect: stage clock gates, expected 4 gates
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_eq.g_rotator.u_rotator.* $name] && [string match *lgcp* [[$inst getMaster] getName]]} {
    regsub {_leaf[0-9]+$} $name {} gate
    dict lappend gates $gate $inst
  }
}
foreach inst [lindex [dict values $gates] 0] {
  odb::dbInst_destroy $inst
}
