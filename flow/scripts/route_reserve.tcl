# Global-route reserve by layer, over the default of 0.25 on every layer.
# The top's long nets cross the spine on M4 and M6, and with a quarter of
# those layers held back the router sent a third of the bus round the
# partitions, where the nets grew far past the slew limit. M2 keeps its
# reserve for pin access.
proc set_route_reserve { pairs } {
  foreach {layer fraction} $pairs {
    set_global_routing_layer_adjustment $layer $fraction
  }
  puts "route reserve: $pairs"
}
