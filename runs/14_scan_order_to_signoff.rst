Run 14: the chains stitched after the tree, taken to sign-off
=============================================================

`make signoff` ran in a fresh clone of commit 3f49356 with an empty build
folder, from synthesis to GDS, the whole sign-off and the project's own checks,
in one invocation (2 h 1 min wall time, 24.5 GB at the most, in detailed
routing). It is the first whole run with the scan chains stitched again after
the clock tree (run 13). The RTL is the frozen one of commit d340d00.

.. image:: img/run14_layout.png
   :width: 200
.. image:: img/run14_congestion.png
   :width: 200

The final layout, and the global router's congestion at the route stage
(5_1_grt.odb).

Results
-------

============================== ====================== ======================
Figure                         Run 12                 Run 14
============================== ====================== ======================
Hold buffers, final            12,069 (10.09%)        4,878 (4.33%)
Cell area (sign-off)           8,718.5 um2            8,209.5 um2
Wire length (sign-off)         450,030 um             464,010 um
Setup slack at SS, func/shift  +8.8 / +37.3 ps        +21.9 / +30.9 ps
Hold slack at SS / TT / FF     +3.9 / +6.7 / +4.9 ps  +6.9 / +6.5 / +6.3 ps
Static drop VDD / VSS          2.75% / 2.88%          2.75% / 2.89%
Skew at SS / FF                71.8 / 90.6 ps         72.1 / 97.2 ps
Insertion delay at SS          378.5 ps               382.1 ps
SLVT cells                     7.0%                   7.9%
Idle power                     10.7%                  10.8%
============================== ====================== ======================

The ECO's clock round found setup at -19.7 ps (func) and -88.6 ps (shift) and
hold at -2.9 ps on the extracted routed layout. It delayed 172 flop groups
and 11 SRAM clock pins, added 99 hold buffers and routed 1,612 changed nets
again. The hold round split one pclk clock buffer for slew, added 21 hold
buffers and routed 244 nets again.

The sign-off verdict was FAIL: 25 checks passed, ir and rtl are open, and the
`record` check failed because runs/signoff.csv still held run 12's figures
(cell area 8,209.5 against 8,718.5 within 174, wire length 464,010 against
450,030 within 9,000). The clone has no lock folder beside it, so `lock` was not
applicable there. All scan chains shift, and the four-state test passes. The
project's own clock check misses insertion delay at SS and skew at FF.

Static drop
-----------

The drop is that of run 12, since the grid did not change. The floorplan's drop
analysis (flow/scripts/floorplan_drop.tcl, cells spread evenly at 3.5 W/mm2)
was mapped in bins of 10 x 20 um. On VSS the lookup spine and the east band
read 10 to 17 mV while the west band read 2 to 6 mV. The M8 keep-outs over
the macros' supply pins spanned each macro's whole width, so they cut every
M8 strap crossing a zoning column, and the VSS bumps at x = 37 and 87 um stand
over those columns. Run 15 changes the grid for this.

RTL comparison
--------------

points.txt names one register whose next state differs, lk_fabric, and 5 RTL
registers without a partner, lk_fabric[4:0]. In the RTL this is the lookup's
result_fabric under the name of the top-level wire. Its bit 4 has no reset
and is loaded only with bit 4 of a fabric index below 16, which is 0, so
synthesis removed it, and the netlist holds result_fabric[3:0] only. An
unpaired register can start at either value. With lk_fabric[4] at 1, the
admission unit's 5-bit fabric compare differs from the netlist's in the first
cycle, and 202 admission registers (the fabric counts among them), the four
egress lanes' registers and bm_req_fabric[3:0] follow it. That reading
accounts for the admission and egress points. It does not account for the
lookup's result_route and result_cause (18 unmatched) or for the 167
undecided CRC and zone-address registers, and it has not been proved. The
item stays open.

Clock tree trials
-----------------

Five changes to the trunk were tried on this run's placed database, each
building and balancing the tree in one OpenROAD session at SS with placement
parasitics. The root's wire to the eight upper trunk buffers at the centre
ends in 188 ps of slew, and the latest unpadded flop sits at 367.0 ps there.

========================================== =================================
Trial                                      Latest flop
========================================== =================================
As built                                   367.0 ps
Three BUFx24 repeaters on the root's wire  trunk inputs 57 to 63 ps later
One feed buffer at the centre              trunk outputs 3 to 9 ps later
Upper buffers spread toward their gates    401.1 ps
Root gates split above 120 um of spread    400 ps before trimming
Root gates split above 100 um, groups of 4 367.7 ps
========================================== =================================

A BUFx24 stage costs 35 to 50 ps at SS, more than the wire delay that a
repeater saves, so none of these went into the flow.

What follows
------------

- Run 15: the grid change for the static drop.
- runs/signoff.csv is written again from the next whole run.
- Insertion delay and skew at FF stay open.
