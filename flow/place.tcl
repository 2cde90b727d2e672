source flow/setup.tcl

# STAGE INPUT
read_db build/flow/floorplan/cdec.odb
read_sdc constraints/cdec_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

# CHANNEL AND LANE DENSITY
# Partial blockages keep the three channels beside the middle SRAM row to a
# light fill during global placement. Every wire between the north and south
# halves passes there, and cells placed there add vertical wires of their
# own. The strip in front of the lane pins gets one too, for the lane trees
# and capture delay cells that land there later. The blockages go before
# legalization, so repair and the tree may still use the room.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_bottoms [lsort -integer -unique [lmap box $sram_boxes { lindex $box 1 }]]
set middle_bottom [lindex $row_bottoms 1]
set middle_row [lsort -integer -index 0 [lmap box $sram_boxes {
  if {[lindex $box 1] != $middle_bottom} continue
  set box
}]]

set blockages {}
for {set column 0} {$column < 3} {incr column} {
  set left [expr {[lindex $middle_row $column 2] + 10 * $dbu}]
  set right [expr {[lindex $middle_row $column+1 0] - 10 * $dbu}]
  set blockage [odb::dbBlockage_create $block $left $middle_bottom $right [lindex $middle_row $column 3]]
  $blockage setMaxDensity 20
  lappend blockages $blockage
}
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [lindex $middle_row 0 2] [expr {[$core yMin] + 150 * $dbu}]]
$blockage setMaxDensity 35
lappend blockages $blockage

# LANE REGION
# The lanes belong in the south-west slot, in front of their pins. Left free,
# one placement of this netlist took 1,300 of lane B's registers north of
# the middle SRAM row, and 731 nets then had to pass the row where the router
# counts 708 tracks. The global placer keeps the members of a region inside
# it and every other cell outside, so the region holds the lane registers
# and every gate whose inputs come from lane registers and lane pins alone,
# and it serves the first placement only.
proc is_register {inst} {
  regexp {__(s?e?df|s?dl)} [[$inst getMaster] getName]
}

proc lane_source {inst} {
  expr {[string match {u_lane_[ab].*} [$inst getName]] && [is_register $inst]}
}

# Gates reached from lane registers (lane) and from anything else (other).
proc reach_from {block kind} {
  set marked {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_register $inst]} continue
    if {[lane_source $inst] == ($kind eq "lane")} {
      lappend queue $inst
    }
  }
  if {$kind ne "lane"} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && ![string match {f[ab]_*} [$bterm getName]]} {
        lappend queue $bterm
      }
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach source $queue {
      set nets {}
      if {[string match *dbBTerm* $source]} {
        lappend nets [$source getNet]
      } else {
        foreach iterm [$source getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
          }
        }
      }
      foreach net $nets {
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [is_register $inst]} continue
          if {[dict exists $marked [$inst getName]]} continue
          dict set marked [$inst getName] 1
          lappend next $inst
        }
      }
    }
    set queue $next
  }
  return $marked
}

set lane_reach [reach_from $block lane]
set other_reach [reach_from $block other]
set south_row [lsort -integer -index 0 [lmap box $sram_boxes {
  if {[lindex $box 1] != [lindex $row_bottoms 0]} continue
  set box
}]]
set lane_cells {}
set lane_gates 0
set lane_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lane_source $inst] || ([dict exists $lane_reach $name] && ![dict exists $other_reach $name])} {
    lappend lane_cells $inst
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight]}]
    incr lane_gates [expr {![is_register $inst]}]
  }
}

# The region takes the slot's width from its south edge, and only the height
# that the lanes fill at the placement density, so the rest of the slot stays
# open to the demapper and combiner cells that share it.
set lane_left [$core xMin]
set lane_right [expr {[lindex $south_row 0 0] - 10 * $dbu}]
set lane_height [expr {int($lane_area / 0.5 / ($lane_right - $lane_left))}]
set lane_top [expr {min([$core yMin] + $lane_height, $middle_bottom - 10 * $dbu)}]
set lane_region [odb::dbRegion_create $block lanes]
$lane_region setRegionType INCLUSIVE
odb::dbBox_create $lane_region $lane_left [$core yMin] $lane_right $lane_top
set lane_group [odb::dbGroup_create $lane_region lanes]
foreach inst $lane_cells {
  $lane_group addInst $inst
}
puts [format "lane region: %d cells, %d of them gates, %.0f um high" [llength $lane_cells] $lane_gates [expr {($lane_top - [$core yMin]) / double($dbu)}]]

# GLOBAL PLACEMENT
# The free core outside the keep-outs is less than half full, and a density
# of 0.5 leaves room for the tree and the repairs, which add about ten
# points. The timing-driven passes size and buffer the netlist on the way;
# at the stock setting they keep those changes from 0.3 overflow on, about
# 8,000 buffers that the repair below makes again only where timing needs
# them, so none are kept.
global_placement -timing_driven -density 0.5 -keep_resize_below_overflow 0

# Placement then goes on without the lane region, so that the cells it kept
# out of the slot (the lane clock muxes at their pins among them) may return.
foreach inst [$lane_group getInsts] {
  $lane_group removeInst $inst
}
odb::dbGroup_destroy $lane_group
odb::dbRegion_destroy $lane_region
global_placement -incremental -timing_driven -density 0.5 -keep_resize_below_overflow 0
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
with_test_controls_free {
  repair_design_with_held_ports -slew_margin 10 -cap_margin 10
}

# Tie cells keep one site free on each side, because a tie cell that abuts
# some cells breaks the kit's npc.2 spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
check_design_rules place

# CONGESTION
file mkdir build/flow/place/reports
global_route -verbose -allow_congestion -congestion_report_file build/flow/place/reports/congestion.rpt

# TIMING
estimate_parasitics -global_routing
set report build/flow/place/reports/timing.txt
set channel [open $report w]
puts $channel "TIMING SUMMARY (ss_100C_1v60, placed, global-route parasitics, ideal clocks)"
puts $channel [format "%-10s %10s %10s %10s %10s" clock setup_wns setup_tns hold_wns endpoints]
foreach clock [get_clocks *] {
  set setup_paths [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set hold_paths [find_timing_paths -path_delay min -to $clock -group_path_count 1 -endpoint_path_count 1]
  set slacks [lmap path $setup_paths { get_property $path slack }]
  set wns [tcl::mathfunc::min {*}$slacks]
  set tns [tcl::mathop::+ 0.0 {*}[lmap slack $slacks { expr {min($slack, 0.0)} }]]
  set hold [get_property [lindex $hold_paths 0] slack]
  puts $channel [format "%-10s %10.3f %10.3f %10.3f %10d" [get_name $clock] $wns $tns $hold [llength $slacks]]
}
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report
report_design_area >> $report

# RESULTS
write_db build/flow/place/cdec.odb
write_def build/flow/place/cdec.def
write_verilog build/flow/place/cdec.v
