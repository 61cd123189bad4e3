Run 15: a grid that feeds each bump over two straps
===================================================

Run 14 ended with a static drop of 2.75% on VDD and 2.89% on VSS against 2.5%.
Mapped at the floorplan, the VSS drop of the lookup spine and the east band
was three times that of the west band. The M8 keep-outs over the macros'
supply pins spanned each macro's whole width, so every M8 strap crossing a
zoning column was cut, and the VSS bumps at x = 37 and 87 um stand over those
columns. Current reached the spine and the east band only from the straps'
ends.

Two changes went into flow/scripts/pdn.tcl:

- The keep-outs now cover only the M8 bar of each macro supply stack, where
  pdn_post.tcl will draw it (under the centre of an M9 strap of the pin's net),
  with 0.12 um before a cut strap's end (the deck's M8.S.5 and M8.S.6). The M8
  straps run on over the macros elsewhere: 2,183 short keep-outs in place of
  1,468 across whole macros, and 10,344 VDD and 9,543 VSS vias between M8 and
  M9 in place of 9,067 and 8,973. pdn_post.tcl stops if the stack's M8
  enclosure differs from the width that the keep-outs allow for.
- The M9 pattern is shifted by half a pitch, so that two straps of a bump's
  net run under each bump, 5 um either side of its centre, in place of one at
  its centre. The sign-off feed points were generated again
  (`make power_sources`): 240 on VDD and 160 on VSS.

The floorplan drop (`make floorplan_drop`, cells spread evenly at 3.5 W/mm2,
macro loads in place) was used to choose:

=================================================== ======= =======
Grid                                                VDD     VSS
=================================================== ======= =======
Run 14: whole-width keep-outs, one strap under bump 1.89%   2.53%
M8 straps 0.14 um wide, whole-width keep-outs       1.73%   2.76%
Short keep-outs                                     1.73%   1.87%
Short keep-outs, two straps under each bump         1.22%   2.07%
=================================================== ======= =======

The last is the grid of this run. Its worst VSS point lies at the east edge,
which no M9 strap of VSS covers once the pattern is shifted: the pattern ends
at 118.95 um on a die 123.66 um wide, and single narrower straps added at
either side were not drawn by pdngen. M8 straps 0.14 um wide with short
keep-outs (0.04 um before a cut end) read 1.70% and 1.67%; they were not tried
with the shifted pattern and are not in this run.

The M7 to M9 rules of the flow's KLayout deck were run on the floorplan's GDS
of each grid: the markers lie in rules that stock blocks break too (M8.S.6,
M8.S.7, M8.S.8, M8.W.2, M8.W.4, V7.M8.AUX.2, V8.M8.EN.1), as on run 14's grid.
The whole deck runs in sign-off on the final GDS.

How it ran
----------

`make signoff` ran in a fresh clone of commit 5d4fdfd with an empty build
folder. It stopped after 63 min in the ECO's clock round: the detailed router
stopped on a pin without an access point (DRT-1231 at
u_egress_1.queue_entry[15][0]), and the retry found no cell name in the
error, which carries only its code. Commit 5f1df80 reads the router's log for
the pin. A second `make signoff` in the same clone on that commit kept
synthesis to routing and ran the ECO, the final stage, the whole sign-off and
the project's own checks (63 and 85 min). The retry destroyed the wires of that
flop's 5 nets and the second route finished. Every scan chain shifts, the
four-state test passes, idle power is 10.5% of full load, and of the project's
own clock checks only insertion delay at SS misses.

.. image:: img/run15_layout.png
   :width: 200
.. image:: img/run15_congestion.png
   :width: 200

The final layout, and the global router's congestion at the route stage
(5_1_grt.odb, no overflow).

Results
-------

============================== ====================== ======================
Figure                         Run 14                 Run 15
============================== ====================== ======================
Static drop VDD                2.75% (FIFO macro)     2.29% (trunk buffer)
Static drop VSS                2.89% (trunk buffer)   1.65% (pclk buffer)
Setup slack at SS, func/shift  +21.9 / +30.9 ps       +27.7 / +49.0 ps
Hold slack at SS / TT / FF     +6.9 / +6.5 / +6.3 ps  +10.0 / +10.9 / +6.1 ps
Skew at SS / FF                72.1 / 97.2 ps         64.2 / 71.5 ps
Insertion delay at SS          382.1 ps               353.2 ps
Hold buffers, final            4,878 (4.33%)          4,477 (4.02%)
SLVT cells                     7.9%                   8.1%
Cell area (sign-off)           8,209.5 um2            8,119.3 um2
============================== ====================== ======================

VDD's worst point is now the clock trunk's stacked buffers at the die's
centre (16.0 mV), and VSS's a pclk buffer by the south pins (11.6 mV).

The grid moved the via stacks, and with them the placement and the tree. The
ECO's clock round found the flops from 292 to 364 ps (latest unpadded 350.8 ps)
and removed 25 stages of balancing chains, where run 14's round delayed 172
flop groups. The tree was not changed by this run, so the lower insertion
delay and skew at FF come from the new placement, not from a fix.

Sign-off in the clone failed on `ir`, whose pending row no longer covered a
miss, and on `record`, which still held run 12's figures. Both were put right
in the main checkout: the ir row was removed, and the whole sign-off was run
again there on this run's final database with `--record`, which wrote
runs/signoff.csv and compared the lock: SIGNOFF OPEN, 27 checks passed, and
rtl is the one open item.

What follows
------------

- Insertion delay, 3.2 ps over 350 ps.
- The RTL comparison (see run 14).
- The east edge of the VSS grid, which the shifted M9 pattern leaves without
  a strap.
