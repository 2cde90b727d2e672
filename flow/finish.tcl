source flow/corners.tcl

# STAGE INPUT
set ::clock_tree_built 1
read_layout build/flow/eco/cdec.odb
set_propagated_clock [all_clocks]

# SUPPLY STRAPS
# The met5 straps are widened from 1.6 to 3.2 um so that each via4 under
# them takes a second cut, because one cut onto a west SRAM ring beside a
# feed point carried 92% of its average-current limit. They are widened on
# the routed database, because the placer reads the grid and straps built
# wider moved the whole placement. Met5 carries no signal. A via whose larger
# met4 landing would leave the strap or ring below, at the ends of the
# straps between macro rows, keeps one cut.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set strap_width 3200
set half_width [expr {$strap_width / 2}]
set doubled 0
set single 0
foreach net_name {vccd1 vssd1} {
  set net [$block findNet $net_name]

  # met4 of the net, straps and macro rings
  set landings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met4} {
        lappend landings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $met4} continue
        set rect [$geometry getBox]
        [$inst getTransform] apply $rect
        lappend landings [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # straps
      if {![$box isVia]} {
        if {[$box getTechLayer] ne $met5} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbSBox_create $swire $met5 [$box xMin] [expr {$y - $half_width}] [$box xMax] [expr {$y + $half_width}] [$box getWireShapeType]
        odb::dbSBox_destroy $box
        continue
      }

      # via4 with two cuts
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "met4"} continue
      set params [$via getViaParams]
      if {[$params getNumCutRows] != 1} continue
      $params setNumCutRows 2
      set name [string map {_1600_1_1_ _3200_2_1_} [$via getName]]
      set double [$block findVia $name]
      if {$double eq "NULL"} {
        set double [odb::dbVia_create $block $name]
        $double setViaParams $params
      }
      lassign [$box getViaXY] x y
      set fits 0
      foreach shape [$double getBoxes] {
        if {[$shape getTechLayer] ne $met4} continue
        foreach landing $landings {
          lassign $landing x1 y1 x2 y2
          if {$x + [$shape xMin] >= $x1 && $y + [$shape yMin] >= $y1 && $x + [$shape xMax] <= $x2 && $y + [$shape yMax] <= $y2} {
            set fits 1
            break
          }
        }
      }
      if {!$fits} {
        incr single
        continue
      }
      odb::dbSBox_create $swire $double $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr doubled
    }
  }

  # supply pins
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $met5} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbBox_create $bpin $met5 [$box xMin] [expr {$y - $half_width}] [$box xMax] [expr {$y + $half_width}]
        odb::dbBox_destroy $box
      }
    }
  }
}
puts "supply straps: $doubled via4 with two cuts, $single with one"

# CHECKS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
global_connect
check_placement -verbose
set faults [count_wiring_faults]
if {$faults} {
  error "finish: $faults wiring faults"
}

# RESULTS
write_db build/flow/finish/cdec.odb
write_def build/flow/finish/cdec.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} build/flow/finish/cdec.v

# FUNCTIONAL TIMING
set reports build/flow/finish/reports
file mkdir $reports
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
extract_for_timing $rc_rules_dir/rules.openrcx.sky130A.max.calibre
write_timing_summary $reports/timing_ss.txt "final, maximum RC" ss_100C_1v60
report_check_types -max_slew -max_capacitance -violators -scenes ss_100C_1v60 >> $reports/timing_ss.txt
extract_for_timing $rc_rules_dir/rules.openrcx.sky130A.min.calibre
write_timing_summary $reports/timing_ff.txt "final, minimum RC" ff_n40C_1v95
