source $platform/setRC.tcl

# wire and via parasitics
# Fitted to sign-off's extraction of run r2's routed database (run record c1). The platform's
# values put Metal5 at 0.086 fF/um against 0.185 extracted, wire resistance up to six times high
# and via resistance ten times low, and they leave out the 1.12 on every capacitance at the
# slow corner (0.88 at the fast one). With them the estimate after global route came within
# 0.08 ns of the extracted worst slack, against 1.8 ns with the platform's.
set capacitance {Metal2 1.527e-4 Metal3 1.875e-4 Metal4 1.875e-4 Metal5 1.830e-4 TopMetal1 1.295e-4}
set wire_capacitance {signal 2.054e-4 clock 1.741e-4}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer value} $capacitance {
    set resistance [expr {$layer eq "TopMetal1" ? 1.1e-5 : 4.4e-4}]
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$value * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0e-2
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3
  set_wire_rc -corner $corner -signal -resistance 1.0e-3 -capacitance [expr {[dict get $wire_capacitance signal] * $scale}]
  set_wire_rc -corner $corner -clock -resistance 1.2e-3 -capacitance [expr {[dict get $wire_capacitance clock] * $scale}]
}
