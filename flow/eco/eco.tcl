# Timing ECO on the routed database, in two rounds
# Each round extracts the routed database's parasitics, repairs on them, and
# routes the nets that the repair changed. Run through the flow's run target
# with VFF_ECO_ROUND set:
#   clock (make eco): reads 5_route_base.odb (the routed database as the flow
#     left it), balances the clk tree again, repairs hold, slew and the
#     shift-mode reset paths, and writes 5_4_eco.odb.
#   hold (make eco_hold): reads 5_4_eco.odb and repairs hold and setup again,
#     with every net extracted, and writes 5_route.odb for the final stage.
# In the clock round the nets that the clock edits make have no parasitics
# while hold is repaired, so their wire delay is missing from the capture
# clocks: on run 10 the clock round left -17.5 ps of hold at FF on flops whose
# groups it had delayed. The hold round repairs with all of them extracted.
# Up to run 11 each round routed every signal net again, which moved clock
# arrivals and slack by up to 25 ps after the repair; the rounds now keep the
# wires of every net that the edits leave alone.

set round $::env(VFF_ECO_ROUND)
if {$round eq "clock"} {
  set input 5_route_base
  set output 5_4_eco
} elseif {$round eq "hold"} {
  set input 5_4_eco
  set output 5_route
} else {
  error "eco: unknown round '$round'"
}
# Load the database without its written constraints
# The port delays count from a register near the mean clock arrival, which the
# written SDC keeps from the tree stage. After run 23's ECO it read the hold of
# scan_in[7] 9.4 ps better than sign-off did. The flow's SDC is read again
# once the extracted parasitics are in, and since OpenSTA can't replace an input
# delay that has a reference pin, the written SDC is left out.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/$input.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set eco_dir [file dirname [info script]]
source [file join $eco_dir .. cts clock_tree.tcl]
source [file join $eco_dir clock_balance.tcl]

# Hold margin of the repair
# Sign-off extracts the layout again with the same rules; the flow's extraction
# gave sign-off's slack to 0.1 ps on run 8's layout. The clock round leaves
# 8 ps, since the nets of its clock edits have no parasitics while it repairs.
# The hold round leaves 6 ps for the wires of its own new buffers: it routes
# only the nets that it changes, and every other net keeps its extracted wire.
# (Up to run 11 the hold round left 12 ps against a full reroute, and hold
# buffers reached 10.31% of cell area.)
set hold_margin [expr {$round eq "clock" ? 8 : 6}]

# Setup margin of the reset paths in shift mode
set shift_setup_margin 20

# Setup margin of the functional mode in the hold round
# The clock round's full reroute left -1.1 ps on two clock-gate enables in
# run 10, and the hold round's -9.9 ps in run 11; with only the changed nets
# routed again, 8 ps are left for the new buffers' wires.
set setup_margin 8

# Balancing: the window below the latest flop, the tolerance over the latest
# unpadded flop, and the SRAM lead on the flop mean, as at the tree
set window 35
set tolerance 2
set sram_lead 31

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Split the pclk clock nets whose flops see slow clock edges
# Sign-off limits clock slew to 60 ps at TT; the tree builder's pclk leaf
# clkbuf_2_2__f__42582_ (a BUFx24, the largest buffer) gave up to 64 ps at the
# u_apb.request_wdata flops on run 10's extracted layout, and 62.8 ps at TT in
# sign-off. The flow loads no TT view, so the worst corner's slew is held to
# the same figure. A copy of the driver, on the same input net, takes the half
# of the net's flops farthest from it, which keeps the stage count.
proc eco_clock_slew {clock limit} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set names {}
    foreach c [get_property $pin clocks] {
      lappend names [get_name $c]
    }
    if {$clock ni $names} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set block [ord::get_db_block]
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set cell [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    set input [[clock_tree::input_iterm $inst] getNet]
    set net [clock_tree::output_net $inst]
    lassign [clock_tree::pin_location [clock_tree::input_iterm $inst]] x0 y0
    set far {}
    foreach iterm [clock_tree::sinks $net] {
      lassign [clock_tree::pin_location $iterm] x y
      lappend far [list $iterm $x $y [expr {abs($x - $x0) + abs($y - $y0)}]]
    }
    set far [lsort -real -decreasing -index 3 $far]
    set far [lrange $far 0 [expr {[llength $far] / 2 - 1}]]
    if {![llength $far]} continue
    set copy [clock_tree::add_buffer ${name}_split $cell {*}[clock_tree::center $far] $input]
    set loads {}
    foreach item $far {
      lappend loads [lindex $item 0]
    }
    clock_tree::move_sinks $loads [clock_tree::output_net $copy]
    puts "eco: clock slew of $clock: $name ($cell) split, [llength $loads] flops to [$copy getName]"
  }
  puts "eco: clock slew of $clock: [dict size $drivers] drivers over $limit ps"
}

# Repair the data nets whose loads see slow edges on the extracted wires
# The resizer of this session has no wire estimate of its own (EST-0027), so
# its slew repair found 1 of the 20 pins that the timer, which reads the
# extracted wires, put over sign-off's 320 ps in run 17. In run 19 a BUFx4f
# beside each driver made two nets slower, not faster: the scan enable branch
# place7240 (a BUFx5, 63 loads) went from under 320 ps to 347 ps behind the
# weaker buffer, and the test_mode net, driven by its port, was passed over,
# which left the shift repair's NAND2 copies at 439 ps. So a buffer driver
# below x12 is resized to BUFx12 (the x12 with the small input, 1.16 fF),
# and any other driver, a port among them, gets a BUFx12 beside it that
# drives all the loads. Hold buffers are not resized, since that would take
# away the delay that they add. A net of more than eco_split_loads loads is
# split by place instead (below): its pins' own capacitance is most of the load.
set data_slew_limit 290
source [file join [file dirname [info script]] slow_nets.tcl]

# Group a slow net's load pins by place: k-means on the pins' locations in um,
# started from pins spread evenly along the list sorted by y then x, for a
# fixed number of rounds, so that a run repeats. Returns {x y pins} per group.
set eco_split_loads 24
proc eco_group_loads {loads count} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set points {}
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [clock_tree::pin_location $iterm] x y
    lappend points [list [expr {$x / $dbu}] [expr {$y / $dbu}] $pin]
  }
  set points [lsort -real -index 0 [lsort -real -index 1 $points]]
  set n [llength $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lrange [lindex $points [expr {($i * $n + $n / 2) / $count}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_d Inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_d} {
          set best $i
          set best_d $d
        }
      }
      lset members $best [linsert [lindex $members $best] end $point]
    }
    set centres {}
    foreach group $members {
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      set m [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$sx / $m}] [expr {$sy / $m}]]
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set pins {}
    foreach point [lindex $members $i] {
      lappend pins [lindex $point 2]
    }
    if {[llength $pins]} {
      lappend groups [list {*}[lindex $centres $i] $pins]
    }
  }
  return $groups
}

proc eco_data_slew {nets limit tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set resized 0
  dict for {name item} $nets {
    lassign $item slew sta_net
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set loads [get_pins -of_objects $sta_net -filter "direction==input"]
    set port NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port $bterm
      }
    }
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx(\d+)f?_ASAP7_75t_([A-Z]+)$} $master -> strength vt] && $strength < 12 \
          && [llength $loads] <= $::eco_split_loads && ![string match hold* [$inst getName]]} {
        replace_cell [$inst getName] BUFx12_ASAP7_75t_$vt
        incr resized
        puts "eco: data slew [format %.1f $slew] ps on $name: driver [$inst getName] $master resized to BUFx12_ASAP7_75t_$vt"
        continue
      }
      lassign [clock_tree::pin_location $driver] x y
      set from "[$inst getName] ($master)"
    } elseif {$port ne "NULL"} {
      set box [$port getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set from "port [$port getName]"
    } else {
      puts "eco: data slew [format %.1f $slew] ps on $name, which has no driver"
      continue
    }
    if {![llength $loads]} continue
    if {[llength $loads] > $::eco_split_loads} {
      # A stronger driver, or a buffer beside it, still drives every pin: in
      # runs 24 to 26 the scan enable net of 92 SE pins (73 to 96 fF of pins
      # and 10 fF of wire, within 10 um) stayed at 304 ps at a BUFx12 through
      # three such passes. Its loads are split by place instead, each group
      # behind a buffer at the group's centre.
      set groups [eco_group_loads $loads [expr {([llength $loads] + $::eco_split_loads - 1) / $::eco_split_loads}]]
      foreach group $groups {
        lassign $group gx gy members
        insert_buffer -load_pins $members -buffer_cell BUFx12_ASAP7_75t_L -location [list $gx $gy] \
          -buffer_name eco_slew${tag}_$inserted -net_name eco_slew${tag}_${inserted}_net
        incr inserted
      }
      puts "eco: data slew [format %.1f $slew] ps on $name: [llength $loads] loads of $from split into [llength $groups] groups, each behind a buffer at its centre"
      continue
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    insert_buffer -load_pins $loads -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $y] \
      -buffer_name eco_slew${tag}_$inserted -net_name eco_slew${tag}_${inserted}_net
    puts "eco: data slew [format %.1f $slew] ps on $name: eco_slew${tag}_$inserted beside $from drives its [llength $loads] loads"
    incr inserted
  }
  puts "eco: data slew over $limit ps on [dict size $nets] nets, $resized drivers resized, $inserted buffers inserted"
  return [dict size $nets]
}

proc eco_report {label} {
  puts "eco: $label"
  set_case_analysis 1 [get_ports test_mode]
  puts "eco: $label, with test_mode at 1"
  report_worst_slack -max
  set_case_analysis 0 [get_ports test_mode]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -corner slow -format end -group_path_count 3
  report_checks -path_delay min -corner fast -format end -group_path_count 3
  report_check_types -max_slew -max_capacitance -violators
}

# Placement and connectivity before the edits, and the route of the changes
source [file join $eco_dir route_edits.tcl]

# Legalize, and count the cells that it moved
# Locking the unchanged cells, so that only new and resized cells move, failed
# legalization on a small trial design (DPL-0036 for 35 of 39 new buffers,
# with a third of the rows free); the legalizer moves few cells near each new
# one, and the nets of every moved cell are routed again.
proc eco_legalize {snapshot} {
  set insts [lindex $snapshot 0]
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [eco_inst_state $inst]
  }
  detailed_placement
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $insts $name] && [dict get $before $name] ne [eco_inst_state $inst]} {
      incr moved
    }
  }
  puts "eco: legalization moved $moved cells that were placed before the edits"
}

# Parasitics from the routed wires
# They are extracted in a session of their own, because extract_parasitics
# drops the router's minimum-area patches from the database in memory, and
# the wires that this round keeps must keep them.
set spef $::env(RESULTS_DIR)/${output}_before.spef
exec env VFF_EXTRACT_INPUT=$input VFF_EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_splash \
  [file join $eco_dir extract.tcl] >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(VFF_FLOW_SDC)
set_propagated_clock [all_clocks]
eco_report before

# Edits on those parasitics: the clk tree (clock round), then hold and slew
remove_fillers
set snapshot [eco_snapshot]
global_route -start_incremental
if {$round eq "clock"} {
  eco_clock::balance $window $tolerance $sram_lead
}
repair_design
clock_tree::lvt_clock_cells
repair_timing -hold -hold_margin $hold_margin -verbose
if {$round eq "hold"} {
  eco_clock_slew pclk 60
  # Setup of the functional mode, which the clock round's reroute moved
  report_worst_slack -max
  repair_timing -setup -setup_margin $setup_margin -verbose
  # Setup of the reset paths in shift mode, which the clock round's reroute
  # moved too: in run 24 they went from +21.6 ps at its repair to -41.8 ps on
  # the final layout, and failed sign-off by 31 ps at SS.
  set_case_analysis 1 [get_ports test_mode]
  report_worst_slack -max
  repair_timing -setup -setup_margin $setup_margin -verbose
  report_worst_slack -max
  set_case_analysis 0 [get_ports test_mode]
}

# The reset paths of shift mode
# The flow's constraints hold test_mode at 0, so the reset bypass of shift mode,
# where rst_n drives the logic straight through its fanout tree, is timed only
# at sign-off, against the same 1 ns bound. It missed by 32 ps at SS on run 9.
# With test_mode at 1 the repair sees those paths; 20 ps cover the new routes.
# In run 17 it gave these paths a NAND2x1 copy with nine loads, which the
# extracted wires slowed to 720 ps edges; the hold round buffers such nets.
# The round's reroute moves these paths, so the hold round repairs them again
# (in the hold round of run 11, before it kept the unchanged wires, this
# repair had stopped on a net estimated from global routes, RSZ-0074).
if {$round eq "clock"} {
  set_case_analysis 1 [get_ports test_mode]
  report_worst_slack -max
  repair_timing -setup -setup_margin $shift_setup_margin -verbose
  report_worst_slack -max
  set_case_analysis 0 [get_ports test_mode]
}

# Slow edges on the extracted wires
if {$round eq "hold"} {
  eco_data_slew [eco_slow_nets $data_slew_limit] $data_slew_limit 0
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
eco_legalize $snapshot
check_placement -verbose
if {[info exists ::env(VFF_ECO_STOP_BEFORE_ROUTE)]} {
  orfs_write_db $::env(RESULTS_DIR)/${output}_placed.odb
  puts "eco: stopped before routing"
  exit
}

# Route, then check the slew again on the new wires
# The nets that the round changed had no parasitics when their slew was
# judged: in run 19 the hold round's own buffers left 67 pins over sign-off's
# 320 ps, seen only in the round's final report. So the routed database is
# extracted again, and while any pin is over the limit, its nets are repaired
# and routed again, twice at most. The check runs in a session of its own
# (slew_check.tcl), as sign-off does: in run 27 this session's timer kept the
# slew from before the split on the loads of two split nets (304.2 ps, where a
# new session read 34 to 39 ps), and each pass buffered them again.
eco_route $snapshot
if {$round eq "hold"} {
  for {set pass 1} {1} {incr pass} {
    orfs_write_db $::env(RESULTS_DIR)/${output}_pass.odb
    orfs_write_sdc $::env(RESULTS_DIR)/${output}_pass.sdc
    set spef $::env(RESULTS_DIR)/${output}_pass$pass.spef
    exec env VFF_EXTRACT_INPUT=${output}_pass VFF_EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_splash \
      [file join $eco_dir extract.tcl] >@ stdout 2>@ stderr
    set slew_list $::env(RESULTS_DIR)/${output}_pass$pass.slew
    exec env VFF_SLEW_INPUT=${output}_pass VFF_SLEW_SPEF=$spef VFF_SLEW_LIMIT=$data_slew_limit \
      VFF_SLEW_OUT=$slew_list $::env(OPENROAD_EXE) -exit -no_splash \
      [file join $eco_dir slew_check.tcl] >@ stdout 2>@ stderr
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set slow [dict create]
    set stream [open $slew_list]
    while {[gets $stream line] >= 0} {
      lassign $line name slew
      dict set slow $name [list $slew [get_nets $name]]
    }
    close $stream
    puts "eco: slew check $pass: [dict size $slow] nets over $data_slew_limit ps"
    if {![dict size $slow] || $pass > 2} break
    set snapshot [eco_snapshot]
    global_route -start_incremental
    eco_data_slew $slow $data_slew_limit $pass
    eco_legalize $snapshot
    check_placement -verbose
    eco_route $snapshot
  }
  file delete $::env(RESULTS_DIR)/${output}_pass.odb $::env(RESULTS_DIR)/${output}_pass.sdc
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database, then extract the repaired layout
# extract_parasitics drops the wires' patches, which the detailed router adds
# for minimum area: written after it, run 10's database lost them, and
# sign-off's route check found 13,793 M2 minimum-area markers.
orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
eco_extract ${output}_after
eco_report after
puts "eco: done"
