# Fitted to the extracted wires of run 5's worst setup paths, since the platform's values put Metal5 at 40% and every
# via at 11% of what extraction gives. Global routing sees 1.7 times the routed Metal2, so that layer is set low.
# Sign-off extracts the slow corner at maximum RC and the fast one at minimum, about 11% from the nominal fit.
foreach {corner factor} {slow 1.11 fast 0.89} {
  foreach {layer resistance capacitance} {
    Metal1 8.55e-03 1e-10
    Metal2 2.94e-04 8.46e-05
    Metal3 4.84e-04 1.71e-04
    Metal4 5.29e-04 1.91e-04
    Metal5 4.84e-04 2.23e-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $factor}] \
      -capacitance [expr {$capacitance * $factor}]
  }
  set_wire_rc -corner $corner -signal -resistance [expr {2.87e-03 * $factor}] -capacitance [expr {1.85e-04 * $factor}]
  set_wire_rc -corner $corner -clock -resistance [expr {2.02e-03 * $factor}] -capacitance [expr {1.52e-04 * $factor}]

  foreach {via resistance} {Via1 1.76e-02 Via2 1.76e-02 Via3 1.76e-02 Via4 1.76e-02 TopVia1 0.4e-03 TopVia2 0.22e-03} {
    set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $factor}]
  }
}
