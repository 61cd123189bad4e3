Run 23: an SRAM lead of 31 ps at SS (trial, sign-off failed on hold)
=====================================================================

A trial on a branch of commit ab66f31 that sets the SRAM clock pins' lead on
the mean flop arrival to 31 ps at SS instead of 28 (clock_tree::balance_srams
in flow/cts/post_cts.tcl and sram_lead in flow/eco/eco.tcl), to answer run 22's
miss of 19.8 ps at FF against the project's window of 20 to 60 ps. It ran from
run 22's placement (the stages up to placement kept their stamps) through the
tree, routing, both ECO rounds and the final stage: 1 h 42 min, sharing the
machine with run 22's release checks and views. The ECO's clock round stopped
on DRT-1231 at the same pin as run 22 (u_regs.vf_id[163]/SE), and the retry
routed it. The project's clock check was run on its final layout, and the whole
sign-off afterwards (below). The other project checks were not run, and it is not
a release.

============================================ ============== ==============
Figure (scripts/clock_summary.sh)            Run 22         Run 23
============================================ ============== ==============
SRAM lead, SS / FF                           26.2 / 19.8 ps 28.4 / 21.0 ps
Skew, SS / FF                                58.6 / 52.3 ps 67.2 / 54.8 ps
Insertion delay, SS / FF                     322.7 / 216.5  329.8 / 220.5
Hold buffers                                 3.34%          3.25%
Flow's setup / hold after the ECO (ps)       +17.5 / +4.5   +22.9 / +4.6
============================================ ============== ==============

Every clock figure passes in run 23, but skew at SS rose by 8.6 ps with the
earlier SRAM pins.

Sign-off of the trial
---------------------

The whole sign-off (``signoff run signoff/vff_slice.toml -j 6`` on the trial's
build) failed on one item, hold at FF, in both modes. Every other check passed::

   FAIL  slack        40 of 42 items passed, 725 s
   hold/func/FF: -0.000226 ns (at least 0), scan_in[7] to u_egress_3.queue_count[0]$_SDFF_PP0_/SI;
   1 of 21202 endpoints miss, by 0.000226 ns in all
   SIGNOFF FAIL vff_slice (not signed off): 27 passed; failed: slack

The flow had read the worst hold as +4.6 ps. Port delays count from a register
near the mean clock arrival. Sign-off times one corner at a time and takes, at
FF, the register nearest the FF mean (``u_fifo_3.side_entry[55][5]``). The flow
SDC was read once, after the tree, and the written SDC kept the register chosen
there (``u_egress_3.queue_entry[15][12]``) through both ECO rounds, although the
clock round moves the arrivals. The hold round read this path 9.4 ps better than
sign-off did and left it alone. Read again on the final layout with both corners
loaded, at_mean_arrival takes ``u_egress_2.out_valid`` and reads it 1.7 ps better
still, because the register nearest both means is not the one nearest the FF mean.

The fix (commit 12dfd11) makes two changes. The flow SDC takes the register
nearest the fast corner's mean, where the port paths have the least hold margin.
Their setup at SS has more than 150 ps to spare, so the slow corner's register is
not needed there. The ECO now reads the flow SDC again after loading the
extracted parasitics, instead of the written SDC. With both changes, a session
on run 23's final layout reads the path at -0.23 ps, as sign-off does. The hold
round of run 23, repeated with the fix up to its routing, found 49 endpoints under
its 6 ps margin where it had found 47, and the other slack figures in its first
report were unchanged.

================================================== ========== ==========
Hold of scan_in[7] at FF on run 23's final layout  Flow       Sign-off
================================================== ========== ==========
Written SDC, register chosen at the tree           +9.12 ps   -0.23 ps
Flow SDC read again, at_mean_arrival               +1.44 ps   -0.23 ps
Flow SDC read again, register nearest the FF mean  -0.23 ps   -0.23 ps
================================================== ========== ==========

The lead of 31 ps and the fix go together into run 24.
