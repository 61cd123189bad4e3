Run 19: stems of 16 leaf cells, buffered scan ports, slow data edges mended in the ECO
======================================================================================

`make signoff` ran on commit dad1d87 in a fresh clone with an empty build
folder, in one invocation: 1 h 39 min (5,911 s) on 15 cores. Against run 17 it
gives every clock domain stems of 16 leaf cells within 80 um, a buffer at
every scan port, a hold-round step in the ECO that buffers each data net whose
loads see more than 290 ps on the extracted wires, and SRAM pads placed
against the flop mean after the flop groups are padded.

The ECO's clock round found the latest unpadded flop at 322.1 ps at SS
(349.8 ps in run 17) and padded 85 flop groups (387). The shift mode, timed
with test_mode at 1 in the ECO, went from -556.1 ps before the clock round to
-102.9 ps after it and +23.3 ps after the hold round, which buffered 6 slow
nets. Neither round stopped on DRT-1231.

.. image:: img/run19_layout.png
   :width: 200

The final layout.

SIGNOFF FAIL: 26 checks passed; electrical failed and record was open (its
row in signoff/pending). The whole sign-off was run again in the main
checkout on this final database with --record, which wrote runs/signoff.csv:
27 passed, and electrical failed again. It finds 67 pins over the 320 ps slew
limit at SS (worst clone11243/B at 439 ps) and 2 at TT and FF, in the fanout
of gates that the clock round's shift-mode repair cloned. The hold round's
step took the worst pin from 720 ps (run 17) to 439 ps, but it does not check
again the nets that it routes.

======================================== ====================== ======================
Figure                                   Run 17                 Run 19
======================================== ====================== ======================
Setup at SS, func / shift                +25.2 / -159.4 ps      +23.3 / +29.6 ps
Worst hold                               +4.9 ps                +4.6 ps
Static drop VDD / VSS                    2.11% / 1.73%          2.49% / 1.73%
Pins over the slew limit at SS           17                     67
Wire length                              423,833 um             421,280 um
Cell area (sign-off)                     8,086.3 um2            8,004.2 um2
Power at the workload                    90.5 mW                90.3 mW
Skew at SS / FF                          81.9 / 77.4 ps         59.4 / 55.4 ps
Insertion delay at SS / FF               353.7 / 237.7 ps       321.1 / 218.3 ps
SRAM lead, SS / FF                       39.5 / 32.4 ps         29.4 / 22.4 ps
Hold buffers                             3.67%                  3.55%
SLVT cells                               10.1%                  10.1%
Gated flops, idle power                  98.6%, 10.2%           98.6%, 10.1%
Scan shift, four-state                   pass, pass             pass, pass
======================================== ====================== ======================

The project's clock check (scripts/clock_summary.sh) failed at both corners on
one clock cell that is not LVT (wire7339, an RVT BUFx16f that the post-CTS
repair_design put on a trunk net). This was missed when the run was first
recorded, and the table above gave only the figures that passed; run 20's
record gives the cause.

The VDD drop rose to 2.49% at clock_trunk_599 by the die centre, which leaves
0.1 mV of margin. `make views` on this build wrote every view, and its checks
passed.

Not done: the slew repair of the cloned nets, a congestion picture of this
run, the clock summary and the integration guide's figures from this run, and
`signoff run --release`, which an open item bars.
