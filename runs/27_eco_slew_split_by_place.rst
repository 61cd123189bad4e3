Run 27: the ECO's slew step splits a net's loads by place (trial on run 26's clock round)
=========================================================================================

A trial of the ECO change that follows release 1.1. In run 26 the worst slew in
sign-off was 317.6 ps at FF against 320 ps, on the SE pins of one scan enable net of
92 loads. A session on run 26's final layout with its extracted wires read that net
as 73 to 96 fF of pins and 10 fF of wire, all within 10 um of its BUFx12 driver: the
pins' own capacitance is the load, so neither a stronger driver nor a buffer beside
it, which were the step's two remedies, can make it faster. The slew step now splits
the loads of a net with more than 24 of them into groups by place (k-means on the
pins' locations, from a fixed start, so that a run repeats) and puts a BUFx12 at the
centre of each group. A net of 24 loads or fewer is handled as before.

The hold round ran on a copy of run 26's build (its clock-round database
5_4_eco.odb) through the flow's run target at 12 threads, then the final stage at
8 threads, then sign-off's electrical, slack, clocks, routing, drc, lvs,
parasitics, corners and ir checks on the final layout. This is not a run from an
empty folder, the other sign-off checks and the project's own checks did not run,
and the ECO change is not yet in a release.

.. image:: img/run27_layout.png
   :width: 200

The final layout (the congestion map is run 26's: global routing was not run again).

What the round did
------------------

The first slew pass split four nets: the scan enable net of 92 loads into 4 groups,
and three other scan enable branches of 101, 62 and 54 loads into 5, 3 and 3. It
inserted 19 buffers, and legalization moved 246 cells that were placed before the
edits (37 in run 26's round). The round took 48 min 32 s (02:57:59 to 03:46:31),
because its own slew check then asked for two more passes::

   eco: data slew 304.2 ps on net7159: 92 loads of place7160 (BUFx10_ASAP7_75t_L) split into 4 groups, each behind a buffer at its centre
   eco: slew check 1: 2 nets over 290 ps
   eco: data slew 304.2 ps on eco_slew0_17_net10960: eco_slew1_0 beside eco_slew0_1710961 (BUFx12_ASAP7_75t_L) drives its 19 loads
   eco: slew check 3: 2 nets over 290 ps

A session of its own on the round's database (5_route.odb with the round's last
extraction, 5_route_after.spef) read every net that the slew step made at 38.6 ps or
less, apart from the nets of the test_mode port and the shift repair's NAND2 copies
(216.4, 137.8 and 84.6 ps) and three large groups (82.7, 81.1 and 50.8 ps, with 53, 47
and 31 loads: the grouping does not balance the counts). The two groups of 19 and 20 loads that the round's own check read at 304 ps read 38.6 and
33.9 ps there. So the round's check, which reads the new extraction into the session
that made the edits, still reports the slew of the pins from before the split. The
same figure, 304.2 ps, repeated through three passes in runs 24 to 26 as well. That
check adds buffers that are not needed; its cause is not yet found.

Sign-off on the final layout
----------------------------

SIGNOFF PARTIAL, with 9 checks run and every one passed::

   electrical slew/func/SS 0 pins over; worst _78257__copy26/SE 0.2859 ns (at most 0.32)
   electrical slew/func/FF 0 pins over; worst _55421_/A 0.2723 ns (at most 0.32)
   slack setup/shift/SS 0.021027 ns (at least 0), rst_n to u_admission.u_clock_gate.icg/ENA
   slack hold/func/FF 0.004603 ns (at least 0), tx2_tready to u_egress_2.skid_valid$_SDFF_PP0_/D

======================================== ====================== ======================
Figure                                   Run 26 (release 1.1)   Run 27 (trial)
======================================== ====================== ======================
Worst slew, SS / FF                      314.7 / 317.6 ps       285.9 / 272.3 ps
Setup at SS, func / shift                +40.9 / +28.7 ps       +41.0 / +21.0 ps
Hold at SS / TT / FF                     +19.9 / +14.1 / +4.6   +19.8 / +14.1 / +4.6
Static drop, worst rail                  1.73%                  1.73%
Worst clock slew                         50.4 ps                50.4 ps
Wire length                              419,853 um             420,129 um
Design area (final report)               17,493 um2             17,497 um2
======================================== ====================== ======================

The slew margin grew from 2.4 ps to 34.1 ps. Shift-mode setup on the reset bypass lost
7.7 ps, which the larger legalization of the round may explain; it was not traced.
Next: find why the round's own slew check reads stale figures, then `make signoff`
from an empty folder on the head of the branch.
