# ROUTING RESOURCES
# The SRAMs block M1 to M4 below the band of logic north of them, so every
# east-west wire of the partition runs in that band on M2 and M4. The last
# global routes kept about 1% of overflow there with the platform's 25%
# reduction on those layers, so they keep more of their tracks. The bank
# pairs' words leave each channel upward on M3 and M5.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10

# REPAIR AT GLOBAL ROUTING
# Setup first with 20 ps of margin: the routed partition read setup 27 ps
# worse than its global routing, at the SRAMs' write data, whose pins all lie
# on one crowded edge. Then hold with the tree step's margin: the routed
# partition of the last rebuild missed hold by 28.5 ps at FF on 49 paths into
# the wheel SRAM's write data that this stage had not repaired. Hold repair
# on the global router's estimates added about four buffers a minute for 587
# endpoints, so its pass is capped.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal -verbose
  log_cmd repair_timing -hold -hold_margin 6 -max_buffer_percent 2 -skip_buffer_removal -verbose
}
