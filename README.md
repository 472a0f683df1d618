# Erdenet-BND

Erdenet-BND is the packet bonding reassembler of a 400G bonding chip. It receives eight 50 Gb/s channels, each on a
72-bit source-synchronous PCS bus, checks and strips each frame's header and CRC-32, buffers the payload in sixteen
256 x 256 SRAMs, and sends the packets in sequence-tag order on one 512-bit AXI4-Stream egress. It is built in ASAP7 at
1,062.5 MHz as eight hardened channel partitions (`bnd_channel`) under one top (`erdenet_bnd`).

<img src="runs/pictures/bnd_channel-routed-3.png" width="130" alt="routed channel partition"> <img src="runs/pictures/erdenet_bnd-routed-3.png" width="560" alt="routed top">

The pictures are the routed channel partition (46.9 x 117.2 um) and the final top of the previous pass after its ECO
(680.1 x 309.1 um) with its wiring and supply straps. The design is **not signed off**. The channel partition is: its
third route, after an ECO that repaired the slew of the nets that case analysis holds constant, gives **SIGNOFF PASS**
(commit 47e4e9c), and a fresh clone with an empty build folder rebuilds it to identical views, netlist, DEF and GDS
and passes its steps of `make signoff` (commit 20880d7). The top is being rebuilt from its clock tree on the
partition's final views, with the tree stage and ECO of commit 3efa380: its third route has 0 router markers and an
estimated whole-hierarchy `core_clk` skew of 82.1 ps at SS before the ECO (flat timing read 123.1 ps on the previous
pass's routed database), and its ECO rounds are saved, while the ECO's detailed route, the final database and the top's sign-off are still to run. The top figures in
the table below marked fafc122 are those of the previous pass's final database, whose flat timing missed by 81.6 ps of
setup and 65.2 ps of hold at SS and whose sign-off run did not pass.
The RTL of both levels is frozen at commit 00d6b5e.

## Targets and results

Figures are from the runs named in the last column, whose records are in `runs/`. Figures of the top rest on the
partition's timing view and the SRAM's typical view and are estimates.

| target | specification | result | run, commit |
|---|---|---|---|
| egress pace, 160-byte frames on eight channels | at least 99% | 99.95% | bench `workload`, 00d6b5e |
| egress pace, 193-byte frames | at least 99% | 99.91% | bench `pace193`, 00d6b5e |
| first beat after its tag is expected | at most 7 cycles | 7 cycles (unit simulation of the top) | 59e2d95 |
| single-beat packets back to back | no idle cycle | 0 idle cycles | bench `backpressure`, 00d6b5e |
| coverage, both levels | 90% of lines and branches | 100% and 100% (one unreachable arm excluded) | sign-off coverage, 00d6b5e |
| partition routed WNS, `core_clk` / `rx_fclk` at SS | met | +34.1 / +159.7 ps (flat check of the routed partition; sign-off +34.1) | partition third route, ECO 3280183 |
| partition routed hold WNS at FF, func / shift | met | +6.5 / +9.1 ps | partition third route, ECO 3280183 |
| partition utilization | 58% starting | 58.0% starting, 64.9% routed | partition third route, ECO 3280183 |
| partition size | about 20,000 cells | 21,145 routed cells (`DESC_DEPTH` 32) | partition third route, ECO 3280183 |
| SLVT share | at most 28% | partition 3.0% of cells, 2.2% of area; top 12.1% of 46,888 cells, 9.4% of area (final) | partition third route, ECO 3280183; top final after ECO, fafc122 |
| `core_clk` skew and insertion inside the partition | at most 100 ps and 595 ps (whole hierarchy) | 27.6 ps, 118.1 to 224.7 ps at SS | partition third route, ECO 3280183 |
| `rx_fclk` insertion, capture spread, bit skew, partition alone | 350 ps, 80 ps, ±100 ps | 157.7 ps, 3.8 ps, -16.9 to +53.9 ps at SS | partition third route, ECO 3280183 |
| ingress bit skew and capture spread, final top with the partitions | ±100 ps, 80 ps | +5.7 to +75.1 ps at SS, -14.3 to +25.1 ps at FF, spread 3.8 ps, all eight channels | own ingress check, top final after ECO, fafc122 |
| top placed WNS, `core_clk` at SS | within 5% (-47 ps) | +32.6 ps (worst path +19.7 ps at the ingress ports) | top second route, placement, 802194a |
| top WNS after global route, `core_clk` at SS | met | +1.6 ps setup, -2.4 ps hold (the stage's repair; its status session, routed again, reads -21.3 and -23.5 ps) | top second route, 802194a |
| top third route, status at SS | met | setup -59.4 ps, hold -18.8 ps `core_clk`, -13.0 ps `ring_clk` (before the ECO; 0 router markers) | top third route, tree b631f3a, status fixed 3efa380 |
| whole-hierarchy `core_clk` skew, estimated before the ECO | at most 100 ps | 82.1 ps at SS, 74.0 ps at FF (partition pins plus the middle of their views' insertion) | top third route, b631f3a |
| top final timing, flat over the hierarchy | met | SS func: **setup -81.6 ps** (21 read-tree gate enables behind the ECO's HB1xp67 wire repeaters), hold +18.1 ps on `core_clk` and **-65.2 ps** on `ring_clk` (`ring_in_data`); FF func: setup +129.6 ps, hold **-9.4 ps** `core_clk`, **-43.7 ps** `ring_clk`; shift: hold +13.2 ps at SS, **-18.8 ps** at FF (ingress ports) | own flat check, top final after ECO, fafc122 |
| `core_clk` skew and insertion, whole hierarchy | at most 100 ps and 595 ps | 80.4 ps and 526.3 ps at SS, 72.4 ps and 369.6 ps at FF (123.1 ps at SS before the ECO's clock round) | own clock check, top final after ECO, fafc122 |
| top size | 14,000 own plus about 7,000 egress FIFO | 46,912 cells after the ECO (44,443 routed, 30,462 after synthesis in the first pass) | top final after ECO, fafc122 |
| static IR drop | 1% partition, 2% top | partition passes (ideal supplies at its M6 pins); top 1.68% on `VDD` in the flow's final report (its own supply points), sign-off's reading open | partition third route, ECO 3280183; top final, fafc122 |
| scan shift through every chain | every chain flushed | partition final netlist: 4 chains, 4,858 of 4,858 scan flops read in place; final top with the partitions: all 36 chains, the top's 11,217 scan flops read in place | partition from a clean checkout, simulation of 20880d7; top final after ECO, fafc122, simulation of 20880d7 |
| sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**, 26 checks passed (setup +34.1 ps, hold +6.5 ps); figures in runs/signoff.csv; again from a clean checkout, 27 checks passed, the same figures | partition third route, ECO 3280183, sign-off at 47e4e9c; clean checkout at 20880d7 |
| sign-off, top | SIGNOFF PASS | not signed off; the whole run on the final database had not ended when these figures were written: size, design, structure, equiv, bench, coverage, gatesim, rtl, crossings, placement, grid and mutants pass, lvs passes but for its wells item (pending, reason `tool:`); its timing sessions so far read shift at SS with hold +18.1 ps and **165 pins over the slew limit** (worst 0.597 ns, the ECO's new hold buffers and wire repeaters), func at TT with hold +1.9 ps; slack, electrical, drc and the rest had not ended (pending row top_signoff) | top final after ECO, fafc122 |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models of the merge; the RTL of both levels,
frozen; the self-checking bench with its twelve runs, scan mode included; mutants and coverage at both levels; the
four-state reset check; the constraints of both levels in both modes; the channel partition from synthesis to GDS with
SIGNOFF PASS on its third route and ECO, and its hand-off views (`make handoff-bnd_channel`); the top from synthesis to
a final database and GDS through its ECO, with 0 router markers, and its hand-off views (`make handoff-erdenet_bnd`,
each corner's Liberty written in a session of its own); the whole hierarchy's `core_clk` skew and insertion,
the ingress report, SLVT share, utilization and scan shift through all 36 chains on the previous pass's final top;
the partition's steps of `make signoff` from a clean checkout, which rebuilds the partition exactly; the project's own
checks (scan shift simulation with every scan flop read in place, flat timing, whole-hierarchy clock tree, ingress
report, threshold mix and utilization, well taps, floorplan and scan targets), each seen to fail on a bad input.

Open, and listed in `signoff/pending`: the top's third pass after its ECO rounds, that is the ECO's detailed route,
fill, GDS, hand-off views, own checks and sign-off (row top_signoff); the top's steps of `make signoff` from a clean
checkout. The previous pass's final database (fafc122) read, in flat timing, setup -81.6 ps at SS at the read tree's
gate enables behind HB1xp67 cells that its ECO's slew repair used as wire repeaters, `ring_clk` hold -65.2 ps at
`ring_in_data`, `core_clk` hold -9.4 ps at FF and shift hold -18.8 ps at FF at the ingress ports, and its sign-off
found 165 pins over the slew limit in shift behind the ECO's new cells (row flat_timing). The ECO now judges the nets
that it makes on estimated wires, keeps HB cells out of slew and setup repair, repairs its hold buffers' slew and
repairs `ring_in` hold against the partitions' ring registers; a trial round on that database ended at +5.3 ps setup
and +10.0 ps hold on its own reading with no slew or capacitance violation. The shift hold at the ingress ports rests
on the partition's func timing view at the top, which does not time the capture flops on `scan_clk`, and is not
addressed. The sign-off command's well check at the top takes its
taps from the top's database alone and so counts the partitions' n-wells as untapped (pending row with the reason
`tool:`, run again with this version of the command with the same result); the own check `scripts/well_taps.py`,
which reads the taps of every level from the merged GDS, stands in. The top's own cell count (46,912 after its ECO)
exceeds the plan's 21,000, mainly because the read tree is fully registered in 64-bit slices and the egress FIFO holds
8 x 593 bits. The locked limits set the size check at 40,000 and 28,000 cells, twice the requirements' plan (pending
row size_plan).

Weaknesses known: the scan chains are not balanced (the partition's rx chain is 653 flops against 1,374 to 1,458); the
top instantiates its eight partitions and SRAM pairs written out by name, which the duplicates report shows as
repetition, as are the ECO scripts of the two levels; at the top the shift simulation reads only the top's own scan
flops in place (the partition's are read in place in the partition's own run, and at the top only through
`scan_out`); the shift bench's own per-chain queues are indexed inside a loop in the way that Verilator 5.046
mishandled in a small test, so that part of it rests on its printed results; the partition ECO repairs only misses, so
the 4 to 6 ps that flat timing takes from hold inside a block are left to the flat check; a detailed route of the top
passes over the whole die, 115 minutes at 12 threads for the third route and 144 for the previous pass's ECO (28,439
nets, peak 29.5 GB), so it must run alone and can't follow a rebuild from the tree inside one session; the ECO routes
again every net within 2 um of a changed cell (18,171 of 19,658 in the third pass's shift round); the ECO's
`ring_in` hold allowance is the larger of the two corners' leads, so it over-repairs at FF; the tree stage balances
branch means and leaves the registers of the cloned read-tree gates up to 43 ps after its target; the top's ring
registers come 90 to 180 ps after the partitions' in func, behind the delay buffers that align them in shift; fill
puts 3.56 million single and half-site fillers into the top, which slows every check of its layout; the status line of
each top stage times the flow's written SDC and routes global routing again; the tree, route and ECO rounds stages of
the third pass were marked done by hand after fixes to their status and ECO scripts that do not reach their databases
(record Top third route on the partition's final views); the well-tap
check finds a tap by its cell name and checks neither distance nor the tap's own layers.

## Using it

The project needs the machine's `signoff` command (the sign-off, configured in `signoff/`), OpenROAD, OpenROAD-flow-scripts
with its asap7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also
needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, the four-state reset check, the partition through placement with its floorplan, early sign-off and scan shift checks, and the top's early check on the placed partition's timing views |
| `make signoff` | every level from its sources to GDS, then the sign-off command, the hand-off views and the project's own checks of both levels |
| `make place-bnd_channel report-bnd_channel` | the partition through placement, with its report and picture |
| `make abstract-bnd_channel` | the partition to GDS with its LEF and its slow, typical and fast timing views |
| `make handoff-bnd_channel` | the partition's GDS, LEF, Liberty, netlist, SPEF and SDCs in `build/handoff` |
| `make place-erdenet_bnd`, `make final-erdenet_bnd` | the top on the partition's abstract, through placement or to GDS, its ECO included (`make eco-rounds-erdenet_bnd` stops before the ECO's detailed route) |
| `make handoff-erdenet_bnd` | the top's GDS, LEF, Liberty of each corner, netlist, SPEF and SDCs in `build/handoff` |
| `make scan-shift-bnd_channel`, `make scan-shift-erdenet_bnd` | the scan shift simulation of each level, with every scan flop of the level's own netlist read in place each cycle |
| `make -k own-checks-bnd_channel`, `make -k own-checks-erdenet_bnd` | flat timing, clock trees, ingress, cell mix and well taps; `make own-checks-fail` runs them on bad inputs |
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
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |
