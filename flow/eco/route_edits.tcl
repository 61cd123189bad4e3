# Edits on a routed database: a snapshot of placement and connectivity, and a
# route of only what the edits change
# Sourced by the timing ECO (eco.tcl) and the late spares (topup.tcl of the
# spares). The ECO routes only what its edits change: every net whose pins
# changed, and every net of a cell that is new, resized or moved. The rest
# keep their wires, the clock nets among them. Run 11 routed every signal net
# again after the repair, and that moved clock arrivals and slack by up to 25 ps.

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [eco_inst_state $inst]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [list $insts $nets]
}

# The nets to route again, against the snapshot
proc eco_changed_nets {snapshot} {
  lassign $snapshot insts nets
  set block [ord::get_db_block]
  set changed [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts $name] && [dict get $insts $name] eq [eco_inst_state $inst]} continue
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set changed $name 1
    }
  }
  puts "eco: $cells cells new, resized or moved; [dict size $changed] nets changed"
  return [dict keys $changed]
}

proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# The flow's detailed-route arguments (scripts/detail_route.tcl of the flow)
proc eco_detailed_route {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  # The router can stop on a pin without an access point (DRT-1231) on a net
  # that the edits did not touch: the wires of the named cells' nets are then
  # destroyed and the route is run again, twice at most. In run 15 the named
  # flop and its row neighbours stood where they had been routed, pin access
  # had found a point for every pin, and the error came in a repair iteration
  # that ripped up the flop's untouched net, so placement is not its cause.
  # The error carries only its code, so the router's log is read for the pin.
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                         -output_maze $::env(RESULTS_DIR)/eco_maze.log {*}$arguments -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= 2 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach {match name} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $log] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets [$net getName]
        }
      }
    }
    if {![llength $nets]} {
      error "eco: $message names no cell of the design in the router's log"
    }
    puts "eco: $message on [lsort -unique $nets]; [eco_destroy_wires $nets] wires destroyed, routing again"
  }
}

# Route the changed nets: new global routes for them, then the detailed router,
# which keeps the wires that are there
proc eco_route {snapshot} {
  set changed [eco_changed_nets $snapshot]
  puts "eco: [eco_destroy_wires $changed] wires of changed nets destroyed"
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  set block [ord::get_db_block]
  set unguided 0
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
        && ![llength [$net getGuides]]} {
      incr unguided
      puts "eco: changed net $name has no global route"
    }
  }
  if {$unguided} {
    error "eco: $unguided changed nets have no global route"
  }
  eco_detailed_route
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}
