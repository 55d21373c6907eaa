# signal and clock routing stay on M1 to M7; M8 and M9 carry only the supply mesh
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Global routing derates the lower layers most, because M2 carries the rails and M2 and M3 carry
# the pin access. Placement reads the same derating, so that its routability mode sees the
# congestion that the router will.
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25 M7 0.25}
proc set_layer_adjustments {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  foreach {layer adjustment} $::layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
}

# Detailed placement keeps one free site each side of a cell, for pin access on M1 and M2.
set cell_padding 1
