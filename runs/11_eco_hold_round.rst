Run 11: the hold round of the ECO, and the second whole sign-off run
====================================================================

Run 10's routed database went through the ECO again: the clock round with the
script of commit d74908e (12 threads; it gave run 10's figures to the
picosecond, before and after its reroute), then the hold round
(`VFF_ECO_ROUND=hold`, 12 threads) and the final stage (`do-finish do-gds`,
8 threads). The clock round wrote its database in the old order (extraction
first); the hold round destroys every wire and routes again, so its result
does not depend on that. The stages ran through the flow's targets by hand,
with `WORK_HOME` on a copy of run 10's build folder, because the ECO script
changed while they ran (twice in the hold round, see below); a clean `make
final` runs both rounds from the committed script. The whole sign-off then ran
in both modes at every corner (`signoff run signoff/vff_slice.toml --record
-j 11`), and the project's own checks and the hand-off views ran on its final
database.

.. image:: img/run11_layout.png
   :width: 200
.. image:: img/run11_congestion.png
   :width: 200

The final layout, and the global router's congestion of this placement at the
route stage (5_1_grt.odb: the ECO's own global routes are not saved); red lies
over the macros, whose obstructions take the lower layers.

What was changed and why
------------------------

- The ECO writes its database before it extracts the layout: run 10's
  sign-off noted that extract_parasitics drops the router's patches, and its
  routing, DRC and LVS failures came from that.
- The hold round repairs hold with 12 ps of margin and func setup with 10 ps
  on a database where every net is extracted, and splits the pclk leaf net
  that gave 62.8 ps of clock slew at TT (clkbuf_2_2__f__42582_, a BUFx24
  driving 14 flops; 7 moved to a copy on the same input).
- Two stops on the way: the hold round's shift-mode setup repair stopped on
  RSZ-0074 (a changed net estimated from global routes, found to 1 of its 5
  pins), and again with the database's global routes cleared. Shift-mode
  setup had passed sign-off after the clock round, so only the clock round
  repairs it now.

What the run gave
-----------------

Hold round, extracted before: setup -1.1 ps, hold -17.5 ps (as run 10). It
inserted hold buffers (cell count of hold buffers 12,018 to 12,363) and
repaired setup to +14.3 ps; routed again, 0 router violations. Extracted
after: setup -9.9 ps, hold -16.9 ps at FF.

Sign-off (`build/signoff/run11`):

::

  PASS  lock, design, size, structure, lvs, placement, grid, bench,
        crossings, parasitics, electrical, corners, power, macros, coverage,
        routing, gatesim, equiv, drc, mutants, clocks, constrained,
        exceptions, sdc (pending rows of structure, lvs, routing, drc and
        clock slew are removed)
  N/A   rebuilt, frozen, antenna
  slack  setup func SS -9.9 ps (14 clock-gate enables); hold -3.2 ps SS,
         -10.7 ps TT, -16.9 ps FF (6, 6 and 16 endpoints), both modes
  ir     static drop 2.75% VDD, 2.88% VSS (limit 2.5%)

The rtl check's result is given in runs/README.rst and signoff/pending as it
stood when this record was written.

The worst hold path at FF (u_lookup.carry_did[13] to select_did[23], two
flops of one lookup stage) launches at 162 ps and captures at 238 ps: the
capture branch carries four BUFx2/BUFx12f stages of balancing delay ahead of
its root-gate copy and two more at its leaf, set at SS. Those chains of small
buffers scale from SS to FF differently from the wire-dominated branches, so
the tree balanced at SS spreads at FF (skew 96.1 ps SS, 101.6 ps FF).

The project's own checks on the final database with 6_final.spef:

========================= ============== ============== ==========
Figure                    SS             FF             Target
========================= ============== ============== ==========
Skew (flops, SRAM pins)   96.1 ps        101.6 ps       80 ps
Insertion delay           384.5 ps       280.1 ps       350 ps
SRAM lead on flop mean    39.0 ps        36.9 ps        20 to 60
Hold buffers (cell area)  10.31%                        under 10%
SLVT cells                7.0%                          35%
Gated flops               98.6%                         90%
========================= ============== ============== ==========

- Idle power: standard cells 24.73 mW busy, 2.64 mW idle: 10.7% (at most
  15%), pass.
- Scan shift through all 8 chains of the final netlist: pass (155 s).
- Four-state: pass (on the RTL, unchanged since run 10).

Hand-off views (`build/views`, written by the steps of `make views` run by
hand on this database): vff_slice.gds, vff_slice.lef (739 pins),
vff_slice_slow.lib and vff_slice_fast.lib (each in a session of its own; a
clock-to-output arc of bm_req_valid reads 542 ps slow and 339 ps fast at the smallest load), vff_slice_scan.v,
vff_slice_final.v, vff_slice.spef and the SDC of both modes.

Why the ECO does not converge
-----------------------------

Each round destroys every signal wire, clock nets too, and routes the whole
design from new global routes. The clock nets' new wires move arrivals by up
to 25 ps (skew went from 73.5 to 96.1 ps at SS between run 10 and this run
with no clock edit in the hold round), so a repair before the reroute is not
what sign-off sees after it. The next round should keep the clock nets' wires
and the untouched nets' global routes, and route only the changed nets.

What follows
------------

- An ECO round that keeps the clock wires (see above), for hold and setup.
- The tree's insertion delay and its skew at FF: the trunk from the south
  clock pin, the spread of the egress lanes, and balancing with chains of
  small buffers at one corner.
- The grid or the bump pattern for the static drop.
- The rtl check's result for the merged lookup registers.
