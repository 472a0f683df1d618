# Erdenet-BND

Erdenet-BND is the packet bonding reassembler of a 400G bonding chip. It receives eight 50 Gb/s channels, each on a
72-bit source-synchronous PCS bus, checks and strips each frame's header and CRC-32, buffers the payload in sixteen
256 x 256 SRAMs, and sends the packets in sequence-tag order on one 512-bit AXI4-Stream egress. It is built in ASAP7 at
1,062.5 MHz as eight hardened channel partitions (`bnd_channel`) under one top (`erdenet_bnd`).

<img src="runs/pictures/erdenet_bnd-final-5.png" width="560" alt="final top of the fifth pass">

The picture is the final top of its fifth pass (680.1 x 309.1 um, flow 997febf, ECO route 14ba6d1), with its wiring
and supply straps.

<img src="runs/pictures/bnd_channel-final-7.png" width="180" alt="final partition of the seventh pass">

The second picture is the final channel partition of its seventh pass (46.9 x 117.2 um, commit 7c96bff).

**The design is not signed off.** The channel partition gives **SIGNOFF PASS** (27 checks passed; setup +50.4 ps at SS,
hold +8.1 ps at FF) on its seventh pass: the RTL of commit 7c96bff, laid out from synthesis by `make signoff` on that
commit and signed off at 7cbe1ad, which changed only records. The seventh pass carries the four mends made after the RTL
freeze at 00d6b5e (record Seventh pass: four mends after the RTL freeze): `desc_down` against a receive reset, line
release for 9,600-byte frames at full rate, the partition's ingress budget of max 350 ps, and a dropped frame's lines
leaving the writer. The top's last complete pass, the fifth, is on the RTL before the mends and gives SIGNOFF FAIL
(setup -3.9 ps at SS from `m_axis_tready`; lvs open on the tool's wells item). The seventh pass was then built again
from a clean checkout of 73c6bea on another machine: the partition repeated every figure and gave SIGNOFF PASS again, 28
checks with its record compared. The top's back end has since been changed so that a build from a clean checkout can
reach the top's sign-off: the ECO's rounds run on the global routes ahead of one detailed route (commit 19a9eea), and
threshold swaps on the routed database repair what that route leaves (commit 033b78d), in place of the ECO's own
detailed route, which passed over the whole die. The eighth pass, built from a clean checkout of 19a9eea, repeated the
partition's sign-off (SIGNOFF PASS, 28 checks, record compared) and took the top through its ECO rounds (setup +0.5 ps,
hold -4.2 ps on the rounds' estimates; -18.1 ps and -10.0 ps on the stage's status line); its detailed route had not
ended when the pass's session landed. No sign-off figure of the top below is of the current RTL; the top's last finished
layout is the fifth pass's (flow 997febf, ECO route 14ba6d1). The ECO's route scripts, `flow/erdenet_bnd/eco_route.tcl`
and `eco_route.sh`, stay in the tree; no target runs them now, and they run in the flow of commit 033b78d.

## Targets and results

Each figure names the run and commit that made it; the records are in `runs/`. Figures of the top rest on the
partition's timing view and the SRAM's typical view and are estimates. "Seventh pass" is the partition of commit
7c96bff (record Seventh pass: four mends after the RTL freeze); "fifth pass" is the top of flow 997febf and ECO route
14ba6d1, on an earlier partition and the RTL before the mends. Bench figures are from sign-off's bench group at
7cbe1ad.

| target | specification | result | run, commit |
|---|---|---|---|
| egress pace, 160-byte frames on eight channels | at least 99% | 99.95% | bench `workload`, 7cbe1ad |
| egress pace, 9,600-byte frames on eight full channels | at least 99%, no drop | 100.00%, 0 drops | bench `mixed` (its last step), 7cbe1ad |
| egress pace, 193-byte frames | at least 99% | 99.91% | bench `pace193`, 7cbe1ad |
| first beat after its tag is expected | at most 7 cycles | 7 cycles | unit simulation of the top, 59e2d95 |
| single-beat packets back to back | no idle cycle | 0 idle cycles | bench `backpressure`, 7cbe1ad |
| coverage, both levels | 90% of lines and branches | 100% and 100% (one unreachable arm excluded) | sign-off coverage, 7c96bff and 7cbe1ad |
| sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed (28 with the record compared on the clean-checkout build of 73c6bea, every figure the same): setup +50.4 ps at SS, hold +8.1 ps at FF, drc, lvs (wells included) and ir (0.34%) pass; figures in runs/signoff.csv | partition seventh pass, 7c96bff, sign-off at 7cbe1ad |
| partition timing, flat over the partition | met | setup +50.4 ps at SS, hold +8.1 ps at FF in func; shift hold +9.5 ps at FF | own flat check, partition seventh pass |
| partition size and utilization | about 20,000 cells, 58% starting | 17,945 synthesized, 21,316 final; 58.6% starting, 65.6% final | partition seventh pass |
| ingress, partition alone | skew +-100 ps, spread 80 ps, insertion 350 ps; input delay max 350 ps | skew -40.6 to +8.8 ps at SS, -26.4 to -3.0 ps at FF; spread 8.9 ps; `rx_fclk` insertion 154.0 ps at SS; `rx_fclk` setup +204.4 ps at max 350 ps | own ingress and clock checks, partition seventh pass |
| `core_clk` skew and insertion inside the partition | at most 100 ps and 595 ps (whole hierarchy) | 26.2 ps, 222.3 ps at SS | own clock check, partition seventh pass |
| SLVT share | at most 28% | partition 2.9% of cells, 2.1% of area; top 12.0% of cells, 9.4% of area | partition seventh pass; top fifth pass |
| scan shift through every chain, random functional inputs | every chain flushed | partition: 4 chains, 4,859 of 4,859 scan flops read in place, 129 inputs random; top (fifth pass netlists): 36 chains, 11,217 of 11,217 read in place, 630 inputs random | partition seventh pass; top fifth pass, simulation of 4dd4677 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF FAIL**: 27 groups pass; slack fails, setup -3.9 ps at SS at 10 endpoints (`m_axis_tready` to the egress select registers); lvs open on its wells item (pending row erdenet_bnd:lvs:wells) | top fifth pass, sign-off at 14ba6d1 |
| top seventh pass, status at global route and detailed route | met | global route: `core_clk` setup +1.9 ps, hold -21.1 ps (TNS -4,367.5 ps), `ring_clk` hold +1.5 ps, 0 overflow, 45,456 cells; detailed route: 0 router markers, setup -6.1 ps, hold -17.8 ps, before the ECO | top seventh pass, clean-checkout build of 73c6bea (record Seventh pass: four mends after the RTL freeze, section The pass again from a clean checkout) |
| top eighth pass, ECO rounds on the global routes | met | tree and global route equal to the seventh pass; after the rounds setup +0.5 ps, hold -4.2 ps on their estimates (five egress select registers fit no delay cell); the stage's status line reads setup -18.1 ps (TNS -648.3 ps), hold -10.0 ps; detailed route not ended | top eighth pass, 19a9eea (record Eighth pass: the top's ECO on the global routes) |
| top timing, flat over the hierarchy | met | SS func **setup -3.1 ps**; FF func **hold -4.0 ps** (`m_axis_tready` to `u_egress.consumed`); FF shift **hold -21.1 ps** (scan flops' D pins, class 1 of the closure record) | own flat check, top fifth pass |
| ingress, final top with the partitions | skew +-100 ps, spread 80 ps | **+68.7 to +186.3 ps at SS** on all eight channels, +21.7 to +73.1 ps at FF, spread 3.8 ps (the shift repair's buffers, class 1) | own ingress check, top fifth pass (the Erdenet-BND ingress report) |
| `core_clk` skew and insertion, whole hierarchy | at most 100 ps and 595 ps | 57.1 ps and 522.1 ps at SS, 62.1 ps and 365.9 ps at FF | own clock check, top fifth pass |
| a partition's `ring_clk` and `scan_clk` pins against its `core_clk` pin in shift | within +-80 ps, early against late | `u_chan0` -61.9 to +18.9 ps at SS, -48.1 to +6.5 ps at FF | own clock check in shift, top fifth pass, check of 4dd4677 |
| top size | plan: about 30,500 synthesized, 48,000 placed | 30,551 synthesized, 46,210 routed, 47,958 after the ECO | top fifth pass (Erdenet-BND plan as built, section Sizes) |
| static IR drop | 1% partition, 2% top | sign-off's ir group passes both levels: partition 0.34% (seventh pass), top 1.01% on `VDD`, 0.37% on `VSS` (fifth pass); the flow's own report reads 2.63% at the top, which its own grid model gives as 1.12% with sign-off's workload currents at SS (record Sixth pass: the closure classes, class 7), and 1.43% at the partition (third route; pending row ir_flow) | partition seventh pass; top fifth pass; partition third route |

## What is closed and what is open

Closed: the specification, interface, plan, integration and review documents; the Murphi models; the RTL of both
levels (frozen at 00d6b5e, then changed only by the seventh pass's four mends); the self-checking bench, mutants and
coverage; the four-state reset check; the constraints of both levels in both modes, with the shift exceptions backed by
the shift simulation on random functional inputs; the channel partition from synthesis to GDS on the current RTL,
signed off, with its hand-off views and manifest (`make handoff-bnd_channel`) and its own checks; the project's own
checks, each seen to fail on a bad input.

Open, each with a row in `signoff/pending`: the top's layout and sign-off on the current RTL (top_signoff: the
eighth pass stopped in its detailed route, and the threshold swaps have not run on the top), its lvs wells item (reason
`tool:`, not tried again since no top of the current RTL has a GDS yet), flat timing of the whole hierarchy
(flat_timing) and the ingress at the top (ingress_skew), each last read on the fifth pass; the flow's own IR reading at
the partition (ir_flow); the gap between the ECO rounds' estimates and the global routes (eco_estimates); and the wall
time of `make signoff` from a clean checkout (wall_time).

Known weaknesses, the longest of them (the full list is in the record Known weaknesses):
- The ECO's rounds time the nets that they change on placement estimates; on the eighth pass the stage's own status
  line read 18.6 ps less setup than the rounds did.
- Fill puts 3.56 million single and half-site fillers into the top, which slows every check of its layout.
- The ECO's egress allowances are fixed figures read on the fifth pass, not measured on the database that they repair.
- The scan chains are not balanced, and no capture cycle is timed or simulated.
- The well-tap check finds a tap by its cell name and checks neither distance nor the tap's own layers.

## Using it

The project needs the machine's `signoff` command (the sign-off, configured in `signoff/`), OpenROAD, OpenROAD-flow-scripts
with its asap7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also
needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, the four-state reset check, the partition through placement with its floorplan, early sign-off and scan shift checks, and the top's early check on the placed partition's timing views |
| `make signoff` | every level from its sources to GDS, then the sign-off command, the hand-off views, the scan shift and the project's own checks of both levels; steps that do not wait for each other run side by side, and it prints each step's minute (`make signoff-steps` runs them one after another on a built tree) |
| `make place-bnd_channel report-bnd_channel` | the partition through placement, with its report and picture |
| `make abstract-bnd_channel` | the partition to GDS with its LEF and its slow, typical and fast timing views |
| `make shift-views-bnd_channel` | the routed partition's slow and fast timing views in mode `shift`, which the top's ECO times in its shift round |
| `make handoff-bnd_channel` | the partition's GDS, LEF, Liberty at slow, typical and fast in func and shift, netlist, SPEF, SDCs and manifest in `build/handoff` |
| `make place-erdenet_bnd`, `make final-erdenet_bnd` | the top on the partition's abstract, through placement or to GDS: tree, global route, the ECO's rounds on the global routes, one detailed route, threshold swaps on the routed database, fill and the final views (`make route-erdenet_bnd` stops after the detailed route) |
| `make handoff-erdenet_bnd` | the same views of the top in `build/handoff` |
| `make handoff-check`, `make handoff-check-fail` | the integrator's check of the hand-off: manifest, LEF against Liberty, and the top's worst setup and hold from the hand-off alone against its sign-off report (7 ps); and the check on bad copies |
| `make scan-shift-bnd_channel`, `make scan-shift-erdenet_bnd` | the scan shift simulation of each level, every functional input random, with every scan flop of the level's own netlist read in place each cycle; `make scan-mutants-LEVEL` runs it on four faulted copies |
| `make -k own-checks-bnd_channel`, `make -k own-checks-erdenet_bnd` | flat timing, clock trees (and at the top the partitions' clock pins in shift), ingress, cell mix and well taps; `make own-checks-fail` and `make own-checks-fail-top` run them on bad inputs |
| `make ingress-doc`, `make ingress-doc-fail` | the ingress report in `doc/` from the own ingress and clock reports at SS and FF; and its check on bad reports |
| `make model` | the Murphi models |
| `bash tests/run_bench.sh` | the bench outside sign-off |

Build outputs go to `build/`, which is never committed. Stages are redone when the content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | bench, reference model, Murphi models and scripts |
| `constraints/` | SDC of each level and mode |
| `flow/` | the Tcl library of each level and the shared scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, the plan as built, integration notes, ingress table and release notes |
| `runs/` | run table and records |
