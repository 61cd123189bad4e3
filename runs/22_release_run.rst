Run 22: the release run
=======================

`make signoff` ran on commit ab66f31 in a fresh clone with an empty build
folder, in one invocation: 2 h 05 min (7,484 s, 13:23:48 to 15:28:32) on 15
cores, of which the continuous-integration run shared the first 15 minutes.
Against run 20 it gives every cell on a clock path its LVT twin after each
repair_design, and stands the trunk, root and quadrant buffers of clk on a
VDD strap of M9. Run 21 (commit 2927b57, fresh clone) was stopped in detailed
routing when run 20's clock check showed the RVT clock cell, since it carried
that cell too.

The tree stage swapped no cell (the repair after the tree put no buffer on a
clock net this time). The ECO's clock round found the latest unpadded flop at
317.5 ps at SS, removed 47 chain stages and delayed 48 flop groups and 3 SRAM
clock pins. Its detailed route stopped once on DRT-1231 (pin
u_regs.vf_id[163]/SE), and the retry that destroys the wires of that cell's
nets routed it. The hold round buffered 9 slow nets and resized 2 drivers;
its check on the extracted wires then found one net over 290 ps (net321, the
rst_n input buffer, 303 ps), resized its driver, routed again, and found none.

.. image:: img/run22_layout.png
   :width: 200
.. image:: img/run22_congestion.png
   :width: 200

The final layout, and the global router's congestion (5_1_grt.odb: 20.55% of
the routing resource used, no overflow).

Verdict
-------

SIGNOFF PASS: 28 checks passed. Not applicable: lock (the clone has no locked
copy beside it; the run in the main checkout compares it), frozen, antenna,
rebuilt, levels and faults. `record` passed against run 19's figures.

The project's checks (`make own_checks`) passed but for one figure: the SRAM
clock pins lead the mean flop arrival by 19.8 ps at FF, against the project's
window of 20 to 60 ps (26.2 ps at SS). The target is 28 ps at SS; the delay
chains that set the lead shrink more at FF than the flops' wires do, and this
layout lost 6.4 ps of it between SS and FF (run 19: 7.0 ps). Sign-off's hold
check at the SRAM inputs, on the typical-only SRAM view derated by 10%, passes
at every corner. The miss is listed in signoff/pending.

======================================== ====================== ======================
Figure                                   Run 20                 Run 22
======================================== ====================== ======================
Setup at SS, func / shift                +23.3 / +48.3 ps       +17.5 / +38.7 ps
Hold at SS / TT / FF                     +17.0 / +9.6 / +2.8 ps +15.6 / +9.7 / +3.5 ps
Static drop VDD / VSS                    2.49% / 1.73%          1.57% / 1.73%
Pins over the slew limit                 0                      0
Worst clock slew (sign-off)              53.5 ps                49.5 ps
Wire length                              421,307 um             420,875 um
Cell area (sign-off)                     8,004.9 um2            7,984.6 um2
Power at the workload                    90.3 mW                90.3 mW
Skew at SS / FF                          59.1 / 55.2 ps         58.6 / 52.3 ps
Insertion delay at SS / FF               320.8 / 218.1 ps       322.7 / 216.5 ps
SRAM lead, SS / FF                       29.4 / 22.4 ps         26.2 / **19.8** ps
Clock cells not LVT                      1 (fail)               0
Hold buffers, share of cell area         3.55%                  3.34%
SLVT cells                               10.1%                  10.2%
Gated flops, idle power                  98.6%, 10.1%           98.6%, 10.2%
Scan shift, four-state                   pass, pass             pass, pass
Header latency (bench)                   10 cycles              10 cycles
Utilization at floorplan, die            54.16%, 30,583.6 um2   54.16%, 30,583.6 um2
======================================== ====================== ======================

Worst paths, from sign-off's reports:

::

    setup SS  +0.0175 ns  u_regs.command_addr[2] -> u_regs.response_data[19] (func)
    setup SS  +0.0387 ns  rst_n -> u_admission.u_clock_gate.icg (shift mode, 1 ns bound)
    hold  FF  +0.0035 ns  tx2_tready -> u_egress_2.skid_valid

The worst VDD point moved from the trunk buffers (17.4 mV in run 20) to the
FIFO macros' supply pins at x = 39.39 um (0.6890 V, 11.0 mV below the
supply, 1.57%); the worst
VSS point is unchanged at 1.73%.

Release
-------

On this build:

- `signoff run signoff/vff_slice.toml --release` in the clone of ab66f31:
  SIGNOFF PASS, 28 passed (lock not applicable there).
- The whole sign-off with `--record` in the main checkout, lock compared:
  SIGNOFF PASS, 28 passed (record not compared, written); it wrote
  runs/signoff.csv.
- `--release` in the main checkout at commit a9a3027, with that record and the
  project's SRAM-lead row in signoff/pending: SIGNOFF PASS, 29 passed.
- `make views RUN_NAME="run 22" RUN_COMMIT=ab66f31` wrote every view. Its
  checks passed: under the hand-off constraints all 737 ports' slacks equal the
  block's own at SS and FF in both modes (largest difference 0.001 ps), and a
  pattern shifts through all eight chains of the final netlist read from the
  chain description.
- doc/clock_summary.rst was generated from this layout (`make clock_summary
  RUN_NAME="run 22" RUN_COMMIT=ab66f31`).
