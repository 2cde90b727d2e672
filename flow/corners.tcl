# LIBRARIES
set_thread_count $::env(THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/sram/$sram_name.lef

# Both corners read the SRAM's typical view, the only one it has, and the
# SDC doubles its derate to cover that.
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss_100C_1v60 build/flow/sram/$sram_name.lib
read_liberty -corner ff_n40C_1v95 $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ff_n40C_1v95 build/flow/sram/$sram_name.lib

# CELLS LEFT OUT
set ::dont_use_cells $::env(DONT_USE)
set_dont_use $::dont_use_cells

# ROUTER HOOKS
source $::env(LAYOUT_HOOKS)
source flow/test_controls.tcl

# STAGE INPUT
proc read_layout {odb} {
  read_db $odb
  read_sdc constraints/cdec_func.sdc
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal met1-met4 -clock met1-met4
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# DECAP AND FILL
# Run before the last routing pass of a stage, so that the wires are checked
# against the decap cells. The tie-cell padding is dropped for the check,
# because the fill now abuts the tie cells. Plain fill has no poly, and a
# decap cell beside a tie cell is left to DRC, which found no npc.2 marker
# at a tie cell.
proc fill_rows {} {
  filler_placement {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
  }
  global_connect
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}

# TIMING SUMMARY
proc write_timing_summary {file title {corners {ss_100C_1v60 ff_n40C_1v95}}} {
  set channel [open $file w]
  puts $channel "TIMING SUMMARY ($title)"
  puts $channel [format "%-14s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $corners {
    set figures {}
    foreach side {max min} {
      set worst [lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] { get_property $path slack }]
      set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set total [tcl::mathop::+ 0.0 {*}[lmap path $failing { get_property $path slack }]]
      lappend figures [format %.3f [tcl::mathfunc::min {*}$worst]] [format %.3f $total]
    }
    puts $channel [format "%-14s %10s %10s %10s %10s" $corner {*}$figures]
  }
  close $channel
}

# CLOCK CELLS
# The cells between the clock ports and the clock pins of registers and
# macros: muxes, tree buffers and inverters, clock gates and their copies,
# and the delay buffers in front of the macros' read clock pins. The repairs
# on routed wires legalize around the cells they add and move the cells
# beside them; one such pass took a clock gate copy 52 um, and the read
# clock of the macro it drives 0.12 ns later. hold_clock_cells FIRM keeps
# the clock cells in place for such a pass, and PLACED lets them go again.
proc clock_cells {} {
  set block [ord::get_db_block]
  set seen [dict create]
  set cells {}
  set nets {}
  foreach port {clk_core clk_cfg clk_fa clk_fb clk_scan} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {__(s?e?df|e?dlx)} [$master getName]]} continue
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc hold_clock_cells {status} {
  set count 0
  foreach inst [clock_cells] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  puts "clock cells: $count set $status"
}
