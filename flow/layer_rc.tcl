# Wire RC per corner for the global-route estimate
# Sign-off extracts the slow corner at maximum RC and the fast corner at minimum RC, each about 11% from the
# nominal rules, while the platform's layer values are nominal. Scaling them per corner lets repair at global
# route see the slow corner's longer wire delay, and keeps hold repair at fast from counting on wire delay that
# sign-off will not give it.
set rc_scale {slow 1.11 fast 0.89}
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
dict for {corner scale} $rc_scale {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  }
}
