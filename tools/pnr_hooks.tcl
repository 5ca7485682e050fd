# ======================================================================
# pnr_hooks.tcl   Layout tool commands beyond OpenROAD's own
# ======================================================================

# The flow scripts keep to OpenROAD's commands. Where a step needs one of
# the layout tool's own commands or options, it calls a procedure below,
# and another tool replaces this file alone.

# Layer range of chosen nets
proc hook_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Clock tree with a bound on the slew at the sinks
proc hook_clock_tree {sink_slew args} {
  clock_tree_synthesis {*}$args -max_sink_slew $sink_slew
}

# Fresh routing rule check into a report, with no rerouting
proc hook_check_routing {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}

# Hold repair for a patch on a routed database: only the ends under the
# margin are padded, and no cell other than a new one moves
proc hook_patch_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
}

# Hold repair that pads only the ends under the margin. Without
# -hold_missed_only the layout tool also pads ends that already meet the
# margin, to keep slack in hand for coupling and variation, which no
# limit of this block asks for.
proc hook_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
