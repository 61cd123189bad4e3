# Spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp_base.odb 2_floorplan.sdc
source [file join [file dirname [info script]] spare_sites.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Island contents
# Two rows of about 2 um. Every island holds each kind, so one island within
# reach gives a metal-only change all of them. The flop is the scan flop, so a
# new register can join a chain by metal too. Islands over the control logic
# get a third row.
set island_rows {
  {SDFHx1 XOR2x1 TIELOx1}
  {NAND2x1 NOR2x1 INVx1 BUFx2 AO22x1}
}
set control_row {NAND2x1 NOR2x1 SDFHx1}

# Reach from a logic cell to an island centre
# 1.5 um under the 15 um target, for the half width of an island and the
# legalizer's moves.
set reach 13.5

# Control logic, by register prefix, and the number of its centres
set control_units {
  u_regs 2
  u_admission 1
  u_lookup 1
  u_egress_0 1
  u_egress_1 1
  u_egress_2 1
  u_egress_3 1
}

# Free island sites
spare_sites::init $block
set sites [spare_sites::free_points 2.0]
puts "spares: [llength $sites] free sites on a 2 um lattice"

# Logic cells to cover
set cells {}
foreach inst [$block getInsts] {
  if {![spare_sites::is_logic $inst]} continue
  lappend cells [spare_sites::center $inst]
}
puts "spares: [llength $cells] logic cells to cover"

# Cover every logic cell
# A hexagonal lattice, each point moved to the nearest free site within half
# the reach, then greedy islands for the cells that it leaves.
set start {}
foreach point [spare_sites::lattice $reach] {
  set site [spare_sites::nearest $sites {*}$point]
  if {$site ne {} && hypot([lindex $site 0] - [lindex $point 0], [lindex $site 1] - [lindex $point 1]) <= $reach / 2 \
      && $site ni $start} {
    lappend start $site
  }
}
set islands [spare_sites::cover $cells $sites $reach $start]
# Cells that no free site reaches (those over the macros' rows at global
# placement) are named above; the late spares (topup.tcl) cover the final cells.
puts "spares: [llength $islands] islands, within $reach um of every logic cell that a free site reaches"

# Give the islands nearest the control registers a third row
set control_islands {}
dict for {unit count} $control_units {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match ${unit}.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend points [spare_sites::center $inst]
    }
  }
  if {![llength $points]} {
    utl::error FLW 980 "Spares: no registers of $unit."
  }
  foreach centre [spare_sites::centres $points $count] {
    set island [lsearch -exact $islands [spare_sites::nearest $islands {*}$centre]]
    if {$island ni $control_islands} {
      lappend control_islands $island
    }
    puts "spares: control registers of $unit around [format {%.1f %.1f} {*}$centre], island $island"
  }
}

# Create the cells, one row of the island on each side of its centre
set created 0
set index 0
foreach island $islands {
  lassign $island x y
  set row_y [spare_sites::row_at $y]
  set row_index 0
  set number 0
  set rows $island_rows
  if {$index in $control_islands} {
    lappend rows $control_row
  }
  foreach row $rows {
    set masters {}
    set width 0
    foreach cell $row {
      set master [spare_sites::master $cell]
      lappend masters $master
      incr width [$master getWidth]
    }
    set left [spare_sites::snap_x [expr {round($x * $dbu) - $width / 2}]]
    set y_dbu [expr {$row_y + $row_index * [spare_sites::row_height]}]
    set orient [spare_sites::row_orient $y_dbu]
    foreach master $masters {
      set kind [regsub {_ASAP7_75t_L$} [$master getName] ""]
      set inst [odb::dbInst_create $block $master spare_${index}_[string tolower $kind]_$number]
      incr number
      $inst setOrient $orient
      $inst setLocation $left $y_dbu
      $inst setPlacementStatus PLACED
      $inst setSourceType DIST
      incr left [$master getWidth]
      incr created
      dict lappend island_insts $index $inst
    }
    incr row_index
  }
  incr index
}

# Tie every input low and leave the outputs open
# The clock pin of the flop goes on the ungated clk net, so that the tree
# builder gives it a leaf. A metal-only fix that uses the flop then needs no
# new clock wire, and its hold and skew are those of the tree.
set clock_net [[$block findBTerm clk] getNet]
set tied 0
dict for {index insts} $island_insts {
  set tie_inst {}
  foreach inst $insts {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set tie_inst $inst
    }
  }
  set tie_net [odb::dbNet_create $block spare_${index}_tielo]
  [$tie_inst findITerm L] connect $tie_net
  foreach inst $insts {
    if {$inst eq $tie_inst} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      $iterm connect $tie_net
      incr tied
    }
  }
}
global_connect

# Keep repair off the combinational spares and their ties
# A dont_touch flop stops the tree builder (ODB-0370), so the flops stay free.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_tielo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $created cells in [llength $islands] islands, $tied inputs tied low"

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
puts "spares: done"
