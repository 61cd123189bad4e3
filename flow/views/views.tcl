# Hand-off views of the routed design
# Run through the flow's run target, once for each corner with CORNERS set to
# that corner alone: with several corners loaded, the fast view got the slow
# corner's clock-to-output, which hides hold misses at the level above.
# VFF_VIEWS_DIR names the output folder; VFF_VIEW selects what to write:
#   liberty   the timing model of the corner in CORNERS (func mode)
#   lef       the abstract with pin placement
#   scan      the scan-inserted netlist (placed, before the clock tree)

source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(VFF_VIEWS_DIR)
file mkdir $out
set view $::env(VFF_VIEW)

switch -- $view {
  liberty {
    set view_corner $::env(CORNERS)
    if {[llength $view_corner] != 1} {
      error "views: CORNERS must name one corner, not '$view_corner'"
    }
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/6_final.odb
    # The model leaves out the input drivers of the SDC, which it would count
    # into every arc; the user's own drivers take their place.
    rename set_driving_cell vff_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(VFF_FUNC_SDC)
    rename set_driving_cell {}
    rename vff_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $view_corner $out/$::env(DESIGN_NAME)_$view_corner.lib
    puts "views: wrote $out/$::env(DESIGN_NAME)_$view_corner.lib"
  }
  lef {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
    puts "views: wrote $out/$::env(DESIGN_NAME).lef"
  }
  scan {
    read_db $::env(RESULTS_DIR)/3_place.odb
    write_verilog -remove_cells [find_physical_only_masters] $out/$::env(DESIGN_NAME)_scan.v
    puts "views: wrote $out/$::env(DESIGN_NAME)_scan.v"
  }
  default {
    error "views: unknown view '$view'"
  }
}
puts "views: done"
