===================
vff_slice interface
===================

At its pins ``vff_slice`` has four ingress streams from the MACs (``rx0`` to ``rx3``),
four egress streams to the shared buffer (``tx0`` to ``tx3``), a request, grant and
release link to the buffer manager, an APB slave for configuration, and the clock, reset
and test pins. The function behind them is described in *vff_slice specification*.

All outputs come from registers at the pins with no logic after them, and the ``tx<n>``
outputs are the egress output register itself. All inputs go into registers at the pins
with no logic before them, except ``tx<n>_tready``, the resets, ``test_mode`` and the
scan pins. ``rx<n>_tvalid`` also drives, through one AND gate with the registered
ready, the clock-gate enable of the ingress pin data registers, and is timed to that
gate's enable setup.

Ports
=====

The ports are listed in the order of the module. ``<n>`` stands for the ports 0 to 3,
and each ``rx<n>`` or ``tx<n>`` row stands for four ports. The budget is the delay
outside the slice against the port's clock (the input delay of an input, the output
delay of an output). Hold is timed with no external delay. Each port is driven by
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

==================  ===  =====  =====  ===========  =========================================
Port                Dir  Width  Clock  Budget       Function
==================  ===  =====  =====  ===========  =========================================
``clk``             in   1      clock               core clock
``rst_n``           in   1      none   async        core reset, active low
``pclk``            in   1      clock               APB clock
``presetn``         in   1      none   async        APB reset, active low
``rx<n>_tdata``     in   64     clk    450 ps       ingress data, byte 0 first on the wire
``rx<n>_tkeep``     in   8      clk    450 ps       0xFF, or 0x0F on the last beat
``rx<n>_tlast``     in   1      clk    450 ps       last beat of the frame
``rx<n>_tvalid``    in   1      clk    450 ps       beat offered
``rx<n>_tready``    out  1      clk    450 ps       beat accepted, a pin register
``tx<n>_tdata``     out  64     clk    400 ps       egress data, output register
``tx<n>_tkeep``     out  8      clk    400 ps       0xFF, on the last beat as received
``tx<n>_tlast``     out  1      clk    400 ps       last beat of the frame
``tx<n>_tvalid``    out  1      clk    400 ps       beat offered
``tx<n>_tready``    in   1      clk    400 ps       drives the output register hold directly
``bm_up``           out  1      clk    550 ps       slice takes part in the link
``bm_req_valid``    out  1      clk    550 ps       one request
``bm_req_port``     out  2      clk    550 ps       ingress port of the frame
``bm_req_fabric``   out  5      clk    550 ps       local fabric
``bm_req_route``    out  16     clk    550 ps       route, all 16 bits
``bm_gnt_valid``    in   1      clk    550 ps       one grant
``bm_gnt_port``     in   2      clk    550 ps       port of the granted request
``bm_rel_valid``    in   1      clk    550 ps       one buffer released
``bm_rel_fabric``   in   5      clk    550 ps       fabric of the released buffer
``paddr``           in   12     pclk   5 ns         byte address, bits 1:0 ignored
``psel``            in   1      pclk   5 ns         APB select
``penable``         in   1      pclk   5 ns         APB enable
``pwrite``          in   1      pclk   5 ns         APB write
``pwdata``          in   32     pclk   5 ns         write data
``prdata``          out  32     pclk   5 ns         read data
``pready``          out  1      pclk   5 ns         transfer complete
``pslverr``         out  1      pclk   5 ns         transfer refused
``scan_en``         in   1      clk    5 ns shift   scan shift enable, clock gate test enable
``test_mode``       in   1      both   5 ns shift   bypasses the reset synchronizers
``scan_in``         in   8      both   5 ns shift   chain inputs, stitched by the flow
``scan_out``        out  8      both   5 ns shift   chain outputs, 0 in the RTL
==================  ===  =====  =====  ===========  =========================================

The ``tx<n>_tready`` path is the one exception to the pin-register rule. After the 400 ps
budget and the 30 ps setup uncertainty, about 570 ps remain inside the slice for it to
reach the hold enable of the output register and the skid entry. In mode ``shift`` both
clocks run in phase at 10 ns and ``test_mode`` is high. ``scan_en`` is high while the
chains shift and low for capture, and it is timed against ``clk`` with the 5 ns budget.

Ingress streams
===============

A beat is transferred on ``rx<n>`` in a cycle with ``tvalid`` and ``tready`` high. A
frame runs from its first header word to its CRC, one beat per cycle. The frame format,
the use of ``tkeep`` and the CRC are given in *vff_slice specification*, section Frame
format and byte order.

The MAC leaves at least one idle cycle (``tvalid`` low) between frames. With legal
traffic (frames of at least 4 beats, 5 when tagged, prompt grants (each within 32 cycles
of its request at the pins) and ``tx<n>_tready`` high) ``rx<n>_tready`` is high in every
cycle in which the MAC offers a beat. A MAC that sends shorter frames or leaves no idle
cycle is only slowed.

``rx<n>_tready`` falls for these reasons:

- the header slot and the pending header register of the port could both be in use
  when a new frame starts,
- the decision credits of the port could all be in use when a new frame starts,
- the delay FIFO is nearly full, which happens behind a late grant or a low
  ``tx<n>_tready``,
- the core is in reset or the table clear after it has not ended.

Inside a frame the FIFO level, a reset or the clear hold ``tready`` low, and so can a
header or credit shortage, because ready is decided before the ingress sees whether the
beat on the pins ends its frame. Legal traffic never meets the shortage. The exact rule
is given in *vff_slice specification*, section Ingress. Because ready is decided one
cycle ahead, it may stay low for one cycle more than the condition needs.

Egress streams
==============

A beat is transferred on ``tx<n>`` in a cycle with ``tvalid`` and ``tready`` high. Once
``tvalid`` is high, it stays high and the data, keep and last hold until the beat is
transferred. ``tx<n>_tready`` drives the hold enable of the output register and the load
of one skid entry without a register, so no beat is lost or repeated whatever the pattern
of ``tready``. The egress sends one beat per cycle while ``tready`` is high.

Port ``tx<n>`` carries the forwarded frames of ``rx<n>`` in arrival order. A frame whose
route has TAG set starts with an inserted VFT header beat, and each frame ends with a
regenerated CRC, which is complemented for a frame marked bad.

Buffer-manager link
===================

A request is one cycle of ``bm_req_valid`` with its port, fabric and route. At most one
request is raised per cycle, and the link has no back-pressure. The buffer manager
returns one grant for each request, and the grants for one port come in that
port's request order. A grant is one cycle of ``bm_gnt_valid`` with ``bm_gnt_port``, and
it belongs to the oldest ungranted request of that port. When a frame leaves the buffer,
the buffer manager returns a release, one cycle of ``bm_rel_valid`` with the fabric of
the frame.

``bm_up`` is low during a core reset and during the table clear after it, and rises when
the clear ends. When ``bm_up`` falls, the buffer manager must drop the slice's ungranted
requests, end any partial frame on ``tx0`` to ``tx3`` and send no release for buffers
it granted before. It sends no grant and no release once it has seen ``bm_up`` low; a
buffer manager that registers ``bm_up`` may still send them in the two cycles after it
falls. The slice ignores every grant and release that it counts while ``bm_up`` is
low, and they set no error bit. The slice then restarts all counts at zero, in step
with the buffer manager.

APB
===

The slave follows APB3 with wait states. Its inputs are registered at the pins, and a
transfer starts from the registered access phase. It then waits with ``pready`` low
while it crosses to the core domain and back through two-flop synchronizers. With
``clk`` at 1.0 GHz and ``pclk`` at 100 MHz, a register transfer completes at most 7
``pclk`` cycles after its access phase begins. A table command completes only after the
table access is done, at most 9 ``pclk`` cycles after its access phase begins.
``prdata`` and ``pslverr`` are valid in the cycle in which ``pready`` is high, and
``prdata`` is 0 for every write. The pin registers still show the finished access in the
cycle after ``pready``, so that cycle is skipped. An APB3 master puts the setup phase of
its next transfer there, so it sees no effect.

``pslverr`` is 1 only in these cases, and the access is then not performed:

- the APB side sees the core in reset (``prdata`` is 0),
- a TBL_CMD of 1 or 2 that executes before the table clear after a core reset has ended,
- a TBL_CMD of 1 or 2 for the domain table whose INDEX lies in a macro at or above
  ``FABRICS``/4 (INDEX 0x400 and above with 16 fabrics).

The core checks the clear and the index when the command executes, against TBL_ADDR as
it is then. Every other transfer ends with ``pslverr`` 0. Unlisted addresses read 0, and
writes to them are ignored.

Registers
=========

Registers are 32 bits wide at byte addresses. Bits that are not listed read 0. Writes
to the read-only registers (ID, STATUS, TBL_RDATA and COUNT) are ignored. The index f
runs over 0 to ``FABRICS`` - 1, and the registers of fabrics at or above ``FABRICS``
read 0 and ignore writes. All registers return to their reset values at a core reset.
RW1C bits are cleared by writing 1, and a counter is cleared by any write.

================  ================  ===========  ==========  ===================================
Address           Name              Access       Reset       Fields
================  ================  ===========  ==========  ===================================
0x000             ID                RO           0x56460001  identification
0x004             STATUS            RO           0x00001000  [0] CLEAR_DONE, [1] TBL_BUSY (reads
                                                             0), [13:8] FABRICS
0x008             ERR               RW1C         0           [0] REL_ZERO, [1] GNT_NONE, sticky
0x010             ZONE_EN           RW           0           [FABRICS-1:0] zoning per fabric
0x014             SVC_PORTS         RW           0           [3:0] ports that lead to fabric
                                                             services
0x020 + 4n        PORT_CFG n        RW           0           [11:0] DEFAULT_VFID, [23:16] HOPCT
0x040             TBL_ADDR          RW           0           [10:0] INDEX, [12] TABLE
0x044             TBL_WDATA_LO      RW           0           table word bits 31:0
0x048             TBL_WDATA_HI      RW           0           table word bits 63:32
0x04C             TBL_CMD           WO, reads 0              command, see `Table access`_
0x050             TBL_RDATA_LO      RO           0           table word bits 31:0
0x054             TBL_RDATA_HI      RO           0           table word bits 63:32
0x100 + 4f        VFMAP f           RW           0           [11:0] VF_ID, [12] VALID
0x200 + 4f        QUOTA f           RW           0           [9:0] buffers allowed
0x280 + 4f        COUNT f           RO           0           [9:0] buffers in use
0x300 + 32n + 4c  CNT n c           RO, write    0           [31:0] frames, wraps at 2^32
                                    clears
================  ================  ===========  ==========  ===================================

STATUS reads 0x00001000 while the clear runs and 0x00001001 after it, with 16 fabrics.
With 16 fabrics VFMAP occupies 0x100 to 0x13C, QUOTA 0x200 to 0x23C and COUNT 0x280 to
0x2BC.

The counters CNT n c count per port n and cause c. Causes 0 to 3 are discards counted at
the decision. Causes 4 and 5 are counted by the ingress, whatever the decision. The
slots of c = 6 and 7 read 0 and ignore writes.

===  ========  ==================================================================
c    Cause     Counted frame
===  ========  ==================================================================
0    VFMISS    no VF_ID map entry
1    ZONEMISS  zoned and not in the zoning table
2    NOROUTE   domain route with VALID 0
3    QUOTA     fabric count at its quota
4    BAD       CRC failed or short, one count per frame
5    LONE      lone VFT word, dropped at the ingress
===  ========  ==================================================================

Each event leaves its unit as a one-cycle pulse in the cycle after its cause, and the
register block registers it once more. A counter therefore shows the new count 3 cycles
after the cycle of the cause: the cycle in which a lone VFT word is in the ``rx<n>`` pin
register, cycle 8 of the header pipeline for a discard (*vff_slice specification*,
section Header pipeline), and the cycle in which the last word of a bad frame is in the
FIFO write register (the cycle after it is in the ``rx<n>`` pin register). In the same
way an ERR bit is set 3 cycles after the cycle in which its grant or release is in the
pin register.

Table access
------------

The tables are reached indirectly through TBL_ADDR. TABLE selects the domain table (0)
or the zoning table (1), and INDEX is the word index. For the domain table INDEX is
{fabric[4:0], domain[7:2]}, and a word holds the routes of four domains. For the zoning
table INDEX is {way, hash[8:0]}. The word formats, the hashes and a worked example of
each are given in *vff_slice specification*, section Lookup.

To write a word, you write TBL_ADDR, TBL_WDATA_LO and TBL_WDATA_HI, then 1 to TBL_CMD.
To read one, you write TBL_ADDR, then 2 to TBL_CMD, and read TBL_RDATA_LO and
TBL_RDATA_HI. Only these two values act.

=====  ==================================================================
Value  Action of a TBL_CMD write
=====  ==================================================================
1      TBL_WDATA is written to the word at TBL_ADDR, TBL_RDATA is unchanged
2      the word at TBL_ADDR is read into TBL_RDATA
other  none, and the transfer ends with ``pslverr`` 0
=====  ==================================================================

The TBL_CMD transfer completes only when the word is written or read, so
STATUS.TBL_BUSY always reads 0. The table macros have no write mask, so you write all
four routes of a domain word together.

To move a zoning entry, you write it at its new place first and then write zero at the
old one. Insert with the reference model's cuckoo insertion to fill the table beyond 90%.

Bring-up
--------

After a core reset all registers and tables are at their reset values. To bring the slice
up:

1. Read STATUS until it answers without ``pslverr`` and CLEAR_DONE is 1.
2. Write VFMAP, PORT_CFG, QUOTA and SVC_PORTS.
3. Write the domain routes and the zoning entries through the table registers.
4. Set ZONE_EN for the zoned fabrics.

The ports are ready from the end of the clear, so frames that arrive before the
configuration is written are discarded (VFMISS, NOROUTE or QUOTA).

Requests that meet
==================

Where two requests meet on one address or resource, the outcome is as follows. "Order
free" means that either order may occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - APB table access and a lookup in the same cycle
     - The lookup goes first, and the access takes a cycle in which no lookup issues. A
       lookup reads each table word wholly before or wholly after a write (order free).
   * - APB table access held back by lookups
     - The arbiter makes room for it within the bound given in *vff_slice
       specification*, section Header pipeline, and the lookups behind it wait one
       cycle.
   * - APB table access during the clear after a core reset
     - ``pslverr`` = 1 and no access, TBL_RDATA unchanged. Other registers answer
       normally. STATUS.CLEAR_DONE shows the end of the clear.
   * - Admission and release of one fabric in one cycle
     - The admission is checked against the count before the cycle, and the count is
       unchanged.
   * - Release at count zero
     - Ignored, and ERR.REL_ZERO is set. With an admission of that fabric in the same
       cycle the count becomes 1. A release of a fabric at or above ``FABRICS`` is
       treated the same way.
   * - QUOTA write while the count moves
     - The count is not touched. Admissions after the write use the new quota, and a
       quota at or below the count discards frames (QUOTA) until releases lower it.
   * - VFMAP write during a lookup of that VF_ID
     - The lookup uses the old or the new mapping (order free). Lookups after the write
       completes use the new one. Two valid entries with one VF_ID give the lowest f.
   * - PORT_CFG write while frames of that port are in flight
     - Each frame uses the old or the new DEFAULT_VFID and HOPCT (order free), and its
       tag carries the VF_ID that its lookup used. Frames whose SOF arrives after the
       write completes use the new values.
   * - Zoning entry write or cuckoo move during a lookup of that entry
     - Each lookup reads each word before or after each write (order free). A move that
       writes the new place first does not make a lookup miss.
   * - Domain word write during a lookup of that word
     - The lookup uses the old or the new word (order free).
   * - Counter read while the counter increments
     - The read returns the value before or after the increment (order free), and no
       increment is lost. In the core a read takes the value from before the increment
       of the cycle in which it executes.
   * - Counter write (clear) in the cycle in which the registered event reaches the
       counter
     - The counter is 0.
   * - ERR write (RW1C) in the cycle in which the registered event sets the same bit
     - The bit stays set.
   * - Grant for a port with nothing outstanding
     - Ignored, and ERR.GNT_NONE is set.
   * - Grant or release while ``bm_up`` is low, such as in the two cycles after it falls
     - Ignored, and no error bit is set.
   * - ``tx<n>_tready`` low while ``tx<n>_tvalid`` is high
     - The output register holds its beat, and the skid entry takes the beat behind it.
       No beat is lost or repeated.

Resets at the ports
===================

A low pulse on ``rst_n`` of at least 2 ``clk`` periods always resets the core. A shorter
pulse may be missed by the core but is still caught by the APB side. ``presetn`` must
stay low for at least 2 ``pclk`` periods with ``pclk`` running. Shorter pulses are not
allowed. After a core reset, ``bm_up`` and ``rx<n>_tready`` rise at the 259th ``clk``
edge after the first edge that samples ``rst_n`` high.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - Core reset (``rst_n``)
     - APB reset (``presetn``)
   * - ``rx<n>``
     - ``tready`` falls one cycle before the logic enters reset and stays low until the
       clear ends. The next SOF is found by the resume rule of *vff_slice
       specification*, section A core reset alone.
     - Not affected.
   * - ``tx<n>``
     - ``tvalid`` falls one cycle before the logic enters reset, possibly in mid-frame,
       and stays low until the logic leaves reset. ``tkeep`` and ``tlast`` reset to 0.
       The first beat after the reset starts a new frame.
     - Not affected.
   * - ``bm_*``
     - ``bm_up`` and ``bm_req_valid`` fall with ``rx<n>_tready``. ``bm_up`` rises when
       the clear ends, and requests follow only after it.
     - Not affected.
   * - APB
     - Transfers complete with ``pslverr`` while the APB side sees the core in reset
       (see below). All core registers return to their reset values.
     - The transfer in flight is abandoned, and the core completes the handshake it had.
       The core registers keep their values. The first transfer after the reset waits
       until the APB side has seen the acknowledge of that handshake fall and is then
       handled normally.

APB across a core reset
-----------------------

The APB side sees a core reset through a catch flag that is set at once when ``rst_n``
falls, however short the pulse. While it sees the flag set, every transfer, new or
waiting, completes with ``pslverr`` = 1 and ``prdata`` = 0, and its request is dropped.
This covers a transfer in the first ``pclk`` cycle after ``rst_n`` rises. The APB side
sees the flag clear at the latest at the sixth ``pclk`` edge after ``rst_n`` rises. The
core never performs a request that was high through its reset, and a request raised
after the flag has cleared may wait until a hold-off of 64 ``clk`` cycles after the core
reset has ended, then completes normally. The timing of the flag and of the hold-off is
given in *vff_slice specification*, section Core reset seen from pclk.

For a transfer across a core reset, long or short, the outcome is:

- ``pslverr`` = 0 means that the core performed it once (a write may then be wiped by the
  reset that followed),
- ``pslverr`` = 1 means that it may or may not have been performed before the reset, and
  it was not performed after it.

In all cases the core registers hold their reset values after a reset that reached the
core, no transfer hangs, and the first transfer after the flag clears behaves normally.
A table command in that transfer still needs the clear to have ended.
