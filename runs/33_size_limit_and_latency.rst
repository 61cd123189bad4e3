Run 33: sign-off at ef09717, with the size limit at 50,000 cells and the header latency from the pins (SIGNOFF PASS)
====================================================================================================================

``make signoff`` ran on commit ef09717 in a fresh clone with an empty build folder, in
one invocation: 2 h 50 min (10,196 s, 03:18:45 to 06:08:41) on 15 cores. For its first
20 minutes the machine also ran the continuous integration script in another clone.

Commit ef09717 changes two things against release 1.2 (19b4229), and no RTL, constraint,
flow or layout input. The locked limits give ``cells = 50000``, so the size check bounds
the synthesized cells, buffers and ties aside, at 75,000 (it allowed 150,000). The
testbench times the header latency from the cycle in which the SOF beat first stands at
the ``rx<n>`` pins, as the requirement states it, instead of from the cycle in which the
pin register holds it. Its latency run reads 11 cycles (it read 10). runs/signoff.csv
of the clone held that figure, written by ``signoff run --only design,bench --record``.

The layout is run 32's. Every figure of runs/signoff.csv came out equal to run 32's,
to the digits that the file keeps, and the layout picture is pixel for pixel that of run
32 (ImageMagick ``compare -metric AE`` gives 0). As in run 32, the ECO's detailed route
stopped once on DRT-1231 in each round, on the same two SE pins
(``u_fifo_1.side_entry[2][4]`` and ``u_fifo_3.side_entry[42][2]``), and its retry routed
both. The late spares added the same 3 islands (24 cells).

.. image:: img/run33_layout.png
   :width: 200

Verdict
-------

SIGNOFF PASS, with 28 checks passed. Lock, frozen, antenna, rebuilt, levels and faults
were not applicable; the clone had no locked copy beside it. The record check passed
against the runs/signoff.csv of ef09717::

   PASS  size         2 of 2 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  rtl          7 of 7 items passed, 787 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vff_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The two items that the change moved::

   pass cells: 42497 cells (at most 75000), buffers and ties aside; 50000 planned
   pass bench_max_header_latency_cycles: 11 (at most 12)

The mutation check left the same survivor as runs 30 to 32, mutant 29 (the egress lane
enable stuck at 1), so the ``tool:`` row in signoff/pending stays.

Every project check that ``make signoff`` runs passed (``make signoff`` exit 0), with
run 32's figures::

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

Against run 32
--------------

=========================================== ======================= =======================
Figure                                      Run 32 (19b4229)        Run 33 (ef09717)
=========================================== ======================= =======================
Size limit of the size check                150,000 cells           75,000 cells
Header latency (bench)                      10 cycles, from the     11 cycles, from the
                                            pin register            pins
Setup slack, SS                             +20.0 ps                +20.0 ps
Hold slack, worst corner                    +5.3 ps                 +5.3 ps
Cell area                                   8,097.4 um2             8,097.4 um2
Wire length                                 422,131 um              422,131 um
Power                                       91.28 mW                91.28 mW
Timed endpoints                             53,645                  53,645
=========================================== ======================= =======================

Release check
-------------

In the main checkout at commit 5c0a595 (one README row being reworded, uncommitted), on
run 33's build,
``signoff run signoff/vff_slice.toml --release --out build/signoff/rel33`` compared the
lock and judged the release bars:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vff_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

``make views`` and ``make clock_summary`` were not run on this build: the layout is run
32's, so the views and doc/clock_summary.rst from run 32 stand. ``--record`` was not
run again, because the record check passed with every figure equal.
