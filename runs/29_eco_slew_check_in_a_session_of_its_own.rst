Run 29: the ECO's slew check in a session of its own (trial on run 27's case)
=============================================================================

In run 27 the hold round's slew check after routing read 304.2 ps on the loads of two
of the four groups that it had just split off the scan enable net, through three
passes, where a new session on the same layout read 34 to 39 ps. Each pass buffered
those groups again.

Cause
-----

The check ran in the session that made the edits, and that session's timing graph
was out of date for the split nets, not its parasitics. A probe repeated run 27's
hold round on the same database at the same 12 threads, with a report inserted after
the first check::

   eco: slew check 1: 2 nets over 290 ps
   probe first: eco_slew0_17_net10960 eco_slew0_1710961/Y output slew 0.000000 lib BUFx12_ASAP7_75t_L
   probe first: eco_slew0_17_net10960 u_ingress_1.pin_data[58]$_DFFE_PP_/SE input slew 304.229950 lib SDFHx1_ASAP7_75t_L
   probe after_network_changed: eco_slew0_17_net10960 u_ingress_1.pin_data[58]$_DFFE_PP_/SE input slew 28.654526 lib SDFHx1_ASAP7_75t_L
   probe after_reread: eco_slew0_17_net10960 u_ingress_1.pin_data[58]$_DFFE_PP_/SE input slew 32.117363 lib SDFHx1_ASAP7_75t_L

The new buffer's output had never been given a slew (0.0 ps), and its 19 loads still
held the figures of their old driver from before the split (303.1 to 304.2 ps). The
net's extracted wire was in (``report_net``: 1.8 fF of wire on 19 loads), and reading
the SPEF again did not change the loads' figures. Only a rebuild of the graph
(``sta::network_changed``) brought them to 28.7 ps, and 32.1 ps with the SPEF read
once more. The step that left the graph behind was not isolated: two probes that made
the same split with a shorter repair sequence, at 8 threads, read correctly.

Fix
---

The check now runs in a session of its own (``flow/eco/slew_check.tcl``), which reads
the written database and the new extraction, as sign-off does, and lists the nets
over the limit. The round repairs only the listed nets, so its repair no longer reads
the edit session's slews either.

Trial
-----

The hold round with the fix ran on a copy of run 27's input (run 26's clock-round
database, 5_4_eco.odb) at 12 threads. The first slew pass was the same as run 27's
(19 buffers, 246 cells moved in legalization), and the check then found nothing::

   slew check: 0 nets over 290 ps
   eco: slew check 1: 0 nets over 290 ps

A further session on the round's output (5_route.odb with its last extraction) read
the same: 0 nets over 290 ps, the worst input slew 285.9 ps at ``_78257__copy26/SE``
(run 27's sign-off: 285.9 ps at SS on that pin), and 32.1 to 36.9 ps on the loads of
the scan enable groups. The round took 22 min 10 s, against 48 min 32 s in run 27,
and inserted 19 buffers where run 27 inserted 23. The final stage and sign-off did
not run on this trial; release 1.2 (run 30) carries the fix.
