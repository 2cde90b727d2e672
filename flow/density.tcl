# LOCAL DENSITY RELIEF
# The floorplan target holds every 50 um bin of the final layout to 70% of
# its room outside the macros, on the grid that the floorplan check uses
# (from the lower left corner of the rows). Global placement leaves the
# densest bins near 65%, and the cells that come later land beside their
# loads: the clock gate copies and leaf buffers among the registers they
# clock, the repair buffers on the nets they mend. One layout went from 65%
# to 74.7% that way in the channel between two SRAM rows.
#
# relieve_dense_bins moves cells out of each bin over the limit into its
# emptiest neighbour, choosing the cells that lie nearest the shared edge so
# that each moves only as far as it must, and legalizes them after each
# round with every other cell held.
# Registers, clock cells, cells on clock or port nets, tie cells and cells
# that are not to be touched stay where they are, so the clock tree, the
# lane capture paths and the held delays are not changed.

namespace eval density {
  variable bin_size 50.0
}

proc density::is_fill {master} {
  expr {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]] ||
        [string match *__fill_* [$master getName]]}
}

proc density::overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

proc density::box_um {box dbu} {
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# The bins' room, used area and cells, in a dict keyed by column,line.
proc density::measure {} {
  variable bin_size
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set rows [lmap row [$block getRows] { box_um [$row getBBox] $dbu }]
  set core [list [tcl::mathfunc::min {*}[lmap r $rows { lindex $r 0 }]] [tcl::mathfunc::min {*}[lmap r $rows { lindex $r 1 }]] \
    [tcl::mathfunc::max {*}[lmap r $rows { lindex $r 2 }]] [tcl::mathfunc::max {*}[lmap r $rows { lindex $r 3 }]]]
  set columns [expr {int(ceil(([lindex $core 2] - [lindex $core 0]) / $bin_size))}]
  set lines [expr {int(ceil(([lindex $core 3] - [lindex $core 1]) / $bin_size))}]
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} continue
    if {[$master isBlock]} {
      lappend macros [box_um [$inst getBBox] $dbu]
    } elseif {![is_fill $master]} {
      lappend cells [list $inst [box_um [$inst getBBox] $dbu]]
    }
  }
  set bins [dict create]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {[lindex $core 0] + $column * $bin_size}]
      set y0 [expr {[lindex $core 1] + $line * $bin_size}]
      set box [list $x0 $y0 [expr {$x0 + $bin_size}] [expr {$y0 + $bin_size}]]
      set room [overlap $box $core]
      foreach macro $macros {
        set room [expr {$room - [overlap $box $macro]}]
      }
      dict set bins $column,$line [dict create box $box room $room used 0.0 cells {}]
    }
  }
  foreach cell $cells {
    lassign $cell inst box
    set first_column [expr {max(0, int(floor(([lindex $box 0] - [lindex $core 0]) / $bin_size)))}]
    set last_column [expr {min($columns - 1, int(floor(([lindex $box 2] - [lindex $core 0]) / $bin_size)))}]
    set first_line [expr {max(0, int(floor(([lindex $box 1] - [lindex $core 1]) / $bin_size)))}]
    set last_line [expr {min($lines - 1, int(floor(([lindex $box 3] - [lindex $core 1]) / $bin_size)))}]
    for {set line $first_line} {$line <= $last_line} {incr line} {
      for {set column $first_column} {$column <= $last_column} {incr column} {
        set area [overlap $box [dict get $bins $column,$line box]]
        if {$area <= 0} continue
        dict set bins $column,$line used [expr {[dict get $bins $column,$line used] + $area}]
      }
    }
    if {$first_column == $last_column && $first_line == $last_line} {
      dict set bins $first_column,$first_line cells [linsert [dict get $bins $first_column,$first_line cells] end $cell]
    }
  }
  return $bins
}

proc density::percent {bin} {
  expr {100.0 * [dict get $bin used] / [dict get $bin room]}
}

# Bins whose room is under a quarter of a bin are not judged, as in the
# floorplan check.
proc density::judged {bin} {
  variable bin_size
  expr {[dict get $bin room] >= 0.25 * $bin_size * $bin_size}
}

proc density::movable {inst} {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {__(s?e?df|e?dlx|s?dlclkp|clk|conb)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ni {SIGNAL}} {
      if {[$net getSigType] in {POWER GROUND}} continue
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {__(clk|s?dlclkp)} [[[$other getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# The distance a cell must travel to lie wholly in the neighbour, with the
# gap that keeps legalization from putting it back.
proc density::travel {box bin_box direction gap} {
  lassign $box x0 y0 x1 y1
  lassign $bin_box bx0 by0 bx1 by1
  switch $direction {
    east  { expr {$bx1 + $gap - $x0} }
    west  { expr {$x1 - ($bx0 - $gap)} }
    north { expr {$by1 + $gap - $y0} }
    south { expr {$y1 - ($by0 - $gap)} }
  }
}

# Each round takes the cells a further 2 um past the edge, since the
# legalizer puts back a cell that finds the neighbour's first sites taken.
proc density::relieve_round {limit gap channel} {
  variable bin_size
  set bins [measure]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set steps {east {1 0} west {-1 0} north {0 1} south {0 -1}}
  set over {}
  dict for {key bin} $bins {
    if {[judged $bin] && [percent $bin] > $limit} {
      lappend over [list $key [percent $bin]]
    }
  }
  set moved {}
  set longest 0.0
  foreach item [lsort -real -decreasing -index 1 $over] {
    set key [lindex $item 0]
    lassign [split $key ,] column line
    set bin [dict get $bins $key]
    set excess [expr {[dict get $bin used] - ($limit - 0.5) / 100.0 * [dict get $bin room]}]
    set taken {}
    # The neighbours that stay three points under the limit, emptiest first.
    set neighbours {}
    foreach {direction step} $steps {
      set other [expr {$column + [lindex $step 0]}],[expr {$line + [lindex $step 1]}]
      if {![dict exists $bins $other] || ![judged [dict get $bins $other]]} continue
      set share [percent [dict get $bins $other]]
      if {$share < $limit - 3.0} {
        lappend neighbours [list $direction $other $share]
      }
    }
    foreach neighbour [lsort -real -index 2 $neighbours] {
      if {$excess <= 0} break
      lassign $neighbour direction other
      set candidates {}
      foreach cell [dict get $bin cells] {
        lassign $cell inst box
        if {[dict exists $taken [$inst getName]] || ![movable $inst]} continue
        set distance [travel $box [dict get $bin box] $direction $gap]
        if {$distance <= $bin_size / 2} {
          lappend candidates [list $inst $box $distance [$inst getName]]
        }
      }
      set candidates [lsort -real -index 2 [lsort -index 3 $candidates]]
      set allowance [expr {($limit - 3.0) / 100.0 * [dict get $bins $other room] - [dict get $bins $other used]}]
      foreach candidate $candidates {
        if {$excess <= 0 || $allowance <= 0} break
        lassign $candidate inst box distance name
        set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
        lassign [$inst getLocation] x y
        set shift [expr {round($distance * $dbu)}]
        switch $direction {
          east  { $inst setLocation [expr {$x + $shift}] $y }
          west  { $inst setLocation [expr {$x - $shift}] $y }
          north { $inst setLocation $x [expr {$y + $shift}] }
          south { $inst setLocation $x [expr {$y - $shift}] }
        }
        dict set taken $name 1
        set excess [expr {$excess - $area}]
        set allowance [expr {$allowance - $area}]
        dict set bins $key used [expr {[dict get $bins $key used] - $area}]
        dict set bins $other used [expr {[dict get $bins $other used] + $area}]
        set longest [expr {max($longest, $distance)}]
        lappend moved $inst
      }
    }
    if {$excess > 0} {
      puts $channel [format "bin %s %.1f%%: %.0f um2 over the limit that no neighbour took" $key [percent $bin] $excess]
    }
  }
  return [list [llength $over] $moved $longest]
}

# Every other cell is locked while the moved cells are legalized, so that
# only they move: the legalizer otherwise shifts the cells they land on,
# clock cells among them.
proc density::legalize_only {moved} {
  set free [dict create]
  foreach inst $moved {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Rounds of moves and legalization until no bin is over the limit or the
# rounds run out. The report lists each round and the densest bins left.
proc relieve_dense_bins {limit rounds report} {
  set channel [open $report w]
  puts $channel [format "LOCAL DENSITY RELIEF (limit %.1f%% of each 50 um bin's room)" $limit]
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [density::relieve_round $limit [expr {2.0 * ($round + 1)}] $channel] over moved longest
    puts $channel [format "round %d: %d bin(s) over the limit, %d cell(s) moved, longest move %.1f um" $round $over [llength $moved] $longest]
    if {![llength $moved]} break
    density::legalize_only $moved
  }
  set densities {}
  dict for {key bin} [density::measure] {
    if {[density::judged $bin]} {
      lappend densities [list $key [density::percent $bin] [dict get $bin box]]
    }
  }
  set densest [lsort -real -decreasing -index 1 $densities]
  foreach item [lrange $densest 0 4] {
    lassign $item key share box
    puts $channel [format "bin at (%.0f, %.0f): %.1f%%" [lindex $box 0] [lindex $box 1] $share]
  }
  close $channel
  set worst [lindex $densest 0 1]
  puts [format "local density relief: densest bin %.1f%%, limit %.1f%%" $worst $limit]
  return $worst
}
