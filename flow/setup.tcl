# LIBRARIES
set_thread_count $::env(THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# The SRAM view is the run-time copy whose address and mask pins allow
# 0.2 ns of slew in place of 0.04 ns.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# CELLS LEFT OUT
set_dont_use $::env(DONT_USE)

# ROUTER HOOKS
source $::env(LAYOUT_HOOKS)
source flow/test_controls.tcl

# DESIGN CHECKS
proc check_design_rules {stage} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
  if {[regexp {[1-9][0-9]* (unconstrained endpoint|unclocked|register/latch pins with no clock)} $text]} {
    puts $text
    error "$stage: unconstrained endpoints or unclocked registers"
  }

  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isFixed]} {
      error "$stage: macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      error "$stage: macro [$inst getName] is off the 5 nm manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$stage: macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "$stage: macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  foreach net {vccd1 vssd1} {
    check_power_grid -net $net
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set signal_type [[$iterm getMTerm] getSigType]
      if {$signal_type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        error "$stage: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
