set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set views build/flow/views

# LIBRARIES
# One corner in each session, so that no view takes another corner's delays.
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/sram/$sram_name.lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty build/flow/sram/$sram_name.lib

read_db build/flow/finish/cdec.odb
set ::clock_tree_built 1
read_sdc $views/cdec_views.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The slow corner takes the maximum RC rules, the fast corner the minimum.
set rc_rules [dict get {
  ss_100C_1v60 rules.openrcx.sky130A.max.calibre
  tt_025C_1v80 rules.openrcx.sky130A.nom.calibre
  ff_n40C_1v95 rules.openrcx.sky130A.min.calibre
} $corner]
extract_parasitics -ext_model_file $rc_rules_dir/$rc_rules
write_spef $views/cdec_$corner.spef
read_spef $views/cdec_$corner.spef

# TIMING VIEW
write_timing_model -library_name cdec_$corner $views/cdec_$corner.lib

# ABSTRACT AND CONSTRAINTS
# The abstract and the constraints do not depend on the corner.
if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $views/cdec.lef
  write_sdc $views/cdec.sdc
}
