# jolokia-vff: virtual-fabric forwarding slice

`vff_slice` is one virtual-fabric forwarding slice of a 48-port 64GFC Fibre Channel
director switch. It takes frames from four MAC ingress streams (64-bit
AXI4-Stream), checks their CRC, strips the Virtual Fabric Tagging header, looks up
each frame's route and hard zoning in a shared pipeline with 12 table SRAMs, asks the
buffer manager for space under per-fabric quotas, and sends the rewritten frame
with a new VFT tag and a regenerated CRC to four egress streams. Tables and quotas
are written over APB. The block is implemented flat in ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts: about 46,000 cells at synthesis and 16 SRAM macros.

<img src="runs/img/run26_layout.png" width="200" alt="vff_slice layout">

The picture is the final layout of run 26, the release run, drawn by
`scripts/layout_image.tcl`: the eight zoning macros in two columns against the south
edge with the lookup spine between them, the four domain macros in a row above, the
FIFO macros beside their ingress lanes on the west, and the egress lanes on the east.

## Status

**Release 1.1 is the signed-off layout: SIGNOFF PASS.** The head of the branch adds
spare cells and a new ECO slew check and is **not signed off**: its release run (run
30) failed.

| Release | Layout built from | Records | Run | Verdict |
|---|---|---|---|---|
| 1.0 | ab66f31 | d30433d | 22 | SIGNOFF PASS |
| 1.1 | be6a9b9 | 6b11208 | 26 | SIGNOFF PASS |
| 1.2 (not released) | 49e8289 | d6ef1d1 and the commit after it | 30 | SIGNOFF FAIL on `record`; the spare check fails |

A release is named by the commit that its layout is built from; the records commit
adds only documents, run records, `runs/signoff.csv` and `signoff/pending`, so
`make signoff` there builds the same layout. The target table below gives release
1.1's figures, from run 26 (`runs/26_release_run_of_the_lead_and_shift_repair.rst`):
`make signoff` in a fresh clone of be6a9b9 with an empty build folder, in one
invocation, 2 h 17 min on 15 cores. Sign-off gave SIGNOFF PASS with 28 checks passed
(lock, frozen, antenna, rebuilt, levels and faults not applicable), and every one of
the project's own checks passed. The whole sign-off with `--record` in the main
checkout then passed with the lock compared, and `--release` passed with 29 checks.

**Release 1.2 candidate (run 30, `runs/30_release_candidate_with_spares.rst`).** The
flow now places 640 spare cells and 88 tie cells in 88 islands after the global
placement (`flow/spares/spares.tcl`, described in the specification's floorplan
chapter and in the integration guide), and the ECO's hold round checks the slew of
its routed edits in a session of its own (run 29 found the old check reading a stale
timing graph). `make signoff` in a fresh clone of 49e8289 with an empty build folder,
in one invocation (2 h 28 min), gave SIGNOFF FAIL: 27 checks passed and `record`
failed, because the number of excepted endpoints moved from 4,972 to 4,974 while
`runs/signoff.csv` still held run 26's figures. Of the project's own checks, the new
spare check failed: three hold buffers that the repair after the tree placed in the
pocket between two FIFO macros have no spare within 15 um (the nearest 15.x um).
Idle power rose from 10.3% to 14.2% of busy power (limit 15%) and skew from 63.6 to
72.5 ps at SS, both because the 96 spare flops are on the ungated clock. The other own
checks passed. On run 30's build, the whole sign-off with `--record` in the main
checkout then passed with the lock compared (SIGNOFF PASS, 28 checks) and wrote
`runs/signoff.csv` from run 30. `--release`, `make views` and `make clock_summary` were
not run on it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup +40.9 ps (func) and +28.7 ps (shift) at SS | 26 |
| Hold | every corner, 8 ps uncertainty | worst hold +4.6 ps (FF) | 26 |
| Throughput | 64 bits per cycle per port, one lookup a cycle | 64 bits per cycle; request gap 1 cycle | bench, 26 |
| Header latency | 12 cycles at most | 10 cycles | bench, 26 |
| Outline | 2:1, long side north-south, 54% | die 123.660 x 247.320 um (30,583.6 um2), 54.16% at floorplan | 26 |
| Routing | signals on M2 to M7, power on M8 and M9 | route check passes | 26 |
| DRC, LVS | no class of error beyond a stock block's | pass | 26 |
| Static IR drop | 2.5% per rail | 1.57% VDD, 1.73% VSS at 90.3 mW | 26 |
| Electrical | slew at most 320 ps | no pin over at any corner (worst 317.6 ps, FF) | 26 |
| Vt mix | SLVT on at most 35% of cells | 10.5% | 26 |
| Clock skew | 80 ps across flops and SRAM clock pins | 63.6 ps at SS, 55.0 ps at FF (est.) | 26 |
| Insertion delay | 350 ps | 324.7 ps at SS, 219.8 ps at FF | 26 |
| Hold buffers | under 10% of cell area | 3.24% | 26 |
| Gated flops | at least 90% | 98.6% | 26 |
| Idle power | at most 15% of full load | 10.3% (est.) | 26 |
| Scan shift, four-state | every chain shifts; no unknown control output | 8 of 8 chains; pass | 26 |
| Testbench | every run passes, coverage 90%, mutants | pass; 29 of 30 and 20 of 20 mutants caught | 26 |

Figures marked (est.) rest on the typical-only SRAM views. The project's clock checks
(`scripts/clock_summary.sh`) also hold the SRAMs' lead and the clock cells' Vt: run 26
has no clock cell other than LVT, and its SRAM lead is 29.7 ps at SS and 21.0 ps at FF
(est.), within the window of 20 to 60 ps.

Closed on run 26: the SRAM lead at FF (21.0 ps, 19.8 ps in run 22), and the setup of
shift mode's reset paths after the ECO's reroute (+28.7 ps; run 24 missed by 31 ps
before the hold round repaired them too). Closed on run 22: the slew of the nets that the
ECO changes, the RVT buffer that the repair after the tree put on a clock net, and the
VDD drop (2.49% to 1.57% once the trunk buffers stood on VDD straps). Skew held within
80 ps at SS and FF on the last two whole runs from an empty folder (63.6 / 55.0 ps in
runs 24 and 26, whose clock rounds were the same) and on run 22 before them
(58.6 / 52.3 ps).

Open, in `signoff/pending`: one mutant survives sign-off's mutation check, an egress
clock-gate enable held on, which only costs power. `make lane_gate` proves that a lane
with its enable held at 1 is equal at its ports to the lane as built, so no test at the
ports can catch it, and shows the assertion in `vff_egress` catching it in RTL
simulation. The mutation check simulates a flattened copy of the design without
assertions or internal names, and its own proof that the mutant changes no output runs
under an 18 s CPU limit that the configuration's patience does not raise (tried at 3,
10 and 40), and ends undecided. Tried again on the head of the branch with signoff 1.6d: the same survivor, its proof under a 20 s CPU limit with an empty log. The item stands as a fault of the tool, with
`make lane_gate` in its place; the mutation check itself passes.

Known weaknesses, also in `doc/integration.rst`: in release 1.1 the worst slew is
317.6 ps at FF against 320 ps, on the scan flops' SE pins behind one scan-enable net of
92 loads, which the ECO's slew step of that release (a stronger driver or a buffer
beside it) cannot speed up; the head of the branch splits such nets (runs 27 and 30, where the worst slew is not yet read from a passing run). The ECO's
detailed route stopped once on DRT-1231 in run 22, on a flop that the ECO had not
moved, and its retry routed it; run 26 needed no retry. The `rtl` comparison passes
with 224 of 30,821 compare points resting on 64 random runs of 20,000 cycles rather than
a proof (CRC states). The locked size limit, cells = 100000, is a ceiling on growth at
twice the planned count; run 26 had 45,200 cells at synthesis and 42,497 logic cells
at sign-off.

`doc/clock_summary.rst` is generated from run 26's final layout (release 1.1). `make views` on run
26's build wrote every view (GDS, LEF, slow and fast Liberty each in a session of its
own, both netlists, SPEF, the stand-alone constraints of both modes, the scan chain
description and the manifest), and its checks passed. `make ci` passed on commit
be6a9b9 (23 min 16 s, sharing the machine with run 26) and on 6b11208, the
release commit (19 min 47 s), each in a fresh clone with an empty HOME. `make ci` has not been run on the head of the branch, whose `ci` target now runs the spares stage.

## Use

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6), `yosys`, `openroad`, `verilator`, `iverilog`, GNU make and Python 3,
and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the four-state test, the fabric-bit proof, the lane-gate check, the flow through placement, the placement and floorplan checks, and `signoff run --early` on the placed database |
| `make bench` | the testbench runs alone |
| `make place`, `make cts`, `make route`, `make eco`, `make eco_hold`, `make final` | the flow up to that stage; each stage is redone only when its inputs' content changes (`eco` and `eco_hold` are the two rounds of the timing ECO on the routed database) |
| `make views` | the hand-off views in `build/views` |
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks (2 h 28 min from an empty build folder on 15 cores, run 30) |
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
