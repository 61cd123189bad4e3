# Timing repair on the built tree

# Balance the tree of clk
# The flops are delayed into a 35 ps window below the latest one, and the SRAM
# clock pins to 31 ps before the mean flop arrival, which leaves hold margin
# at the SRAM inputs. A window of 45 ps left 82.4 ps of skew with the SRAMs
# (run 6) and egress port registers 50.4 ps before the mean (run 8). With a
# lead of 35 ps, padded SRAMs led by up to 48 ps at FF, where their delay
# chains shrink more than the flops' wires, and set the skew there (run 15).
# A lead of 28 ps gave 26.2 ps at SS but 19.8 ps at FF on the final layout
# (run 22), under the 20 ps floor; 31 ps gave 28.4 and 21.0 ps (run 23).
clock_tree::balance 35
clock_tree::trim 3
clock_tree::balance_srams 31
detailed_placement

# Free SLVT cells for repair again
unset_dont_use [get_lib_cells *_SL]
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints again
# Port delays then count from the mean arrival of the balanced tree.
set ::clock_tree_built 1
read_sdc $::env(VFF_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Stitch the scan chains again by leaf and arrival
source [file join [file dirname $::env(POST_CTS_TCL)] scan_order.tcl]
estimate_parasitics -placement

# Repair slew on the enables of the copied leaf gates, then give any clock
# net's new buffer its LVT twin
repair_design
clock_tree::lvt_clock_cells

# Repair setup and hold at both corners
# The tree's repair keeps 10 ps of hold margin: with the flow's 15 ps it ran out
# of buffers (RSZ-0060 at 10,565) on the placement of run 10. Global routing
# repairs with 15 ps, and the ECO on the routed database mends what is left.
set ::env(HOLD_SLACK_MARGIN) 10
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
