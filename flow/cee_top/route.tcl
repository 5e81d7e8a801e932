# ROUTING RESOURCES
# The hub's buses cross between the north arm and the monitor keep-out and
# where the south arm enters the spine, mostly east and west on M4 and M6.
# Above the partitions only the top routes on M6 and M7, so these layers keep
# more of their tracks than the platform's flat 25% reduction leaves them.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# REPAIR AT GLOBAL ROUTING
# Setup first, then hold with the tree step's margin of 6 ps, which the flow
# does not pass to this stage. The tree step repairs hold on placement
# parasitics, where the stars that end each FIFO entry's branch look balanced.
# On the global router's parasitics the far leaf of a star reached its flops
# up to 49 ps late at FF, and hold read within 3 ps of the sign-off's
# extraction (-30.1 against -33.0 ps). An earlier tree met 1,264 endpoints
# here, up to 142 ps, and its buffers kept the incremental reroute turning for
# over half an hour, so the pass is capped. The top on the tree views of
# 9e3ab56 met 506 endpoints here, up to 19.7 ps on the egress entries' scan
# inputs, and its pass reached -1.2 ps when the cap of 2% (696 buffers)
# stopped the stage (RSZ-0060). The cap is now 3%, and it ends the pass, not
# the stage.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
  if {[catch {log_cmd repair_timing -hold -hold_margin 6 -max_buffer_percent 3 -skip_buffer_removal -verbose} message]} {
    puts "route: hold repair stopped: $message"
  }
}
