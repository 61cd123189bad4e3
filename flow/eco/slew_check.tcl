# Slew check of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VFF_SLEW_INPUT).odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VFF_SLEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VFF_FLOW_SDC)
set_propagated_clock [all_clocks]

# List the slow nets with their worst slew
source [file join [file dirname [info script]] slow_nets.tcl]
set slow [eco_slow_nets $::env(VFF_SLEW_LIMIT)]
set stream [open $::env(VFF_SLEW_OUT) w]
dict for {name item} $slow {
  puts $stream [list $name [lindex $item 0]]
  puts "slew check: [format %.1f [lindex $item 0]] ps on $name"
}
close $stream
puts "slew check: [dict size $slow] nets over $::env(VFF_SLEW_LIMIT) ps"
