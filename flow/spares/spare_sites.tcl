# Spare cell sites

namespace eval spare_sites {
  variable dir [file dirname [file normalize [info script]]]
  variable block
  variable dbu
  variable macros {}
  variable keepouts {}
  variable rows {}
  # Clearance from a macro, beyond its 2 um row halo
  variable macro_margin 3.0
  # A gap between two macros narrower than this is a channel
  variable channel 16.0
  # Clearance from the clock trunk's buffers, and from its wire up the port's column
  variable trunk_margin 5.0
  variable trunk_column 2.0
}

proc spare_sites::init {db_block} {
  variable block
  variable dbu
  variable macros
  variable keepouts
  variable rows
  variable trunk_margin
  variable trunk_column
  set block $db_block
  set dbu [$block getDbUnitsPerMicron]

  # Macro outlines in microns
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }

  # Rows, by their lower edge
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
  }

  # Sites of the clock trunk's buffers
  # The tree of clk is built later from the same rules (clock_tree::build):
  # root buffers over the clock port, trunk buffers at the core centre and
  # quadrant buffers at the quarter points, each moved out of the macros and
  # onto a VDD strap. The trunk's wire from the root to the centre runs
  # straight up the port's column.
  variable dir
  source [file join $dir .. cts clock_tree.tcl]
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    lappend clock_tree::macro_boxes [list [expr {round($x0 * $dbu) - 1000}] [expr {round($y0 * $dbu) - 1000}] \
                                          [expr {round($x1 * $dbu) + 1000}] [expr {round($y1 * $dbu) + 1000}]]
  }
  set core [$block getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set port [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set points [list [list [$port xMin] [expr {[$port yMax] + 2000}]] \
                   [list [expr {[$core xMin] + $width / 2}] [expr {[$core yMin] + $height / 2}]]]
  foreach column {1 3} {
    foreach row {1 3} {
      lappend points [list [expr {[$core xMin] + $width * $column / 4}] [expr {[$core yMin] + $height * $row / 4}]]
    }
  }
  foreach point $points {
    lassign [clock_tree::under_supply BUFx24 {*}$point] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    lappend keepouts [list [expr {$x - $trunk_margin}] [expr {$y - $trunk_margin}] \
                           [expr {$x + $trunk_margin}] [expr {$y + $trunk_margin}]]
    puts "spares: clock trunk site [format {%.1f %.1f} $x $y] kept clear"
  }
  lassign [lindex $keepouts 0] x0 y0 x1 y1
  lassign [lindex $keepouts 1] cx0 cy0 cx1 cy1
  set column [expr {($x0 + $x1) / 2}]
  lappend keepouts [list [expr {$column - $trunk_column}] $y0 [expr {$column + $trunk_column}] $cy1]
}

proc spare_sites::inside {x y box {margin 0}} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin}
}

# A point between two macros that stand less than the channel width apart
proc spare_sites::in_channel {x y} {
  variable macros
  variable channel
  set left {}
  set right {}
  set below {}
  set above {}
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$y > $y0 && $y < $y1} {
      if {$x1 <= $x} { lappend left $x1 }
      if {$x0 >= $x} { lappend right $x0 }
    }
    if {$x > $x0 && $x < $x1} {
      if {$y1 <= $y} { lappend below $y1 }
      if {$y0 >= $y} { lappend above $y0 }
    }
  }
  if {[llength $left] && [llength $right] \
      && [tcl::mathfunc::min {*}$right] - [tcl::mathfunc::max {*}$left] < $channel} {
    return 1
  }
  if {[llength $below] && [llength $above] \
      && [tcl::mathfunc::min {*}$above] - [tcl::mathfunc::max {*}$below] < $channel} {
    return 1
  }
  return 0
}

# Lattice points where an island may stand
proc spare_sites::free_points {step} {
  variable block
  variable dbu
  variable macros
  variable keepouts
  variable macro_margin
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu) + 2.0}]
  set y0 [expr {[$core yMin] / double($dbu) + 1.0}]
  set x1 [expr {[$core xMax] / double($dbu) - 2.0}]
  set y1 [expr {[$core yMax] / double($dbu) - 1.0}]
  set points {}
  for {set y $y0} {$y <= $y1} {set y [expr {$y + $step}]} {
    for {set x $x0} {$x <= $x1} {set x [expr {$x + $step}]} {
      set free 1
      foreach box $macros {
        if {[inside $x $y $box $macro_margin]} {
          set free 0
          break
        }
      }
      foreach box $keepouts {
        if {$free && [inside $x $y $box]} {
          set free 0
        }
      }
      if {$free && ![in_channel $x $y] && [row_at $y] ne ""} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc spare_sites::is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]}
}

proc spare_sites::center {inst} {
  variable dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc spare_sites::nearest {sites x y} {
  set best {}
  set best_distance Inf
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $site
      set best_distance $distance
    }
  }
  return $best
}

# Islands that put every cell within reach
# Greedy cover: each new island takes the site that brings the most uncovered
# cells within reach, counted in bins of 2 um. A site's count can only fall as
# islands are added, so only the leading counts are brought up to date. A
# cell that no site reaches is left uncovered, and the check reports it.
proc spare_sites::cover {cells sites reach {initial {}}} {
  set bin 2.0
  set span [expr {int(ceil($reach / $bin)) + 1}]

  # Bins within reach of each site
  set site_bins {}
  foreach site $sites {
    lassign $site sx sy
    set bx [expr {int($sx / $bin)}]
    set by [expr {int($sy / $bin)}]
    set keys {}
    for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
      for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
        if {hypot(($i + 0.5) * $bin - $sx, ($j + 0.5) * $bin - $sy) <= $reach} {
          lappend keys $i,$j
        }
      }
    }
    lappend site_bins $keys
  }

  # Cells by bin
  set index 0
  foreach cell $cells {
    lassign $cell x y
    set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
    lappend members($key) $index
    incr count($key)
    incr index
  }
  set uncovered [llength $cells]

  # Counts of every site, largest first
  set queue {}
  set index 0
  foreach keys $site_bins {
    set gain 0
    foreach key $keys {
      if {[info exists count($key)]} {
        incr gain $count($key)
      }
    }
    lappend queue [list $gain $index]
    incr index
  }
  set queue [lsort -integer -decreasing -index 0 $queue]

  # Cells that the first islands reach
  set islands {}
  foreach site $initial {
    lassign $site sx sy
    set bx [expr {int($sx / $bin)}]
    set by [expr {int($sy / $bin)}]
    for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
      for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
        if {![info exists members($i,$j)]} continue
        set left {}
        foreach cell_index $members($i,$j) {
          lassign [lindex $cells $cell_index] x y
          if {hypot($x - $sx, $y - $sy) <= $reach} {
            incr count($i,$j) -1
            incr uncovered -1
          } else {
            lappend left $cell_index
          }
        }
        set members($i,$j) $left
      }
    }
    lappend islands $site
  }
  puts "spares: [llength $islands] lattice islands leave $uncovered cells uncovered"

  while {$uncovered > 0 && [llength $queue]} {
    # Bring the leading count up to date until it stays in front
    lassign [lindex $queue 0] stale site_index
    set gain 0
    foreach key [lindex $site_bins $site_index] {
      if {[info exists count($key)]} {
        incr gain $count($key)
      }
    }
    set queue [lrange $queue 1 end]
    if {$gain <= 0} continue
    if {[llength $queue] && $gain < [lindex $queue 0 0]} {
      set position [lsearch -bisect -integer -decreasing -index 0 $queue $gain]
      set queue [linsert $queue [expr {$position + 1}] [list $gain $site_index]]
      continue
    }

    # Cover the cells within reach of the new island
    set site [lindex $sites $site_index]
    lassign $site sx sy
    set before $uncovered
    foreach key [lindex $site_bins $site_index] {
      if {![info exists members($key)]} continue
      set left {}
      foreach cell_index $members($key) {
        lassign [lindex $cells $cell_index] x y
        if {hypot($x - $sx, $y - $sy) <= $reach} {
          incr count($key) -1
          incr uncovered -1
        } else {
          lappend left $cell_index
        }
      }
      set members($key) $left
    }
    # A bin's count may hold cells just beyond reach, which stay in it
    if {$uncovered == $before} continue
    lappend islands $site
    puts "spares: island [llength $islands] at [format {%.1f %.1f} $sx $sy], [expr {$before - $uncovered}] cells, $uncovered left"
  }

  # Cells that no site reaches
  foreach key [array names members] {
    foreach cell_index $members($key) {
      lassign [lindex $cells $cell_index] x y
      puts "spares: no free site within $reach um of the cell at [format {%.1f %.1f} $x $y]"
    }
  }
  return $islands
}

# Points of a hexagonal lattice over the core whose cells of radius reach
# tile it
proc spare_sites::lattice {reach} {
  variable block
  variable dbu
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set dx [expr {sqrt(3) * $reach}]
  set dy [expr {1.5 * $reach}]
  set points {}
  set row 0
  for {set y [expr {$y0 + $dy / 2}]} {$y < $y1} {set y [expr {$y + $dy}]} {
    set start [expr {$x0 + ($row % 2 ? $dx : $dx / 2)}]
    for {set x [expr {$start - $dx}]} {$x < $x1 + $dx / 2} {set x [expr {$x + $dx}]} {
      if {$x >= $x0} {
        lappend points [list $x $y]
      }
    }
    incr row
  }
  return $points
}

# Centres of count groups of points, split by y
proc spare_sites::centres {points count} {
  set points [lsort -real -index 1 $points]
  set size [expr {int(ceil([llength $points] / double($count)))}]
  set result {}
  for {set start 0} {$start < [llength $points]} {incr start $size} {
    set group [lrange $points $start [expr {$start + $size - 1}]]
    set xs [lsort -real [lmap point $group {lindex $point 0}]]
    set ys [lsort -real [lmap point $group {lindex $point 1}]]
    set middle [expr {[llength $group] / 2}]
    lappend result [list [lindex $xs $middle] [lindex $ys $middle]]
  }
  return $result
}

# The lower edge in DBU of the row under y (microns), where the two rows above
# exist too, or an empty string
proc spare_sites::row_at {y} {
  variable rows
  variable edges
  variable dbu
  if {![info exists edges]} {
    set edges [dict create]
    foreach row $rows {
      dict set edges [lindex $row 0] 1
    }
  }
  set height [row_height]
  set first [tcl::mathfunc::min {*}[dict keys $edges]]
  set lower [expr {$first + (round($y * $dbu) - $first) / $height * $height}]
  if {[dict exists $edges $lower] && [dict exists $edges [expr {$lower + $height}]] \
      && [dict exists $edges [expr {$lower + 2 * $height}]]} {
    return $lower
  }
  return ""
}

proc spare_sites::row_height {} {
  variable rows
  lassign [lindex $rows 0] lower x0 x1 orient site height
  return $height
}

proc spare_sites::row_orient {y_dbu} {
  variable rows
  foreach row $rows {
    if {[lindex $row 0] == $y_dbu} {
      return [lindex $row 3]
    }
  }
  error "spares: no row at $y_dbu"
}

proc spare_sites::snap_x {x_dbu} {
  variable rows
  lassign [lindex $rows 0] lower x0 x1 orient site
  expr {$x0 + (($x_dbu - $x0) / $site) * $site}
}

# The LVT master of a cell kind
proc spare_sites::master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 981 "Spares: no cell ${cell}_ASAP7_75t_L."
  }
  return $master
}
