# Floorplan check

# read the settings from the environment or from the flow's make files
set project [file normalize [file join [file dirname [info script]] ..]]
set settings {}
foreach file [list $project/flow/config.mk $project/flow/floorplan.mk] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL, $file is missing"
    exit 1
  }
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $stream
}
proc setting {name} {
  global settings
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  puts "check_floorplan: FAIL, setting $name is missing"
  exit 1
}

# open the placed database
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb $::env(RESULTS_DIR)/3_place.odb
} else {
  set odb $project/build/flow/results/asap7/vff_slice/base/3_place.odb
}
if {![file exists $odb]} {
  puts "check_floorplan: FAIL, database $odb is missing"
  exit 1
}
puts "check_floorplan: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc report {name passed figure} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "check %-14s %-4s %s" $name [expr {$passed ? "pass" : "FAIL"}] $figure]
}
proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# check the utilization recorded at floorplan
set target [setting VFF_START_UTILIZATION]
set property [odb::dbDoubleProperty_find $block vff_floorplan_utilization]
if {$property == "NULL"} {
  report utilization 0 "no figure recorded at floorplan"
} else {
  set value [$property getValue]
  report utilization [expr {abs($value - $target) <= 1.0}] [format "%.2f%% at floorplan (target %s%% +-1)" $value $target]
}

# check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [setting VFF_ASPECT_RATIO]
set die_ratio [expr {double([$die dy]) / [$die dx]}]
set core_ratio [expr {double([$core dy]) / [$core dx]}]
report outline [expr {abs($die_ratio - $aspect) <= 0.01 * $aspect && abs($core_ratio - $aspect) <= 0.01 * $aspect && [$die dy] > [$die dx]}] \
  [format "die %s x %s um (%.4f), core %s x %s um (%.4f), height over width %s" [um [$die dx]] [um [$die dy]] $die_ratio \
    [um [$core dx]] [um [$core dy]] $core_ratio $aspect]

# check the outline against the fixed die and core
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc same_box {box setting} {
  if {[llength $setting] != 4} {
    return 0
  }
  foreach value [box_um $box] expected $setting {
    if {abs($value - $expected) > 0.0005} {
      return 0
    }
  }
  return 1
}
set die_setting [setting DIE_AREA]
set core_setting [setting CORE_AREA]
report fixed_outline [expr {[same_box $die $die_setting] && [same_box $core $core_setting]}] \
  [format "die {%s} core {%s} um, set {%s} and {%s}" [box_um $die] [box_um $core] $die_setting $core_setting]

# check every macro's orientation, grid, overlap and keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [$tech getManufacturingGrid]
set bad_orient {}
set off_grid {}
set overlaps {}
set outside {}
set no_halo {}
set no_mouth {}
set in_rows {}
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend off_grid $name
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps $name
    }
  }
  set halo [$inst getHalo]
  if {$halo == "NULL" || [$halo xMin] < $halo_x || [$halo xMax] < $halo_x || [$halo yMin] < $halo_y || [$halo yMax] < $halo_y} {
    lappend no_halo $name
  }
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  set mouth 0
  foreach blockage $soft {
    if {$pins_west && [$blockage xMax] == [$box xMin] - $halo_x || !$pins_west && [$blockage xMin] == [$box xMax] + $halo_x} {
      if {[$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
        set mouth 1
      }
    }
  }
  if {!$mouth} {
    lappend no_mouth $name
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      lappend in_rows $name
      break
    }
  }
}
report macro_count [expr {[llength $macros] == 16}] "[llength $macros] macros (16 expected)"
report orientation [expr {$bad_orient == {}}] [expr {$bad_orient == {} ? "all R0, R180, MX or MY" : "forbidden: $bad_orient"}]
report grid [expr {$off_grid == {}}] [expr {$off_grid == {} ? "all on the [um $grid] um grid" : "off grid: $off_grid"}]
report overlap [expr {$overlaps == {} && $outside == {}}] \
  [expr {$overlaps == {} && $outside == {} ? "none overlap, all inside the core" : "overlapping: [lsort -unique $overlaps], outside: $outside"}]
report keepout [expr {$no_halo == {} && $no_mouth == {} && $in_rows == {}}] \
  [expr {$no_halo == {} && $no_mouth == {} && $in_rows == {} ? "halo [um $halo_x] um, rows clear, soft blockage at every pin edge" \
    : "no halo: $no_halo, no soft blockage: $no_mouth, rows inside halo: $in_rows"}]

# check the macro arrangement
set arrangement {}
set zone_rows {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {u_zone_(\d+)} $name -> index]} {
    set west [expr {$index < 4}]
    if {$west && [$inst getOrient] ni {MY R180} || !$west && [$inst getOrient] ni {R0 MX}} {
      lappend arrangement "$name pins face away from the spine"
    }
    dict set zone_rows $index [$box yMin]
  }
}
for {set index 0} {$index < 8} {incr index} {
  if {![dict exists $zone_rows $index]} {
    lappend arrangement "u_zone_$index missing"
  } elseif {$index % 4 != 3 && [dict exists $zone_rows [expr {$index + 1}]] &&
            [dict get $zone_rows $index] < [dict get $zone_rows [expr {$index + 1}]]} {
    lappend arrangement "u_zone_$index below u_zone_[expr {$index + 1}]"
  }
}
report arrangement [expr {$arrangement == {}}] [expr {$arrangement == {} ? "zoning columns face the spine in order" : [join $arrangement ", "]}]

# check that every pin sits on its edge in port order
set wrong_edge {}
set unplaced {}
set spans {}
set pin_layers {}
set min_layer [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel]
set max_layer [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {$bpins == {} || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  dict incr pin_layers [[$shape getTechLayer] getName]
  set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set distances [list left [expr {$cx - [$die xMin]}] right [expr {[$die xMax] - $cx}] \
                   bottom [expr {$cy - [$die yMin]}] top [expr {[$die yMax] - $cy}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {[regexp {^rx(\d)_} $name -> port]} {
    set expected left
    dict lappend spans rx$port $cy
  } elseif {[regexp {^tx(\d)_} $name -> port]} {
    set expected right
    dict lappend spans tx$port $cy
  } elseif {[string match bm_* $name]} {
    set expected top
  } else {
    set expected bottom
  }
  if {$edge ne $expected} {
    lappend wrong_edge "$name on $edge"
  }
}
set order {}
foreach side {rx tx} {
  for {set port 0} {$port < 3} {incr port} {
    set upper [expr {$port + 1}]
    if {![dict exists $spans $side$port] || ![dict exists $spans $side$upper]} {
      lappend order "$side$port or $side$upper has no placed pins"
      continue
    }
    if {[tcl::mathfunc::min {*}[dict get $spans $side$port]] <= [tcl::mathfunc::max {*}[dict get $spans $side$upper]]} {
      lappend order "$side$port not north of $side$upper"
    }
  }
}
report pins [expr {$unplaced == {} && $wrong_edge == {} && $order == {}}] \
  [expr {$unplaced == {} && $wrong_edge == {} && $order == {} ? "$pin_count pins on their edges, rx and tx port 0 northmost, layers $pin_layers" \
    : "unplaced: [lrange $unplaced 0 4] ([llength $unplaced]), wrong edge: [lrange $wrong_edge 0 4] ([llength $wrong_edge]), order: $order"}]

# check the signal layers
set layer_errors {}
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
  lappend layer_errors "flow routes on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
}
dict for {layer count} $pin_layers {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $min_layer || $level > $max_layer} {
    lappend layer_errors "$count pins on $layer"
  }
}
# Wire decoder opcodes 0 to 3 start a path on a layer and 12 ends the wire.
set wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
    if {$op <= 3} {
      dict incr wires [[$decoder getLayer] getName]
    }
  }
}
dict for {layer count} $wires {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $min_layer || $level > $max_layer} {
    lappend layer_errors "signal wires on $layer"
  }
}
report layers [expr {$layer_errors == {}}] [expr {$layer_errors == {} ? "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], [expr {$wires == {} ? "no wires yet" : $wires}]" : [join $layer_errors ", "]}]

# Follow a clock net back through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  for {set hops 0} {$net != "NULL" && $hops < 64} {incr hops} {
    set port [lindex [$net getBTerms] 0]
    if {$port != ""} {
      return [$port getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Follow a net back through buffers and inverters to the scan flop or input
# port that drives it.
proc shift_source {net} {
  for {set hops 0} {$net != "NULL" && $hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# trace the scan chains back from their outputs
set chain_errors {}
set chained {}
set lengths {}
for {set index 0} {$index < [setting VFF_SCAN_CHAINS]} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    lappend chain_errors "scan_out\[$index\] unconnected"
    continue
  }
  set members {}
  set domains {}
  set source [shift_source [$port getNet]]
  while {1} {
    lassign $source kind target
    if {$kind eq "port"} {
      if {$target ne "scan_in\[$index\]"} {
        lappend chain_errors "chain $index starts at $target"
      }
      break
    }
    if {$kind ne "flop"} {
      lappend chain_errors "chain $index breaks after [llength $members] flops"
      break
    }
    if {[dict exists $chained $target]} {
      lappend chain_errors "chain $index meets chain [dict get $chained $target] at [$target getName]"
      break
    }
    dict set chained $target $index
    lappend members $target
    dict set domains [clock_root [[$target findITerm CLK] getNet]] 1
    set source [shift_source [[$target findITerm SI] getNet]]
  }
  if {[llength [dict keys $domains]] != 1 || [dict keys $domains] ni {clk pclk}} {
    lappend chain_errors "chain $index has clock domains [dict keys $domains]"
  }
  if {$members != {} && [string match *sync_meta* [[lindex $members 0] getName]]} {
    lappend chain_errors "chain $index ends on synchronizer [[lindex $members 0] getName]"
  }
  lappend lengths "$index:[dict keys $domains]:[llength $members]"
}
report chains [expr {$chain_errors == {}}] [expr {$chain_errors == {} ? "lengths $lengths" : "[join $chain_errors ", "]; lengths $lengths"}]

# check that every flop has scan and every enable is on scan_en
set plain {}
set loose {}
set kept 0
set spares 0
set scan_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {[string match ICG* $master_name]} {
    if {[shift_source [[$inst findITerm SE] getNet]] ne {port scan_en}} {
      lappend loose $name
    }
  } elseif {[string match spare_* $name]} {
    # Spare flops stay off the chains with SE tied low until a metal-only
    # change uses one (scripts/check_spares.tcl checks their ties).
    incr spares
  } elseif {[string match SDF* $master_name]} {
    incr scan_count
    if {![dict exists $chained $inst] || [shift_source [[$inst findITerm SE] getNet]] ne {port scan_en}} {
      lappend loose $name
    }
  } elseif {[regexp {u_(core|apb)_reset[./]} $name] || [string match DFFASR* $master_name] && [regexp {u_apb[./]} $name]} {
    incr kept
  } else {
    lappend plain "$name ($master_name)"
  }
}
report scan [expr {$plain == {} && $loose == {}}] \
  [expr {$plain == {} && $loose == {} ? "$scan_count scan flops all chained, $kept reset and catch flops kept, $spares spare flops off the chains, every SE on scan_en" \
    : "without scan: [lrange $plain 0 4] ([llength $plain]), unchained or SE loose: [lrange $loose 0 4] ([llength $loose])"}]

# check that every cell has a tap within reach along its row
set reach [expr {30 * $dbu}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
dict for {y xs} $taps {
  dict set taps $y [lsort -integer $xs]
}
set far 0
set worst 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest $reach
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      set nearest [expr {min($nearest, abs($tap - $x))}]
      if {$tap > $x} {
        break
      }
    }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest >= $reach} {
    incr far
  }
}
report taps [expr {$far == 0 && $cells > 0}] "$cells placed cells, farthest [um $worst] um from a tap in its row, $far beyond 30 um"

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
