# jolokia-vff: virtual-fabric forwarding slice

`vff_slice` is one virtual-fabric forwarding slice of a 48-port 64GFC Fibre Channel
director switch. It takes frames from four MAC ingress streams (64-bit
AXI4-Stream), checks their CRC, strips the Virtual Fabric Tagging header, looks up
each frame's route and hard zoning in a shared pipeline with 12 table SRAMs, asks the
buffer manager for space under per-fabric quotas, and sends the rewritten frame
with a new VFT tag and a regenerated CRC to four egress streams. Tables and quotas
are written over APB. The block is implemented flat in ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts: about 46,000 cells at synthesis and 16 SRAM macros.

<img src="runs/img/run32_layout.png" width="200" alt="vff_slice layout">

The picture is the final layout of run 32, the release run of 1.2, drawn by
`scripts/layout_image.tcl`: the eight zoning macros in two columns against the south
edge with the lookup spine between them, the four domain macros in a row above, the
FIFO macros beside their ingress lanes on the west, and the egress lanes on the east.

## Status

**Release 1.2 is the signed-off layout: SIGNOFF PASS** (run 32, layout from commit
19b4229). It adds spare cells for metal-only changes and the ECO's slew check in a
session of its own to release 1.1.

| Release | Layout built from | Records | Run | Verdict |
|---|---|---|---|---|
| 1.0 | ab66f31 | d30433d | 22 | SIGNOFF PASS |
| 1.1 | be6a9b9 | 6b11208 | 26 | SIGNOFF PASS |
| 1.2 | 19b4229 | 467a031 (views from 0ff13f9 on) | 32 | SIGNOFF PASS |
| (candidate) | 49e8289 | d6ef1d1, d48eccd | 30 | SIGNOFF FAIL on `record`; the spare check failed |

A release is named by the commit that its layout is built from; the records commit
adds only documents, run records, pictures and `signoff/pending`, so `make signoff`
there builds the same layout. The target table below gives release 1.2's figures, from
run 32 (`runs/32_release_run_with_late_spares.rst`), except the header latency and the
size, which come from run 33. Run 32 is `make signoff` in a fresh clone of
19b4229 with an empty build folder, in one invocation, 3 h 04 min on 15 cores (the first
22 minutes shared with a `make ci`). Sign-off gave SIGNOFF PASS with 28 checks passed
(lock, frozen, antenna, rebuilt, levels and faults not applicable), the record check
passing against `runs/signoff.csv` as run 31 had written it on the same layout, and
every one of the project's own checks passed, the spare check among them.
On run 32's build the whole sign-off with `--record` in the main checkout then passed
with the lock compared (SIGNOFF PASS, 28 checks) and wrote the same `runs/signoff.csv`,
and `--release` passed with 29 checks.

**Run 33** (`runs/33_size_limit_and_latency.rst`) is `make signoff`
in a fresh clone of ef09717 with an empty build folder, in one invocation (2 h 50 min).
That commit changes no design, constraint or flow input against 19b4229: the locked
limits give `cells = 50000` (the size check's bound is 75,000 synthesized cells, buffers
and ties aside), and the testbench counts the header latency from the cycle in which the
SOF beat stands at the `rx<n>` pins, as the requirement states it, which reads 11
cycles. It gave SIGNOFF PASS with 28 checks and the same layout and figures as run 32,
and `--release` in the main checkout on its build passed with 29 checks, the lock
compared.

**What release 1.2 adds.** 661 spare cells and 91 tie cells in 91 islands: 88 islands
placed after the global placement (`flow/spares/spares.tcl`) and 3 more after the ECO's
hold round (`flow/spares/topup.tcl`) beside the cells that the repairs placed out of
reach, so every logic cell of the final layout has a spare of each kind within 15 um
(worst 14.4 um). They are described in the specification's floorplan chapter and in
the integration guide. The ECO's hold round checks the slew of its routed edits in a
session of its own (run 29 found the old check reading a stale timing graph), and
splits a slow net's loads by place, so the worst slew fell from 317.6 ps to 279.9 ps.
Against release 1.1, idle power rose from 10.3% to 14.2% of busy power (limit 15%),
skew at SS from 63.6 to 72.5 ps (limit 80 ps) and the gated-flop share fell from 98.6%
to 97.6%, all because the spare flops sit on the ungated clock with free branches of
their own; functional setup at SS fell from +40.9 to +20.0 ps and hold at SS from
+19.9 to +6.9 ps, on the new placement (not traced further). Run 32's record names
each change.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup +20.0 ps (func) and +51.2 ps (shift) at SS | 32 |
| Hold | every corner, 8 ps uncertainty | worst hold +5.3 ps (FF); +6.9 ps at SS, +7.3 ps at TT | 32 |
| Throughput | 64 bits per cycle per port, one lookup a cycle | 64 bits per cycle; request gap 1 cycle | bench, 32 |
| Header latency | 12 cycles at most, from SOF at an ingress pin to the request at the north edge | 11 cycles from the pin (10 from the pin register) | bench, 33 |
| Size | about 50,000 cells (sign-off's bound 75,000 at synthesis) | 45,200 cells at synthesis, 42,497 without buffers and ties (the count that the size check bounds) | 33 |
| Outline | 2:1, long side north-south, 54% | die 123.660 x 247.320 um (30,583.6 um2), 54.16% at floorplan | 32 |
| Routing | signals on M2 to M7, power on M8 and M9 | route check passes | 32 |
| DRC, LVS | no class of error beyond a stock block's | pass | 32 |
| Static IR drop | 2.5% per rail | 1.58% VDD, 1.74% VSS at 91.3 mW | 32 |
| Electrical | slew at most 320 ps | no pin over at any corner (worst 279.9 ps, SS) | 32 |
| Vt mix | SLVT on at most 35% of cells | 10.1% | 32 |
| Clock skew | 80 ps across flops and SRAM clock pins | 72.5 ps at SS, 64.2 ps at FF (est.) | 32 |
| Insertion delay | 350 ps | 326.4 ps at SS, 218.1 ps at FF | 32 |
| Hold buffers | under 10% of cell area | 3.42% | 32 |
| Gated flops | at least 90% | 97.6% | 32 |
| Idle power | at most 15% of full load | 14.2% (est.) | 32 |
| Scan shift, four-state | every chain shifts; no unknown control output | 8 of 8 chains; pass | 32 |
| Testbench | every run passes, coverage 90%, mutants | pass; 29 of 30 and 20 of 20 mutants caught | 32 |
| Spare cells | a spare of each kind within about 15 um of every logic cell, about 1% of cells | worst 14.4 um; 752 cells with ties, 1.49% of logic cells | 32 |

Figures marked (est.) rest on the typical-only SRAM views. The project's clock checks
(`scripts/clock_summary.sh`) also hold the SRAMs' lead and the clock cells' Vt: run 32
has no clock cell other than LVT, and its SRAM lead is 29.1 ps at SS and 21.0 ps at FF
(est.), within the window of 20 to 60 ps. Idle power is 1 point under its limit; the
spare flops' free branches cost 0.9 mW of idle clock power, and hanging them under a
gated branch, which would win it back, was not tried.

Open, in `signoff/pending`: one mutant survives sign-off's mutation check, an egress
clock-gate enable held on, which only costs power. `make lane_gate` proves that a lane
with its enable held at 1 is equal at its ports to the lane as built, so no test at the
ports can catch it, and shows the assertion in `vff_egress` catching it in RTL
simulation. The mutation check simulates a flattened copy of the design without
assertions or internal names, and its own proof that the mutant changes no output runs
under a CPU limit of about 20 s that the configuration's patience does not raise (tried
at 3, 10 and 40), and ends undecided. Tried again with signoff 1.6d in runs 30 to 33: the
same survivor. The item stands as a fault of the tool, with `make lane_gate` in
its place; the mutation check itself passes.

Known weaknesses, also in `doc/integration.rst`: the ECO's detailed route stopped on
DRT-1231 once in each round of run 32 (and of run 30), each time on a flop's SE pin that
the ECO had not moved, and its retry routed it. The `rtl` comparison passes with 223 of
30,821 compare points resting on 64 random runs of 20,000 cycles rather than a proof
(CRC states). The flop of a late spare island hangs on another spare flop's clock leaf,
up to 28 um away, so a fix that uses it must check its hold.

`doc/clock_summary.rst` is generated from run 32's final layout (release 1.2). `make
views` on run 32's build wrote every view (GDS, LEF, slow and fast Liberty each in a
session of its own, both netlists, SPEF, the stand-alone constraints of both modes, the
scan chain description and the manifest), and its checks passed, after its scan chain
check was taught to count the spare flops apart (commit 0ff13f9; on 19b4229 itself
`make views` stops in that check, so build the views from the records commit). `make ci` passed on commit 19b4229 (22 min 12 s, in a fresh clone with an
empty HOME, sharing the machine with run 32).

## Use

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6), `yosys`, `openroad`, `verilator`, `iverilog`, GNU make and Python 3,
and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the four-state test, the fabric-bit proof, the lane-gate check, the flow through placement, the placement and floorplan checks, and `signoff run --early` on the placed database |
| `make bench` | the testbench runs alone |
| `make place`, `make cts`, `make route`, `make eco`, `make eco_hold`, `make spares_topup`, `make final` | the flow up to that stage; each stage is redone only when its inputs' content changes (`eco` and `eco_hold` are the two rounds of the timing ECO on the routed database, `spares_topup` the late spares) |
| `make views` | the hand-off views in `build/views` |
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks (3 h 04 min from an empty build folder on 15 cores, run 32) |
| `make check_spares` | the spare cells of the final layout: mix, ties, open outputs, clocks and a spare of each kind within 15 um of every logic cell |
| `make rtl_fabric` | the proof on the RTL that bit 4 of the lookup's fabric index is always 0 |
| `make lane_gate` | the proof that an egress lane with its clock-gate enable held at 1 is equal at its ports to the lane as built, and a testbench run that shows the idle-gate assertion catching the held gate |
| `make floorplan_drop` | the static drop of the floorplan's grid at 3.5 W/mm2 with the macro loads |
| `make power_sources` | the feed points under the bumps, as `[power]` in `signoff/vff_slice.toml` holds them |

`build/` holds every result. It may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/`, `tests/` | the testbench and reference model, the four-state, scan and power benches, and the fabric-bit and lane-gate checks |
| `views/` | the simulation model of the FIFO register file macro |
| `flow/` | flow settings by stage, constraints by mode, synthesis, floorplan, power grid, scan and clock-tree scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
