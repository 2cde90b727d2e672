source flow/corners.tcl
source flow/slew_repair.tcl

# FUNCTIONAL SESSION
set ::clock_tree_built 1
read_layout build/flow/eco/hold.odb
set_propagated_clock [all_clocks]
set reports build/flow/eco/reports
file mkdir $reports
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set route_args {-bottom_routing_layer met1 -top_routing_layer met4}

# FUNCTIONAL LIMITS
# The hold rounds ran on the minimum RC rules, so a hold cell on a long wire
# can still break the slew limit at the slow corner. Slew and capacitance
# are repaired once more on the maximum RC rules and under the functional
# constraints, because the same repair under the shift constraints bought
# its slew with 2.4 ns of functional setup. Capacitance keeps a margin too,
# since an SRAM output of 117 um read 27.75 fF in sign-off against its limit
# of 27.56 fF, over what this extraction gave.
hold_clock_cells FIRM
with_test_controls_free {
  repair_routed_limits 10 10 $rc_rules_dir/rules.openrcx.sky130A.max.calibre $route_args
}
hold_clock_cells PLACED
write_db build/flow/eco/limits.odb

# NET BY NET
# The limits repair takes back any round that worsens its totals, and the
# last whole sign-off still found 10 pins over the slew limit on six nets it
# left (long met1 and met2 wires behind buf_2 and buf_4 cells, a weak
# o221ai_1, a nor4_4 and a clock net whose leaves lie on both sides of a
# macro). Those nets are mended one by one, aiming at 0.70 ns against the
# limit of 0.75 ns. Vias count from here on, as in sign-off's extraction.
set_cut_resistances
with_test_controls_free {
  set left [repair_slew_by_net ss_100C_1v60 0.70 3 $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
    $route_args $reports/slew_repair.txt]
}
puts "slew repair: $left net(s) left over 0.70 ns"

# CLOCK PINS
# Sign-off also holds clock pins to 0.15 ns at the typical corner, which
# the flow does not load. The aim of 0.22 ns at the slow corner is 0.14 ns
# at the typical one at the smallest ratio of the two seen in sign-off
# (1.58). Nets left over the aim are reported, since the flow's extraction
# reads them slower than sign-off does.
set left [repair_clock_slew 0.22 2 $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
  $route_args $reports/clock_slew_repair.txt]
puts "clock slew repair: $left clock net(s) left over 0.22 ns"

# RESULTS
write_db build/flow/eco/slew.odb
