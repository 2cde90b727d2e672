source flow/corners.tcl

# SHIFT-MODE SESSION
read_db build/flow/eco/slew.odb
set ::clock_tree_built 1
read_sdc constraints/cdec_shift.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
set_propagated_clock [all_clocks]
set reports build/flow/eco/reports
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set route_args {-bottom_routing_layer met1 -top_routing_layer met4}

# LAST SHIFT-MODE HOLD
# The hold rounds run once more on the final wires, with the same margin and
# for the missed ends only.
# The functional limits repair rebuffers some crossing wires from the
# configuration registers with faster cells, which took one shift-mode hold
# path from +0.162 to +0.035 ns, and sign-off's extraction reads such paths
# about 0.06 ns tighter still.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hold_clock_cells FIRM
repair_routed_hold_and_design 0.1 $rc_rules_dir/rules.openrcx.sky130A.min.calibre $route_args
hold_clock_cells PLACED

# DECAP AND FILL
fill_rows
detailed_route {*}$route_args -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.txt

# RESULTS
write_db build/flow/eco/cdec.odb
write_def build/flow/eco/cdec.def

# REPORTS
extract_for_timing $rc_rules_dir/rules.openrcx.sky130A.min.calibre
write_timing_summary $reports/timing_shift_final_ff.txt "shift mode after the last hold pass, minimum RC" ff_n40C_1v95
