# jolokia-vff: virtual-fabric forwarding slice

`vff_slice` is one virtual-fabric forwarding slice of a 48-port 64GFC Fibre Channel
director switch. It takes frames from four MAC ingress streams (64-bit
AXI4-Stream), checks their CRC, strips the Virtual Fabric Tagging header, looks up
each frame's route and hard zoning in a shared pipeline with 12 table SRAMs, asks the
buffer manager for space under per-fabric quotas, and sends the rewritten frame
with a new VFT tag and a regenerated CRC to four egress streams. Tables and quotas
are written over APB. The block is implemented flat in ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts: about 46,000 cells at synthesis and 16 SRAM macros.

<img src="runs/img/run22_layout.png" width="200" alt="vff_slice layout">

The picture is the final layout of run 22, the release run, drawn by
`scripts/layout_image.tcl`: the eight zoning macros in two columns against the south
edge with the lookup spine between them, the four domain macros in a row above, the
FIFO macros beside their ingress lanes on the west, and the egress lanes on the east.

## Status

**Sign-off passes: SIGNOFF PASS.** Release 1.0 is tagged `v1.0`. Its layout was built
from commit ab66f31; the commits after it change only the documents, the run records,
`runs/signoff.csv` and `signoff/pending`, so `make signoff` at the tag builds the same
layout. The figures come from run 22 (`runs/22_release_run.rst`): `make signoff` in a
fresh clone of ab66f31 with an empty build folder, in one invocation, 2 h 05 min on 15
cores. Sign-off gave SIGNOFF PASS with 28 checks passed (lock, frozen, antenna,
rebuilt, levels and faults not applicable; the clone had no locked copy beside it).
On that build, `signoff run signoff/vff_slice.toml --release` passed in the clone;
the whole sign-off with `--record` in the main checkout passed with the lock compared
and wrote `runs/signoff.csv` from run 22; and `--release` in the main checkout, with
that record and the open project item below in `signoff/pending`, passed with 29
checks (commit a9a3027).

One of the project's own checks is **open** on the release: the SRAM clock pins lead
the mean flop arrival by 19.8 ps at FF, 0.2 ps under the project's window of 20 to
60 ps (26.2 ps at SS). It is listed in `signoff/pending`. Every other project check
passes on run 22.

**The flow at the head of the branch is not signed off.** After the release it sets the
SRAM lead to 31 ps at SS, counts the flow's port delays from the register nearest the
FF mean (run 23, a trial of the new lead, had failed hold at FF by 0.2 ps on
`scan_in[7]` because the flow kept a stale reference register), and has the ECO read
the flow SDC again on its extracted layout. Run 24 (`runs/24_lead_and_reference_register.rst`)
ran `make signoff` on commit 7cd4e13 in a fresh clone with an empty build folder, in
one invocation (2 h 28 min). Every project check passed, the lead among them at
29.7 / 21.0 ps, and hold passed at every corner (+6.0 ps at FF). Sign-off failed on
setup in shift mode, by 31 ps at SS on the reset bypass into clock-gate enables, which
only the ECO's clock round repaired. Commit 34daf77 repairs these paths in the hold round
too. A trial of that commit on run 24's clock round (run 25,
`runs/25_shift_repair_in_hold_round.rst`, not a run from an empty folder) gave SIGNOFF
PASS with shift-mode setup at +28.7 ps and hold at +4.6 ps, and every project check
passed. `make signoff` on the head of the branch from an empty folder is still to run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup +17.5 ps (func) and +38.7 ps (shift) at SS | 22 |
| Hold | every corner, 8 ps uncertainty | worst hold +3.5 ps (FF) | 22 |
| Throughput | 64 bits per cycle per port, one lookup a cycle | 64 bits per cycle; request gap 1 cycle | bench, 22 |
| Header latency | 12 cycles at most | 10 cycles | bench, 22 |
| Outline | 2:1, long side north-south, 54% | die 123.660 x 247.320 um (30,583.6 um2), 54.16% at floorplan | 22 |
| Routing | signals on M2 to M7, power on M8 and M9 | route check passes | 22 |
| DRC, LVS | no class of error beyond a stock block's | pass | 22 |
| Static IR drop | 2.5% per rail | 1.57% VDD, 1.73% VSS at 90.3 mW | 22 |
| Electrical | slew at most 320 ps | no pin over at any corner | 22 |
| Vt mix | SLVT on at most 35% of cells | 10.2% | 22 |
| Clock skew | 80 ps across flops and SRAM clock pins | 58.6 ps at SS, 52.3 ps at FF (est.) | 22 |
| Insertion delay | 350 ps | 322.7 ps at SS, 216.5 ps at FF | 22 |
| Hold buffers | under 10% of cell area | 3.34% | 22 |
| Gated flops | at least 90% | 98.6% | 22 |
| Idle power | at most 15% of full load | 10.2% (est.) | 22 |
| Scan shift, four-state | every chain shifts; no unknown control output | 8 of 8 chains; pass | 22 |
| Testbench | every run passes, coverage 90%, mutants | pass; 29 of 30 and 20 of 20 mutants caught | 22 |

Figures marked (est.) rest on the typical-only SRAM views. The project's clock checks
(`scripts/clock_summary.sh`) also hold the SRAMs' lead and the clock cells' Vt: run 22
has no clock cell other than LVT, and the lead misses as above.

Closed on run 22: the slew of the nets that the ECO changes (the hold round now resizes
or buffers each slow net, extracts the routed layout again and repeats while a net is
over 290 ps), the RVT buffer that the repair after the tree put on a clock net (clock
cells now take their LVT twin), and the VDD drop, which fell from 2.49% to 1.57% once
the trunk buffers stood on VDD straps. Skew held within 80 ps at SS and FF on the last
two whole runs (59.4 / 55.4 ps in run 19, 58.6 / 52.3 ps in run 22).

Known weaknesses, also in `doc/integration.rst`: one mutant survives sign-off's
mutation check, an egress clock-gate enable held on, which only costs power.
`make lane_gate` proves that a lane with its enable held at 1 is equal at its ports to
the lane as built, so no test at the ports can catch it, and shows the assertion in
`vff_egress` catching it in RTL simulation. The mutation check simulates a flattened
copy of the design without assertions or internal names, and its own proof that the
mutant changes no output does not finish at this size. The item stands in
`signoff/pending` as a fault of the tool, with `make lane_gate` in its place. The ECO's detailed route stopped once on DRT-1231 in run 22, on a flop
that the ECO had not moved, and its retry routed it. The `rtl` comparison passes with
215 of 30,821 compare points resting on 20,000 random cycles rather than a proof (CRC
states). The locked size limit, cells = 100000, is a ceiling on growth at twice the
planned count; run 22 had 45,200 cells at synthesis and 42,497 logic cells at
sign-off.

`doc/clock_summary.rst` is generated from run 22's final layout. `make views` on run
22's build wrote every view (GDS, LEF, slow and fast Liberty, both netlists, SPEF, the
stand-alone constraints of both modes, the scan chain description and the manifest),
and its checks passed. `make ci` passed on commit 70c0a50 in a fresh clone with an
empty HOME (23 min 25 s, sharing the machine with a trial run), with the lane-gate
check added.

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
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks (2 h 05 min from an empty build folder on 15 cores, run 22) |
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
