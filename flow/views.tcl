set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set views build/flow/views
set inputs build/flow/views_in

# LIBRARIES
# One corner and one mode in each session, so that no view takes another
# corner's delays.
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/sram/$sram_name.lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty build/flow/sram/$sram_name.lib

read_db build/flow/finish/cdec.odb
set ::clock_tree_built 1
read_sdc $inputs/cdec_$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $views/cdec_$corner.spef

# TIMING VIEW
write_timing_model -library_name cdec_${mode}_$corner $views/cdec_${mode}_$corner.lib

# ABSTRACT AND NETLIST WITH SUPPLIES
if {$corner eq "ss_100C_1v60" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/cdec.lef
  write_verilog -include_pwr_gnd $views/cdec_pg.v
}
