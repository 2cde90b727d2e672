# MACRO READ CLOCKS
# The tree leaves a macro's read clock pin near its wrapper's read registers,
# and sometimes before them. Clock buffers in front of the pin delay it until
# the check of scripts/read_capture.tcl has 0.04 ns to spare at both corners
# on global routes. On release 1.1 the margin fell by up to 0.03 ns from the
# global routes to the final layout at ff, so the spare covers that.
source scripts/read_capture.tcl
set read_capture_aim 0.04

set macros {}
foreach macro [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
  dict set macros [regsub {\.u_macro$} [get_full_name $macro] ""] $macro
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set round 0} {$round <= 4} {incr round} {
  set short {}
  foreach scene {ss_100C_1v60 ff_n40C_1v95} {
    dict for {wrapper result} [read_capture_margins $scene] {
      puts [format "macro read clock %s round %d %s: margin %+.3f ns" $wrapper $round $scene [lindex $result 0]]
      if {[lindex $result 0] < $read_capture_aim} {
        dict set short $wrapper 1
      }
    }
  }
  if {![dict size $short] || $round == 4} break

  foreach wrapper [dict keys $short] {
    set macro [dict get $macros $wrapper]
    set pin_box [[[[ord::get_db_block] findInst [get_full_name $macro]] findITerm clk1] getBBox]
    set pin_xy [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [get_pins -of_objects $macro -filter "name == clk1"] \
      -location $pin_xy -buffer_name macro_read_clock -net_name macro_read_clock
  }
  estimate_parasitics -global_routing
}
