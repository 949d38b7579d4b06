# Options of the layout tool's own, sourced by the flow's repair stages

# Hold repair mends only the ends that miss. With a margin of 0 alone the tool also pads
# every end that meets hold narrowly, which took 6,273 delay cells at global routing for
# one failing end.
set hold_repair_options {-hold_missed_only}

# Keeps the named nets on a range of routing layers, in the router and in repair.
proc route_nets_on {names layers} {
  set_net_routing -layers $layers {*}$names
}
