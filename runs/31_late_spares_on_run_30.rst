Run 31: late spares on run 30's hold-round database (trial)
============================================================

Run 30's final layout failed the project's spare check: three hold buffers (hold9133,
hold9159 and hold10153, at 41.2 to 41.6 um east and 39.4 to 39.8 um north) had no spare
of any kind within 15 um. The repair after the tree had placed them in the channel
between FIFO macros F3 and F2, where the spares stage sets no island, and the spares
stage had covered only the cells of the global placement.

Change
------

A new stage after the ECO's hold round, the late spares (``flow/spares/topup.tcl``,
``make spares_topup``), reads the hold round's database (now kept as
``5_5_eco_hold.odb``) and finds every logic cell without a spare of each kind within
14.5 um. For each group of such cells it places one island of the eight cells in the
free sites nearest to the group, with the detailed placer's padding to the placed
cells, so no placed cell moves. The island's inputs go on its own tie, and the flop's
clock on the leaf of the nearest spare flop that has a leaf of its own. Only the new
nets and the two leaves that gained a flop are routed (the ECO's procedures, moved
unchanged to ``flow/eco/route_edits.tcl``), and the fill is put back. The stage writes
the ``5_route.odb`` that the final stage reads.

The stage ran on a copy of run 30's build folder, on run 30's hold-round database, at
8 threads (24 min 18 s, of which the detailed router took 19 min), then the final stage,
the spare check and the whole sign-off with ``--record`` in the main checkout.

A first try left the new cells without supply pins: ``global_connect`` skips a
dont_touch cell (ODB-0383), and the script set dont_touch first. The stage now connects
the supplies first; the second try logged no ODB-0383.

Result
------

::

   topup: island 88 at 41.61 3.92 for 1 cells, first hold7961
   topup: island 89 at 40.49 39.62 for 4 cells, first hold9133
   topup:   clock from clock_leaf_clock_free_536_574_clock, 28.2 um away
   topup: island 90 at 83.94 245.03 for 1 cells, first hold9417
   topup: 24 cells in 3 islands
   eco: 24 cells new, resized or moved; 5 nets changed
   check_spares: 752 spare cells in 91 islands, 50451 logic cells
   check_spares: BUFx2    worst reach 14.4 um, 0 logic cells beyond 15.0 um
   check_spares: PASS, 752 spares (1.49% of the logic cells)

Islands 88 and 90 are for cells between 14.5 and 15 um from their nearest spare, which
the check at 15 um had passed; island 89 is for the channel. The late flop of island 89
hangs on a spare leaf 28.2 um away, the nearest spare flop with a leaf of its own.

Sign-off (whole, with ``--record``): SIGNOFF PASS, 28 checks passed; frozen, antenna,
rebuilt, levels, faults and record not applicable (record writes). Against run 30:

==================  ==========  ==========
Figure              Run 30      Run 31
==================  ==========  ==========
Setup (worst mode)  +20.042 ps  +20.042 ps
Hold                +5.337 ps   +5.337 ps
Cell area           8,094.4     8,097.4
Design area (flow)  17,609      17,612
Wire length um      422,052     422,131
Power mW            91.27       91.28
Timed endpoints     53,645      53,645
Excepted endpoints  4,974       4,974
==================  ==========  ==========

The new cells and nets change no timed path. runs/signoff.csv was written from this run
(commit 19b4229). The other own checks (clock summary, idle power, scan shift,
four-state) were not run on this trial; the release run that follows runs them all.
