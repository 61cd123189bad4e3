=======================
vff_slice design review
=======================

The plan of ``vff_slice`` was reviewed before any design work, against the requirements
alone, by reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults that they could show. The plan was then fixed, and the fixes
are part of *vff_slice specification* and *vff_slice interface*. A second reading of
the plan found five more cases, which are listed in their own table.

Each row gives the failing case, its severity, the fix and the test or run that covers
it. The runs are those of the testbench, the four-state simulation is tests/fourstate,
the floorplan check is scripts/check_floorplan.tcl, and the sign-off items are checks
of ``signoff``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - **Shared zoning hash.** With one hash for all four ways, 512 sets of four places
       overflow near 400 keys, and about 400 of 2,048 permitted pairs find no place, so
       their frames are discarded.
     - High
     - A separate 9-bit hash for each way, and insertion by cuckoo moves that write the
       new place before clearing the old.
     - zone_fill run (90% fill through APB, all entries and some absent pairs looked up)
   * - **Decision queue overflow.** Minimum untagged frames on one port with the first
       grant held 100 cycles put 17 or 18 frames in flight against 16 decisions. The
       lookup cannot stall, so each later frame takes its neighbour's decision.
     - High
     - The ingress takes an SOF only while the port's queued and in-flight decisions are
       below the queue depth.
     - late_grant run (minimum frames, grants held 200 cycles)
   * - **Late CRC result.** The CRC of a 268-word frame is known about 258 cycles after
       its decision, and nothing carries it to the egress, so a corrupted frame leaves
       with a good CRC.
     - High
     - A bad bit is written into the FIFO entry of the last word, and the egress
       complements the regenerated CRC.
     - crc run (bad CRC in a maximum and a minimum frame)
   * - **Login in a zoned fabric.** FLOGI from S_ID 0x000000 to D_ID 0xFFFFFE has no
       zoning entry, so the host cannot log in, and entries for each device and service
       would exhaust the table.
     - Medium
     - D_ID 0xFFFFF0 to 0xFFFFFF is never zoned.
     - discards run (FLOGI and PLOGI with an empty zoning table)
   * - **Very short frames.** One-beat frames with one idle cycle raise a request every
       two cycles, overwrite a port's request before the arbiter reaches it and leave no
       free cycle for table accesses.
     - Medium
     - One header slot per port that must empty before the next SOF, a lone VFT word
       dropped at the ingress, short frames forwarded as bad, and a table access that has
       waited eight cycles takes the next cycle.
     - short_frames run (one- and two-beat frames beside minimum frames, with a table
       write in flight)
   * - **Buffer-manager link after a core reset.** After a reset in mid-traffic an old
       grant pairs with a new frame, a partial frame merges with the next, and old
       releases drive a count below the real use, so 8 buffers are held against a quota
       of 4.
     - High
     - ``bm_up`` falls at the reset and rises after the clear. The buffer manager then
       drops ungranted requests, ends partial frames and sends no old releases. The zero
       check comes before the same-cycle rule.
     - core_reset run, against a buffer-manager model that follows ``bm_up``
   * - **MAC resuming in mid-frame.** After a core reset the ingress would parse the tail
       of a frame as a new frame of one to three words.
     - High
     - After a core reset the next SOF is taken only after an idle cycle or a ``tlast``.
     - core_reset run (the MAC resumes the beat it held)
   * - **Table access during the clear.** A zoning write reaching the core in clear cycle
       120 either takes the macro from the clear, leaving word 120 uncleared, or lands
       and is zeroed later after completing without error.
     - High
     - Table accesses are refused with ``pslverr`` until the clear ends, and
       STATUS.CLEAR_DONE shows the end.
     - core_reset run (a table write in the first cycle after the reset and after
       CLEAR_DONE)
   * - **Reset behind closed clock gates.** An idle FIFO read side keeps its pointer at
       37 through a reset while the write pointer goes to 0, and at power-up the flops
       behind an idle gate stay unknown.
     - Medium
     - The enable of each gate includes the synchronized reset.
     - core_reset run (reset while a FIFO read side is idle), tests/fourstate
   * - **APB handshake and a short core reset.** A 15 ns core reset during a write lets
       the core perform the write while the APB side answers ``pslverr``, and a pulse
       shorter than a ``pclk`` period may be missed, repeating or hanging a transfer.
     - Medium
     - A catch flag in the ``pclk`` domain that sets at once and clears once a two-flop
       ``pclk`` synchronizer shows ``rst_n`` high, ``pslverr`` and a dropped request while
       it is set (seen clear by the sixth ``pclk`` edge after ``rst_n`` rises), a
       core that acts only on a request edge after its reset, and no new request before
       the acknowledge is low.
     - apb_reset run (core reset pulses of 2, 15 and 40 ns during writes)
   * - **Reset assertion at synchronous outputs.** ``rx0_tready`` falling inside the
       MAC's setup window can go metastable there, and ``bm_req_valid`` can capture 1
       while its fields capture reset values.
     - Medium
     - Reset is synchronized for assertion and release, and the ready pin registers fall
       one cycle before the logic enters reset.
     - reset assertions in all runs (no beat accepted and no request valid while the
       logic is in reset)
   * - **North and south bands.** The macro columns and the cap left 25 um of the 236 um
       height for two bands, and rows beside macros need 14 um plus the 2 um halo, so one
       band would have rows without taps.
     - High
     - The zoning columns stand against the south core edge, the north band takes all the
       height above the macros, and the APB side moves into the south end of the spine.
     - trial placement, scripts/check_floorplan.tcl
   * - **West band over-full.** Ingress and FIFO logic put about 2,530 um2 into 3,300 to
       3,900 um2 of free west band (64 to 77% before scan and repair), while the spine is
       at 15%.
     - High
     - The spine narrows to about 19 um and the west band widens to about 34 um, the
       bands are sized from the synthesized unit areas, and the flop arrays move east if
       the west band stays above 60%.
     - trial placement density by band, scripts/check_floorplan.tcl
   * - **Clock insertion in RVT.** Root buffer, trunk, root gate, one buffer and leaf
       gate take about 374 ps at SS in RVT before wire, against 350 ps allowed.
     - Medium
     - LVT is the first Vt for flops, clock buffers and gates (about 305 ps), with at
       most one buffer between root and leaf gates.
     - scripts/clock_summary.sh on the final layout: 324.7 ps at SS and 219.8 ps at
       FF in run 26 (353.2 ps at SS in run 15, before the trunk moved to M6 and M7
       and every domain took stems of 16 leaf cells)
   * - **IR drop from the macros.** 60 mW of macros is about 2.2 W/mm2 over the core and
       over 3 W/mm2 over the zoning columns, about 1.75% of drop before any standard
       cell.
     - Medium
     - Straps sized for 3.5 W/mm2, and the drop analysed at floorplan with the macro
       loads in place.
     - ``make floorplan_drop`` (1.05% VDD, 1.86% VSS on the floorplan of run 19), then
       the ``signoff`` ir check (1.57% VDD, 1.73% VSS in runs 22 and 26, with the trunk buffers
       on VDD straps; 2.49% VDD in runs 19 and 20 without)
   * - **More than 16 fabrics.** At 24 fabrics six domain macros need a third row in the
       cap, which leaves 20 um for both bands, and 12 um at 32 fabrics.
     - Medium
     - ``FABRICS`` is set once from the first synthesis, before the floorplan script is
       written, and the domain macros are drawn for that count.
     - run record of the first synthesis, which sets ``FABRICS``, and the trial placement

Review of the changes
=====================

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - **Registered egress ready.** With ``tx<n>_tready`` registered at the pin, the
       output register acts on the ready of the cycle before, so a beat is lost or sent
       twice when ``tready`` changes.
     - High
     - ``tx<n>_tready`` drives the hold of the output register and a skid entry directly.
     - late_grant run with random ``tx<n>_tready``
   * - **Unwritten domain entry.** A domain word that was cleared and never written
       forwards the frame on route 0.
     - High
     - A VALID bit in each route, and a route with VALID 0 discards the frame with
       cause NOROUTE.
     - discards run
   * - **Turned domain macros.** The domain macros were turned 90 degrees from the
       zoning macros, which the FinFET devices of ASAP7 do not allow.
     - High
     - All macros in R0, R180, MX or MY only, with the domain macros upright in one
       row above the zoning columns.
     - scripts/check_floorplan.tcl, trial placement
   * - **Unsynchronized reset flag.** The core-reset flag, set asynchronously by
       ``rst_n``, fed the APB logic directly and could go metastable there.
     - Medium
     - A two-flop ``pclk`` synchronizer after the catch flop, before any APB logic.
     - apb_reset run, ``signoff`` crossings check
   * - **Replies from fabric services.** Zoning discards the replies of fabric login and
       the name server, whose S_ID is a well-known address.
     - Medium
     - S_ID 0xFFFFF0 to 0xFFFFFF is not zoned on the ports marked in SVC_PORTS.
     - discards run

Findings during implementation
==============================

These cases were found by the testbench and the project's own checks while the design
was built.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - **Core reset caught by one edge.** A pulse on ``rst_n`` that only one ``clk``
       edge catches put the logic in reset for one cycle, but ``bm_up`` and
       ``tx<n>_tvalid`` left reset with the early stage and were high for that cycle.
     - Medium
     - The early reset stays asserted until the logic leaves reset.
     - core_reset run, one-edge phase
   * - **Idle power from MAC noise.** The noise that an idle MAC leaves on ``tdata``
       kept the ingress CRC logic toggling, so the standard-cell power at idle was
       19.1% of full load against 15% allowed.
     - Medium
     - The ingress pin data registers load only on an accepted beat.
     - scripts/idle_power.sh

Review of the changes made during implementation
================================================

The parts of the design that changed while it was built (the header intake and SOF
acceptance rule, the hold-off after a core reset, the early reset, the ingress pin
loads and the scripted clock tree) were reviewed against the requirements and the
specification alone, in the same way as the plan.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - **Uncounted untagged header.** As the specification states the acceptance
       rule, a header in the pin register or in the stage after it is not counted
       as open, so four ports sending one-beat frames back to back from idle could
       write a header with every entry full.
     - High
     - None in the design: the directed case passes on the RTL, every decision
       matched. The specification (section Ingress) now states the rule as the design
       applies it: the header written from the pin register's stage and the possible
       SOF on the pins count as open.
     - short_frames run, phase with 40 back-to-back one-beat frames on every port
   * - **Seventeen decisions for sixteen entries.** Behind a late grant, 14 waiting
       frames and three one-beat frames could, as the rule is written, put 17
       decisions into the 16-entry queue.
     - High
     - None in the design: the port took 16 frames and held the third one-beat frame
       until credits returned. The specification (section Egress) now gives the bound
       as the design keeps it: 16 frames, the queue depth.
     - late_grant run, last phase
   * - **Hold-off stated two ways.** One document let the first request after the flag
       cleared fall inside the hold-off and hang, the other let a refused request be
       performed after it.
     - High
     - The rule is now stated as built: the core arms once it sees the request low and
       performs an armed request when the hold-off ends, and a stale request is
       dropped by the ``pclk`` side within 30 ns, inside the 64 ns hold-off.
     - apb_reset run (accesses in the first ``pclk`` cycle after each reset)
   * - **Grants in the first cycles of bm_up low.** A buffer manager that registers
       ``bm_up`` can still send a grant or release in the two cycles after it falls,
       which sets ERR.GNT_NONE or ERR.REL_ZERO after a short reset but not a long one.
     - Low
     - A grant or release counted while ``bm_up`` is low sets no error bit
       (``vff_admission``), and the interface allows a buffer manager two cycles after
       ``bm_up`` falls. The directed case failed on the earlier RTL (ERR read 3).
     - core_reset run, one-edge phase with a grant and a release in each of the two
       cycles after ``bm_up`` falls
   * - **SRAM input hold at FF.** With the SRAMs 28 ps early at SS, the lead shrinks to
       about 20 ps at FF, short of the 55 ps hold of the typical-only SRAM view.
     - Low
     - None needed: hold repair at FF buffers these inputs, within the 10% budget of
       hold buffers (7.2% in run 6, 3.24% on the final layout of run 26). The lead
       itself was 26.2 ps at SS and 19.8 ps at FF in run 22, 0.2 ps under the
       project's window of 20 to 60 ps. Set to 31 ps at SS, it was 29.7 ps and
       21.0 ps in run 26, which passed sign-off.
     - clock-tree stage, scripts/clock_summary.sh
