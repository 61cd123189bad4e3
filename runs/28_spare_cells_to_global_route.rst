Run 28: spare cells after the global placement (trial on run 26's global placement)
===================================================================================

Release 1.2 must carry spare cells, so that the next change to this block can be made
in metal alone. The new spares stage reads the global placement, sets islands of
spares among the logic and writes the database that the placement stage legalizes.
The trial ran on a copy of run 26's build from that global placement
(3_3_place_gp.odb, which a fresh run repeats exactly), in two parts:

* with a reach of 14.0 um from a logic cell to an island centre, through the
  placement, the clock tree and the global route (``do-5_1_grt``), to judge the
  spares against run 26 at the same stage;
* with the reach of 13.5 um that the stage now uses, through the placement, then
  ``make check_place``, ``make check_floorplan``, ``make early`` and the spare check
  on the legalized database.

Neither part ran the detailed route, the ECO or sign-off.

.. image:: img/run28_spares.png
   :width: 200

The spare cells (green) of the second part, on the legalized placement.

How many islands
----------------

Each island holds every kind, so the island count is set by the reach. The bands
beside the macro columns are 19 to 34 um wide, and a disc of 13.5 um covers only a
short piece of such a band, so the cover needs 88 islands: 47 from the hexagonal
lattice, and 41 placed greedily for the cells that the lattice leaves. At 14.0 um it
needed 78, and three logic cells then had a spare of some kind 15.0 to 15.1 um away
after legalization, so the stage keeps 1.5 um of margin. The 88 islands hold 640
spares and 88 ties (728 cells), 1.4% of the 45,552 logic cells, above the usual 1%.
A tail of 25 greedy islands covers fewer than ten cells each: the cover counts the
cells where the global placement left them, and 65 of them then sat over macros,
where no site reaches them, so the stage's summary line ("cover every logic cell")
overstates it. The check on the legalized layout is the one that counts::

   check_spares: 728 spare cells in 88 islands, 45552 logic cells
   check_spares: NAND2x1  worst reach 14.3 um, 0 logic cells beyond 15.0 um
   check_spares: SDFHx1   worst reach 13.7 um, 0 logic cells beyond 15.0 um
   check_spares: PASS, 728 spares (1.60% of the logic cells)

(The check's share counts the ties too.) It fails on a layout without spares (run
26's final database: 9 failures) and with a reach of 10 um (7 failures, 5,942 to
6,194 cells beyond for each kind).

Judged at the global route
--------------------------

========================================= ====================== ======================
Figure                                    Run 26                 Run 28 (reach 14.0)
========================================= ====================== ======================
Overflow after global route               0                      0
Global route wire length                  507,707 um             508,827 um
Setup after the tree (flow SDC, SS)       +1.3 ps                +9.8 ps
Hold after the tree (FF)                  +7.8 ps                +5.3 ps
Setup after global route repair           +0.1 ps                +16.6 ps
Hold buffers of the global route repair   865                    910
Design area after global route            17,485 um2             17,583 um2
Ungated flops on clk                      77                     163
Cell density within 6 um of a macro       28.6%                  29.4% (reach 13.5)
========================================= ====================== ======================

Congestion is unchanged: the map below is run 28's, and run 26's looks the same, and no
island stands in a macro channel or on a trunk buffer's site. The 86 spare flops (96
at 13.5 um) join the ungated flops under the tree's free branches. Timing at the
global route is better than run 26's, within the spread that any placement change
brings.

.. image:: img/run28_congestion.png
   :width: 200

The floorplan check failed at first on the spare flops, which are not in any scan
chain; it now counts them apart (96 spare flops off the chains) and passes.
