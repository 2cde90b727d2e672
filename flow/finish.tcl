source flow/corners.tcl

set ::clock_tree_built 1
read_layout build/flow/eco/cdec.odb
set_propagated_clock [all_clocks]

# CHECKS
# Decap and fill went in before the last routing pass, so the rows are full
# and the tie cells' padding is dropped for the check, as in routing.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
global_connect
check_placement -verbose
set faults [count_wiring_faults]
if {$faults} {
  error "finish: $faults wiring faults"
}

# RESULTS
# The netlist leaves out fill, decap and taps, which have no logic.
write_db build/flow/finish/cdec.odb
write_def build/flow/finish/cdec.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} build/flow/finish/cdec.v

# REPORTS
# The functional mode once more, after the shift-mode ECO.
set reports build/flow/finish/reports
file mkdir $reports
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
extract_for_timing $rc_rules_dir/rules.openrcx.sky130A.max.calibre
write_timing_summary $reports/timing_ss.txt "final, maximum RC" ss_100C_1v60
report_check_types -max_slew -max_capacitance -violators -scenes ss_100C_1v60 >> $reports/timing_ss.txt
extract_for_timing $rc_rules_dir/rules.openrcx.sky130A.min.calibre
write_timing_summary $reports/timing_ff.txt "final, minimum RC" ff_n40C_1v95
