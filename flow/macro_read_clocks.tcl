# MACRO READ CLOCKS
# The macro lets its read data go undefined after the rising edge that ends
# an access, and its Liberty has no arc for that, so a wrapper register
# clocked after the macro would capture it unseen by timing. The tree left
# the registers up to 0.24 ns behind the read clock pin at the slow corner.
# Clock buffers in front of each such pin bring it at least 0.05 ns behind
# its latest register at both corners. The step runs on global routes,
# because placement estimates put one macro 0.12 ns later than the routed
# layout did.
proc mean_latency {pin scene} {
  set values {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    set clock_path [$path target_clk_path]
    lappend values [expr {[sta::time_sta_ui [$clock_path arrival]] - [sta::time_sta_ui [[$clock_path start_path] arrival]]}]
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

set capture_registers {}
foreach cell [all_registers -cells] {
  if {[regexp {^(.*)\.(dout1\[\d+\]|read1_q)[^.]*$} [get_full_name $cell] -> wrapper]} {
    dict lappend capture_registers $wrapper [get_pins -of_objects $cell -filter "name == D"]
  }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach macro [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
  set wrapper [regsub {\.u_macro$} [get_full_name $macro] ""]
  set select_pin [get_pins -of_objects $macro -filter "name == csb1"]
  set clock_pin [get_pins -of_objects $macro -filter "name == clk1"]
  set pin_box [[[[ord::get_db_block] findInst [get_full_name $macro]] findITerm clk1] getBBox]
  set pin_xy [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  for {set round 0} {$round < 4} {incr round} {
    set lags {}
    foreach scene {ss_100C_1v60 ff_n40C_1v95} {
      set latest [tcl::mathfunc::max {*}[lmap pin [dict get $capture_registers $wrapper] { mean_latency $pin $scene }]]
      lappend lags [expr {$latest - [mean_latency $select_pin $scene]}]
    }
    puts [format "macro read clock %s round %d: registers %+.3f ns (ss), %+.3f ns (ff) after the macro" $wrapper $round {*}$lags]
    if {[tcl::mathfunc::max {*}$lags] <= -0.05} break
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins $clock_pin -location $pin_xy \
      -buffer_name macro_read_clock -net_name macro_read_clock
    estimate_parasitics -global_routing
  }
}
