Run 13: scan chains stitched again after the tree (trial to global route)
=========================================================================

Run 12 ended with 12,069 hold buffers, 10.09% of cell area against a target
of under 10%. Followed to the pins that they end on, 8,214 of them feed scan
inputs: the chains are stitched by placement before the tree is built, so a
shift hop often runs from a flop on a late branch to one on an early branch.

flow/cts/scan_order.tcl now runs in the tree stage, once the SDC is read
again and before repair. Each chain keeps its flops, its first input net and
its last flop (never a synchronizer's first stage), and is stitched again leaf
by leaf: the flops of one leaf net together, the leaves in falling order of
clock arrival in bins of 10 ps, and the leaves of one bin in a serpentine by
y. A hop then captures earlier than it launches, or within one leaf or one
bin. Buffers that fed the old order and now drive nothing are removed (4 on
this placement), and vff_scan_chains.txt is written again.

The trial ran the tree and global-route stages (`do-cts`, `do-5_1_grt`, 8
threads) on run 12's placed database, with the flow of this commit. It was
judged at global route only: detailed routing, the ECO, the final stage and
sign-off have not run with this change.

.. image:: img/run13_layout.png
   :width: 200
.. image:: img/run13_congestion.png
   :width: 200

Placement and global routes after the trial's global route, and the router's
congestion.

========================================= ============ ============
Figure                                    Run 12       Run 13 trial
========================================= ============ ============
Hold endpoints found after the tree       4,896        1,665
Hold buffers inserted after the tree      8,415        3,559
Hold buffers inserted at global route     3,468        1,199
Setup worst slack at global route         +1.8 ps      +0.1 ps
Hold worst slack at global route          +5.1 ps      +6.7 ps
Standard-cell area at global route        8,846.6 um2  8,328.1 um2
Instances at global route                 64,714       57,599
Global-route wire length                  547,418 um   556,909 um
Overflow                                  0            0
========================================= ============ ============

The tree stage was run a second time on top of the chain file that the first
had written, as happens when the stage is redone from a kept placement: the
same order (the two chain files are equal) and the same 3,559 buffers. The
first flop of a chain is therefore found from its scan_in port, not from the
file.

Leaf nets per chain: 16 for the pclk chain, 144 to 230 for the seven clk
chains. Wire length rose 1.7% for 7,115 fewer cells. Setup at global route is
closer to zero (+0.1 ps, with no setup violation), which the ECO's setup
repair and margin will have to carry.

What follows
------------

- The next whole run takes this through detailed routing, the ECO, the
  final stage and sign-off; the scan shift check then reads the new chain
  order from vff_scan_chains.txt.
