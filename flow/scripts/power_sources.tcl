# Feed points for sign-off

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] pads.tcl]
load_design 2_floorplan.odb 2_floorplan.sdc

# print the feed points under the pads as sign-off sources
# The lists are printed four points to a line, as signoff/vff_slice.toml holds
# them. Each line is a puts of its own, since the logger garbled a list printed
# at once.
set lists {}
foreach net {VDD VSS} {
  set points [vff_feed_points $net]
  puts "sources: $net [llength [vff_pads $net]] pads of $::env(VFF_PAD_SIZE) um, [llength $points] points on M9"
  set entries [lmap point $points {format {["M9", %s, %s]} {*}$point}]
  set rows {}
  for {set index 0} {$index < [llength $entries]} {incr index 4} {
    lappend rows "  [join [lrange $entries $index [expr {$index + 3}]] {, }]"
  }
  dict set lists $net $rows
}
puts "\[power\]"
dict for {net rows} $lists {
  puts "sources.$net = \["
  foreach row [lrange $rows 0 end-1] {
    puts "$row,"
  }
  puts [lindex $rows end]
  puts "\]"
}
