# expect: unrouted nets
# The wire of one signal net taken out of the routed ECO
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
