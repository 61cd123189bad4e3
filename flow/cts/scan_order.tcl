# Scan chain order on the built tree
# The chains are stitched by placement before the tree, so many shift hops
# run from a flop on a late branch to one on an early branch, and hold repair
# then buffered them (8,214 of the 12,069 hold buffers of run 12 fed scan
# inputs). Each chain keeps its flops, its scan input and its last flop, and
# is stitched again leaf by leaf: the flops of one leaf net together, the leaves
# in falling order of arrival in bins of 10 ps, and the leaves of one bin in a
# serpentine by y. A hop then captures earlier than it launches, or within one
# leaf or one bin.

set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/vff_scan_chains.txt
set bin_ps 10.0

# Read the chains
set chains [dict create]
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  # Names keep their escaped brackets, so the line is split, not read as a list
  lassign [regexp -all -inline {\S+} $line] index position name domain
  dict lappend chains $index [list $name $domain]
}
close $stream
if {![dict size $chains]} {
  utl::error FLW 970 "No scan chains in $chain_file."
}

proc scan_order_arrival {name} {
  set value [get_property [get_pins $name/CLK] arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    utl::error FLW 971 "No clock arrival at $name/CLK."
  }
  return $value
}

# The net that reaches the first scan input from scan_in, through any input
# buffers. The chain file may hold the order of an earlier run of this stage,
# so its first flop is not used.
proc scan_order_input {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SI"} {
      return $net
    }
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} break
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  utl::error FLW 973 "scan_in\[$index\] does not reach a scan input."
}

# Order each chain by leaf and arrival
set orders [dict create]
dict for {index members} $chains {
  set tail [lindex $members end]
  set leaves [dict create]
  foreach member [lrange $members 0 end-1] {
    set inst [$block findInst [lindex $member 0]]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {leaf insts} $leaves {
    set arrivals [lmap inst $insts {scan_order_arrival [$inst getName]}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set center [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend groups [list [expr {int(floor($mean / $bin_ps))}] $center $insts]
  }
  set order {}
  set upward 1
  foreach bin [lsort -integer -decreasing -unique [lmap group $groups {lindex $group 0}]] {
    set members_of_bin [lsearch -all -inline -index 0 -integer $groups $bin]
    set members_of_bin [lsort -real -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members_of_bin]
    foreach group $members_of_bin {
      set insts [lmap inst [lindex $group 2] {list [lindex [$inst getLocation] 1] $inst}]
      foreach item [lsort -integer -index 0 [expr {$upward ? "-increasing" : "-decreasing"}] $insts] {
        lappend order [lindex $item 1]
      }
    }
    set upward [expr {!$upward}]
  }
  lappend order [$block findInst [lindex $tail 0]]
  dict set orders $index [list [lindex $tail 1] $order [dict size $leaves] [scan_order_input $index]]
}

# Stitch again, from each chain's scan input to its last flop
set stream [open $chain_file w]
puts $stream "# chain position instance domain (SDFH shifts SI to QN inverted)"
dict for {index entry} $orders {
  lassign $entry domain order leaf_count source
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
    puts $stream "$index $position [$inst getName] $domain"
    incr position
  }
  puts "scan order: chain $index ($domain) [llength $order] flops on $leaf_count leaf nets"
}
close $stream

# Remove the buffers that fed the old order and now drive nothing
# Repair before the tree may have buffered long shift hops.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || [llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set changed 1
  }
}
puts "scan order: $removed buffers left without a load removed"
