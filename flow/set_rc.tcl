# Wire resistance and capacitance for the flow's estimates
# Capacitance is fitted to the sign-off extraction of run 015's routed design
# (94,526 signal and 1,645 clock nets, scripts/rc_correlation.tcl), whose slow
# and fast corners scale the extracted capacitance by 1.12 and 0.88. The
# platform's values read 12% less, and less than half on Metal5. Resistance
# is the kit's: 0.103 ohm per square on Metal2 to Metal5 at their 0.2 um
# width, and 20 ohm a via. The platform gives vias 2 ohm, which the database
# keeps and the final extraction then uses.

# Vias (kohm), from the kit's technology LEF
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# Routing layers (kohm and pF per micron of routed length)
foreach {corner scale} {slow 1.0 fast 0.786} {
  set_layer_rc -corner $corner -layer Metal1 -resistance 0.84E-03 -capacitance 1e-10
  set_layer_rc -corner $corner -layer Metal2 -resistance 0.515E-03 -capacitance [expr {1.71E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal3 -resistance 0.515E-03 -capacitance [expr {1.93E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal4 -resistance 0.515E-03 -capacitance [expr {1.80E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal5 -resistance 0.515E-03 -capacitance [expr {1.98E-04 * $scale}]

  # Placement estimates (per micron of Steiner length, which the router
  # lengthens by 5% on signal nets)
  # The estimate has no vias, so resistance is the extraction's sum over nets
  # of 50 to 200 um, vias included. Longer nets read less (1.4 ohm/um, mostly
  # on Metal4 and Metal5), so long wires are estimated slightly slow.
  set_wire_rc -corner $corner -signal -resistance 2.20E-03 -capacitance [expr {1.99E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.93E-03 -capacitance [expr {1.62E-04 * $scale}]
}
