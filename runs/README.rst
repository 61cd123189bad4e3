Runs
====

Each row is one run of the flow. Slack is at the slow corner (setup) and the
fast corner (hold), from the flow's own reports with the flow SDC, unless the
record says sign-off; runs 8 to 12, 14 and 15 give sign-off's figures on
extracted parasitics (run 9: shift mode's setup; runs 10 to 12, 14 and 15: the
worst hold at the corner named under it). Area is standard cells and macros
(from run 10 on, the final report's design area). A record (.rst) beside this
table gives the cause and the fix where a run decided something.
runs/signoff.csv holds the figures of the last whole sign-off run made with
--record; the command writes it.

=== ================================ ========== ======== ========== ======== ======== ========= ========== =================================
No  Run                              Stage      WNS ps   TNS ns     Hold ps  Overflow DRC count Area um2   Record
=== ================================ ========== ======== ========== ======== ======== ========= ========== =================================
1   First synthesis, FABRICS = 16    synthesis  n/a      n/a        n/a      n/a      n/a       15,808     01_trial_synthesis.rst
2   Stock clock tree                 global     -239     -538.9     -194     0        not run   18,165     02_stock_clock_tree.rst
                                     route
3   Placement of commit e846f3f      detailed   +94      0          -12      n/a      n/a       16,915     03_placement.rst
                                     placement
4   Idle power, one-edge reset       gate-level n/a      n/a        n/a      n/a      n/a       n/a        04_idle_power_and_reset.rst
                                     simulation
5   Scripted clock tree (trial)      global     +6.2     0          +9.2     0        not run   18,006     05_scripted_clock_tree.rst
                                     route
6   Commit be70bcf to global route   global     +9.5     0          +10.0    0        not run   17,882     06_flow_to_global_route.rst
                                     route
7   Own checks on the tree netlist   clock tree n/a      n/a        n/a      n/a      n/a       n/a        07_own_checks_after_the_tree.rst
8   Detailed route, first sign-off   detailed   +18.3    0          -21.0    0        11,232    17,731     08_detailed_route_and_first_signoff.rst
    of timing and layout             route                                             (deck)
9   Supply stacks, pclk tree, ECO    detailed   -32.4    -0.256     -6.9     0        0         17,933     09_stacks_pclk_tree_and_eco_trial.rst
    trial, sign-off of the layout    route                                             (deck)
10  Frozen RTL to GDS, ECO clock     final      -1.1     -0.002     -17.5    0        18,101    18,229     10_whole_signoff.rst
    round, whole sign-off                                             (SS)              (deck)
11  ECO hold round, whole sign-off   final      -9.9     -0.047     -16.9    0        0         18,255     11_eco_hold_round.rst
                                                                    (FF)              (deck)
12  Clean build to sign-off, ECO     final      +8.8     0          +3.9     0        0         18,233     12_clean_build_and_changed_net_eco.rst
    of the changed nets only                                        (SS)              (deck)
13  Scan chains stitched again       global     +0.1     0          +6.7     0        not run   17,691     13_scan_order_after_the_tree.rst
    after the tree (trial)           route
14  Chains after the tree, clean     final      +21.9    0          +6.3     0        0         17,724     14_scan_order_to_signoff.rst
    build to sign-off                                                 (FF)              (deck)
15  Two M9 straps under each bump,   final      +27.7    0          +6.1     0        0         17,634     15_grid_for_static_drop.rst
    M8 cut only at macro stacks                                       (FF)              (deck)
16  Trunk on M6-M7, fixed outline,   detailed   n/a      n/a        n/a      n/a      not run   n/a        16_clock_layers_and_scan_stitch.rst
    shifted M9 (stopped: placement   route
    spread by the scan stitch)
17  Clean build, stitch after the    final      -159.4   -3.057     +4.9     0        0         17,601     17_clean_build_with_the_new_floorplan_and_tree.rst
    placement with pins                         (shift)             (FF)              (deck)
19  Stems of 16, buffered scan       final      +23.3    0          +4.6     0        0         17,519     19_stems_scan_buffers_and_eco_slew.rst
    ports, ECO slew step                                            (FF)              (deck)
20  ECO slew repair checked on       final      +23.3    0          +2.8     0        0         17,520     20_eco_slew_check_on_run19_route.rst
    the routed wires (from run 19's                                 (FF)              (deck)
    routed database)
22  Release: LVT clock cells,        final      +17.5    0          +3.5     0        0         17,499     22_release_run.rst
    trunk on VDD straps; SIGNOFF                                    (FF)              (deck)
    PASS
23  SRAM lead 31 ps (trial from      final      +22.9    0          -0.2     0        0         17,495     23_sram_lead_trial.rst
    run 22 placement); sign-off                 (func)              (FF)              (deck)
    fails hold
24  Lead 31 ps, FF reference         final      -31.1    0.10       +6.0     0        0         17,493     24_lead_and_reference_register.rst
    register; sign-off fails                    (shift)             (FF)              (deck)
    shift setup
25  Shift repair in the hold round   final      +28.7    0          +4.6     0        0         17,493     25_shift_repair_in_hold_round.rst
    (trial on run 24 clock round);              (shift)             (FF)              (deck)
    SIGNOFF PASS
26  Release run of the lead and      final      +28.7    0          +4.6     0        0         17,493     26_release_run_of_the_lead_and_shift_repair.rst
    shift repair (fresh clone of                (shift)             (FF)              (deck)
    be6a9b9); SIGNOFF PASS
27  ECO slew step splits loads by    final      +21.0    0          +4.6     0        0         17,497     27_eco_slew_split_by_place.rst
    place (trial on run 26 clock                (shift)             (FF)              (deck)
    round); partial sign-off passes
28  Spare cells after global         global     +16.6    0          +15.0    0        not run   17,583     28_spare_cells_to_global_route.rst
    placement (trial on run 26       route
    global placement)
29  ECO slew check in its own        ECO hold   +16.0    0          +6.1     n/a      not run   n/a        29_eco_slew_check_in_a_session_of_its_own.rst
    session (trial on run 27         round      (shift)
    clock round)
30  Release candidate with spares    final      +20.0    0          +5.3     0        0         n/a        30_release_candidate_with_spares.rst
    (fresh clone of 49e8289);
    SIGNOFF FAIL on record
31  Late spares on run 30 hold-      final      +20.0    0          +5.3     0        0         17,612     31_late_spares_on_run_30.rst
    round database (trial); whole                                   (FF)              (deck)
    SIGNOFF PASS with --record
32  Release 1.2: spares and late     final      +20.0    0          +5.3     0        0         17,612     32_release_run_with_late_spares.rst
    spares (fresh clone of                                          (FF)              (deck)
    19b4229); SIGNOFF PASS
33  Size limit 50,000 and latency    final      +20.0    0          +5.3     0        0         17,612     33_size_limit_and_latency.rst
    from the pins (fresh clone of                                   (FF)              (deck)
    ef09717); SIGNOFF PASS
=== ================================ ========== ======== ========== ======== ======== ========= ========== =================================
