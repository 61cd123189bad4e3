Run 26: release run of the 31 ps SRAM lead and the shift repair in the hold round (SIGNOFF PASS)
================================================================================================

`make signoff` ran on commit be6a9b9 in a fresh clone with an empty build folder, in
one invocation: 2 h 17 min (8,240 s, 00:05:58 to 02:23:18) on 15 cores, on a machine
that had none of the earlier build folders. The machine was shared with three runs of
sign-off's mutation check alone and one `make ci`. The flow is the one of run 25's trial:
the SRAM lead set to 31 ps at SS, the port delays counted from the register nearest the
FF mean, and the ECO's hold round repairing setup with test_mode at 1 as well.

The ECO's clock round removed 5 chain stages and delayed 25 flop groups and 1 SRAM
clock pin, as in run 24. Its detailed route needed no retry. The hold round buffered or
resized 8 slow nets. Its check on the extracted wires again found one net over 290 ps
three times: the scan_en net of 92 loads, at 304.2 ps. The layout and every figure
below are the same as those of run 25, which had run the same stages by hand on run
24's clock round.

.. image:: img/run26_layout.png
   :width: 200
.. image:: img/run26_congestion.png
   :width: 200

The final layout, and the global router's congestion (5_1_grt.odb: 20.55% of the
routing resource used, no overflow).

Verdict
-------

SIGNOFF PASS, with 28 checks passed. Lock, frozen, antenna, rebuilt, levels and
faults were not applicable; the clone had no locked copy beside it. The record check
passed against run 22's runs/signoff.csv::

   PASS  slack        42 of 42 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 501 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vff_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every project check that `make signoff` runs passed: skew, insertion delay, the SRAM
lead, the clock cells' Vt, gated flops, hold buffers, SLVT share, idle power, scan
shift and four-state.

======================================== ====================== ======================
Figure                                   Run 22 (release 1.0)   Run 26
======================================== ====================== ======================
Setup at SS, func / shift                +17.5 / +38.7 ps       +40.9 / +28.7 ps
Hold at SS / TT / FF                     +15.6 / +9.7 / +3.5 ps +19.9 / +14.1 / +4.6 ps
Static drop VDD / VSS                    1.57% / 1.73%          1.57% / 1.73%
Pins over the slew limit                 0                      0 (worst 317.6 ps at FF)
Worst clock slew (sign-off)              49.5 ps                50.4 ps
Wire length                              420,875 um             419,853 um
Cell area (sign-off)                     7,984.6 um2            7,978.5 um2
Power at the workload                    90.3 mW                90.3 mW
Skew at SS / FF                          58.6 / 52.3 ps         63.6 / 55.0 ps
Insertion delay at SS / FF               322.7 / 216.5 ps       324.7 / 219.8 ps
SRAM lead, SS / FF                       26.2 / **19.8** ps     29.7 / 21.0 ps
Hold buffers, share of cell area         3.34%                  3.24%
SLVT share of cells                      10.2%                  10.5%
Gated flops                              98.6%                  98.6%
Idle power, share of full load           10.2%                  10.3%
Header latency (bench)                   10 cycles              10 cycles
Scan shift                               8 of 8 chains          8 of 8 chains
======================================== ====================== ======================

Worst paths
-----------

Setup in shift mode at SS, the reset bypass that failed in run 24, now with 28.7 ps to
spare (excerpt of sign-off's report)::

                              0.0000    0.3024 v input external delay
     1    1.2204    0.0137    0.0043    0.3067 v rst_n (in)
     3   15.9014    0.0718    0.0349    0.3649 v load_slew10930/Y (BUFx2_ASAP7_75t_SL)
     6   36.7980    0.2179    0.1185    0.4834 ^ _42925_/Y (NAND2x2_ASAP7_75t_SL)
    45   32.8401    0.0773    0.0805    0.7565 v place6728/Y (BUFx5_ASAP7_75t_L)
     1    2.8425    0.0520    0.0349    0.8684 ^ _74249_/Y (NAND2x1_ASAP7_75t_R)
                    0.0520    0.0013    0.8697 ^ u_admission.u_clock_gate.icg/ENA (ICGx8DC_ASAP7_75t_L)
                             -0.1016    0.8984   library setup time
                                        0.0287   slack (MET)

Hold at FF, from the egress port tx2_tready to u_egress_2.skid_valid, 4.6 ps::

                              0.0000    0.1634 ^ input external delay
     1    1.5651    0.0080    0.0026    0.1660 ^ tx2_tready (in)
     1    1.7115    0.0085    0.0134    0.1794 ^ hold8978/Y (BUFx2_ASAP7_75t_R)
                    0.0058    0.0000    0.2093 v u_egress_2.skid_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                    0.0051    0.0001    0.1930 ^ u_egress_2.skid_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2010   clock uncertainty
                                        0.0046   slack (MET)

The worst slew is on the SE pins that the scan_en net of 92 loads drives
(u_ingress_1.pin_data[61], 314.7 ps at SS and 317.6 ps at FF, against 320 ps). The
ECO's slew step puts a buffer beside the net's driver and keeps every load on it, which
cannot make such a net faster; splitting its loads is the step that would.

Mutation check
--------------

The check passed, with 29 of 30 and 20 of 20 mutants caught, and again reports mutant
29 (vff_egress's lane_enable stuck at 1 in u_egress_0) as a survivor. The check was run
alone three more times with patience 3, 10 and 40 in copies of the configuration. Each
time the proof that the mutant changes no output ran under the same 18 s CPU limit,
which patience does not change, and ended with nothing in its log. The row stays in
signoff/pending as a fault of the tool, with `make lane_gate` in its place.

Release
-------

The main checkout then ran the whole sign-off on this build with --record (lock
compared and passed): SIGNOFF PASS, 28 checks passed, and runs/signoff.csv written
from run 26. With that file and the one project row of signoff/pending (the
surviving mutant, a fault of the tool), ``signoff run signoff/vff_slice.toml
--release`` passed::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vff_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views RUN_NAME="run 26" RUN_COMMIT=be6a9b9`` then wrote every view with its
checks passing, and ``make clock_summary`` wrote doc/clock_summary.rst from this
layout.
