# Wire RC per corner for the global-route estimate
# On run r2's routed database the 16 nets over 20 fF on the worst setup paths extracted at 1.46 times their
# global-route capacitance at nominal RC and 1.63 times at the slow corner's maximum RC (sign-off scales the
# extracted capacitance 12% up at slow and 12% down at fast), with 1.15 times the resistance (run e1). Long
# nets decide the worst setup paths, so the slow corner scales the platform's layer values to what those nets
# extract to. Short nets are then overestimated, which costs some repair but no missed setup path.
#
# The fast corner is where the flow repairs hold, and there a wire estimated too slow hides a miss. It had the
# same kind of scale (1.28 times the capacitance), and on run a8's routed database the ingress write data into
# the banks' A_DIN pins read +0.12 to +0.31 ns of hold slack on that estimate against -0.15 to -0.08 ns
# extracted (make correlate: the estimate had 0.19 pF on a net that extracted to 0.07 pF). The fast corner
# takes the platform's values at sign-off's 12% down, with no resistance added.
set rc_scale {
  slow {1.15 1.63}
  fast {1.0 0.88}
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
