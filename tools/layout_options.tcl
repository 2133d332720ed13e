# Options of the layout tool's own that the flow's stages add to OpenROAD's commands.
# The flow sources this file through LAYOUT_OPTIONS; without it the stages run on plain OpenROAD.

# Clock tree: a bound on skew, so that the tree builder balances gated branches against free
# ones instead of spending skew on slack, a slew aim at the register pins, and copies of each
# clock gate at the leaf clusters, so that gates sit at one level
set clock_tree_options {-max_skew 40 -max_slew 70 -clone_clock_gates}

# Nets that must not detour round crowded places: routed first, within the length given (um),
# on the upper clock layers. Without the layers, a 64 um macro clock wire jogged through M4 to M7
# with some twenty vias and reached the pin with 100 ps of slew.
proc route_short {net length} {
    set_net_routing -max_length $length -layers M6-M7 $net
}

# Setup repair at high effort: at normal effort the repairs stopped 10 to 20 ps short of the
# 35 ps that the kit update needs, and the stages take minutes, not hours
set_effort high
