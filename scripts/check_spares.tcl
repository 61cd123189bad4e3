# Spare cell check

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: no database in CHECK_ODB"
  exit 1
}
set reach [expr {[info exists ::env(VFF_SPARE_REACH)] ? $::env(VFF_SPARE_REACH) : 15.0}]
set kinds {NAND2x1 NOR2x1 INVx1 BUFx2 XOR2x1 AO22x1 SDFHx1}
puts "check_spares: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the cells
set spares [dict create]
set logic {}
set islands [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    dict incr islands $island
    dict lappend spares $cell [list $inst {*}$point]
  } elseif {[$master getType] eq "CORE"} {
    lappend logic $point
  }
}
set total 0
dict for {cell items} $spares {
  incr total [llength $items]
}
puts "check_spares: $total spare cells in [dict size $islands] islands, [llength $logic] logic cells"
if {!$total} {
  fail "no spare cells"
}

# Mix
foreach kind [concat $kinds TIELOx1] {
  set count [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
  puts [format "check_spares: %-8s %4d" $kind $count]
  if {!$count} {
    fail "no spare $kind"
  }
}
dict for {cell items} $spares {
  if {$cell ni $kinds && $cell ne "TIELOx1"} {
    fail "spare of unexpected kind $cell"
  }
}

# Ties, open outputs, clock and dont_touch
set unplaced 0
set free_inputs 0
set driven_outputs 0
set unclocked 0
set touchable 0
dict for {cell items} $spares {
  foreach item $items {
    set inst [lindex $item 0]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {$cell ne "SDFHx1" && ![$inst isDoNotTouch]} {
      incr touchable
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$cell ne "TIELOx1" && $net ne "NULL"} {
          incr driven_outputs
        }
      } elseif {$pin eq "CLK"} {
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
          incr unclocked
        }
      } elseif {$net eq "NULL" || ![string match spare_*_tielo [$net getName]]} {
        incr free_inputs
      }
    }
  }
}
foreach {count what} [list $unplaced "unplaced spares" $free_inputs "spare inputs not on a spare tie" \
                           $driven_outputs "spare outputs on a net" $unclocked "spare flops off the clock tree" \
                           $touchable "combinational spares without dont_touch"] {
  puts "check_spares: $count $what"
  if {$count} {
    fail "$count $what"
  }
}

# Reach from every logic cell to a spare of each kind
# Spares are binned by the reach, so the nearest spare within reach lies in
# the cell's bin or one of its eight neighbours.
foreach kind $kinds {
  if {![dict exists $spares $kind]} continue
  set bins [dict create]
  foreach item [dict get $spares $kind] {
    lassign $item inst x y
    dict lappend bins "[expr {int($x / $reach)}] [expr {int($y / $reach)}]" [list $x $y]
  }
  set worst 0.0
  set beyond 0
  foreach point $logic {
    lassign $point x y
    set bx [expr {int($x / $reach)}]
    set by [expr {int($y / $reach)}]
    set nearest Inf
    foreach i [list [expr {$bx - 1}] $bx [expr {$bx + 1}]] {
      foreach j [list [expr {$by - 1}] $by [expr {$by + 1}]] {
        if {![dict exists $bins "$i $j"]} continue
        foreach spare [dict get $bins "$i $j"] {
          set nearest [expr {min($nearest, hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y))}]
        }
      }
    }
    if {$nearest > $reach} {
      incr beyond
      if {$beyond <= 3} {
        puts [format "check_spares: %-8s none within %.1f um of the logic cell at %.2f %.2f" $kind $reach $x $y]
      }
    } else {
      set worst [expr {max($worst, $nearest)}]
    }
  }
  puts [format "check_spares: %-8s worst reach %.1f um, %d logic cells beyond %.1f um" $kind $worst $beyond $reach]
  if {$beyond} {
    fail "$beyond logic cells have no $kind within $reach um"
  }
}

if {$failures} {
  puts "check_spares: FAIL ($failures)"
  exit 1
}
puts [format "check_spares: PASS, %d spares (%.2f%% of the logic cells)" $total [expr {100.0 * $total / [llength $logic]}]]
