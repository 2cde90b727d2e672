source flow/corners.tcl

# SHIFT-MODE SESSION
read_db build/flow/route/cdec.odb
set ::clock_tree_built 1
read_sdc constraints/cdec_shift.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
set_propagated_clock [all_clocks]
set reports build/flow/eco/reports
file mkdir $reports
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set route_args {-bottom_routing_layer met1 -top_routing_layer met4}

# SHIFT-MODE HOLD
# The earlier stages time the functional mode only. In shift every tree runs
# on clk_scan without the delay that balances clk_cfg against clk_core, so a
# few paths from the configuration registers and to the AXI outputs miss
# hold. They are repaired on the routed wires under the shift constraints
# alone, which is safe because hold buffers only lengthen short paths. Slew
# and capacitance are repaired in the same rounds, because some hold cells
# land on long crossing wires (the lane FIFO pointers into their
# synchronizers) and drive the rest of the wire past the slew limit. Fill
# stays out until the last hold pass.
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hold_clock_cells FIRM
repair_routed_hold_and_design 0.1 $rc_rules_dir/rules.openrcx.sky130A.min.calibre $route_args
hold_clock_cells PLACED

# RESULTS
write_db build/flow/eco/hold.odb

# REPORTS
extract_for_timing $rc_rules_dir/rules.openrcx.sky130A.min.calibre
write_timing_summary $reports/timing_shift_ff.txt "shift mode after the hold repair, minimum RC" ff_n40C_1v95
