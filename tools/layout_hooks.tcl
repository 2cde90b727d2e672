# REPAIR
# laypnr's repair_design leaves the nets of ports under set_case_analysis
# alone unless it gets -case_ports, and scan_en is such a port in both modes.
proc repair_design_with_held_ports {args} {
  repair_design {*}$args -case_ports
}

proc repair_setup_on_failing_paths {args} {
  repair_timing -setup -few_cells {*}$args
}

# Without -hold_missed_only, laypnr also pads ends that already meet the
# margin.
proc repair_missed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# CLOCK TREES
proc build_clock_trees_without_gate_copies {max_skew args} {
  clock_tree_synthesis -max_skew $max_skew {*}$args -no_gate_clones
}

# laypnr's clock_tree_synthesis builds nothing on, or behind, the nets that
# set_cts_config -skip_nets names.
proc leave_clock_nets_unbuilt {nets} {
  set_cts_config -skip_nets $nets
}

# GLOBAL ROUTE
# -keep_to_tracks forbids the closer upper-layer tracks that laypnr falls
# back on when the die is overfull.
proc global_route_on_tracks {args} {
  global_route -keep_to_tracks {*}$args
}

# REPAIR ON ROUTED WIRES
# repair_routed_timing extracts, repairs and routes the changed nets in one
# call.
proc repair_routed_hold_and_design {hold_margin rc_rules route_args} {
  repair_routed_timing -hold_margin $hold_margin -hold_args -hold_missed_only -design_args -case_ports \
    -extract_args [list -ext_model_file $rc_rules] \
    -route_args $route_args
}

# -more_rounds adds rounds that turn on the limits alone, after a round that
# the repair takes back.
proc repair_routed_limits {slew_margin cap_margin rc_rules route_args} {
  repair_routed_timing -skip_hold -more_rounds \
    -design_args [list -case_ports -slew_margin $slew_margin -cap_margin $cap_margin] \
    -extract_args [list -ext_model_file $rc_rules] \
    -route_args $route_args
}

# EXTRACTION
# -for_timing hands the parasitics to the timer without a SPEF round trip.
proc extract_for_timing {rc_rules} {
  extract_parasitics -ext_model_file $rc_rules -for_timing
}

# Estimates before routing follow the given extraction rules.
proc estimate_with_extraction_rules {rc_rules} {
  set_extraction_rules_file $rc_rules
}

# CHECKS
# Opens, dead ends, rings and joints in the routed metal.
proc count_wiring_faults {} {
  check_wiring
}

# EDITS ON THE ROUTED DESIGN
# follow_edits opens a session of edits; called again with -detailed after
# them it places the changed cells, routes the changed nets in detail and
# extracts; global_route -end_incremental closes the session.
proc open_routed_edits {} {
  follow_edits
}

proc route_routed_edits {rc_rules route_args} {
  set result [follow_edits -detailed -route_args $route_args -extract_args [list -ext_model_file $rc_rules]]
  global_route -end_incremental
  return $result
}

# Routing layers for one net, which the global and detailed router keep to.
proc keep_net_on_layers {net layers} {
  set_net_routing -layers $layers $net
}
