source flow/corners.tcl
source flow/density.tcl

# STAGE INPUT
set ::clock_tree_built 1
read_layout build/flow/cts/cdec.odb
set_propagated_clock [all_clocks]
set reports build/flow/route/reports
file mkdir $reports

# GLOBAL ROUTE
# Met1 and met2 lose the most to pin access and the rails, so their capacity
# is cut a little. The cuts come only now, because the placer would read
# them as congestion and spread the cells. Met3 and met4 keep their full
# capacity for the about 600 nets that cross the middle row of SRAMs on
# them. Heavier cuts (0.45 on met1 down to 0.1 on met4) left 2,136 gcell
# edges over the planned capacity, and the router then moved upper-layer
# wires off the tracks, which this route forbids.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15

# The run stops here unless every gcell edge ends with free tracks. A small
# excess over the planned capacity of met1 and met2 is only reported and
# left to detailed routing.
global_route_on_tracks -congestion_report_file $reports/congestion.rpt

# TIMING REPAIR ON GLOBAL ROUTES
# The repairs run inside an incremental session, so that only the nets they
# touch are routed again. A fresh global route after them overflowed the
# central channel crossing by 28 gcell edges.
estimate_parasitics -global_routing
global_route -start_incremental
source flow/macro_read_clocks.tcl
with_test_controls_free {
  repair_design_with_held_ports -slew_margin 10 -cap_margin 10
}

# Setup is repaired here to 0.4 ns, the margin that the block keeps for the
# detailed routes, because the clock tree stage repairs only failing ends.
repair_setup_on_failing_paths -setup_margin 0.4

# Hold gets a small margin here, and only on the ends that miss it. Padding
# every end added 955 hold buffers for 59 ends, and a margin of 0.12 ns over
# 500 more. The full margin comes on the routed wires.
repair_missed_hold 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The clock cells stay where this legalization left them, with the read
# clock buffers off the macros, through the rest of the stage.
hold_clock_cells FIRM

# The repairs add cells beside the nets they mend, about five points in the
# densest bins, so the bins are brought under 65% again before the moved
# cells' nets are routed.
relieve_dense_bins 65 6 $reports/density.txt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ANTENNAS
# The SRAM inputs carry a gate area in the run-time LEF, so their nets are
# protected too. The margin covers the extra metal of detailed routing.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose
write_db build/flow/route/global.odb

# DETAILED ROUTE
set route_args {-bottom_routing_layer met1 -top_routing_layer met4}
detailed_route {*}$route_args

# REPAIR ON THE ROUTED WIRES
# A few dozen nets at the crowded channel crossings get detours of up to
# 2 mm, which break slew and capacitance limits that the global routes did
# not show. They are repaired on wires extracted with the slow corner's RC
# rules.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
with_test_controls_free {
  repair_routed_hold_and_design 0.1 $rc_rules_dir/rules.openrcx.sky130A.max.calibre $route_args
}
hold_clock_cells PLACED

# DECAP AND FILL
fill_rows
detailed_route {*}$route_args -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.txt

# RESULTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db build/flow/route/cdec.odb
write_def build/flow/route/cdec.def
write_verilog build/flow/route/cdec.v

# REPORTS
extract_for_timing $rc_rules_dir/rules.openrcx.sky130A.max.calibre
write_timing_summary $reports/timing_ss.txt "routed, maximum RC" ss_100C_1v60
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 3 -format end -digits 3 >> $reports/timing_ss.txt
extract_for_timing $rc_rules_dir/rules.openrcx.sky130A.min.calibre
write_timing_summary $reports/timing_ff.txt "routed, minimum RC" ff_n40C_1v95
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 3 -format end -digits 3 >> $reports/timing_ff.txt
