# ECO ROUTING
# The router's commands for the ECO scripts. No cell may be added, so antenna faults are cured by metal bridges
# alone.

# the listed nets within their layers; the router's own top layer stays, since it would route anew every net with
# wire above it, also those that only gained a pin
proc eco_route_held {nets bottom top drc_report} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_net_routing -layers $bottom-$top [get_nets $nets]
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1 -no_timing -bridge_antennas
}

# the session's edits on the routed database itself, nothing held
proc eco_route_in_place {drc_report} {
  source $::env(FASTROUTE_TCL)
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1 -bridge_antennas
}
