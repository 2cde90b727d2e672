source flow/setup.tcl

# STAGE INPUT
read_db build/flow/place/cdec.odb
read_sdc constraints/cdec_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out_dir build/flow/stitch
file mkdir $out_dir

# CLOCK TREES
set tree_of_mux {
  u_mux_core.u_mux clk_core
  u_mux_cfg.u_mux  clk_cfg
  u_mux_fa.u_mux   clk_fa
  u_mux_fb.u_mux   clk_fb
}

proc clock_root {net} {
  global tree_of_mux clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $tree_of_mux [$inst getName]]} {
      set root [list [dict get $tree_of_mux [$inst getName]] 0]
    } elseif {[string match *__sdlclkp_* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {__(clk)?inv_\d+$} $master]} {
      lassign [clock_root [[$inst findITerm A] getNet]] tree inverted
      set root [list $tree [expr {!$inverted}]]
    } elseif {[regexp {__(clk)?buf_\d+$} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  if {$root eq {}} {
    error "clock net [$net getName] reaches no clock mux"
  }
  set clock_roots($net) $root
  return $root
}

proc clock_pin {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  return $pin
}

# SCAN FLOPS
set inst_of {}
set channel [open $out_dir/flops.txt w]
puts $channel "instance x y tree edge first_stage"
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df\w+_\d+$} [[$inst getMaster] getName]]} continue
  set pin [clock_pin $inst]
  lassign [clock_root [$pin getNet]] tree inverted
  set falling [expr {$inverted ^ ([[$pin getMTerm] getName] eq "CLK_N")}]
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set first_stage [regexp {\.stage1[\[$]} $name]
  puts $channel [format "%s %.3f %.3f %s %s %d" $name $x $y $tree [expr {$falling ? "fall" : "rise"}] $first_stage]
  dict set inst_of $name $inst
}
close $channel
puts "stitch: [dict size $inst_of] scan flops"

# FLOORPLAN TABLE
proc box_line {kind name box} {
  global dbu
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / double($dbu)}] }]
  return "$kind $name [join $corners]"
}

set channel [open $out_dir/floorplan.txt w]
puts $channel "kind name x_low y_low x_high y_high"
puts $channel [box_line die - [$block getDieArea]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $channel [box_line macro [string map {\\ {}} [$inst getName]] [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_*\[*\]} [$bterm getName]]} {
    puts $channel [box_line pin [$bterm getName] [$bterm getBBox]]
  }
}
close $channel

# CHAIN ORDER
puts [exec python3 scripts/scan_chains.py --flops $out_dir/flops.txt --floorplan $out_dir/floorplan.txt \
  --chains $out_dir/chains.txt --threads $::env(THREADS)]

set chain_elements {}
set channel [open $out_dir/chains.txt]
gets $channel
while {[gets $channel line] >= 0} {
  lassign $line chain position kind name tree edge
  dict lappend chain_elements $chain [list $kind $name]
}
close $channel

# STITCHING
# A lockup latch takes its gate from the launching flop's own clock net, so
# that the next tree samples a value held through the high phase whatever
# the skew between the trees. The buffer at the end of each chain takes the
# tie cell's place on scan_out.
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set latches 0

dict for {chain elements} $chain_elements {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }

  set last_inst NULL
  foreach element $elements {
    lassign $element kind name
    if {$kind eq "flop"} {
      set inst [dict get $inst_of $name]
      set scan_pin [$inst findITerm SCD]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$inst findITerm Q] getNet]
      set last_inst $inst
      continue
    }
    set latch [odb::dbInst_create $block $latch_master $name]
    [$latch findITerm GATE_N] connect [[clock_pin $last_inst] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $previous
    $latch setLocation {*}[$last_inst getLocation]
    $latch setPlacementStatus PLACED
    incr latches
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match *__conb_* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[$last_inst getLocation]
  $buffer setPlacementStatus PLACED
}
puts "stitch: $latches lockup latches"

# UNUSED BUFFERS
set removed 1
set buffers_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr buffers_removed
    set removed 1
  }
}
puts "stitch: $buffers_removed unused buffers removed"
global_connect

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
with_test_controls_free {
  repair_design_with_held_ports -slew_margin 10 -cap_margin 10
}
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
check_design_rules stitch

# SCAN ENABLE TREE
proc enable_tree {net depth} {
  set sinks 0
  set buffers 0
  set levels $depth
  set fanout [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  set widest $fanout
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      lassign [enable_tree [$output getNet] [expr {$depth + 1}]] below_sinks below_buffers below_levels below_widest
      incr sinks $below_sinks
      incr buffers [expr {$below_buffers + 1}]
      set levels [expr {max($levels, $below_levels)}]
      set widest [expr {max($widest, $below_widest)}]
    } else {
      incr sinks
    }
  }
  return [list $sinks $buffers $levels $widest]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0] sinks buffers levels widest
puts "stitch: scan_en reaches $sinks pins through $buffers buffers and inverters in $levels levels, widest fanout $widest"

# RESULTS
write_db $out_dir/cdec.odb
write_def $out_dir/cdec.def
write_verilog $out_dir/cdec.v

# FUNCTIONAL NETLIST
# Written last, because the scan_out ports are taken off the design for it.
# The RTL has no scan outputs, and the functional equivalence check reads
# this copy.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $out_dir/cdec_functional.v
