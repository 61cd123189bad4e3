Run 10: the frozen RTL to GDS, and the first whole sign-off run
===============================================================

The RTL of commit d340d00 (the RTL freeze) went through the flow of commit
aee2414 with `make route` (8 threads, routing 12), then through the ECO stage
as it stood before commit d74908e (one round: balance, hold, shift-mode reset
paths, full reroute; 12 threads) and `make final`. The whole sign-off then
ran on it in both modes at every corner (`signoff run signoff/vff_slice.toml
--record -j 6`, 50 minutes), which wrote runs/signoff.csv. The project's own
checks ran on its final netlist and extracted parasitics
(`scripts/clock_summary.sh`, `scripts/idle_power.sh`, `scripts/scan_shift.sh`,
`tests/fourstate/run.sh`), called one by one rather than through
`make own_checks`.

What the ECO did
----------------

Extracted before the ECO, the routed layout had func setup -20.8 ps at SS,
shift-mode setup -58.6 ps (the reset bypass) and hold -0.3 ps at FF. The clock
round removed no chain stage, delayed 56 flop groups and 9 SRAM clock pins,
inserted 135 hold buffers and repaired the shift-mode paths to +20.0 ps; the
full reroute ended with 0 router violations and 449,882 um of wire. Extracted
after it: setup -1.1 ps (two clock-gate enables), hold -17.5 ps at SS and
-12.2 ps at FF, on flops of the lookup pipe whose clock groups the round had
delayed. The hold repair had run before the new clock nets had any parasitics,
so the capture clocks it saw lacked their wire delay.

Sign-off (`build/signoff/run10`, verdict SIGNOFF FAIL)
------------------------------------------------------

::

  PASS  lock, design, size, placement, parasitics, electrical, corners,
        coverage, grid, bench, macros, constrained, exceptions, sdc, mutants,
        goals
  pass under stale pending rows: gatesim, equiv, crossings, power, record,
        setup of shift mode (the rows are removed)
  N/A   rebuilt, frozen, antenna, levels, faults
  structure  bm_req_fabric[4] constant, paddr[1:0] unread
  lvs        12 database shapes missing from the GDS (M2)
  drc        V1.M2.EN.2 16,818, M3.S.6 1,091, M2.S.6 190, V1.S.3 2 (65 of
             325 windows), and the same 12 missing shapes
  routing    Min_Area M2 13,793 and M3 874, Corner_Spacing M2 to M6 4,597,
             5 end-of-line and 1 spacing marker
  slack      setup func SS -1.1 ps (2 endpoints); hold -17.5 ps SS,
             -12.8 ps TT, -12.2 ps FF (26, 14 and 10 endpoints), both modes
  clocks     clock slew 62.8 ps at TT on 10 pclk flops (limit 60); port
             skew 20.3 ps clk and 27.4 ps pclk at SS
  ir         static drop 2.75% VDD, 2.86% VSS (limit 2.5%), 91.5 mW
  rtl        bm_req_fabric[3:0] and the next state of lk_fabric differ from
             the RTL; 58 RTL registers without a partner, 167 undecided

Causes, as far as read:

- Routing, DRC and LVS: the note "no wire has a patch: extract_parasitics
  drops them" — the ECO extracted the layout before writing its database, so
  the router's minimum-area patches were lost. The ECO now writes first.
- Hold and setup: the ECO's order, above. A second round with every net
  extracted follows (run 11).
- Clock slew: one leaf of the pclk tree (clkbuf_2_2__f__42582_, a BUFx24)
  drives 14 flops of u_apb.request_wdata; its wire gives up to 64 ps. The
  hold round splits that net.
- Structure: both are by the specification (5-bit fabric numbers at every
  FABRICS setting; a byte address whose bits 1:0 are ignored) and are now
  listed under [[allow]] with those reasons.
- IR drop: the worst VDD point is at u_fifo_3's macro in the south-west, the
  worst VSS point at the clock trunk mid-die; the grid and the assumed bump
  pattern are unchanged since run 9 and were not judged before.
- rtl: synthesis merged registers of equal content in the lookup pipe
  (address_fabric with address_key[52:48], read_fabric with read_key[52:48])
  and the check lists those and lk_fabric[4:0] as having no partner; the
  output difference follows lk_fabric. equiv (final netlist against the
  synthesised one) and the gate-level bench pass. Whether the check or the
  netlist is wrong is not yet shown.

The project's own checks
------------------------

`scripts/clock_summary.sh` on 6_final.odb with 6_final.spef:

========================= ============== ============== ==========
Figure                    SS             FF             Target
========================= ============== ============== ==========
Skew (flops, SRAM pins)   73.5 ps        91.4 ps        80 ps
Insertion delay           377.8 ps       279.4 ps       350 ps
SRAM lead on flop mean    35.6 ps        33.7 ps        20 to 60
Hold buffers (cell area)  10.05%                        under 10%
SLVT cells                7.0%                          35%
Gated flops               98.6%                         90%
========================= ============== ============== ==========

Arrivals in the summary carry the constraints' 5% late derate, as in the
flow's timing.

- Idle power (`scripts/idle_power.sh`, final netlist, 6_final.spef): standard
  cells 24.67 mW busy and 2.64 mW idle, 10.7% (at most 15%): pass.
- Scan shift (`scripts/scan_shift.sh`, final netlist): 8 chains shift: pass.
- Four-state (`tests/fourstate/run.sh`): pass.

Why the tree is late
--------------------

At the tree (4_cts.odb, estimated), the latest unpadded flop was already at
370 ps (run 9: 337 ps). Its path at SS, extracted after routing: port and
root 43 ps, root to an upper trunk buffer 124 ps (the wire runs 120 um from
the south clock pin to the die's centre, with up to 188 ps of slew at the
trunk inputs at the tree), a padding stage, the egress lane's root gate 72 ps
(five stems, 26 fF), stem 46 ps, leaf 20 ps. Run 10's placement spread the
egress lanes over 8 to 10 stems each (run 9: 4), so the lane gates drive
longer wires. The balance then pads the early groups up to the latest, so
insertion follows the latest unpadded branch. Not changed in this run.

What follows
------------

Run 11: the same layout through the hold round (`make eco_hold`), the final
stage and a whole sign-off run again.
