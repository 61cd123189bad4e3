===========================
vff_slice integration guide
===========================

``vff_slice`` is one virtual-fabric forwarding slice of the 48-port director switch,
and the chip places it twelve times. Each copy is a hardened block in ASAP7, built flat
with its 16 SRAM macros, timed at 1.0 GHz, and handed over as the views that
``make views`` writes into ``build/views``. The function at the pins is given in
*vff_slice interface*, and the design behind it in *vff_slice specification*.

Where a figure below depends on the layout, it names the run that it comes from. The
generated files name their run and commit in their first line, and *vff_slice clock
summary* gives the clock and idle-power figures of the same layout.

Hand-off views
==============

``make views`` writes every view from the final database of the flow
(``6_final.odb`` with its extracted parasitics ``6_final.spef``), checks the
constraints and the scan chains that it derives from that database, and lists the
files with their sizes and SHA-256 digests in ``MANIFEST``. Give the run's name and commit on the command line,
for example ``make views RUN_NAME="run 32" RUN_COMMIT=19b4229``, so that the generated
files carry them.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - File
     - Made from
     - Use it for
   * - ``vff_slice.gds``
     - the final stage's GDS, standard cells merged in; the SRAM macros are empty
       cells, because the kit has no layout for them
     - chip assembly, chip DRC and LVS once the real memories are put in
   * - ``vff_slice.lef``
     - the final database, with pin shapes and an obstruction over every layer that
       the block uses
     - chip floorplan, placement and routing
   * - ``vff_slice_slow.lib``, ``vff_slice_fast.lib``
     - the final database and parasitics with the ``func`` constraints at SS and FF,
       each corner in a session of its own, without the constraints' input drivers
     - chip timing in the functional mode; there is no model of the shift mode
   * - ``vff_slice_final.v``
     - the final netlist
     - chip gate-level simulation, LVS, flat timing and test pattern generation
   * - ``vff_slice_scan.v``
     - the placed database, before the clock tree
     - the scan-inserted netlist of the deliverables, for reference only (see
       `Scan test`_)
   * - ``vff_slice.spef``
     - the flow's extraction of the final layout
     - flat timing of the chip with ``vff_slice_final.v``
   * - ``vff_slice_func.sdc``, ``vff_slice_shift.sdc``
     - the block's own constraints of each mode, with the clock arrivals that they
       take from the layout written in as numbers
     - timing the block alone on its final netlist and parasitics, and the port
       budgets of `Port budgets`_
   * - ``vff_slice_scan_chains.txt``
     - the final netlist, traced from each ``scan_in`` port to its ``scan_out`` port
     - test pattern generation and the tester's chain set-up
   * - ``MANIFEST``
     - the files above
     - checking a copy of the views, and which netlist carries which scan order

The hand-off constraints differ from the block's own in one way. The block's budgets
count from the mean clock arrival at its registers, which its own constraints find on
the layout at each run. The hand-off files hold that arrival as a number for each
corner, so you must name the corner before reading one, as in
``set vff_corner slow`` (or ``fast``), or set the environment variable ``VFF_CORNER``.
``make views`` reads each hand-off file on the final layout at both corners and fails
unless every port's setup and hold slack equals the slack under the block's own
constraints.

Placement and pins
==================

The block is a 2:1 rectangle, about 123.7 um wide and 247.3 um tall, with its long side
north-south. Place it in R0, R180, MX or MY only, because the FinFET devices of ASAP7
must all run one way. MY and R180 swap the west and east edges, and MX and R180 the
north and south edges, so the rows below then apply to the mirrored edge.

The pins stand in groups in the order of the table, one group to each region, at a
pitch of 0.096 um. Within a group the bits are interleaved: bit 0 of each field in
the order given, then bit 1 of each field that has one, and so on, starting at the
south end of a vertical edge and the west end of a horizontal one. The LEF gives
every pin's exact place.

=====  =====  ==============================  =============================================
Edge   Layer  Group, in order                 Region
=====  =====  ==============================  =============================================
west   M4     ``rx<n>_tdata``, ``_tkeep``,    one lane of 42.2 um beside the zoning
              ``_tlast``, ``_tvalid``,         columns for each port, port 0 northmost
              ``_tready``
east   M4     ``tx<n>_tdata``, ``_tkeep``,    the same lanes as the ingress, port 0
              ``_tlast``, ``_tvalid``,         northmost
              ``_tready``
north  M5     ``bm_up``, ``bm_req_valid``,    the middle 40% of the edge, above the
              ``bm_req_port``,                 admission unit
              ``bm_req_fabric``,
              ``bm_req_route``,
              ``bm_gnt_valid``,
              ``bm_gnt_port``,
              ``bm_rel_valid``,
              ``bm_rel_fabric``
south  M5     ``clk``, ``rst_n``, ``pclk``,   the foot of the lookup spine, between the
              ``presetn``, ``paddr``,          zoning columns
              ``psel``, ``penable``,
              ``pwrite``, ``pwdata``,
              ``prdata``, ``pready``,
              ``pslverr``, ``scan_en``,
              ``test_mode``, ``scan_in``,
              ``scan_out``
=====  =====  ==============================  =============================================

In the LEF of run 32 (its pins are those of run 26, line for line) each ingress or
egress group spans about 7.1 um of its lane, the buffer-manager pins run from x = 83.3
to 86.5 um and the south pins from x = 71.9 to 81.7 um. The abstract blocks every layer
from M1 to M9 over the whole block, so no chip route crosses it, and its supply pins
are the M9 straps of `Power`_.

Port budgets
============

Each budget is the delay outside the block, at the pin, counted from the arrival of the
port's clock at one of the block's own registers, the one nearest the mean arrival of
all registers of that clock on the final layout. A max delay counts from the late
arrival at that register and a min delay from the early one. An input must therefore
reach its pin no later than that clock arrival plus its max budget, and hold its value
until the early arrival plus its min budget. For an output the max budget is the time
that the outside needs before the next edge, counted at the same point. The
constraints assume a ``BUFx2_ASAP7_75t_R`` driving each input and a load of 4 fF on
each output.

==================  ========================  =====  ================  ===========
Interface           Ports                     Clock  Max budget        Min budget
==================  ========================  =====  ================  ===========
Ingress             ``rx<n>_*``               clk    450 ps            0
Egress              ``tx<n>_*``               clk    400 ps            0
Buffer manager      ``bm_*``                  clk    550 ps            0
APB                 ``paddr`` to ``pslverr``  pclk   5 ns              0
Scan, chains 1-7    ``scan_in[7:1]``,         clk    100 ps            0
                    ``scan_out[7:1]``
Scan, chain 0       ``scan_in[0]``,           pclk   100 ps            0
                    ``scan_out[0]``
Resets              ``rst_n``, ``presetn``    each   0, bounded at     not checked
                                                     1 ns
==================  ========================  =====  ================  ===========

The budgets are those of the functional mode, and each reset counts against its own
clock (``clk`` for ``rst_n``, ``pclk`` for ``presetn``). The scan ports carry no
function while ``scan_en`` is low, so their 100 ps only keeps their paths timed. In
the shift mode every port has a budget of 5 ns against the 10 ns period. The
functional inputs go into registers at the pins and the outputs come from registers at
the pins, except that ``rx<n>_tvalid`` also reaches the enable of the ingress pin
registers' clock gate through one gate, and ``tx<n>_tready`` drives the hold of the
egress output register directly. The resets are asynchronous at the pins, and their
paths inside the block are bounded at 1 ns without a hold check.

The hand-off constraints show the mean arrival of each clock at each corner in their
header. In run 32 the reference register of ``clk`` in the functional mode is reached
243.7 ps (early) to 297.6 ps (late) after the clock pin at SS, and 158.7 ps to
188.2 ps at FF.

Clocks
======

=================  =========  ==================================================
Clock              Frequency  Use
=================  =========  ==================================================
``clk``            1.0 GHz    core clock, all logic but the APB slave
``pclk``           100 MHz    APB slave, asynchronous to ``clk``
both, in test      100 MHz    scan shift and capture, in phase, ``test_mode`` high
=================  =========  ==================================================

The constraints add 30 ps of setup and 8 ps of hold uncertainty to both clocks and
derate cells and nets by 5% early and late.

The block's tree of ``clk`` starts at one buffer beside the clock pin and reaches the
registers and SRAM clock pins several hundred picoseconds later. Your tree sees the
block's ``clk`` pin as one sink, so it must reach that pin earlier than the chip
registers that talk to the block by the block's own insertion delay, or the port
budgets above are lost to skew. The Liberty views give that delay as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and ``pclk``, and
*vff_slice clock summary* gives the spread of the arrivals. In run 32 the flops and SRAM
clock pins of ``clk`` are reached 253.9 to 326.4 ps after the pin at SS and 153.9 to
218.1 ps after it at FF.

``pclk`` is asynchronous to ``clk``. Every crossing between the two passes a two-flop
synchronizer or is held stable and sampled after one, and each such path is bounded at
1 ns. Nothing in the block needs ``pclk`` and ``clk`` to keep a phase.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB slave. Both are active low and
asynchronous at the pins, and each is synchronized in its own domain for assertion and
release, so the moments of assertion and release are free. A low pulse on ``rst_n`` of
at least 2 ``clk`` periods always resets the core, and a shorter one is still seen by
the APB side. ``presetn`` must stay low for at least 2 ``pclk`` periods with ``pclk``
running, because the APB slave samples it only on ``pclk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What a reset of this domain alone does
     - The first access after it ends
   * - ``rst_n``
     - Every core register returns to its reset value, configuration included, and the
       frames in flight are lost. ``rx<n>_tready``, ``tx<n>_tvalid``, ``bm_req_valid``
       and ``bm_up`` fall one cycle before the logic enters reset, and a frame on
       ``tx<n>`` may stop in mid-frame. The APB side answers every transfer with
       ``pslverr`` while it sees the core in reset.
     - The table clear then runs for 256 cycles. The ports become ready and ``bm_up``
       rises when it ends, and the first accepted beat after an idle cycle or a
       ``tlast`` starts a frame. An APB transfer after the APB side has seen the core
       leave reset is held at most until 64 ``clk`` cycles after the reset has ended
       and then completes normally, but a table command is refused until
       STATUS.CLEAR_DONE is 1. Write
       the configuration and tables again, as *vff_slice interface*, section Bring-up,
       describes.
   * - ``presetn``
     - The APB transfer in flight is abandoned. The core, its configuration and its
       traffic keep running, and the core completes the handshake it had.
     - The first transfer waits until the APB side has seen the acknowledge of that
       handshake fall, and is then handled normally.

The exact timing of the flag that tells the APB side of a core reset, and the outcome
of a transfer across a core reset, are given in *vff_slice interface*, section APB
across a core reset.

Scan test
=========

The block is full scan with eight chains, stitched by the flow. No chain mixes the two
clock domains, and the reset synchronizer flops and the APB side's reset catch flop
are not scanned.

=======  =======  ================
Chain    Clock    Flops
=======  =======  ================
0        pclk     130
1 to 7   clk      1,358 or 1,359
=======  =======  ================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. To shift, hold ``scan_en``,
``test_mode`` and both resets high, and run both clocks in phase at 100 MHz. For
capture, bring ``scan_en`` low between two edges and keep ``test_mode`` high. The
shift constraints time ``scan_en`` against ``clk`` with a budget of 5 ns, in both of
its states and through its own tree to every scan flop and clock gate.
``scan_en`` opens every clock gate, and ``test_mode`` passes each reset pin straight to
its logic, past the synchronizers, so the tester controls the resets directly. Each
flop is an ASAP7 SDFH, which shifts its scan input to QN inverted, so a bit leaves a
chain of N flops after N shifts, inverted when N is odd.

The flow stitches the chains once in the order of the global placement and once more
after the clock tree, by clock leaf and arrival, with the same flops and ends. The scan-inserted
netlist ``vff_slice_scan.v`` is written before the second stitch, so its order differs
at almost every position. Make patterns only on ``vff_slice_final.v`` with
``vff_slice_scan_chains.txt``, which lists each chain's ports, domain, length and
flops in order. ``make views`` shifts a pattern through every chain of the final
netlist in simulation, with the chains read from that description, and compares the
description with the chain order that the flow recorded.

Power
=====

The standard-cell rails on M1 and M2 are tied to straps on M8 and M9, the only supply
layers. The M8 straps are 0.10 um wide, run east-west halfway between each pair of
rails and alternate between the nets. The M9 straps, which the chip's grid must meet,
run north-south from y = 2.2 to 245.2 um:

=====  ======  ===========  ======================================
Net    Width   Pitch        Centres (x, um)
=====  ======  ===========  ======================================
VSS    3.9 um  10 um        3.013, 13.013, ..., 113.013 (12 straps)
VDD    3.9 um  10 um        8.013, 18.013, ..., 118.013 (12 straps)
=====  ======  ===========  ======================================

The block's static drop was analysed with feed points under bumps of 16 um, one every
50 um in both directions for each rail, the rails offset by 25 um. Each bump feeds the
two straps of its net that run about 5 um either side of its centre. The straps are
shifted 1.013 um east of the bumps' lattice, so that 24 of them fit the core and each
edge carries both nets, and both straps of a bump's net stay inside the bump.

=====  ======================  ===================================
Net    Bump centres, x (um)    Bump centres, y (um)
=====  ======================  ===================================
VDD    12, 62, 112             11, 61, 111, 161, 211
VSS    37, 87                  36, 86, 136, 186, 236
=====  ======================  ===================================

The specification's limit is 2.5% of the supply (17.5 mV at 0.7 V) on each rail, from
these bumps to the cells, and it belongs to the block's own grid alone. Sign-off read
1.58% on VDD and 1.74% on VSS at 91.3 mW on the final layout of run 32. The drop of the
chip's grid and package up to these bumps adds to the block's, so the chip's budget
must hold the block's 2.5% and, above it, a share of its own. If your bumps stand elsewhere
over the block, the block's drop no longer holds and must be analysed again with feed
points under them (the ``[power]`` table of the sign-off configuration). The westernmost
strap (VSS, centred at x = 3.013 um) begins at x = 1.06 um and the easternmost (VDD,
centred at x = 118.013 um) ends at x = 119.96 um, so both edges carry both nets.

Spare cells
===========

The layout holds 661 spare cells in 91 islands over the standard-cell area, each tied
low through its own TIELOx1 (91 more cells), so that a logic fix after hand-off can be
made in metal and vias alone (run 32). The spares stage places 88 islands after the
global placement; the late spares after the ECO's hold round add 3 more beside the
cells that the repairs placed out of reach, one of them in the channel between FIFO
macros F3 and F2. Every logic cell of the final layout has a spare of each kind within
15 um (worst 14.4 um, run 32). The islands nearest the control registers of the register
block, the admission unit, the lookup and each egress unit carry a third row. The mix,
the placement rules and the names are given in *vff_slice specification* (Floorplan,
Spare cells).

=========  =====  =============================================
Cell       Count  Note
=========  =====  =============================================
NAND2x1    99
NOR2x1     99
INVx1      91
BUFx2      91
XOR2x1     91
AO22x1     91     2:1 select with an INVx1 on the select
SDFHx1     99     clock on ``clk``, D, SE and SI tied low
TIELOx1    91     one for each island
=========  =====  =============================================

To make a metal-only change, you synthesise the changed RTL, map the changed cones onto
the nearest spares, move the nets of the fix from the island's tie net
(``spare_<island>_tielo``) to the spare pins, route only the changed nets, and sign off
with the base layers frozen and ``spare_*`` excepted from the frozen placement. A spare
flop is already on a leaf of the clock tree, so it needs no clock wire. The flop of a
late island (islands 88 to 90) hangs on the leaf of another spare flop, up to 28 um
away, so its clock comes later than its neighbours'; check hold on a fix that uses it.
To scan it, you cut a chain between two neighbouring flops and put the spare's SI and
QN into the gap, and the chain then inverts once more. The scan chain description of
the release lists no spare flop.

SRAM views
==========

The 16 SRAM macros are the fakeram abstracts of the ASAP7 platform: 12 of
``fakeram_256x64`` for the domain and zoning tables and 4 of ``fakeregfile_64x64`` for
the delay FIFOs. Their Liberty views are typical only, and every corner uses them, so
the constraints derate the macros by 10% early and late in place of the 5% on other
cells. Every figure that rests on these views is an estimate: the timing of the paths
into and out of the macros, the skew and arrivals of their clock pins, the hold repair
at their inputs, and the power. You must run timing, power and the drop again with the
real memories and their views at every corner, and put their layout into the GDS.

Open items and known weaknesses
===============================

Sign-off passes on run 32, release 1.2, and on run 33, the same layout under the current
size limit and header-latency count (SIGNOFF PASS, and ``signoff run --release``). Every
one of the project's own checks passes there. One item stands open in ``signoff/pending`` as a
fault of the sign-off tool (the surviving mutant below), and the weaknesses below are
known.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - SRAM clock lead
     - The SRAM clock pins are padded to arrive 31 ps before the mean flop arrival at
       SS. The delay chains that set this shrink more at FF than the flops' wires, so
       the lead was 29.1 ps at SS and 21.0 ps at FF in run 32, 1.0 ps above the
       bottom of the project's window of 20 to 60 ps at FF. Both figures rest on the
       typical-only SRAM views.
   * - Slew on the scan enable
     - Release 1.1 had its worst slew, 317.6 ps at FF against 320 ps, on the scan
       flops' SE pins behind one net of 92 loads. The ECO's hold round now splits a
       slow net's loads by place, and run 32's worst slew is 279.9 ps at SS.
   * - SRAM input hold at FF
     - The hold checks at the SRAM inputs rest on the typical-only views, derated by
       10%. Run them again with the real memories.
   * - Surviving mutant
     - One mutant survives sign-off's mutation check: an egress clock-gate enable held
       on, which only costs power. ``make lane_gate`` proves that the lane with its
       enable held at 1 is equal at its ports to the lane as built, so no test at the
       ports can catch it. The assertion in ``vff_egress`` catches it in RTL
       simulation (``make lane_gate`` shows this on one bench run), but the mutation check simulates a flattened copy of the design without
       assertions or internal names, and its own proof does not finish at this size.
   * - ECO router retry
     - The ECO's detailed route can stop on DRT-1231 on a cell that the ECO did not
       move; it then destroys the wires of that cell's nets and routes again, which
       passed each time it was needed. Run 32 needed it once in each round, each time
       on a FIFO flop's SE pin.
   * - Idle power and skew of the spare flops
     - The spare flops sit on the ungated clock, on free branches of their own. Idle
       power is 14.2% of full load against 15% (10.3% in release 1.1), and skew at SS
       72.5 ps against 80 ps (63.6 ps). Hanging the spare flops under a gated branch
       was not tried.
   * - RTL comparison
     - Sign-off's comparison of the netlist with the RTL passes, but 223 of 30,821
       compare points (CRC states) rest on 64 random runs of 20,000 cycles, not on a
       proof (run 32).
