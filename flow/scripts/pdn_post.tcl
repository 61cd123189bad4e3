# Macro supply stacks and grid report

# remove the M8 keep-outs that steered pdngen
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M8"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "pdn: $removed M8 keep-outs removed"

# take the rail stack from M4 up as the macro stack
# A macro grid in pdngen would cut every M8 strap around the macros, and
# the mesh needs those straps to carry current across the macro columns.
# pdngen draws a stack as its vias and the patches (DRCFILL) that square off
# their enclosures on M5, M6 and M8. Both are copied: without the patches the
# enclosures of two vias on one layer form a bent shape (M5.AUX.3, M6.AUX.3)
# or a notch under 40 nm (M8.W.1, M8.L.1).
set dbu [$block getDbUnitsPerMicron]
set stacks {}
set patches {}
set tops {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set by_point {}
  set fills {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {![$box isVia]} {
        if {[$box getWireShapeType] eq "DRCFILL"} {
          dict lappend fills $point [list [$box getTechLayer] [expr {[$box xMin] - [lindex $point 0]}] \
            [expr {[$box yMin] - [lindex $point 1]}] [expr {[$box xMax] - [lindex $point 0]}] \
            [expr {[$box yMax] - [lindex $point 1]}]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via == "NULL"} {
        set via [$box getBlockVia]
      }
      dict lappend by_point $point [list [[$via getBottomLayer] getRoutingLevel] $via]
    }
  }
  dict for {point vias} $by_point {
    set levels [lsort -integer [lmap entry $vias {lindex $entry 0}]]
    if {$levels ne {2 3 4 5 6 7 8} || ![dict exists $fills $point]} {
      continue
    }
    set stack {}
    foreach entry [lsort -integer -index 0 $vias] {
      lassign $entry level via
      if {$level >= 4 && $level < 8} {
        lappend stack $via
      } elseif {$level == 8} {
        dict set tops $net_name $via
      }
    }
    set fill {}
    foreach patch [dict get $fills $point] {
      set level [[lindex $patch 0] getRoutingLevel]
      if {$level >= 5 && $level <= 8} {
        lappend fill $patch
      }
    }
    dict set stacks $net_name $stack
    dict set patches $net_name $fill
    break
  }
  if {![dict exists $stacks $net_name]} {
    utl::error FLW 940 "No rail stack with its patches found on $net_name."
  }
}

# place stacks wherever a macro supply pin crosses an M9 strap of its net
# Three stacks stand side by side across the strap, since a macro draws its
# whole current through the few pins under each strap. More would close the
# vertical tracks of M5 and M7 over the macros. The M8 patches of the three
# join in one bar, and the top via sits at the strap's centre, so that its M9
# enclosure, as wide as the strap, stays on the strap. A strap whose centre
# is not over the pin takes no stack there.
set stack_pitch [expr {round(0.6 * $dbu)}]
set m8 [[[ord::get_db] getTech] findLayer M8]
set m8_half 0
dict for {net_name fill} $patches {
  foreach patch $fill {
    lassign $patch layer dx0 dy0 dx1 dy1
    if {$layer eq $m8} {
      set m8_half [expr {max($m8_half, -$dx0, $dx1)}]
    }
  }
}
if {$m8_half == 0} {
  utl::error FLW 942 "The rail stack has no M8 patch."
}
if {$m8_half != round($::env(VFF_STACK_M8_HALF) * $dbu)} {
  utl::error FLW 943 "The stack's M8 patch is [expr {$m8_half / double($dbu)}] um wide each side, not VFF_STACK_M8_HALF."
}
set added 0
set lonely 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set flipped_x [expr {[$inst getOrient] in {MY R180}}]
  set flipped_y [expr {[$inst getOrient] in {MX R180}}]
  foreach mterm [$master getMTerms] {
    set net_name [expr {[$mterm getSigType] eq "POWER" ? "VDD" : [$mterm getSigType] eq "GROUND" ? "VSS" : ""}]
    if {$net_name eq ""} {
      continue
    }
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M4"} {
          continue
        }
        set x0 [$geometry xMin]
        set x1 [$geometry xMax]
        if {$flipped_x} {
          lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
        }
        set y [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
        if {$flipped_y} {
          set y [expr {[$master getHeight] - $y}]
        }
        set x0 [expr {[$box xMin] + $x0 + round(0.2 * $dbu)}]
        set x1 [expr {[$box xMin] + $x1 - round(0.2 * $dbu)}]
        set y [expr {[$box yMin] + $y}]
        set placed 0
        foreach strap $straps {
          lassign $strap strap_lo strap_hi
          set strap_x [expr {($strap_lo + $strap_hi) / 2}]
          if {$strap_x - $m8_half < $x0 || $strap_x + $m8_half > $x1} {
            continue
          }
          set lo [expr {max($strap_lo + round(0.2 * $dbu), $x0)}]
          set hi [expr {min($strap_hi - round(0.2 * $dbu), $x1)}]
          if {$lo > $hi} {
            continue
          }
          set count [expr {min(($hi - $lo) / $stack_pitch + 1, $::env(VFF_MACRO_STACKS))}]
          set start [expr {($lo + $hi - ($count - 1) * $stack_pitch) / 2}]
          set bar_lo [expr {$strap_x - $m8_half}]
          set bar_hi [expr {$strap_x + $m8_half}]
          for {set column 0} {$column < $count} {incr column} {
            set x [expr {$start + $column * $stack_pitch}]
            foreach via [dict get $stacks $net_name] {
              odb::dbSBox_create $swire $via $x $y STRIPE
            }
            foreach patch [dict get $patches $net_name] {
              lassign $patch layer dx0 dy0 dx1 dy1
              if {$layer eq $m8} {
                set bar_lo [expr {min($bar_lo, $x + $dx0)}]
                set bar_hi [expr {max($bar_hi, $x + $dx1)}]
                set bar_y0 $dy0
                set bar_y1 $dy1
                continue
              }
              odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
                [expr {$x + $dx1}] [expr {$y + $dy1}] DRCFILL
            }
            incr added
          }
          odb::dbSBox_create $swire [dict get $tops $net_name] $strap_x $y STRIPE
          odb::dbSBox_create $swire $m8 $bar_lo [expr {$y + $bar_y0}] $bar_hi [expr {$y + $bar_y1}] DRCFILL
          incr placed
        }
        if {$placed == 0} {
          incr lonely
        }
      }
    }
  }
}
puts "pdn: $added macro supply stacks, $lonely macro pin shapes without a strap above"
if {$lonely > 0} {
  utl::error FLW 941 "$lonely macro supply pin shapes cannot reach an M9 strap."
}

# count the vias of each supply net by layer
foreach net_name {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        dict incr vias [[$via getBottomLayer] getName]
      }
    }
  }
  puts "pdn: $net_name vias by bottom layer: $vias"
}
