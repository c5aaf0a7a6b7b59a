# WIRE PARASITICS OF THE ESTIMATES
# Sign-off reads the extracted parasitics with 1.12 times the wire
# capacitance at the slow corner and 0.88 times at the fast one. The flow's
# estimates, from placement on, take the platform's per-layer and per-wire
# values with the same scaling per corner, so that repair works against the
# load that sign-off will see. A corner that the session has not defined is
# left out; every other corner keeps the platform's values.
source $::env(PLATFORM_DIR)/setRC.tcl

set layer_rc_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set layer_rc_wires {
  signal 2.07259E-03 1.73072E-04
  clock  2.48603E-03 1.44812E-04
}
foreach {layer_rc_corner layer_rc_scale} {slow 1.12 fast 0.88} {
  if { [sta::find_scene $layer_rc_corner] == "NULL" } {
    continue
  }
  foreach {layer resistance capacitance} $layer_rc_layers {
    set_layer_rc -corner $layer_rc_corner -layer $layer -resistance $resistance \
      -capacitance [expr { $capacitance * $layer_rc_scale }]
  }
  foreach {kind resistance capacitance} $layer_rc_wires {
    set_wire_rc -$kind -corner $layer_rc_corner -resistance $resistance \
      -capacitance [expr { $capacitance * $layer_rc_scale }]
  }
  puts "layer_rc: $layer_rc_corner corner at [expr { $layer_rc_scale }] times the wire capacitance"
}
