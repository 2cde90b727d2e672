set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict get {
  ss_100C_1v60 rules.openrcx.sky130A.max.calibre
  tt_025C_1v80 rules.openrcx.sky130A.nom.calibre
  ff_n40C_1v95 rules.openrcx.sky130A.min.calibre
} $corner]

# FINAL LAYOUT
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def build/flow/finish/cdec.def

# EXTRACTION
source flow/slew_repair.tcl
set_cut_resistances
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules_dir/$rc_rules
write_spef build/flow/views/cdec_$corner.spef
