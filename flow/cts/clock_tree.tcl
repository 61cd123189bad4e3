# Clock tree of clk

namespace eval clock_tree {
  variable count 0
  variable macro_boxes {}
  variable sram_pins {}
  variable domain_tops {}
  variable chains {}
}

proc clock_tree::master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "clock tree: no LVT cell $cell"
  }
  return $master
}

proc clock_tree::pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Move a point out of the macros and into the core
proc clock_tree::free_point {x y} {
  variable macro_boxes
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin] + 500), [$core xMax] - 1500)}]
  set y [expr {min(max($y, [$core yMin] + 300), [$core yMax] - 600)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1500}] $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x [expr {$y0 - 600}]] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# The x of the nearest VDD strap on M9 to a free point, less half a cell
# The rails on M1 and M2 meet the grid only under the M9 straps of their own
# net, one every 10 um. Runs 19 and 20 put the trunk's BUFx24 buffers at the
# core centre, which the macros moved to the west end of the spine's rails,
# 4.5 um from the nearest VDD stack with no stack to their west: the static
# drop there was 2.49%, against 1.7% a few rows away. Trunk, root and
# quadrant buffers now stand on a VDD strap.
proc clock_tree::supply_straps {} {
  variable supply_straps
  if {![info exists supply_straps]} {
    set xs {}
    foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      error "clock tree: no VDD strap on M9"
    }
    set supply_straps [lsort -integer -unique $xs]
  }
  return $supply_straps
}

proc clock_tree::under_supply {cell x y} {
  lassign [free_point $x $y] x y
  set half [expr {[[master $cell] getWidth] / 2}]
  set best {}
  foreach strap [supply_straps] {
    set left [expr {$strap - $half}]
    if {[free_point $left $y] ne [list $left $y]} {
      # beside a macro, the free point itself if the strap still runs over
      # the cell's centre
      if {abs($x + $half - $strap) > 1500} continue
      set left $x
    }
    set distance [expr {abs($left - $x)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $left]
    }
  }
  if {$best eq {}} {
    return [list $x $y]
  }
  return [list [lindex $best 1] $y]
}

proc clock_tree::place {inst x y} {
  lassign [free_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_tree::add_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $cell] $name]
  place $inst $x $y
  $inst setSourceType TIMING

  # Name the net apart from the buffer, since a Verilog netlist keeps instances
  # and wires in one name space
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

proc clock_tree::move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_tree::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_tree::input_iterm {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

proc clock_tree::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_tree::sinks {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc clock_tree::is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

# Give every cell on a clock path its LVT twin
# LVT is the Vt of the whole tree. The repair after the tree may buffer a
# clock net too: in runs 19 and 20 repair_design put an RVT BUFx16f
# (wire7339) between the root buffer and the lookup pipe's root gate, which
# the project's clock check counts as a clock cell of another Vt. The walk
# goes from every clock pin up through buffers, inverters and clock gates.
proc clock_tree::lvt_clock_cells {} {
  set block [ord::get_db_block]
  set todo {}
  foreach inst [$block getInsts] {
    foreach name {CLK clk} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        lappend todo $iterm
      }
    }
  }
  set seen [dict create]
  set swapped 0
  while {[llength $todo]} {
    set iterm [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set inst [clock_tree::driver $net]
    if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set cell [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|ICG)} $cell]} continue
    if {![string match *_L $cell]} {
      set twin [regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_L]
      replace_cell [$inst getName] $twin
      incr swapped
      puts "clock tree: [$inst getName] $cell on a clock path swapped to $twin"
    }
    set input [clock_tree::input_iterm $inst]
    if {$input ne "NULL"} {
      lappend todo $input
    }
  }
  puts "clock tree: [dict size $seen] cells on clock paths, $swapped swapped to LVT"
}

proc clock_tree::items_of {iterms} {
  set items {}
  foreach iterm $iterms {
    lappend items [list $iterm {*}[pin_location $iterm]]
  }
  return $items
}

proc clock_tree::extent {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Half perimeter in microns
proc clock_tree::spread {iterms} {
  lassign [extent [items_of $iterms]] x0 y0 x1 y1
  return [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
}

# Centre of the bounding box, which keeps the longest wire short
proc clock_tree::center {items} {
  lassign [extent $items] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Halve items {object x y} across the longer side until each group is small and narrow
proc clock_tree::clusters {items size diameter} {
  lassign [extent $items] x0 y0 x1 y1
  if {[llength $items] <= $size && $x1 - $x0 + $y1 - $y0 <= $diameter * 1000} {
    return [list $items]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
                 [clusters [lrange $sorted $half end] $size $diameter]]
}

# Drive groups of sinks from new buffers on a net, and return the buffers
proc clock_tree::fan_out {prefix cell net iterms size diameter} {
  variable count
  set buffers {}
  foreach group [clusters [items_of $iterms] $size $diameter] {
    lassign [center $group] x y
    set buffer [add_buffer ${prefix}_[incr count] $cell $x $y $net]
    set loads {}
    foreach item $group {
      lappend loads [lindex $item 0]
    }
    move_sinks $loads [output_net $buffer]
    lappend buffers $buffer
  }
  return $buffers
}

proc clock_tree::inputs_of {buffers} {
  set iterms {}
  foreach buffer $buffers {
    lappend iterms [$buffer findITerm A]
  }
  return $iterms
}

# Extent of all clock sinks below a gate
proc clock_tree::domain_spread {gate} {
  set leaves {}
  set nets [list [output_net $gate]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [sinks $net] {
      if {[is_gate $iterm]} {
        lappend nets [output_net [$iterm getInst]]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return [spread $leaves]
}

# Copy a leaf gate for each group of its flops, so that every copy drives a
# small area. Synthesis gives one gate to each enable, and some of them clock
# 74 flops spread over 160 um, which no single gate drives in time.
proc clock_tree::split_gate {gate} {
  variable count
  set block [ord::get_db_block]
  set groups [clusters [items_of [sinks [output_net $gate]]] 24 30]
  set copies [list $gate]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy[incr count]]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block [$copy getName]_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set flops {}
    foreach item $group {
      lappend flops [lindex $item 0]
    }
    move_sinks $flops $net
    place $copy {*}[center $group]
    lappend copies $copy
  }
  place $gate {*}[center [lindex $groups 0]]
  return $copies
}

# Copy a wide domain's root gate for each group of its stems
# One root gate drove the 14 stems of the lookup domain over 250 um with
# 163 ps of slew, and its wire and the stems' slow inputs made those flops the
# latest (run 6). Each copy stands at the centre of its own stems.
proc clock_tree::split_root {gate size} {
  variable count
  set block [ord::get_db_block]
  set groups [clusters [items_of [sinks [output_net $gate]]] $size 1000]
  set copies [list $gate]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_root[incr count]]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block [$copy getName]_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set loads {}
    foreach item $group {
      lappend loads [lindex $item 0]
    }
    move_sinks $loads $net
    place $copy {*}[center $group]
    lappend copies $copy
  }
  puts "clock tree: [$gate getName] split into [llength $copies] root gates"
  return $copies
}

# Flops sit two cells below their root gate (stem, then leaf gate or leaf
# buffer) and SRAM clock pins one, which clocks the SRAMs a stage early.
proc clock_tree::build_domain {name net stem_size stem_diameter} {
  variable sram_pins
  set leaves {}
  set flops {}
  foreach iterm [sinks $net] {
    if {![is_gate $iterm]} {
      lappend flops $iterm
      continue
    }
    set gate [$iterm getInst]
    set gates [list $gate]
    set loads [sinks [output_net $gate]]
    if {[llength $loads] > 24 || [spread $loads] > 30} {
      set gates [split_gate $gate]
    }
    foreach gate $gates {
      set size [llength [sinks [output_net $gate]]]
      $gate swapMaster [master [expr {$size > 4 ? "ICGx5" : "ICGx2"}]]
      lappend leaves [$gate findITerm CLK]
    }
  }
  if {[llength $flops]} {
    lappend leaves {*}[inputs_of [fan_out clock_leaf_$name BUFx6f $net $flops 16 25]]
  }
  set stems {}
  if {[llength $leaves]} {
    set stems [fan_out clock_stem_$name BUFx24 $net $leaves $stem_size $stem_diameter]
  }

  set pins {}
  foreach pair $sram_pins {
    lassign $pair iterm original
    if {$original eq $net} {
      $iterm connect $net
      lappend pins $iterm
    }
  }
  if {[llength $pins]} {
    fan_out clock_sram_$name BUFx24 $net $pins 4 60
  }
  puts "clock tree: $name, [llength $leaves] leaf cells under [llength $stems] stems, [llength $pins] SRAM pins"
}

proc clock_tree::build {} {
  variable count
  variable macro_boxes
  variable sram_pins
  variable domain_tops
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]] getNet]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
                                [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
    }
  }

  # Root gates and ungated flops
  set root_gates {}
  set free_flops {}
  foreach iterm [sinks $clock_net] {
    if {[is_gate $iterm]} {
      lappend root_gates [$iterm getInst]
    } else {
      lappend free_flops $iterm
    }
  }
  puts "clock tree: [llength $root_gates] root gates, [llength $free_flops] ungated flops, [llength $sram_pins] SRAM clock pins"

  # Domains below the root gates, and stand-ins for the ungated flops
  set domain_tops $root_gates
  set spreads [dict create]
  foreach gate $root_gates {
    dict set spreads $gate [domain_spread $gate]
  }
  foreach gate $root_gates {
    $gate swapMaster [master ICGx8DC]
    set name [string map {. _} [regsub {\.icg$} [$gate getName] ""]]
    # Stems of 24 leaf cells over 150 um in the widest domains ended in 120 ps
    # of slew, and the configuration registers' flops were the latest at the
    # ECO of run 17 (349.8 ps at SS). Every domain now takes stems of 16 over
    # 80 um, and a root gate whose domain spans over 180 um is copied for each
    # six of them.
    build_domain $name [output_net $gate] 16 80
    if {[dict get $spreads $gate] > 180} {
      foreach copy [lrange [split_root $gate 6] 1 end] {
        dict set spreads $copy [dict get $spreads $gate]
        lappend domain_tops $copy
      }
    }
  }
  foreach buffer [fan_out clock_free BUFx12f $clock_net $free_flops 64 60] {
    lappend domain_tops $buffer
    build_domain [$buffer getName] [output_net $buffer] 16 80
  }

  # Sort the root gates, each moved to the centre of its stems
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set width [expr {[$core xMax] - $x0}]
  set height [expr {[$core yMax] - $y0}]
  set centre_x [expr {$x0 + $width / 2}]
  set centre_y [expr {$y0 + $height / 2}]
  set express {}
  set upper {}
  set quadrants [dict create]
  foreach iterm [sinks $clock_net] {
    set inst [$iterm getInst]
    if {[is_gate $iterm]} {
      place $inst {*}[center [items_of [sinks [output_net $inst]]]]
    }
    lassign [pin_location $iterm] x y
    if {[is_gate $iterm] && [dict get $spreads $inst] > 220} {
      lappend express $iterm
    } elseif {[is_gate $iterm] && ($y >= $centre_y || [dict get $spreads $inst] > 180)} {
      lappend upper $iterm
    } else {
      dict lappend quadrants "[expr {$x < $centre_x ? 1 : 3}] [expr {$y < $centre_y ? 1 : 3}]" $iterm
    }
  }

  # Trunk
  # The widest domains get a wire of their own from the root, the gates of the
  # upper half hang in threes on buffers at the centre, and the ungated
  # stand-ins and the gates of the lower half on quadrant buffers.
  set port [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
  set port_x [$port xMin]
  set port_y [$port yMax]
  set root [add_buffer clock_root BUFx24 {*}[under_supply BUFx24 $port_x [expr {$port_y + 1000}]] $clock_net]
  set lower [add_buffer clock_root_lower BUFx24 {*}[under_supply BUFx24 $port_x [expr {$port_y + 2000}]] \
               [output_net $root]]
  foreach iterm $express {
    set buffer [add_buffer clock_root_[incr count] BUFx24 {*}[under_supply BUFx24 $port_x [expr {$port_y + 3000}]] \
                  [output_net $root]]
    move_sinks [list $iterm] [output_net $buffer]
  }
  foreach group [clusters [items_of $upper] 3 1000] {
    set buffer [add_buffer clock_trunk_[incr count] BUFx24 {*}[under_supply BUFx24 $centre_x $centre_y] \
                  [output_net $root]]
    set loads {}
    foreach item $group {
      lappend loads [lindex $item 0]
    }
    move_sinks $loads [output_net $buffer]
  }
  set centre [add_buffer clock_trunk_[incr count] BUFx24 {*}[under_supply BUFx24 $centre_x $centre_y] \
                [output_net $root]]
  dict for {quadrant iterms} $quadrants {
    lassign $quadrant column row
    set source [expr {$row == 3 ? $centre : $lower}]
    set buffer [add_buffer clock_quadrant_$column$row BUFx24 {*}[under_supply BUFx24 \
                  [expr {$x0 + $width * $column / 4}] [expr {$y0 + $height * $row / 4}]] [output_net $source]]
    move_sinks $iterms [output_net $buffer]
  }
}

# The clock net of a port and the nets below its clock gates, gates of gates too
proc clock_tree::gated_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets [$net getName]
    foreach iterm [sinks $net] {
      if {[is_gate $iterm] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
  return $nets
}

# Balancing

proc clock_tree::arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc clock_tree::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc clock_tree::domain_of {inst} {
  variable domain_tops
  while {[lsearch -exact $domain_tops $inst] < 0} {
    set inst [driver [[input_iterm $inst] getNet]]
    if {$inst eq "NULL"} {
      return NULL
    }
  }
  return $inst
}

# Arrivals at the flops of clk, keyed by the cell that drives them
proc clock_tree::flop_arrivals {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    set leaf [driver [$iterm getNet]]
    if {$leaf eq "NULL" || [domain_of $leaf] eq "NULL"} continue
    dict lappend groups $leaf [arrival $iterm]
  }
  return $groups
}

# Insert a chain of buffers beside the driver of a net, in front of some of its loads
# The chain is recorded with its kind (domain or group) for trimming.
proc clock_tree::delay {iterms net pad last kind} {
  variable count
  variable chains
  lassign [pin_location [input_iterm [driver $net]]] x y
  set stages [expr {min(6, max(1, int($pad / 20.0)))}]
  set source $net
  set buffers {}
  for {set i 1} {$i <= $stages} {incr i} {
    set cell [expr {$i == $stages ? $last : "BUFx2"}]
    set buffer [add_buffer clock_delay_[incr count] $cell [expr {$x + 540 * $i}] $y $source]
    lappend buffers $buffer
    set source [output_net $buffer]
  }
  move_sinks $iterms $source
  lappend chains [list $kind $buffers]
}

# Clock pins of the flops below a net, through buffers and gates
proc clock_tree::flops_below {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [sinks $net] {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend flops $iterm
      } elseif {![$master isBlock]} {
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $flops
}

# Take a stage off each delay chain whose flops end later than the latest
# unpadded flop
# A chain's delay follows its stage count in steps of about 22 ps at SS, and
# its last cell drives the old wire, so chains overshot their pad: the padded
# flops ended 42 ps after the latest unpadded one (the trial of run 9). Chains of
# flop groups are trimmed before those of whole domains, which move more flops.
proc clock_tree::trim {tolerance} {
  variable chains
  estimate_parasitics -placement
  set padded [dict create]
  foreach chain $chains {
    foreach iterm [flops_below [output_net [lindex $chain 1 end]]] {
      dict set padded $iterm 1
    }
  }
  set latest 0
  set latest_name ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[dict exists $padded $iterm]} continue
    set leaf [driver [$iterm getNet]]
    if {$leaf eq "NULL" || [domain_of $leaf] eq "NULL"} continue
    set value [arrival $iterm]
    if {$value > $latest} {
      set latest $value
      set latest_name [$inst getName]
    }
  }
  set target [expr {$latest + $tolerance}]
  puts "clock tree: latest unpadded flop [format %.1f $latest] ps ($latest_name), trimming chains above [format %.1f $target] ps"
  foreach kind {group group domain group group} {
    estimate_parasitics -placement
    set trimmed 0
    set kept {}
    foreach chain $chains {
      lassign $chain chain_kind buffers
      if {$chain_kind eq $kind} {
        set late 0
        foreach iterm [flops_below [output_net [lindex $buffers end]]] {
          set late [expr {max($late, [arrival $iterm])}]
        }
        if {$late > $target} {
          set first [lindex $buffers 0]
          set input [[$first findITerm A] getNet]
          set output [output_net $first]
          move_sinks [sinks $output] $input
          odb::dbInst_destroy $first
          odb::dbNet_destroy $output
          set buffers [lrange $buffers 1 end]
          incr trimmed
        }
      }
      if {[llength $buffers]} {
        lappend kept [list $chain_kind $buffers]
      }
    }
    set chains $kept
    puts "clock tree: trimmed $trimmed $kind chains"
  }
}

# Halve the load of the stems above the latest flops, and size up their own drivers
proc clock_tree::speed_up {arrivals} {
  set all {}
  dict for {leaf values} $arrivals {
    lappend all {*}$values
  }
  set sorted [lsort -real $all]
  set late [lindex $sorted [expr {int([llength $sorted] * 0.98)}]]
  set stems [dict create]
  set faster 0
  dict for {leaf values} $arrivals {
    if {[tcl::mathfunc::max {*}$values] < $late} continue
    set cell [[$leaf getMaster] getName]
    if {[string match ICGx5* $cell]} {
      $leaf swapMaster [master ICGx8DC]
      incr faster
    } elseif {[string match BUFx6f* $cell]} {
      $leaf swapMaster [master BUFx12f]
      incr faster
    }
    set stem [driver [[input_iterm $leaf] getNet]]
    if {$stem ne "NULL" && [string match clock_stem_* [$stem getName]]} {
      dict set stems $stem 1
    }
  }
  foreach stem [dict keys $stems] {
    set loads [items_of [sinks [output_net $stem]]]
    if {[llength $loads] < 2} continue
    lassign [clusters $loads [expr {([llength $loads] + 1) / 2}] 1000] kept moved
    set copy [add_buffer [$stem getName]_[incr ::clock_tree::count] BUFx24 {*}[center $moved] \
                [[input_iterm $stem] getNet]]
    set iterms {}
    foreach item $moved {
      lappend iterms [lindex $item 0]
    }
    move_sinks $iterms [output_net $copy]
    place $stem {*}[center $kept]
  }
  puts "clock tree: split [dict size $stems] stems and sized up $faster drivers of the latest flops"
}

proc clock_tree::latest {arrivals} {
  set high 0
  dict for {leaf values} $arrivals {
    set high [expr {max($high, [tcl::mathfunc::max {*}$values])}]
  }
  return $high
}

# Delay early domains at their top, then early flop groups at their driver,
# into a window below the latest flop.
proc clock_tree::balance {window} {
  estimate_parasitics -placement
  set arrivals [flop_arrivals]

  # Speed up the latest flops
  # A second round splits more stems, which loads the root gates and makes
  # the latest flops later again.
  speed_up $arrivals
  estimate_parasitics -placement
  set arrivals [flop_arrivals]
  set high [latest $arrivals]

  set domains [dict create]
  set all {}
  dict for {leaf values} $arrivals {
    dict lappend domains [domain_of $leaf] {*}$values
    lappend all {*}$values
  }
  set centre [expr {$high - $window / 2.0}]
  set latest_leaf ""
  dict for {leaf values} $arrivals {
    if {[tcl::mathfunc::max {*}$values] == $high} {
      set latest_leaf [$leaf getName]
    }
  }
  puts "clock tree: flops [format %.0f [tcl::mathfunc::min {*}$all]] to [format %.0f $high] ps (latest below $latest_leaf), centred on [format %.0f $centre] ps"

  set padded 0
  dict for {top values} $domains {
    set pad [expr {min($centre - [mean $values], $high - [tcl::mathfunc::max {*}$values])}]
    if {$pad > 15} {
      set input [input_iterm $top]
      delay [list $input] [$input getNet] $pad BUFx12f domain
      incr padded
    }
  }
  puts "clock tree: delayed $padded domains"

  foreach pass {1 2} {
    estimate_parasitics -placement
    set padded 0
    dict for {leaf values} [flop_arrivals] {
      set pad [expr {min($centre - [mean $values], $high - [tcl::mathfunc::max {*}$values])}]
      if {$pad <= 15} continue
      if {[is_gate [input_iterm $leaf]]} {
        set net [output_net $leaf]
        delay [sinks $net] $net $pad BUFx6f group
      } else {
        set input [input_iterm $leaf]
        delay [list $input] [$input getNet] $pad BUFx4 group
      }
      incr padded
    }
    puts "clock tree: pass $pass delayed $padded flop groups"
  }
}

# Delay SRAM clock pins that come earlier than the mean flop arrival less an offset
proc clock_tree::balance_srams {offset} {
  variable sram_pins
  estimate_parasitics -placement
  set all {}
  dict for {leaf values} [flop_arrivals] {
    lappend all {*}$values
  }
  set target [expr {[mean $all] - $offset}]
  set padded 0
  foreach pair $sram_pins {
    set iterm [lindex $pair 0]
    set pad [expr {$target - [arrival $iterm]}]
    if {$pad > 15} {
      delay [list $iterm] [$iterm getNet] $pad BUFx12f sram
      incr padded
    }
  }
  puts "clock tree: SRAM target [format %.0f $target] ps, $padded pins delayed"
}
