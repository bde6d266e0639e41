# Wire RC per corner for the global-route estimate
# On run r2's routed database the 16 nets over 20 fF on the worst setup paths extracted at 1.46 times their
# global-route capacitance at nominal RC and 1.63 times at the slow corner's maximum RC (sign-off scales the
# extracted capacitance 12% up at slow and 12% down at fast), with 1.15 times the resistance (run e1). Long
# nets decide the worst paths, so each corner scales the platform's layer values to what those nets extract to.
# Short nets are then overestimated, which costs some repair but no missed path.
set rc_scale {
  slow {1.15 1.63}
  fast {1.15 1.28}
}
set layer_rc {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
dict for {corner scale} $rc_scale {
  lassign $scale resistance_scale capacitance_scale
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $resistance_scale}] \
      -capacitance [expr {$capacitance * $capacitance_scale}]
  }
}
