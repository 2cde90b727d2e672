source flow/corners.tcl

# FUNCTIONAL LIMITS
# The hold rounds run under the shift constraints on the minimum RC rules,
# so a hold cell on a long wire can still break the slew limit at the slow
# corner. Slew and capacitance are repaired once more under the functional
# constraints, which keep setup in view, on the maximum RC rules and with
# the test controls free as in routing. The same repair under the shift
# constraints bought its slew with 2.4 ns of functional setup.
set ::clock_tree_built 1
read_layout build/flow/eco/hold.odb
set_propagated_clock [all_clocks]
set reports build/flow/eco/reports
file mkdir $reports
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set route_args {-bottom_routing_layer met1 -top_routing_layer met4}

with_test_controls_free {
  repair_routed_limits 10 $rc_rules_dir/rules.openrcx.sky130A.max.calibre $route_args
}

# DECAP AND FILL
filler_placement {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
detailed_route {*}$route_args -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.txt

# RESULTS
write_db build/flow/eco/cdec.odb
write_def build/flow/eco/cdec.def
