Run 30: release candidate with spare cells and the new slew check (fresh clone of 49e8289)
==========================================================================================

``make signoff`` in a fresh clone of 49e8289 with an empty build folder, in one
invocation: 2 h 28 min (09:59:53 to 12:27:51, 8,878 s), on a machine shared with the
trials of runs 28 and 29 and a mutation-check run. Exit status 2.

Verdict: **SIGNOFF FAIL**. 27 checks passed, lock, frozen, antenna, rebuilt, levels and
faults were not applicable, and ``record`` failed on one figure::

   FAIL  record       22 of 23 items passed, 0 s
           fail excepted_endpoints: 4974, recorded as 4972 (within 0.02)

The spares and the rerouted layout move the figures (cell area +1.5%, power +1.1%),
and runs/signoff.csv still held run 26's. Two more endpoints fall under the timing
exceptions; which two was not traced. Of the project's own checks, the clock summary,
idle power, scan shift and four-state checks passed, and the spare check failed::

   check_spares: NAND2x1  none within 15.0 um of the logic cell at 41.61 39.83
   check_spares: NAND2x1  worst reach 14.7 um, 3 logic cells beyond 15.0 um
   check_spares: FAIL (7)

The three cells are hold buffers (``hold9133``, ``hold9159``, ``hold10153``) that the
repair after the tree placed in the pocket between the FIFO macros F3 and F2, a
channel where the spares stage sets no island. The stage covers only the cells of the
global placement. The DRT-1231 retry of the ECO's detailed route was needed once in
the clock round (five nets destroyed and routed again).

=========================================== ======================= =======================
Figure                                      Run 26 (release 1.1)    Run 30
=========================================== ======================= =======================
Sign-off verdict                            SIGNOFF PASS (28)       SIGNOFF FAIL (record)
Setup at SS, worst mode                     +28.7 ps                +20.0 ps
Hold, worst corner                          +4.6 ps                 +5.3 ps
Cell area (sign-off)                        7,978.5 um2             8,094.4 um2
Wire length (sign-off)                      419,853 um              422,050 um
Power (sign-off)                            90.3 mW                 91.3 mW
Skew, SS / FF                               63.6 / 55.0 ps          72.5 / 64.2 ps
Insertion delay, SS / FF                    324.7 / 219.8 ps        326.4 / 218.1 ps
SRAM lead, SS / FF                          29.7 / 21.0 ps          29.1 / 21.0 ps
Hold buffers, share of cell area            3.24%                   3.42%
SLVT share of cells                         10.5%                   10.1%
Gated flops                                 98.6%                   97.6%
Idle power, share of busy                   10.3%                   14.2%
Scan shift, four-state                      8 of 8, pass            8 of 8, pass
Spare cells                                 none                    728 in 88 islands;
                                                                    check fails on 3 cells
=========================================== ======================= =======================

Worse figures and their causes:

* Idle power rose from 10.3% to 14.2% of busy power (limit 15%). The clock power of
  the idle window went from 1.35 to 2.26 mW: the 96 spare flops sit on the ungated
  clock, and the tree gives the 163 ungated flops (77 in run 26) their own free
  branches, which run in idle.
* Skew rose by 8.9 ps at SS and 9.2 ps at FF, within 80 ps. The free branches that the
  spare flops add were not traced against the latest and earliest flops.
* Gated flops fell from 98.6% to 97.6% because the spare flops count as ungated.

Not done on this run: ``signoff run --release``, ``make views``, ``make clock_summary``,
the layout picture and the worst paths. The whole sign-off with ``--record`` in the
main checkout on this build then passed with the lock compared (SIGNOFF PASS, 28
checks passed, record not applicable) and wrote runs/signoff.csv from run 30.

Later: the late spares stage (run 31) puts an island beside the three hold buffers, and
the spare check passes on its output.
