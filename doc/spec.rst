=======================
vff_slice specification
=======================

The design
==========

``vff_slice`` is the virtual-fabric forwarding slice of a 48-port 64GFC Fibre Channel
director switch. The switch carries 12 slices, and each slice serves four ports. A slice
takes frames from four MAC ingress streams, looks up each frame's route and zoning
permission in one pipeline that the four ports share, asks the shared buffer manager for
space, and sends the rewritten frame to the buffer. It is built flat in ASAP7 at 1.0 GHz
with 16 SRAM macros.

The slice sustains 64 bits per cycle on each port and one lookup per cycle. The header
of a frame reaches the buffer-manager request pins 11 cycles after its first word is at
the ingress pins when there is no contention, one cycle inside the budget of 12.

The number of local fabrics is the parameter ``FABRICS``. It is 16, and the architecture
allows 8 to 32 in steps of 4. It sets the VF_ID map and quota entries and the number of
domain macros (``FABRICS``/4). Fabric numbers are 5 bits wide at all ports and in all
tables, whatever the value. ``FABRICS`` was set from the first synthesis, which gave
45,350 cells with 16 fabrics and 48,613 cells with 32, where 20 macros are needed. The
testbench does not override it.

The ports, the registers and the outcome of requests that meet on one resource are given
in *vff_slice interface*. This document gives the function behind them and the physical
plan.

Data flow
=========

A frame arrives on ``rx<n>`` one 64-bit beat per cycle, from its first header word to its
CRC. The ingress unit strips a VFT extended header, checks CRC-32 and writes the rest of
the frame into the delay FIFO of its port. It places one header request {VF_ID, D_ID,
S_ID} in the header slot, with the default VF_ID of the port for an untagged frame.

The lookup pipeline takes the headers out of the four slots, selects one per cycle by
round robin, maps VF_ID to a local fabric and reads the domain table of the fabric and,
for a zoned frame, the four zoning ways in the same cycle. The admission unit checks the
buffer quota of the fabric and raises one request on the buffer-manager link for each
admitted frame. Each frame that got a header request receives one decision, forward or
discard, in the decision queue of the egress unit of its port.

The egress unit reads the frame out of the delay FIFO and drops it or, after its grant,
sends it on ``tx<n>`` with a VFT tag inserted when the route asks for one and the CRC-32
regenerated. Port ``tx<n>`` carries the forwarded frames of ``rx<n>`` in arrival order.
Tables, quotas and port settings are written over APB in the ``pclk`` domain, and all
configuration registers live in the core domain.

Units
-----

===================  ========  ====================================================
Module               Per       Contents
===================  ========  ====================================================
vff_ingress          port      pin registers, VFT parse and strip, CRC-32 check,
                               header slot and pending header, decision credits,
                               FIFO write
vff_delay_fifo       port      64x64 SRAM, keep, last and bad flops, pointers
vff_egress           port      decision queue, grant count, FIFO read, elastic
                               buffer, tag insert, CRC-32 regenerate, output
                               register
vff_lookup           slice     carry registers, arbiter, VF_ID map, hashes, table
                               read, zoning compare, route select, table access,
                               table clear
vff_admission        slice     quota and count flops, outstanding requests,
                               request, grant, release, bm_up
vff_regs             slice     core-domain registers, table access, counters
vff_apb              slice     APB slave in ``pclk``, handshake to the core domain
wrappers             slice     ``vff_sram_256x64``, ``vff_sram_64x64_2clk``,
                               ``vff_clock_gate``, ``vff_sync``, ``vff_reset_sync``
===================  ========  ====================================================

Frame format and byte order
===========================

Byte k of a beat is ``tdata[8k+7:8k]``, and byte 0 is first on the wire. Frames are a
whole number of 4-byte FC words, so a beat holds two words. FC word 0 of a beat is bytes
0 to 3, word 1 is bytes 4 to 7, and bits 31 to 24 of a word are its first byte. ``tkeep``
is 0xFF on all beats except the last, which is 0xFF or 0x0F. The slice reads only bit 4
of ``tkeep``, and only on the ``tlast`` beat, where 1 marks a full beat and 0 a beat of
4 bytes.

The first beat is a VFT extended header when its byte 0 (R_CTL) is 0x50. In that case
the next beat holds D_ID and S_ID, otherwise the first beat holds them.

=================  =================================  =================================
Beat               Bytes 0 to 3 (word 0)              Bytes 4 to 7 (word 1)
=================  =================================  =================================
VFT header         R_CTL 0x50, Ver(2) Type(4)          HopCt in byte 4, bytes 5 to 7 zero
                   Rsvd(2), Priority(3) VF_ID(12)
                   Rsvd(1)
FC header          R_CTL, D_ID in bytes 1 to 3         CS_CTL, S_ID in bytes 5 to 7
=================  =================================  =================================

The fields are therefore VF_ID = {byte2[4:0], byte3[7:1]} of the VFT beat,
D_ID = {byte1, byte2, byte3} and S_ID = {byte5, byte6, byte7} of the FC header beat.

The last 4 bytes of a frame hold its CRC. They are bytes 0 to 3 of the last beat when its
keep is 0x0F and bytes 4 to 7 when it is 0xFF. The CRC is the IEEE 802.3 CRC-32 of all
preceding bytes of the frame, VFT header included (reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final complement), stored least significant byte first. This
is the zlib ``crc32`` of the preceding bytes, written little-endian.

A frame is short when it has fewer than 28 bytes (7 words) after any VFT header is
stripped. The FC maximum is 2,148 bytes with a VFT header (269 beats). Longer frames are
not handled specially.

Ingress
=======

The ``rx<n>_tvalid`` pin register samples its pin in every cycle. The ``tdata``,
``tkeep`` and ``tlast`` pin registers load only on a beat that is offered and accepted
(``rx<n>_tvalid`` and ``rx<n>_tready`` high). An idle MAC may leave noise on the data
pins, and a register that loaded it in every cycle would keep the CRC logic toggling.
All pin registers stand outside the lane clock gate.

The header request is registered in the slot at cycle 2, counted from the cycle in which
the pin register holds the SOF beat (cycle 0), for tagged and untagged frames alike.
Behind the slot the ingress has one pending header register, which takes a header that
arrives while the slot is still full. The VFT beat is not written into the FIFO. All
other beats are written with their keep, last and bad bits. The last beat is stored with
the ``tkeep`` it arrived with, and every other beat with 0xFF.

The CRC is checked in the FIFO write stage, so the bad bit is written at the same clock
edge as the last word. A word is final once it is in the FIFO, and the write pointer
also serves as the commit pointer for the egress. A full last beat is checked against
the CRC-32 residue 0xDEBB20E3, and a last beat of 4 bytes by comparing its bytes 0 to 3
with the complemented CRC state.

A tagged frame whose first beat also has ``tlast`` is a lone VFT word, whatever its
``tkeep``. It is dropped whole, raises no header request, writes nothing into the FIFO
and is counted as LONE. A frame that fails its CRC or is short is marked bad on its last
FIFO entry and counted once as BAD, even when both apply, and also when the lookup
discards it. Lone VFT words and the beats that are discarded after a core reset are never
counted as BAD.

``rx<n>_tready`` is a pin register, so it is decided one cycle ahead, while the beat on
the pins may itself be an SOF. The ingress keeps ready high for a cycle in which an SOF
could arrive only when both of these hold, counting that possible SOF on the pins:

- at most one header is open. Open are the headers in the slot and in the pending
  register, a header that the stage behind the pin register writes into them in this
  cycle, a tagged frame still waiting for its D_ID beat, and the possible SOF on the
  pins. Two may be open when the arbiter takes the slot's header in the same cycle.
- fewer frames than the depth of the decision queue (16, see `Egress`_) are counted
  against the decision credits, counting a frame that is being counted in this cycle
  and the possible SOF on the pins. Sixteen may be counted when a credit returns in the
  same cycle.

An SOF that ready then admits always finds a header register and a credit free. A frame
is counted against the credits from its SOF until its credit returns, and a lone
VFT word is not counted. Inside a frame the FIFO level, a reset or the clear hold ready
low, and so can a header or credit shortage, because ready is decided before the ingress
sees whether the beat on the pins ends its frame. Legal traffic never meets the
shortage. Ready stays
high only while the FIFO holds 60 words or fewer, because up to four more words can
arrive after the level is seen. The FIFO must not overflow, so behind a late grant or a
low ``tx<n>_tready`` the ingress holds ready low inside a frame. What a MAC with legal
traffic sees is given in *vff_slice interface*, section Ingress streams.

Header pipeline
===============

Cycle 0 is the cycle in which the ``rx<n>`` pin register holds the SOF beat. Each row
gives the cycle in which the output of a register is valid.

=====  =============================================================  =================
Cycle  Register                                                       Place
=====  =============================================================  =================
0      SOF beat in the pin register                                   west band
1      second beat in the pin register, VF_ID held                    west band
2      header request in the port's slot                              west band
3      header in the port's carry register                            spine
4      round-robin selection of one carry register                    spine
5      fabric, map hit and zoning flag with the exemptions applied    spine
6      macro enables, addresses, write enable and write data          beside the macros
7      SRAM read data                                                 macros
8      zoning compare, route select and cause                         spine, domain row
9      count update, decision, discard event and request              north band
10     request in the ``bm_req_*`` pin registers                      north edge
=====  =============================================================  =================

Without contention the request is at the north pins in cycle 10. The SOF beat was at
the ``rx<n>`` pins in cycle -1, so the latency from pin to pin is 11 cycles (10 from the
pin register), as the testbench measures. When the second beat of a tagged frame comes
late, its header reaches the slot in the cycle after that beat is in the pin register.

The lookup takes a port's header out of its slot in cycle 2 itself, whenever the port's
carry register is empty or is granted in that cycle, and not only when the arbiter
selects the port. Each port therefore has two header entries ahead of the arbiter, its
slot and its carry register. The arbiter selects one carry register per cycle by round
robin. Its pointer is the last port served and resets to 3, so port 0 is served first.
When all four ports start a frame in the same cycle, their lookups issue in four
consecutive cycles, and the last request leaves up to three cycles later.

A table access from APB uses the macros in a cycle in which no lookup issues, and a
lookup that ends in VFMISS leaves its table cycle free. When an access has waited 6
cycles, the arbiter is held for one cycle, so the access issues at the latest in its
9th cycle and the lookups behind it are delayed by one cycle. Traffic therefore cannot
starve the APB. The lookup acknowledges an access to the register block 3 cycles after
it issues.

Lookup
======

VF_ID map
---------

The map has ``FABRICS`` entries in flops, one per VFMAP register, each holding VALID and
a 12-bit VF_ID. The fabric of a frame is the lowest f whose entry is valid and matches
its VF_ID. A frame with no match is discarded with cause VFMISS.

Domain table
------------

The domain table holds 256 16-bit routes per fabric, four routes to a 64-bit word. The
domain is D_ID[23:16].

==================  ================================================================
Item                Bits
==================  ================================================================
Word index          {fabric[4:0], domain[7:2]}, 11 bits
Macro               fabric[4:2], so macros 0 to ``FABRICS``/4 - 1
Macro address       {fabric[1:0], domain[7:2]}
Route lane          domain[1:0], route in word bits [16 * lane + 15 : 16 * lane]
==================  ================================================================

A route has the following fields. ``bm_req_route`` carries all 16 bits.

=====  ===========  =================================================================
Bits   Field        Meaning
=====  ===========  =================================================================
15     VALID        0 discards the frame with cause NOROUTE (a cleared entry is 0)
14     TAG          1 inserts a VFT tag at the egress
13:0   DESTINATION  passed to the buffer manager, opaque to the slice
=====  ===========  =================================================================

For example, fabric 5 and domain 0x47 give word index 0x151, macro 1, address 0x51 and
lane 3 (word bits 63:48).

Zoning table
------------

The zoning table has four ways of 512 entries. Way w occupies macros 2w and 2w+1, and
each way has a separate 9-bit hash h_w of the key. Bit 8 of the hash selects the macro
(2w + h_w[8]) and bits 7 to 0 give the address. A key therefore has one place in each
way. The software index of an entry is {w, h_w[8:0]}, which equals macro * 256 +
address.

======  =======  ============================================================
Bits    Field    Meaning
======  =======  ============================================================
63      VALID    entry in use
62:53            not compared, written as zero
52:48   FABRIC   local fabric
47:24   S_ID     source address
23:0    D_ID     destination address
======  =======  ============================================================

The 53-bit key is K = {fabric[4:0], S_ID[23:0], D_ID[23:0]}, which lines up with entry
bits 52 to 0. Hash bit i of way w is the parity of the key under a mask::

    h_w[i] = XOR over j = 0..52 of (K[j] & M[w][i][j])      i = 0..8

The 36 masks come from a 64-bit xorshift generator with logical shifts. The generator is
the definition, and the RTL and the reference model hold the resulting constants as
literals::

    s = 64'h9E3779B97F4A7C15
    for w in 0..3, for i in 0..8:
        s = s ^ (s << 13)
        s = s ^ (s >> 7)
        s = s ^ (s << 17)
        M[w][i] = s[52:0]

===  ==================  ==================  ==================  ==================
i    Way 0               Way 1               Way 2               Way 3
===  ==================  ==================  ==================  ==================
0    53'h1b77ae0bf34dad  53'h0ea9d349428d8e  53'h1639b16b714b4f  53'h0844c269e7693f
1    53'h10eeb9026e6076  53'h1474ffb8e8ab15  53'h1b2dcfc8ae9a19  53'h01da7f6993082d
2    53'h07ce91e5906136  53'h0d854756d71f03  53'h0b0ec76d00616d  53'h128e2c987d857d
3    53'h1f050c368dcc74  53'h1c79f8ada711fd  53'h1b9b7e9a319aef  53'h116e1e6ced8137
4    53'h0b16e0a1c54aec  53'h1fc49bd63b809e  53'h1a50d59c0aa21a  53'h1870213498f7f5
5    53'h101dce4e7bfb79  53'h0199e83f5a101f  53'h0e2120826571de  53'h07b27a78869b5a
6    53'h12e144d6e8f2cf  53'h165079fc5d43ff  53'h1ecd02ed7c0cbd  53'h1a91e47f6200ec
7    53'h0a792e1af470ea  53'h1cfc387dfae6b8  53'h0981e8c1fa7be4  53'h0b4c36d0db7fed
8    53'h0a4e85b0d6e28b  53'h0edabf5585bd75  53'h06b3d3cdbdf613  53'h1305b0c0fc9252
===  ==================  ==================  ==================  ==================

For example, fabric 3 with S_ID 0x010203 and D_ID 0x0A0B0C gives K = 0x30102030A0B0C and
the hashes 0x0FD, 0x081, 0x09F and 0x14F. Its four places are software indexes 0x0FD,
0x281, 0x49F and 0x74F, and its entry word is 0x80030102030A0B0C.

A lookup hits when any of the four entries it reads has VALID set and bits 52 to 0 equal
to the key. You insert entries by cuckoo moves with the reference model's insertion,
which fills the table beyond 90%. A move writes the new place of the entry before it
clears the old one, so no lookup misses during the move.

Zoning applies to a frame when bit [fabric] of ZONE_EN is set. Two kinds of frame are
never zoned:

- frames whose D_ID lies in 0xFFFFF0 to 0xFFFFFF, the well-known addresses, so fabric
  login and the name server work in a zoned fabric,
- frames whose S_ID lies in 0xFFFFF0 to 0xFFFFFF when they arrive on a port whose bit in
  SVC_PORTS is set, so the replies of those services pass on the ports that lead to
  them.

A zoned frame that does not hit is discarded with cause ZONEMISS.

A lookup enables the domain macro of its fabric and, only when the frame is zoned, the
four zoning macros that its hashes select. A lookup that ends in VFMISS enables no macro.

Discard causes
--------------

When several causes apply, the first in this order is taken: VFMISS (nothing else is
known then), ZONEMISS, NOROUTE, QUOTA. Each discard is counted per port and cause. The
ingress counts BAD and LONE frames itself, whatever the decision.

Admission and the buffer-manager link
=====================================

Each fabric has a 10-bit quota (the QUOTA register) and a 10-bit count of buffers in
use, both in flops. A permitted frame is admitted when count[f] is below quota[f],
using the count registered before this cycle. A frame over quota is discarded with cause
QUOTA. In the same cycle the count is updated, +1 for an admission and -1 for a release
of that fabric, so an admission and a release together leave it unchanged. The check and
the update complete in one cycle, so back-to-back frames of one fabric are counted
correctly. The new count is valid in cycle 9, one cycle before ``bm_req_valid`` shows
the request. The quotas reset to 0, so all frames are discarded until you write them.

A release for a fabric whose count is zero is a protocol error. It is ignored and sets
the sticky ERR.REL_ZERO. The zero check is made before the same-cycle rule, so a release
at count 0 together with an admission of that fabric leaves the count at 1. A release
of a fabric at or above ``FABRICS`` is treated the same way.

An admitted frame raises one request (``bm_req_valid`` with the ingress port, the fabric
and the 16-bit route). At most one request is raised per cycle, and the link has no
back-pressure. The admission unit counts the outstanding requests of each port in 5
bits, from the decision in cycle 9. A grant (``bm_gnt_valid``, ``bm_gnt_port`` = p)
belongs to the oldest ungranted request of port p and is passed to egress p at the
clock edge at which it is counted. A grant for a port with nothing outstanding is
ignored and sets the sticky ERR.GNT_NONE. As for a release, the zero check comes before
the same-cycle rule, so this holds even when an admission for that port falls in the
same cycle. A grant or release is sampled by its pin register at one clock edge and
counted at the next.

``bm_up`` tells the buffer manager that the slice takes part in the link. It is low
during a core reset and during the table clear after it, and rises when the clear ends.
When ``bm_up`` falls, the buffer manager drops the slice's ungranted requests, ends any
partial frame on ``tx0`` to ``tx3`` and sends no release for buffers granted before. The
counts then start from zero in step with the buffer manager. A grant or release that is
counted while ``bm_up`` is low is ignored and sets neither ERR.GNT_NONE nor
ERR.REL_ZERO, so a buffer manager that registers ``bm_up`` and sends for two more cycles
after it falls raises no error, however short the reset.

Egress
======

The decision queue of each egress holds 16 decisions in arrival order. When the egress
takes a decision out of the queue to start its frame, it returns one credit to the
ingress of its port, and a forward also uses one counted grant then. The credit returns
at the start of the frame, and the frames accepted on a port less the frames that its
egress has started to send or to drop never exceed 16, the queue depth.

For a discard at the head, the words of the frame are read out of the delay FIFO and
dropped, whatever ``tx<n>_tready``. For a forward at the head, the egress waits until a
grant for its port has arrived and then streams the frame. Grants may arrive before the
frame reaches the head, so the egress counts them.

When the route's TAG bit is set, one 8-byte VFT header beat is sent first (keep 0xFF):

- byte 0 is 0x50 and byte 1 is 0x00,
- {byte2[4:0], byte3[7:1]} is the VF_ID of the frame, and the other bits of bytes 2 and 3
  are zero (priority 0),
- byte 4 is PORT_CFG n HOPCT of this port, and bytes 5 to 7 are zero.

The rest of the frame follows one beat later, unchanged in its alignment. Each beat
leaves with the keep stored for it in the FIFO.

The last 4 bytes of the frame are replaced by the CRC-32 of all preceding bytes as sent,
tag included. A frame marked bad is sent with the complement of that CRC, so the
receiver drops it. Bytes 4 to 7 of a last beat of 4 bytes are sent as zero.

The ``tx<n>`` data, keep, last and valid outputs are the output register itself. A word
is transferred in a cycle with ``tvalid`` and ``tready`` high, and ``tvalid`` and the
data hold until then. ``tx<n>_tready`` drives the hold enable of the output register and
the load of one skid entry directly, which is the only exception to the pin-register
rule. The egress sustains one word per cycle while ``tready`` is high.

The FIFO read round trip is 3 cycles, and a 4-word elastic buffer in the egress keeps one
word per cycle moving. The egress fills it ahead of the grant. When a forward waits at the
head of an idle egress and its words wait in the FIFO, ``tx<n>_tvalid`` rises 5 cycles
after ``bm_gnt_valid`` is at the pins, which is 3 cycles after the grant pulse reaches
the egress.

Memories
========

=============  ==================  =====================  ==========  =====================
Table          Macro               Count                  Size (um)   Organization
=============  ==================  =====================  ==========  =====================
Delay FIFO     fakeregfile_64x64   4, one per port        8.36 x 28   64 words x 64 bits
Domain table   fakeram_256x64      ``FABRICS``/4 (4)      16.72 x 42  4 routes per word
Zoning table   fakeram_256x64      8                      16.72 x 42  2 macros per way
=============  ==================  =====================  ==========  =====================

The write and read clocks of the FIFO macro come from the FIFO write-side and read-side
clock gates, so an idle macro sees no clock edge. Keep (8 bits), last and bad of each
FIFO word are held in a 64 x 10 flop array beside it. The 256x64 macro has no write
mask, so a table write is a whole 64-bit word. The read data of either macro is valid
only in the cycle after a read-enabled cycle and is captured there when it is needed
later.

All 12 table macros share one write-enable register and one write-data register. Each
zoning way has its own address register, the domain macros share one, and each macro
has its own chip enable. This arrangement is internal to the lookup, and verification
does not depend on it.

After each core reset a clear engine writes zero to all words of the 12 table macros,
all in parallel, in 256 cycles. Until the clear ends, the ports are not ready,
``bm_up`` is low, table commands are refused with ``pslverr`` and STATUS.CLEAR_DONE is 0.
CLEAR_DONE rises while the write of word 255 is still in the macro input registers, and
that write lands before any access can reach a macro.

The register block refuses a table command before the clear has ended or for a domain
macro that does not exist, as given in *vff_slice interface*, section APB. The lookup
also guards both cases. It holds an access that reaches it during the clear, and for a
domain index at or above ``FABRICS``/4 it enables no macro and returns 0. Neither case
can be reached from APB.

Clocks
======

========  ============================  ============================================
Clock     Period                        Domain
========  ============================  ============================================
``clk``   1.0 ns (func), 10 ns (shift)  all logic but the APB slave
``pclk``  10 ns (func and shift)        the APB slave and its side of the handshake
========  ============================  ============================================

``pclk`` is asynchronous to ``clk``. Setup is timed at SS, 0.63 V and 100 C with 5% OCV,
and hold also at FF. The setup uncertainty is 30 ps and the hold uncertainty 8 ps.

Clock-domain crossings
----------------------

=================================  =============  ==============================================
Signal                             Direction      Scheme
=================================  =============  ==============================================
``hs_req``                         pclk to clk    two flops, ``u_regs.u_request_sync``
``hs_addr``, ``hs_write``,         pclk to clk    held stable while ``hs_req`` is high
``hs_wdata``
``hs_ack``                         clk to pclk    two flops, ``u_apb.u_ack_sync``
``hs_rdata``, ``hs_err``           clk to pclk    held stable while ``hs_ack`` is high
``rst_n``                          pin to clk     ``vff_reset_sync`` (``u_core_reset``)
``presetn``                        pin to pclk    ``vff_reset_sync`` (``u_apb_reset``)
``rst_n``                          pin to pclk    catch flop ``u_apb.core_reset_catch``, then
                                                  two flops, ``u_apb.u_catch_sync``
``rst_n``                          pin to pclk    two flops, ``u_apb.u_core_up_sync``, for the
                                                  clear of the catch flop
=================================  =============  ==============================================

The synchronizers of the handshake and of the catch path have no reset, so after either
reset they show the true level of the other side.

An APB transfer crosses by a four-phase handshake. The ``pclk`` side holds address, data
and direction in registers and raises ``hs_req``. The core takes the command on a rising
edge of its synchronized request, performs the access and raises ``hs_ack`` with read
data and error held stable. ``hs_rdata`` is 0 for every write. ``pready`` rises with the
synchronized acknowledge, the request then falls, and the ``pclk`` side raises no new
request until it sees the acknowledge low.

The ``pclk`` side loads the command registers only in the cycle in which it raises
``hs_req``, never while ``hs_req`` is high, and the core loads ``hs_rdata`` and ``hs_err``
only while ``hs_ack`` is low. The command is taken from the pin registers in the first
access cycle in which the previous acknowledge is seen low, which at a ``pclk`` of 10 ns
is the first cycle of the access phase. A master that changes ``paddr`` or ``pwdata`` in
a later wait state, which APB does not allow, therefore does not change the transfer. The
crossing check of sign-off does not judge data stability, so assertions in ``vff_apb``
and ``vff_regs`` check both loads in every testbench run, and the ``apb_reset`` run moves
the bus in the wait states of a write that the reset hold-off keeps waiting.

Clock tree and timing budgets
-----------------------------

The skew across flops and SRAM clock pins must be at most 80 ps, the insertion delay at
most 350 ps, and hold buffers below 10% of the cell area. The tree builder of the flow
handles ``pclk`` only. The tree of ``clk`` is built by a script of the flow:

- a trunk of LVT BUFx24 buffers runs from the root buffer at the south clock pin to the
  die centre and to each quadrant, and every clock net that drives no register (root,
  trunk, root gates and stems) is routed on M6 and M7,
- each root gate is an ICGx8DC placed at the centre of the domain that it clocks,
- a flop sits two cells below its root gate, a stem and then a leaf gate or a leaf
  buffer, and an SRAM clock pin one cell below on a driver of its own,
- a leaf gate that drives more than 24 flops or spans more than 30 um is split into
  copies on the same enable,
- a stem drives at most 16 leaf cells within 80 um, and the root gate of a domain that
  spans more than 180 um is copied for each six stems.

The path from the clock pin to a flop would take about 375 ps at SS in RVT and takes
about 305 ps in LVT before wire. Flops, clock buffers and clock gates are therefore LVT,
and SLVT is used only where repair needs it, on at most 35% of cells.

The SRAM Liberty is typical only, so the macros are derated by 10% and figures that rest
on them are estimates. The read stage (cycle 7 to 8) is the 240 ps clock-to-output, about
100 ps of wire, the key compare and the capture setup, about 600 ps of
the 970 ps after uncertainty. The quota stage is a 16-way read of 20 bits, a compare, an
increment and the write back, about 450 ps. The CRC-32 step over 64 bits is six levels of
XOR. The SRAM inputs need about 55 ps of hold at all corners, so the SRAM clock pins are
padded to arrive 31 ps before the mean flop arrival at SS. This helps hold at the macro
inputs and setup at their outputs. The delay chains that set the lead shrink more at FF
than the flops' wires do, so the lead is smaller there, and it must stay between 20 and
60 ps at both corners. A larger lead widens the skew.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the pins. Each
is synchronized in its own domain for assertion and release by ``vff_reset_sync``, a
chain of three plain flops, and the logic uses the result as a synchronous reset. ASAP7
scan flops have no asynchronous reset. The logic reset (``rst``) comes from stage 3. The
early reset (``rst_early``) is asserted from stage 2 and stays asserted until ``rst`` is
released. It resets the ready and valid pin registers (``rx<n>_tready``,
``tx<n>_tvalid``, ``bm_req_valid``, ``bm_up``), so these are low from one cycle before
the logic enters reset until it leaves reset, also after a pulse that only one ``clk``
edge catches. No port therefore accepts or offers a transfer while the logic behind it is
in reset. With ``test_mode`` high both outputs follow the inverted reset pin directly.

The input pin registers (``rx<n>``, ``bm_gnt_*``, ``bm_rel_*`` and APB) have no reset,
because no logic may stand in front of them, and nothing uses their contents while the
logic behind them is in reset. The request registers behind ``bm_req_port``,
``bm_req_fabric`` and ``bm_req_route`` are reset to 0, and the pin registers copy them
at the next edge, so these pins carry no unknown value after a reset. The pulse on
``rst_n`` that is certain to reset the core is given in *vff_slice interface*, section
Resets at the ports.

A core reset alone
------------------

All core registers return to their reset values, configuration included, and the frames
in flight are lost. A frame on ``tx<n>`` may stop in mid-frame, and the buffer manager
ends it because ``bm_up`` falls in the same cycle. When the reset ends, the table clear
runs, and ``bm_up`` and the ports come up when it ends.

The MAC may resume in mid-frame. After a core reset the ingress takes a port's next
accepted beat as SOF only after a cycle with ``tvalid`` low (while ready) or an accepted
beat with ``tlast``. The beats before that, the ``tlast`` beat included, are accepted and
discarded without being counted.

The APB side answers all transfers with ``pslverr`` while it sees the core in reset (see
`Core reset seen from pclk`_). You must wait for STATUS.CLEAR_DONE and then write the
configuration and the tables again.

An APB reset alone
------------------

A reset of the ``pclk`` domain alone abandons the transfer in flight. The core, its
configuration and its traffic keep running, and the core completes the handshake it had.
The acknowledge synchronizer has no reset, so the ``pclk`` side starts no request until
it has seen that acknowledge fall.

Core reset seen from pclk
-------------------------

A catch flop in the ``pclk`` domain is set asynchronously while ``rst_n`` is low. It is
the only flop with an asynchronous set or reset. Its output passes a two-flop ``pclk``
synchronizer before any APB logic uses it. A second synchronizer samples ``rst_n`` in
``pclk``, and the catch flop is cleared on a ``pclk`` edge only when that synchronizer
shows ``rst_n`` high and the synchronized flag has been seen, so no reset pulse is missed.

While the synchronized flag is set, a raised request is dropped, and every transfer, new
or waiting, completes one ``pclk`` cycle after its access phase is seen at the pin
registers, with ``pslverr`` = 1 and ``prdata`` = 0.

After its reset the core arms the handshake once it sees the request low, and it
performs an armed request that is high when a hold-off of 64 ``clk`` cycles after the
reset has ended, or that rises later. A request that stays high through the core reset
is therefore never performed, and neither is one that the ``pclk`` side raised after
``rst_n`` fell but before it saw the flag, because that side drops it within three
``pclk`` periods (30 ns), well inside the 64 ns of the hold-off. A request raised after
the flag has cleared waits, at most until the hold-off ends, and is then performed, so
no transfer hangs. The outcome for the master is given in *vff_slice interface*,
section APB across a core reset.

Clock gating
============

Clock gates (``vff_clock_gate``, a latch-based integrated clock gate that synthesis maps
to an ASAP7 ICG cell) stand at the root of each lane and unit.

=====================  =====  ============================================================
Root gate              Count  Open while
=====================  =====  ============================================================
Ingress lane           4      ``rx<n>_tvalid`` is high in its pin register, the resume
                              rule after a reset has not ended, or a FIFO write, a
                              header, a credit or an event pulse of the lane is pending
FIFO write side        4      the ingress writes a word
FIFO read side         4      the egress reads a word
Egress lane            4      a decision, a grant, a credit, a FIFO word or an output
                              beat of the lane is pending
Lookup pipe            1      the clear runs, a slot or a stage of the pipe holds a
                              header, or a table access is pending or in flight
Admission              1      a lookup result, a grant or a release is in its register,
                              or a decision, request, grant or error pulse is out
Configuration          1      a request is seen, a command executes or a table command
                              is busy
Counters               1      a counter is written or a registered event arrives
=====================  =====  ============================================================

Each root gate enable comes from registers, not from a pin, and includes the
synchronized reset, so a reset reaches the registers behind a closed gate. The APB slave
has no root gate. Synthesis adds a leaf gate, an ICGx1, for each group of at least 8
flops that share an enable. The first synthesis has 20 root gates and 480 leaf gates. The
test enable of all gates is ``scan_en``. The ``rx<n>_tvalid`` and ``rx<n>_tready``
registers run on the ungated trunk. The load of the ``rx<n>`` data pin registers becomes
a leaf gate whose enable is taken from the ``rx<n>_tvalid`` pin and the ready register,
so that no logic stands between pin and register. It is the only gate enable that a pin
drives.

When all ports carry only idles (``tvalid`` low, nothing in flight) all root gates are
closed. Together the gates must put at least 90% of flops behind a gate and keep the
standard-cell power at idle to 15% of full load.

An egress lane gets no clock edge after a cycle in which it is drained, that is out of
reset with no decision queued, no frame in progress, every FIFO word read, the elastic
buffer, output register and skid entry empty, and no decision, grant, credit or FIFO read
in that cycle. A lane clock left running shows at no port, so an assertion in
``vff_egress`` checks this rule in every testbench run.

Scan
====

The design is full scan with ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``. In the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0, and
the flow stitches eight chains in the order of the global placement, chain k from
``scan_in[k]`` to ``scan_out[k]``. Once the clock tree is built, each chain is stitched again with the
same flops and ends, the flops of one clock leaf together and the leaves from the
latest clock arrival to the earliest, so that shift hops need few hold buffers. No
chain mixes the two clock domains, and no chain ends on the first stage of a
synchronizer. The ASAP7 scan flop (SDFH) shifts its scan input to QN
inverted, so the data inverts at each stage of a chain.

=======  =======  ==================
Chain    Clock    Flops
=======  =======  ==================
0        pclk     130
1 to 7   clk      1,358 or 1,359
=======  =======  ==================

The flop counts follow the netlist. The reset synchronizer flops are not scanned, and
``test_mode`` bypasses them. The catch flop has an asynchronous set, which no ASAP7 scan
flop has, so it is not scanned either. Shift runs both clocks at 100 MHz with
``scan_en`` and ``test_mode`` high, and ``scan_en`` opens all clock gates.

The tester must drive both clocks in phase at 10 ns in capture as in shift, keep
``test_mode`` high throughout, and change ``scan_en`` only between shift and capture.
The shift mode of sign-off therefore holds only ``test_mode`` and times ``scan_en``
against ``clk``, so that shift paths, capture paths and the enable tree to every scan
flop and clock gate of both domains are checked for setup and hold at every corner.

Floorplan
=========

The outline is a 2:1 rectangle with the long side north-south, sized at 54% utilization
of the netlist frozen at RTL freeze. Utilization counts standard cells and macros over the
core, as the flow and the sign-off figures do. The die is 123.660 x 247.320 um
(30,583.6 um2) and the core 121.608 x 243.000 um, with its lower-left corner at
(1.026, 2.160) um. Both are fixed in microns in the floorplan settings, so a later
netlist change does not move them, and the floorplan check reports the starting
utilization against 54%.

::

                               north edge: bm_* pins
    +----------------------------------------------------------------+
    |              north band: admission, quotas, bm registers       |
    | [D0 >]     channel       [< D1][D2 >]  channel          [< D3] |
    | ingress 0    [< F0] [Z0 >]  spine      [< Z4]    egress 0      |
    | ingress 1    [< F1] [Z1 >]  arbiter,   [< Z5]    egress 1      |
    | ingress 2    [< F2] [Z2 >]  map,       [< Z6]    egress 2      |
    | ingress 3    [< F3] [Z3 >]  hashes,    [< Z7]    egress 3      |
    |                             APB, regs                          |
    +----------------------------------------------------------------+
                     south edge: clk, pclk, APB, scan pins

The arrows mark the pin edge of each macro. The eight zoning macros stand in two columns
of four against the south core edge, ways 0 and 1 (Z0 to Z3) on the west and ways 2 and 3
(Z4 to Z7) on the east, with their pin edges facing the spine between them. The spine
holds the arbiter, the VF_ID map, the hashes, the address registers and the per-way
compares beside each macro pair. At its south end it holds the APB slave, the registers
and the reset synchronizers, next to their pins.

The four domain macros stand upright in one row across the core, directly above the
columns. D0 stands at the west core edge, D3 at the east core edge, and D1 and D2 back
to back over the spine. The pin edges of D0 and D1 face each other across a channel of
35.5 um, and those of D2 and D3 across a channel of 18.9 um. Both channels hold rows and
open north into the north band, which holds the admission unit and the buffer-manager
pin registers.

The west band holds the four ingress units in port order, port 0 northmost, each with its
FIFO macro and its keep, last and bad flops. The east band holds the four egress units in
the same order. Frame data crosses the die east-west on M6 over the macro columns, which
block only M1 to M4.

Macro placement
---------------

The macros are placed in R0, R180, MX or MY only, because the FinFET devices of ASAP7
must all run one way and a turn of 90 degrees is not allowed. All 16 macros therefore
stand upright, with their long edge north-south, and their pins lie on one long edge. The
table gives the lower-left corner of each macro in die coordinates, in um.

==========  =========  ===========  ========  ======================================
Macros      Pins face  Orientation  x         y
==========  =========  ===========  ========  ======================================
Z0 to Z3    east       MY           43.902    129.072, 86.784, 44.496, 2.160
Z4 to Z7    west       R0           79.596    129.072, 86.784, 44.496, 2.160
D0          east       MY           1.026     171.360
D1          west       R0           53.244    171.360
D2          east       MY           70.254    171.360
D3          west       R0           105.894   171.360
F0 to F3    west       R0           35.208    135.984, 93.744, 51.504, 9.312
==========  =========  ===========  ========  ======================================

Each macro has a 2 um placement halo and a soft blockage 2 um deep at its pin edge, and a
script places all of them by finding them by name. Rows narrower than 14 um beside a
macro are blocked, so no cells are placed there. The script accepts exactly four domain
macros, so a ``FABRICS`` above 16 needs the row to be drawn again.

Sizes
-----

=============================  ==========================  ================================
Quantity                       Value                       Derivation
=============================  ==========================  ================================
256x64 macro                   16.72 x 42.00 um            702.24 um2
64x64 macro                    8.36 x 28.00 um             234.08 um2
Macro area                     9,363 um2                   12 x 702.24 + 4 x 234.08
Cell area at floorplan         6,642 um2                   netlist of the release
Core                           121.608 x 243.000 um        cells and macros at 54%, 2:1
Die                            123.660 x 247.320 um        core and margins, 2:1
Utilization at floorplan       54.16%                      16,005 um2 over 29,551 um2
Zoning columns                 168.9 um high               4 x 42 um + 3 gaps of 0.3 um
Spine                          19 um                       15 um of rows + 2 halos
Zoning block                   52.4 um wide                2 x 16.72 um + spine
West band                      42.9 um, 34.2 um of rows    share of the core width by
                                                           synthesized area, FIFO macros
                                                           included
East band                      26.3 um                     rest of the core width
Port lane                      42.2 um                     zoning columns / 4
Domain row                     42 um high                  0.3 um above the columns
North band                     31.8 um, at least 16 um     14 um of rows + 2 um halo
=============================  ==========================  ================================

Pins
----

The ingress pins are on the west edge and the egress pins on the east edge, each port in
its own lane beside the zoning columns, port 0 northmost. The buffer-manager pins are on
the north edge above the admission unit, in the middle 40% of the edge. The APB, clock,
reset and scan pins are on the south edge at the foot of the spine.

Spare cells
-----------

The layout holds spare cells, so that a small logic fix after hand-off can be made by
changing metal and vias only. The spares stage of the flow (``flow/spares/spares.tcl``)
places them after the global placement, among the logic, and the legalization that
follows gives them their final rows. They stand in islands of two rows, each about
2 um wide.

==============  =====================================  ======================================
Row             Cells                                  Use in a fix
==============  =====================================  ======================================
1               SDFHx1, XOR2x1, TIELOx1                a new state bit or pipeline stage, a
                                                       polarity or compare change, the tie
2               NAND2x1, NOR2x1, INVx1, BUFx2, AO22x1  a qualified enable, a decode term, a
                                                       2:1 select (AO22 with an INV)
3 (control)     NAND2x1, NOR2x1, SDFHx1                more of the same near the control
                                                       registers
==============  =====================================  ======================================

The mix follows the changes that the control logic is likely to need: an extra
qualifier on a register-block write or read strobe, a changed admission or release
condition, a lookup valid or arbiter term, or an egress lane enable or tag condition.
Each of these is a NAND, NOR or inverter term, a select between two signals or one
more register bit. ASAP7 has no mux cell, so the AO22 serves as the select. All spares
are LVT, the flow's main Vt, because a threshold swap is not a metal-only change.

The islands are set on a hexagonal lattice over the core, each point moved to the
nearest free site, and the cells that the lattice leaves uncovered get further islands,
each at the free site that covers the most of them. A free site is at least 3 um from
every macro, outside the channels between macros that stand less than 16 um apart, and
at least 5 um from the sites of the clock trunk's buffers and 2 um from the trunk's
column above the clock pin. Each lattice cell has a radius of 13.5 um, which leaves
1.5 um for the half width of an island and the legalizer's moves, so every logic cell
has a spare of each kind within 15 um. ``make check_spares`` checks this on the final
layout. The islands nearest the centres of the control registers get the third row:
two in the register block, one each in the admission unit and the lookup, and one in
each egress unit.

The repairs after the tree place more cells, hold buffers above all, and some land where
the spares stage set no island: in a channel between macros, or at a place that the
legalizer and the repair moved beyond the reach. A second stage, the late spares
(``flow/spares/topup.tcl``), therefore reads the routed database after the hold round
and finds every logic cell without a spare of each kind within 14.5 um. For each such
group it puts one island of all eight cells beside it, cell by cell, in the free sites
nearest to the group, with the placer's padding to its neighbours, so that no placed cell
moves. It routes only the new nets and the clock leaves that gained a flop, and puts the
fill back. The late islands continue the numbering of the first ones and follow the same
rules of names, ties and dont_touch. The clock pin of a late spare flop goes on the leaf of
the nearest spare flop that has a leaf of its own, so that no working flop's clock
changes; such a leaf can be some 30 um away, so the late flop's clock arrives later than
its neighbours' and a fix that uses it checks its hold.

Every spare input is tied low through the island's own TIELOx1, on a net named
``spare_<island>_tielo``, and every spare output is left open. Cells are named
``spare_<island>_<cell>_<n>`` (``spare_12_nand2x1_3``), so a later sign-off of a
metal-only change can except ``spare_*`` from its frozen placement. The combinational
spares, the ties and the tie nets are dont_touch, so no repair resizes or buffers them.
The flops are not dont_touch, because a dont_touch flop stops the tree builder.

The clock pin of each spare flop is on ``clk``, below the tree's ungated branches, so a
fix that uses a spare flop needs no new clock wire, and the flop's skew and hold are
those of the tree. The spare flops are scan flops with D, SE and SI tied low, so a new
register can be put into a chain by metal too. They are not in the scan chains, and the
floorplan check counts them apart. The shares of the clock summary count the spares as
they are: the spare flops are ungated flops in the gated-flop share, and every spare is
a cell in the Vt and hold-buffer shares.

For a metal-only change, the nets of the fix are taken off their tie and connected to
the spare pins, and the outputs of the spares that the fix uses are routed to their
loads. The base layers, the placement and every other spare stay as they are.

Power grid
==========

The standard-cell rails on M1 and M2 are tied to a mesh of straps on M8 and M9, which
are the only supply straps. M2 and M8 run the same way, and an M8 strap over a rail of
the other net would cut that rail off from every stack. The M8 straps, 0.10 um wide,
therefore run halfway between each pair of rails, with the nets alternating. The M9
straps are 3.9 um wide and repeat every 10 um for each net, placed so that two straps of
a bump's net run under each bump, about 5 um either side of its centre. The pattern is
shifted 1.013 um east of the bumps' lattice, the most that keeps both straps inside the
bump, so that 24 straps fit the core and both edges carry both nets. The rails join the mesh
by via stacks under the M9 straps, and a script draws the stacks from the M4 supply pins
of the macros to M9. Every stack has 3 cuts a layer at 0.114 um pitch. The M8 straps
that cross a macro are cut only around those stacks, 0.12 um clear of their M8
enclosure, and run on over the macro elsewhere. Signals are routed on M2 to M7, and M1
stays inside the cells.

The drop is analysed with feed points on the M9 straps under the chip's bumps. The
integration assumption is a 16 um pad every 50 um in both directions for each rail, with
the two rails offset by 25 um. The budget is 2.5% of the supply on each rail (17.5 mV at
0.7 V). The design is flat, so the whole budget belongs to this grid.

The straps are sized for 3.5 W/mm2. At 0.7 V this is 5 A/mm2, or 12.5 mA for the
50 x 50 um area that one bump feeds on each rail. The drop is analysed at that density
over the core, 103.5 mW, with the macro loads in place. The macros take 60 mW (4 mW for
each 256x64 macro and 3 mW for each 64x64 macro), and the cells take 43.4 mW.
``make floorplan_drop`` runs this analysis. On the floorplan of run 19 the drop is
1.05% on VDD and 1.86% on VSS (1.22% and 2.07% in run 15, with 23 straps and no VSS
strap at the east edge). With one strap under each bump and the M8 straps cut across
the whole width of each macro (run 14), it was 1.89% and 2.53%, and sign-off read 2.75%
and 2.88% at the full load of the workload (run 12). At sign-off on the final layout of
run 19, at 90.3 mW, it is 2.49% on VDD and 1.73% on VSS.
