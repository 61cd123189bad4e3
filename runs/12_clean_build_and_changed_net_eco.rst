Run 12: a clean build to sign-off, with an ECO that routes only what it changes
===============================================================================

`make signoff` ran in a fresh clone of commit e56452c with an empty build
folder, from synthesis to GDS and on into the whole sign-off, in one
invocation (2 h 11 min wall time, 26 GB at the most, in detailed routing).
The RTL is the frozen one of commit d340d00. The whole sign-off was then run
again on the same final database in the main checkout with `--record -j 11`,
which wrote runs/signoff.csv and compared the lock, and the project's own
checks that the first invocation did not reach were run by hand (see below).

.. image:: img/run12_layout.png
   :width: 200
.. image:: img/run12_congestion.png
   :width: 200

The final layout, and the global router's congestion at the route stage
(5_1_grt.odb). The ECO's global routes of the changed nets are not saved.

What was changed and why
------------------------

Up to run 11 each ECO round destroyed every signal wire, clock nets too, and
routed the whole design again, which moved clock arrivals and slack by up to
25 ps after the repair (run 11). Each round now routes only the nets that its
edits change:

- The routed database is extracted in an OpenROAD session of its own
  (flow/eco/extract.tcl), because extract_parasitics drops the router's
  minimum-area patches from the database in memory, and the kept wires must
  keep them.
- The round records every cell's master, place and orientation and every
  net's pins, opens an incremental global route, makes its edits, legalizes,
  and destroys the wires of the nets whose pins changed or whose cells are
  new, resized or moved. The incremental global route then gives those nets
  new guides, and the detailed router routes them around the kept wires.
- Locking the unchanged cells for legalization failed on a small trial
  design (DPL-0036 on 35 of 39 new buffers), so the legalizer may move
  neighbours, and their nets count as changed.
- With only the changed nets routed again, the hold round leaves 6 ps of hold
  margin (12 before) and 8 ps of setup margin (10 before).

An ECO of this kind on run 9's layout had been stopped with 727,213 router
markers halfway through its first pass. That trial extracted the layout in the
same session before its edits, so every kept wire had lost its patches, which
is the likely cause; the cause was not shown on that layout.

What the ECO did
----------------

========================== ===================== =====================
Figure                     Clock round           Hold round
========================== ===================== =====================
Extracted before           setup -20.8 ps func,  setup +10.2 ps,
                           -58.6 ps shift,       hold -24.8 ps (SS,
                           hold -0.3 ps          scan input)
Edits                      56 flop groups and    22 hold buffers
                           9 SRAM clock pins     (49 endpoints), one
                           delayed, 135 hold     pclk leaf split, no
                           buffers (144          setup repair needed
                           endpoints)
Cells moved by legalizing  429                   280
Nets routed again          1,186 (972 wires)     577 (477 wires)
Router violations          2,201, then 0 after   795, then 0 after
                           4 iterations          5 iterations
Extracted after            setup +10.2 ps,       setup +8.8 ps,
                           hold -24.8 ps         hold +3.9 ps
========================== ===================== =====================

The clock round's -24.8 ps lies where its clock edits delayed the capture
flops: the nets of those edits have no parasitics while it repairs, which is
what the hold round is for. The hold round's figures after routing equal
sign-off's to 0.1 ps.

Sign-off
--------

The verdict of `make signoff` (build folder of the clone):

::

  SIGNOFF FAIL vff_slice (not signed off): 24 passed; failed: slack, record;
  open: rtl, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every setup and hold check now passes. The slack check failed only on the two
pending rows of runs 10 and 11, which nothing fails under any more, and the
record check on the hold slack against run 11's runs/signoff.csv. The lock
was not applicable because the clone had no lock beside it; `signoff lock`
passes in the main checkout. Both rows are removed, and the run with
`--record` then gave:

::

  SIGNOFF OPEN vff_slice (not signed off): 26 passed; open: rtl, ir;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

====== ============ ============ ============ ============ ============ ============
Mode   Setup SS     Hold SS      Setup TT     Hold TT      Setup FF     Hold FF
====== ============ ============ ============ ============ ============ ============
func   +8.8 ps      +3.9 ps      +232.8 ps    +6.7 ps      +284.7 ps    +4.9 ps
shift  +37.3 ps     +3.9 ps      +240.7 ps    +6.7 ps      +346.8 ps    +4.9 ps
====== ============ ============ ============ ============ ============ ============

Worst paths at SS (timing/func/SS/setup.rpt and hold.rpt):

::

  0.0088 u_regs.command_addr[4] -> u_regs.response_data[31]
  0.0172 u_lookup.carry_valid[1] -> _78045__copy215 (clock-gate enable)
  0.0039 u_admission.req_pin_route[4] -> u_lookup.result_route[0] (hold)

Still open:

- ir: 2.75% on VDD (19.3 mV at u_fifo_3's macro, 39.4 um from the west edge,
  with the other three FIFO macros at about 19 mV) and 2.88% on VSS (20.2 mV
  at clock_trunk_742 to 747, stacked at (63.6, 123.1) um). The die holds
  three VDD bump columns (x = 12, 62 and 112 um) and two VSS columns (37 and
  87 um): the FIFO macros sit midway between VDD columns, and the trunk
  buffers midway between VSS columns.
- rtl: as in runs 10 and 11, bm_req_fabric[3:0] and the next state of
  lk_fabric differ, 1,024 registers downstream are left unmatched, and 167
  CRC state bits are undecided (points.txt). The 117 unpaired registers
  include the same register under two names (lk_fabric[3:0] in the RTL,
  u_lookup.result_fabric[3:0] in the netlist) and registers of identical
  names and widths on both sides (queue_rd, queue_count and grants of every
  egress unit). gatesim passes, and the bench's model checks bm_req_fabric
  on every request. Not yet confirmed either way.

The project's own checks
------------------------

`make signoff` stopped its own checks at the first failure (the clock
summary), so idle power, scan shift and four-state did not run in it; they
were first run by hand on the same database. The own_checks target now runs
all four and fails at the end. A second `make signoff` in the same clone, on
commit 8b315c0, kept every stage (inputs unchanged), ran the whole sign-off
again (SIGNOFF OPEN, 26 passed, the record check among them; open: rtl, ir)
and then all four own checks, with the figures below (33 min):

========================= ============== ============== ==========
Figure                    SS             FF             Target
========================= ============== ============== ==========
Skew (flops, SRAM pins)   71.8 ps        90.6 ps        80 ps
Insertion delay           378.5 ps       280.1 ps       350 ps
SRAM lead on flop mean    34.6 ps        33.1 ps        20 to 60
Hold buffers (cell area)  10.09%                        under 10%
SLVT cells                7.0%                          35%
Gated flops               98.6%                         90%
========================= ============== ============== ==========

- Idle power: standard cells draw 24.68 mW busy and 2.65 mW idle, 10.7%
  (at most 15%), pass.
- Scan shift through all 8 chains of the final netlist: pass (151 s).
- Four-state: pass (on the RTL).

Skew at SS is within its target now that the clock wires are kept (96.1 ps
in run 11). At FF it is 90.6 ps: the tree is balanced at SS with chains of
small buffers, which speed up more from SS to FF than the wire-dominated
branches. Insertion delay was 377.8 ps at the latest unpadded flop on the
routed layout before the ECO, so the ECO cannot bring it under 350 ps.

Hand-off views: `make views` in the same clone, after `make signoff`, kept
every stage (inputs unchanged) and wrote vff_slice.gds, vff_slice.lef (739
pins), vff_slice_slow.lib and vff_slice_fast.lib (each in a session of its
own), vff_slice_scan.v, vff_slice_final.v, vff_slice.spef and the SDC of both
modes.

What follows
------------

- Static drop: spread or move the clock trunk's stacked buffers toward a VSS
  bump column, and add stacks or strap width at the FIFO macros' VDD pins.
- Insertion delay and skew at FF: a faster path from the south clock pin to
  the upper trunk, and balancing that holds at both corners.
- Hold buffers: 8,415 come from the repair after the tree, 3,468 from the
  repair at global route and 157 from the ECO. Followed to the pins that they
  end on in the final database, 8,214 of the 12,069 feed scan inputs (SI):
  the chains are stitched by placement before the tree, so a hop often
  crosses from a late branch to an early one. Run 13 stitches them again
  after the tree.
- The rtl check's pairing of the lookup's fabric register.
