source flow/setup.tcl

read_db build/flow/floorplan/cdec.odb
read_sdc constraints/cdec_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

# GLOBAL PLACEMENT
# The free core outside the keep-outs is about half full, so a target of 0.6
# keeps every 50 um bin under the 70% that routes on four layers.
global_placement -timing_driven -density 0.6

# REPAIR AND LEGALIZATION
# The scan enable is held by case analysis in both modes. The repair is run
# with it free, so that it gets a buffer tree to its thousands of scan flops
# that meets the slew limit.
estimate_parasitics -placement
with_test_controls_free {
  repair_design_with_held_ports -slew_margin 10 -cap_margin 10
}

# A tie cell that abuts some cells breaks the kit's npc.2 spacing rule, so it
# keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
check_design_rules place

# CONGESTION
file mkdir build/flow/place/reports
global_route -verbose -allow_congestion -congestion_report_file build/flow/place/reports/congestion.rpt

# TIMING
estimate_parasitics -global_routing
set report build/flow/place/reports/timing.txt
set channel [open $report w]
puts $channel "TIMING SUMMARY (ss_100C_1v60, placed, global-route parasitics, ideal clocks)"
puts $channel [format "%-10s %10s %10s %10s %10s" clock setup_wns setup_tns hold_wns endpoints]
foreach clock [get_clocks *] {
  set setup_paths [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set hold_paths [find_timing_paths -path_delay min -to $clock -group_path_count 1 -endpoint_path_count 1]
  set slacks [lmap path $setup_paths { get_property $path slack }]
  set wns [tcl::mathfunc::min {*}$slacks]
  set tns [tcl::mathop::+ 0.0 {*}[lmap slack $slacks { expr {min($slack, 0.0)} }]]
  set hold [get_property [lindex $hold_paths 0] slack]
  puts $channel [format "%-10s %10.3f %10.3f %10.3f %10d" [get_name $clock] $wns $tns $hold [llength $slacks]]
}
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report
report_design_area >> $report

# RESULTS
write_db build/flow/place/cdec.odb
write_def build/flow/place/cdec.def
write_verilog build/flow/place/cdec.v
