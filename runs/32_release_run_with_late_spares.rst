Run 32: release run of the spare cells, the late spares and the ECO slew check (SIGNOFF PASS)
=============================================================================================

``make signoff`` ran on commit 19b4229 in a fresh clone with an empty build folder, in
one invocation: 3 h 04 min (11,017 s, 16:31:46 to 19:35:23) on 15 cores. For its first
22 minutes the machine also ran ``make ci`` in another clone. The flow is that of run
30 with the late spares stage (run 31) after the ECO's hold round, and the runs/signoff.csv
of the clone was the one that run 31 had written on the same layout.

The stages repeated run 30 up to the hold round: the hold round's log has the same
repair and slack lines as run 30's. The ECO's detailed route stopped once on DRT-1231
in each round (clock round: ``u_fifo_1.side_entry[2][4]``, hold round:
``u_fifo_3.side_entry[42][2]``), each on a flop's SE pin, and its retry routed both;
run 30's log has one retry in each round too. The late spares added 3 islands
(24 cells), as in run 31.

.. image:: img/run32_layout.png
   :width: 200
.. image:: img/run32_congestion.png
   :width: 200
.. image:: img/run32_spares.png
   :width: 200

The final layout; the global router's congestion (5_1_grt.odb, no overflow); and the
spare cells (green) on the final layout, 91 islands.

Verdict
-------

SIGNOFF PASS, with 28 checks passed. Lock, frozen, antenna, rebuilt, levels and faults
were not applicable; the clone had no locked copy beside it. The record check passed
against run 31's runs/signoff.csv::

   PASS  slack        42 of 42 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 672 s
   PASS  rtl          7 of 7 items passed, 853 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vff_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every project check that ``make signoff`` runs passed (``make signoff`` exit 0)::

   clock summary: skew_ps 72.5 (max 80) pass            (SS; 64.2 at FF)
   clock summary: insertion_ps 326.4 (max 350) pass     (SS; 218.1 at FF)
   clock summary: sram_lead_ps 29.1 (min 20) pass       (SS; 21.0 at FF)
   clock summary: gated_flops_pct 97.6 (min 90) pass
   clock summary: hold_buffer_area_pct 3.42 (max 10) pass
   clock summary: slvt_cells_pct 10.1 (max 35) pass
   idle_power: PASS, idle power is 14.2% of busy power, at most 15%
   scan: 8 chains, longest 1359 flops (8 of 8 shift)
   check_spares: PASS, 752 spares (1.49% of the logic cells)
   fourstate: PASS

The spare check's reach, worst of each kind: NAND2x1 14.1, NOR2x1 14.0, INVx1 14.0,
BUFx2 14.4, XOR2x1 14.3, AO22x1 14.2 and SDFHx1 13.7 um, with no logic cell beyond
15 um.

Against release 1.1
-------------------

=========================================== ======================= =======================
Figure                                      Run 26 (release 1.1)    Run 32 (release 1.2)
=========================================== ======================= =======================
Sign-off verdict                            SIGNOFF PASS (28)       SIGNOFF PASS (28)
Setup at SS, func / shift                   +40.9 / +28.7 ps        +20.0 / +51.2 ps
Hold at SS / TT / FF                        +19.9 / +14.1 / +4.6 ps +6.9 / +7.3 / +5.3 ps
Static drop VDD / VSS                       1.57% / 1.73%           1.58% / 1.74%
Worst slew (sign-off)                       317.6 ps (FF)           279.9 ps (SS)
Worst clock slew (TT)                       50.4 ps                 50.9 ps
Wire length (sign-off)                      419,853 um              422,131 um
Cell area (sign-off)                        7,978.5 um2             8,097.4 um2
Power at the workload                       90.3 mW                 91.3 mW
Skew, SS / FF                               63.6 / 55.0 ps          72.5 / 64.2 ps
Insertion delay, SS / FF                    324.7 / 219.8 ps        326.4 / 218.1 ps
SRAM lead, SS / FF                          29.7 / 21.0 ps          29.1 / 21.0 ps
Hold buffers, share of cell area            3.24%                   3.42%
SLVT share of cells                         10.5%                   10.1%
Gated flops                                 98.6%                   97.6%
Idle power, share of busy                   10.3%                   14.2%
Header latency (bench)                      10 cycles               10 cycles
Scan shift, four-state                      8 of 8, pass            8 of 8, pass
Spare cells                                 none                    661 and 91 ties in 91
                                                                    islands; check passes
=========================================== ======================= =======================

Figures that got worse, and their causes:

* Idle power, 10.3% to 14.2% of busy power (limit 15%). The clock power of the idle
  window went from 1.35 mW (run 26) to 2.26 mW: the spare flops sit on the ungated
  clock, and the tree gives them free branches of their own (48 of the 69 leaves that
  drive spare flops drive nothing else, counted on run 30's hold-round database),
  which toggle in idle. Hanging the spare flops under a gated branch would remove this;
  it was not tried.
* Skew, +8.9 ps at SS and +9.2 ps at FF (limit 80 ps), and gated flops, 98.6% to 97.6%:
  the same free branches of the spare flops, which count as ungated flops and as sinks
  of the tree. Which sinks set the new latest and earliest arrivals was not traced.
* Cell area +1.5%, wire +0.5%, power +1.1%: the 752 spare and tie cells and their tie
  nets and clock leaves.
* Setup of the functional mode at SS, +40.9 to +20.0 ps (still met), on a path inside
  the register block (``u_regs.command_addr[4]`` to ``u_regs.response_data[10]``), and
  hold at SS and TT, +19.9 / +14.1 to +6.9 / +7.3 ps: the spares moved the placement
  from the spares stage on, so tree, repair and ECO ran on another placement. The ECO's
  hold round repairs hold to a 6 ps margin with the slow and fast corners loaded; why
  run 26 kept larger margins at SS and TT was not traced.
* Hold buffers, 3.24% to 3.42% of cell area: not traced beyond the new placement.

Better: shift-mode setup at SS (+51.2 ps), hold at FF (+5.3 ps), and the worst slew,
279.9 ps at SS where run 26 had 317.6 ps at FF on the scan enable net: the ECO's hold
round now splits a slow net's loads by place (runs 27 and 29).

Worst paths
-----------

Setup in the functional mode at SS, 20.0 ps, inside the register block (excerpt of
sign-off's report; launch and capture clock paths cut)::

   Startpoint: u_regs.command_addr[4]$_DFFE_PP_
   Endpoint: u_regs.response_data[10]$_SDFFCE_PP0P_
                    0.0175    0.0003    1.2350 ^ u_regs.response_data[10]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.2050   clock uncertainty
                              0.0297    1.2347   clock reconvergence pessimism
                             -0.0267    1.2080   library setup time
                                        1.2080   data required time
                                       -1.1879   data arrival time
                                        0.0200   slack (MET)

Setup in shift mode at SS, 51.2 ps, the reset bypass from ``rst_n`` under its 1 ns
bound::

                              0.0000    0.2976 v input external delay
     1    0.9326    0.0123    0.0033    0.3009 v rst_n (in)
    38   38.5748    0.1117    0.1173    0.7758 ^ place6155/Y (BUFx5_ASAP7_75t_L)
     1    0.6202    0.0170    0.0710    0.8468 ^ _71486_/Y (OR3x1_ASAP7_75t_R)
     1    0.6003    0.0123    0.0238    0.9317 v _71490_/Y (OR2x2_ASAP7_75t_SL)
                    0.0123    0.0000    0.9317 v u_admission.port_outstanding[1].outstanding[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                              1.0000    1.0000   max_delay
                             -0.0171    0.9829   library setup time
                                        0.0512   slack (MET)

Hold at FF, 5.3 ps, the same path in both modes, from an egress buffer flop to the scan
input of a lookup register::

   Startpoint: u_egress_0.buffer_entry[3][4]$_DFFE_PP_
   Endpoint: u_lookup.read_domain_select[2]$_DFF_P_
                    0.0056    0.0003    0.1944 ^ u_lookup.read_domain_select[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2024   clock uncertainty
                             -0.0047    0.1977   clock reconvergence pessimism
                              0.0039    0.2016   library hold time
                                        0.2016   data required time
                                       -0.2070   data arrival time
                                        0.0053   slack (MET)

Hold at SS and TT (both modes): ``u_admission.fabric_count[8].count[0]`` to the scan
input of ``u_lookup.read_key[48]``, 6.9 ps at SS and 7.3 ps at TT.

Mutation check
--------------

The check passed, with 29 of 30 and 20 of 20 mutants caught, and again reports mutant
29 (vff_egress's lane_enable stuck at 1 in u_egress_0) as a survivor. The row stays in
signoff/pending as a fault of the tool, with ``make lane_gate`` in its place.

Release
-------

The main checkout then ran the whole sign-off on this build with ``--record`` (lock
compared and passed): SIGNOFF PASS, 28 checks passed, record not applicable, and
runs/signoff.csv written again with the same content as run 31's. With that file and
the one project row of signoff/pending (the surviving mutant, a fault of the tool),
``signoff run signoff/vff_slice.toml --release`` passed, in a run of its own at the
same time::

   SIGNOFF PASS vff_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views RUN_NAME="run 32" RUN_COMMIT=19b4229`` first stopped in its scan chain
check: it counted the 99 spare flops as scan flops missing from the chains (9,642 on
the chains against 9,741). The check now counts the spare flops apart (those named
``spare_*`` with SI on their island's tie), as the floorplan check does, and the chain
description says they are on no chain. The second run wrote every view with its checks
passing: the hand-off constraints give the same port slacks as the block's own at SS
and FF in both modes for 737 ports (largest difference 0.0005 ps), and the chain
description shifts 8 of 8 chains on the final netlist. Its LEF has the pins of run 26
line for line. ``make clock_summary RUN_NAME="run 32" RUN_COMMIT=19b4229`` wrote
doc/clock_summary.rst from this layout.
