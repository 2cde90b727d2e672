set_thread_count [expr {min($::env(THREADS), 8)}]

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set out $::env(PATHS_OUT)/${mode}_$corner
set def build/flow/finish/cdec.def
set spef build/signoff/cdec/parasitics/$corner.spef
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sdc constraints/cdec_$mode.sdc

foreach file [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF) $def $cell_lib $::env(SRAM_KIT_LIB) $spef $sdc] {
  if {![file isfile $file]} { error "$file is missing" }
}

# LAYOUT AND LIBRARIES
# One corner in each session, so that no path takes another corner's delays.
# The SRAMs have the kit's typical view only.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $def
read_liberty $cell_lib
read_liberty $::env(SRAM_KIT_LIB)

# PARASITICS
# The extraction names its own hierarchy divider, which must hold while its
# file is read.
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out.sdc

# Setup is taken at ss and hold at ff.
set side [dict get {ss_100C_1v60 max ff_n40C_1v95 min} $corner]
set check [dict get {max setup min hold} $side]
set report [open $out.rpt w]
set summary [open $out.tsv w]
puts $summary [join {class mode corner check slack group startpoint endpoint} \t]

# Every pattern must match, because an empty list would lift the filter.
proc match {kind args} {
  set found {}
  foreach pattern $args {
    set objects [get_$kind -quiet $pattern]
    if {![llength $objects]} { error "no $kind match $pattern" }
    lappend found {*}$objects
  }
  return $found
}

# Data inputs of registers, without the scan inputs, which func times too.
proc data_inputs {cells} {
  set found {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![regexp {/(SCD|SCE|CLK|CLK_N)$} [get_full_name $pin]]} { lappend found $pin }
  }
  return $found
}

# The worst path of a class, the first one in slack order over all groups.
proc worst {label args} {
  with_output_to_variable text [list report_checks -path_delay $::side -sort_by_slack \
    -format full_clock -fields {cap slew} -digits 3 {*}$args]
  set start [string first Startpoint: $text]
  if {$start < 0} { error "$label: no $::check path" }
  set next [string first Startpoint: $text [expr {$start + 1}]]
  set path [string trim [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]]
  regexp -line {^Startpoint: (\S+)} $path -> from
  regexp -line {^Endpoint: (\S+)} $path -> to
  regexp -line {^Path Group: (.+)$} $path -> group
  regexp -line {^\s*(-?[0-9.]+)\s+slack \(} $path -> slack
  puts $::summary [join [list $label $::mode $::corner $::check $slack $group $from $to] \t]
  puts $::report "[string toupper $label] ($::mode, $::corner, $::check)\n\n$path\n\n"
}

# WHOLE DESIGN
worst "every path"

if {$mode eq "func"} {
  worst "clk_core, every path" -from [match clocks clk_core] -to [match clocks clk_core]

  # The lockup latches carry scan data only.
  set registers [lmap cell [all_registers] {
    if {[string match scan_lockup_* [get_full_name $cell]]} continue
    set cell
  }]
  set functional [data_inputs $registers]

  # CARRIER STORE TO THE DEMAPPERS
  set store_macros [match cells u_carrier_store.g_*_bank*.u_sram.u_macro]
  set store_edge [match cells u_carrier_store.g_*_bank*.u_sram.dout1*]
  worst "carrier store, macro to edge register" -from $store_macros -to $store_edge
  worst "carrier store, edge register across the block" -from $store_edge -to $functional
  worst "carrier store, register to demappers" -from [match cells u_carrier_store.prev_*] -to $functional
  worst "carrier store, macro inputs" -to $store_macros

  # DEINTERLEAVER BANKS AND SURVIVOR STORE
  foreach {store macros edge} {
    "deinterleaver banks" u_deinterleaver.g_bank*.u_bank.u_macro u_deinterleaver.g_bank*.u_bank.dout1*
    "survivor store" u_viterbi.u_survivor.u_macro u_viterbi.u_survivor.dout1*
  } {
    worst "$store, macro to edge register" -from [match cells $macros] -to [match cells $edge]
    worst "$store, edge register onward" -from [match cells $edge] -to $functional
    worst "$store, macro inputs" -to [match cells $macros]
  }

  # VITERBI DECODER
  set metrics [match cells u_viterbi.u_acs.bank_a* u_viterbi.u_acs.bank_b*]
  worst "ACS recursion" -from $metrics -to [data_inputs $metrics]
  worst "ACS metric registers, every start" -to [data_inputs $metrics]
  worst "traceback" -to [data_inputs [match cells u_viterbi.u_traceback.*]]

  # CLK_CORE AND CLK_CFG
  foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    worst "$from to $to" -from [match clocks $from] -to [data_inputs [all_registers -clock $to]]
  }

  # OUTPUT STREAM AND AXI4-LITE
  worst "output stream inputs" -from [match ports os_ready]
  worst "output stream outputs" -to [match ports os_valid os_data* os_subch* os_fic os_last os_err]
  worst "AXI4-Lite inputs" -from [match ports axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid \
    axi_bready axi_araddr* axi_arvalid axi_rready]
  worst "AXI4-Lite outputs" -to [match ports axi_awready axi_wready axi_bresp* axi_bvalid axi_arready \
    axi_rdata* axi_rresp* axi_rvalid]

  # LANES
  # The falling-edge registers hold Q and the phase-reference flag until the
  # FIFO write at the next rising edge.
  foreach {lane clock pins} {A clk_fa fa B clk_fb fb} {
    set unit u_lane_[string tolower $lane]
    set ports [match ports ${pins}_d* ${pins}_sym]
    set falling [match cells $unit.q_fall* $unit.pref_fall*]
    worst "lane $lane capture, rising edge" -from $ports -to [match cells $unit.i_rise* $unit.sym_rise*]
    worst "lane $lane capture, falling edge" -from $ports -to $falling
    set rising [all_registers -rise_clock $clock]
    worst "lane $lane half cycle, fall to rise" -from $falling -to [data_inputs $rising]
    worst "lane $lane half cycle, rise to fall" -from $rising -to [data_inputs $falling]

    # Each crossing has a max-delay bound and no hold check. At ff it is
    # recorded as unchecked only when the timer finds no hold path on it.
    foreach {from to} [list $clock clk_core clk_core $clock] {
      set label "lane $lane FIFO, $from to $to"
      set clocks [list -from [match clocks $from] -to [match clocks $to]]
      if {$side eq "max" || [llength [find_timing_paths -path_delay min {*}$clocks]]} {
        worst $label {*}$clocks
      } else {
        puts $summary [join [list $label $mode $corner $check none "no hold check" - -] \t]
      }
    }
  }

  # LANE CAPTURE CHECKS
  # Every path from a lane pin to its capture flop is listed with the way the
  # timer checks it, so that an exception on any of them shows.
  set lane_ports [match ports fa_d* fa_sym fb_d* fb_sym]
  set capture [match cells u_lane_?.i_rise* u_lane_?.sym_rise* u_lane_?.q_fall* u_lane_?.pref_fall*]
  set ends [find_timing_paths -path_delay $side -from $lane_ports -to $capture -group_path_count 1000]
  puts $report "LANE CAPTURE CHECKS ($mode, $corner, $check)\n"
  puts $report "[llength $capture] capture flops, [llength $ends] $check ends from the lane pins\n"
  foreach end $ends {
    set kind [expr {[$end is_path_delay] ? "path delay" : [$end is_check] ? [$end check_role] : "other"}]
    puts $report [format "%-36s %-6s %-10s %8.3f" [get_full_name [$end pin]] [get_name [$end target_clk]] \
      $kind [get_property $end slack]]
  }
  puts $report ""
}

if {$mode eq "shift"} {
  # SCAN CHAINS
  set shift_ends [concat [match pins */SCD] [match pins scan_lockup_*/D]]
  worst "scan inputs to chain heads" -from [match ports scan_in*]
  worst "scan shift between flops" -from [all_registers] -to $shift_ends
  worst "chain tails to scan outputs" -to [match ports scan_out*]
}

close $report
close $summary
