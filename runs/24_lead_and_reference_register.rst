Run 24: the 31 ps SRAM lead and the FF reference register (sign-off failed)
============================================================================

`make signoff` ran on commit 7cd4e13 in a fresh clone with an empty build
folder, in one invocation: 2 h 28 min (8,908 s, 19:28:54 to 21:57:22) on 15
cores, which it shared with short timing sessions, a trial of the ECO's hold
round and the lane-gate check. Against run 22 it sets the SRAM lead to 31 ps at
SS (run 23's trial), counts the flow's port delays from the register nearest
the FF mean, and has the ECO read the flow SDC again on its extracted layout
(both from run 23's sign-off, see its record). The ECO's clock round removed 5
chain stages and delayed 25 flop groups and 1 SRAM clock pin. Its detailed
route needed no retry. The hold round buffered or resized 8 slow nets, and its
check on the extracted wires found one net over 290 ps three times (the
scan_en net of 92 loads, 304 ps). A buffer beside a driver that keeps every load
does not speed such a net up, so it was left at 304 ps, under sign-off's 320 ps.

.. image:: img/run24_layout.png
   :width: 200
.. image:: img/run24_congestion.png
   :width: 200

The final layout, and the global router's congestion (5_1_grt.odb: 20.55% of
the routing resource used, no overflow).

Verdict
-------

SIGNOFF FAIL, with 26 checks passed. Two checks failed. The first is ``slack``,
where setup in shift mode at SS misses on the reset bypass. The second is
``record``, because setup_slack_ns no longer matches run 22's figures in
runs/signoff.csv. The hold fix worked, and hold passes at every corner
(+6.0 ps at FF)::

   fail setup/shift/SS: -0.031131 ns (at least 0), rst_n to _78257__copy26/ENA;
   7 of 31651 endpoints miss, by 0.1008 ns in all
   SIGNOFF FAIL vff_slice (not signed off): 26 passed; failed: slack, record

Every project check passed: skew, insertion delay, the SRAM lead, the clock cells'
Vt, gated flops, hold buffers, SLVT share, idle power, scan shift and four-state.

======================================== ====================== ======================
Figure                                   Run 22                 Run 24
======================================== ====================== ======================
Setup at SS, func / shift                +17.5 / +38.7 ps       +40.9 / **-31.1** ps
Hold at SS / TT / FF                     +15.6 / +9.7 / +3.5 ps +19.9 / +14.1 / +6.0 ps
Static drop VDD / VSS                    1.57% / 1.73%          1.57% / 1.73%
Pins over the slew limit                 0                      0 (worst 296 ps)
Worst clock slew (sign-off)              49.5 ps                50.4 ps
Wire length                              420,875 um             419,847 um
Cell area (sign-off)                     7,984.6 um2            7,978.5 um2
Power at the workload                    90.3 mW                90.3 mW
Skew at SS / FF                          58.6 / 52.3 ps         63.6 / 55.0 ps
Insertion delay at SS / FF               322.7 / 216.5 ps       324.8 / 219.9 ps
SRAM lead, SS / FF                       26.2 / **19.8** ps     29.7 / 21.0 ps
Hold buffers, share of cell area         3.34%                  3.24%
SLVT share of cells                      10.2%                  10.5%
Idle power, share of full load           10.2%                  10.3%
======================================== ====================== ======================

Worst paths
-----------

All seven misses start at rst_n and pass the test_mode bypass to a clock gate's
enable. The input delay counts from the reference register's arrival (301.8 ps),
against the 1 ns bound::

                              0.0000    0.3018 ^ input external delay
     1    1.1709    0.0147    0.0046    0.3065 ^ rst_n (in)
     3   15.8727    0.1085    0.0509    0.3842 ^ load_slew10930/Y (BUFx2_ASAP7_75t_L)
     6   36.8682    0.1556    0.0755    0.4597 v _42925_/Y (NAND2x2_ASAP7_75t_SL)
    19   27.1233    0.1262    0.0650    0.6034 ^ place6735/Y (BUFx3_ASAP7_75t_L)
     8   10.8639    0.0748    0.1063    0.7098 ^ place6734/Y (BUFx2_ASAP7_75t_L)
    18   13.2450    0.1089    0.0954    0.8052 ^ _64249_/Y (OA21x2_ASAP7_75t_R)
    16   14.1299    0.0945    0.0695    0.8746 ^ place5206/Y (BUFx2_ASAP7_75t_L)
     2    5.9378    0.0712    0.0662    0.9772 v _70997_/Y (AO21x1_ASAP7_75t_R)
                                       -0.0311   slack (VIOLATED)

The worst hold path at FF is now inside the core (u_lookup.result_vfid[4] to
u_admission.decision_vfid[4], +6.0 ps). The port paths, scan_in[7] among them,
have at least the hold round's margin.

Cause and fix
-------------

Only the ECO's clock round repairs the reset paths of shift mode, with test_mode
held at 1 and a margin of 20 ps, and it does so before its own reroute. The flow's
view of these paths (the ECO's report with test_mode at 1) went from +21.6 ps at
that repair to -191.3 ps once the round's nets were routed and extracted. The
hold round's slew repairs then brought it to -40.0 ps, and it stood at -41.8 ps
on the final layout. Runs 22 and 23 had the same fall after the clock round, and
their hold rounds happened to bring the paths back above zero (+22.9 ps in run
23's flow view). Nothing in the hold round repairs them.

Commit 34daf77 makes the hold round repair setup with test_mode at 1 as well,
after its functional setup repair, on the extracted layout and with the 8 ps
margin of that repair. Run 25 tries it on run 24's clock round.
