source flow/open.tcl

# a global route of the placement, which is not kept: overflow in the channels shows here first.
# Ten rounds of rip-up are enough to rank placements; the full count ran past 50 minutes here
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $::env(STAGE_OUTPUT)
