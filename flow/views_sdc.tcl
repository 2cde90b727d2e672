set mode $::env(VIEW_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set views build/flow/views

# FINAL LAYOUT AT THE SLOW CORNER
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_def build/flow/finish/cdec.def
read_spef $views/cdec_ss_100C_1v60.spef

# CONSTRAINTS
# Written back with every helper call resolved, so that they read without
# the sign-off's procedures. The port budgets then name the reference
# register that sign-off chooses at the slow corner.
set ::clock_tree_built 1
read_sdc constraints/cdec_$mode.sdc
write_sdc $views/cdec_$mode.sdc
