Run 20: the ECO's slew repair, checked again on the routed wires
==================================================================

Commit 719490e, in a fresh clone whose build folder was a copy of run 19's.
Every stage up to the routed database kept its stamp (its inputs had not
changed), so `make signoff` ran the two ECO rounds, the final stage, the whole
sign-off and the project's checks: 55 min (3,283 s) on 15 cores. The clock
round's parasitics came out equal to run 19's, line for line below the SPEF
header, so the stages repeat exactly at their pinned thread counts.

The change is in the ECO's hold round. Run 19 put a BUFx4f beside the driver
of each net with a load over 290 ps on the extracted wires. Behind a BUFx5
scan-enable branch (place7240, 63 loads) that weaker buffer slowed the SE pins
from under 320 ps to 347 ps, and the test_mode net, driven by its port, was
passed over, which left the shift repair's NAND2 copies at 439 ps. The round
now resizes a buffer driver below x12 to BUFx12 (the x12 with the 1.16 fF
input), puts a BUFx12 beside any other driver, a port among them, to drive all
the loads, and after routing extracts the layout again and repeats the repair
while any net is over 290 ps, twice at most.

In run 20 the round resized place7240 and put BUFx12 buffers beside test_mode,
_42925_, clone11242, clone11243 and _77806_. The check after routing found no
net over 290 ps, so no second pass ran. Neither round stopped on DRT-1231.

.. image:: img/run20_layout.png
   :width: 200
.. image:: img/run20_congestion.png
   :width: 200

The final layout, and the global router's congestion (5_1_grt.odb, the same
database as run 19's; no overflow).

Verdict
-------

SIGNOFF FAIL: 27 checks passed. `electrical` failed only on its pending row:
no pin is over the slew limit at any corner, and sign-off asks for the row to
be removed. `record` passed against run 19's figures in runs/signoff.csv.

The project's clock check failed in both corners on non_lvt_clock_cells (1
against 0): wire7339, an RVT BUFx16f that the post-CTS repair_design put on the
net from the root buffer to the lookup pipe's root gate. The cell has been
there since the tree stage, so run 19's check failed the same way
(build/flow/results/.../clock_summary_slow.txt of run 19); run 19's record and
the README had said that every project check passed, which was wrong.

======================================== ====================== ======================
Figure                                   Run 19                 Run 20
======================================== ====================== ======================
Setup at SS, func / shift                +23.3 / +29.6 ps       +23.3 / +48.3 ps
Worst hold (FF)                          +4.6 ps                +2.8 ps
Static drop VDD / VSS                    2.49% / 1.73%          2.49% / 1.73%
Pins over the slew limit, SS / TT / FF   67 / 2 / 2             0 / 0 / 0
Wire length                              421,280 um             421,307 um
Cell area (sign-off)                     8,004.2 um2            8,004.9 um2
Power at the workload                    90.3 mW                90.3 mW
Skew at SS / FF                          59.4 / 55.4 ps         59.1 / 55.2 ps
Insertion delay at SS / FF               321.1 / 218.3 ps       320.8 / 218.1 ps
SRAM lead, SS / FF                       29.4 / 22.4 ps         29.4 / 22.4 ps
Clock cells not LVT (own check)          1 (fail)               1 (fail)
Hold buffers                             3.55%                  3.55%
SLVT cells                               10.1%                  10.1%
Gated flops, idle power                  98.6%, 10.1%           98.6%, 10.1%
Scan shift, four-state                   pass, pass             pass, pass
======================================== ====================== ======================

Worst paths, from sign-off's reports:

::

    setup SS  +0.0233 ns  u_regs.command_addr[2] -> u_regs.response_data[11] (func)
    setup SS  +0.0483 ns  rst_n -> _78198__copy64 (shift mode, 1 ns bound)
    hold  FF  +0.0028 ns  rx1_tdata[11] -> u_ingress_1.pin_data[11]

The worst VDD point reads 17.435 mV (2.4907%) at clock_trunk_597 and
clock_trunk_599, two BUFx24 buffers in neighbouring rows at x = 63.56 um. The
drop there falls by 2 mV within 1.3 um to the east (VDD.voltage.csv of the ir
check), since the rails on M1 and M2 meet the grid only under the M9 straps of
their own net: the spine's rails begin at x = 62.69 um beside a zoning macro,
and the nearest VDD stack is under the strap at x = 68.013 um. The next hot
spot, 2.0%, is the quadrant buffer clock_quadrant_11 at the end of a rail by
the FIFO macro u_fifo_2.

What followed
-------------

Commit ff7d5ec gives every cell on a clock path its LVT twin after each
repair_design (post-CTS and both ECO rounds), and commit ab66f31 stands the
trunk, root and quadrant buffers of clk on a VDD strap. Both change the tree
stage, so the next run starts from an empty build folder.
