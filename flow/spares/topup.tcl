# Spare cells for the cells placed after the spares stage
# The spares stage (spares.tcl) covers the cells of the global placement. The
# repairs after the tree place more, hold buffers above all, and some of them
# land where that stage sets no island, in a channel between two macros: in
# run 30 three hold buffers in the channel between FIFO macros F3 and F2 had no
# spare within 15 um. This stage reads the routed database of the hold round,
# finds every logic cell that lacks a spare of some kind within reach, and puts
# a whole island beside it, cell by cell, in the free sites that the fillers
# held. No placed cell moves, and only the island's nets are routed; every
# other wire stays.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/5_5_eco_hold.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set spares_dir [file dirname [info script]]
source [file join $spares_dir spare_sites.tcl]
source [file join $spares_dir .. eco route_edits.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Island contents: those of the spares stage, in one group, widest first
set island_cells {SDFHx1 AO22x1 XOR2x1 NAND2x1 NOR2x1 BUFx2 INVx1 TIELOx1}

# Reach from a logic cell to each spare
# Half a micron under the 15 um target: these cells are placed where they stay,
# since the final stage adds only fill.
set reach 14.5

# Free sites kept beside every placed cell, as the detailed placer keeps them
set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

spare_sites::init $block
set site_width [lindex $spare_sites::rows 0 4]
set row_height [spare_sites::row_height]

# Logic cells, and the spares of each kind
set logic {}
set spares [dict create]
set last_island -1
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_} $name -> island]} {
    set last_island [expr {max($last_island, $island)}]
    set kind [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    dict lappend spares $kind [spare_sites::center $inst]
  } elseif {[spare_sites::is_logic $inst] && ![string match FILLER* $name] \
              && ![regexp {^(TAPCELL|DECAP|FILLER)} [[$inst getMaster] getName]]} {
    lappend logic [list $name {*}[spare_sites::center $inst]]
  }
}
puts "topup: [llength $logic] logic cells, spares of islands 0 to $last_island"

# Spares binned by the reach, so the nearest within reach of a point lies in
# its bin or one of the eight around it
proc bin_spare {kind point} {
  global bins reach
  dict lappend bins "$kind [expr {int([lindex $point 0] / $reach)}] [expr {int([lindex $point 1] / $reach)}]" $point
}
set bins [dict create]
dict for {kind points} $spares {
  foreach point $points {
    bin_spare $kind $point
  }
}

# The logic cells without a spare of some kind within reach
proc uncovered {} {
  global logic bins island_cells reach
  set result {}
  foreach cell $logic {
    lassign $cell name x y
    set bx [expr {int($x / $reach)}]
    set by [expr {int($y / $reach)}]
    foreach kind $island_cells {
      if {$kind eq "TIELOx1"} continue
      set near 0
      foreach i [list [expr {$bx - 1}] $bx [expr {$bx + 1}]] {
        foreach j [list [expr {$by - 1}] $by [expr {$by + 1}]] {
          if {![dict exists $bins "$kind $i $j"]} continue
          foreach point [dict get $bins "$kind $i $j"] {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
              set near 1
              break
            }
          }
        }
      }
      if {!$near} {
        lappend result $cell
        break
      }
    }
  }
  return $result
}

# Free spans of the rows, in DBU, without the fillers
remove_fillers
set snapshot [eco_snapshot]
global_route -start_incremental
set spans [dict create]
foreach row $spare_sites::rows {
  lassign $row lower x0 x1
  dict lappend spans $lower [list $x0 $x1]
}
set first_row [tcl::mathfunc::min {*}[dict keys $spans]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set left [$box xMin]
    set right [$box xMax]
  } else {
    set left [expr {[$box xMin] - $pad * $site_width}]
    set right [expr {[$box xMax] + $pad * $site_width}]
  }
  set lower [expr {$first_row + ([$box yMin] - $first_row) / $row_height * $row_height}]
  for {} {$lower < [$box yMax]} {incr lower $row_height} {
    if {![dict exists $spans $lower]} continue
    set free [dict get $spans $lower]
    set kept {}
    foreach span $free {
      lassign $span a b
      if {$right <= $a || $left >= $b} {
        lappend kept $span
        continue
      }
      if {$left > $a} {
        lappend kept [list $a $left]
      }
      if {$right < $b} {
        lappend kept [list $right $b]
      }
    }
    dict set spans $lower $kept
  }
}

# The free place for a cell of the given width nearest to a point in microns:
# {distance x_dbu row_lower}, or an empty list
proc nearest_place {x y width} {
  global spans dbu row_height site_width reach
  set best {}
  set best_distance Inf
  set x_dbu [expr {round($x * $dbu)}]
  dict for {lower free} $spans {
    set centre_y [expr {($lower + $row_height / 2.0) / $dbu}]
    if {abs($centre_y - $y) > $reach} continue
    foreach span $free {
      lassign $span a b
      set first $a
      set last [expr {$b - $width}]
      if {$last < $first} continue
      set left [expr {min(max($x_dbu - $width / 2, $first), $last)}]
      set left [spare_sites::snap_x $left]
      if {$left < $first} {
        incr left $site_width
      }
      if {$left > $last} continue
      set distance [expr {hypot(($left + $width / 2.0) / $dbu - $x, $centre_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $distance $left $lower]
      }
    }
  }
  return $best
}

proc take_place {lower left width} {
  global spans
  set kept {}
  foreach span [dict get $spans $lower] {
    lassign $span a b
    if {$left >= $a && $left + $width <= $b} {
      lappend kept [list $a $left] [list [expr {$left + $width}] $b]
    } else {
      lappend kept $span
    }
  }
  dict set spans $lower $kept
}

# A spare flop's clock: the leaf of the nearest spare flop whose leaf drives
# only spare flops, so that no working flop's clock changes
set spare_leaves {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set only_spares 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
      set only_spares 0
    }
  }
  if {$only_spares} {
    lappend spare_leaves [list {*}[spare_sites::center $inst] $net]
  }
}
puts "topup: [llength $spare_leaves] spare flops on leaves of their own"

# Islands, each for the first cell still uncovered, centred on the cells
# uncovered within reach of it
set island $last_island
set added 0
set untouchable {}
while {[llength [set left_over [uncovered]]]} {
  lassign [lindex $left_over 0] name x0 y0
  set group {}
  foreach cell $left_over {
    if {hypot([lindex $cell 1] - $x0, [lindex $cell 2] - $y0) <= $reach / 2} {
      lappend group $cell
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap cell $group {lindex $cell 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap cell $group {lindex $cell 2}]] / [llength $group]}]
  incr island
  puts [format "topup: island %d at %.2f %.2f for %d cells, first %s" $island $x $y [llength $group] $name]
  set insts {}
  set number 0
  foreach cell $island_cells {
    set master [spare_sites::master $cell]
    set place [nearest_place $x $y [$master getWidth]]
    if {![llength $place]} {
      utl::error FLW 982 "Spares: no free place for $cell near $x $y."
    }
    lassign $place distance left lower
    take_place $lower $left [$master getWidth]
    set inst [odb::dbInst_create $block $master spare_${island}_[string tolower $cell]_$number]
    incr number
    $inst setOrient [spare_sites::row_orient $lower]
    $inst setLocation $left $lower
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    lappend insts $inst
    if {$cell ne "TIELOx1"} {
      bin_spare $cell [spare_sites::center $inst]
    }
    puts [format "topup:   %-8s at %.3f %.3f, %.1f um from the centre" $cell \
            [expr {$left / double($dbu)}] [expr {$lower / double($dbu)}] $distance]
    incr added
  }
  if {$island - $last_island > 20} {
    utl::error FLW 983 "Spares: more than 20 late islands."
  }

  # Tie every input low and leave the outputs open, as in the spares stage
  set tie_inst [lindex $insts end]
  set tie_net [odb::dbNet_create $block spare_${island}_tielo]
  [$tie_inst findITerm L] connect $tie_net
  foreach inst [lrange $insts 0 end-1] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lassign [spare_sites::center $inst] fx fy
        set best {}
        foreach leaf $spare_leaves {
          if {$best eq {} || hypot([lindex $leaf 0] - $fx, [lindex $leaf 1] - $fy) \
                               < hypot([lindex $best 0] - $fx, [lindex $best 1] - $fy)} {
            set best $leaf
          }
        }
        if {$best eq {}} {
          utl::error FLW 984 "Spares: no spare flop on a leaf of its own."
        }
        $iterm connect [lindex $best 2]
        puts [format "topup:   clock from %s, %.1f um away" [[lindex $best 2] getName] \
                [expr {hypot([lindex $best 0] - $fx, [lindex $best 1] - $fy)}]]
        continue
      }
      $iterm connect $tie_net
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend untouchable $inst
    }
  }
  lappend untouchable $tie_inst
  $tie_net setDoNotTouch 1
}
puts "topup: $added cells in [expr {$island - $last_island}] islands"

# Power, then dont_touch on the combinational spares and ties
# global_connect skips a dont_touch cell (ODB-0383), so it goes first.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# Route the new nets and the spare leaves that gained a flop, then fill
check_placement -verbose
eco_route $snapshot
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "topup: done"
