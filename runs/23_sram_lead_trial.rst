Run 23: an SRAM lead of 31 ps at SS (trial, not signed off)
============================================================

A trial on a branch of commit ab66f31 that sets the SRAM clock pins' lead on
the mean flop arrival to 31 ps at SS instead of 28 (clock_tree::balance_srams
in flow/cts/post_cts.tcl and sram_lead in flow/eco/eco.tcl), to answer run 22's
miss of 19.8 ps at FF against the project's window of 20 to 60 ps. It ran from
run 22's placement (the stages up to placement kept their stamps) through the
tree, routing, both ECO rounds and the final stage: 1 h 42 min, sharing the
machine with run 22's release checks and views. The ECO's clock round stopped
on DRT-1231 at the same pin as run 22 (u_regs.vf_id[163]/SE), and the retry
routed it. Only the project's clock check was run on its final layout; neither
sign-off nor the other project checks were run, and it is not a release.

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
earlier SRAM pins. The change is not in the release; it stays a candidate for
the next whole run, which must then pass sign-off.
