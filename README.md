# Erdenet-BND

Erdenet-BND is the packet bonding reassembler of a 400G bonding chip. It receives eight 50 Gb/s channels, each on a
72-bit source-synchronous PCS bus, checks and strips each frame's header and CRC-32, buffers the payload in sixteen
256 x 256 SRAMs, and sends the packets in sequence-tag order on one 512-bit AXI4-Stream egress. It is built in ASAP7 at
1,062.5 MHz as eight hardened channel partitions (`bnd_channel`) under one top (`erdenet_bnd`).

<img src="runs/pictures/bnd_channel-routed-3.png" width="130" alt="routed channel partition"> <img src="runs/pictures/erdenet_bnd-routed.png" width="560" alt="routed top">

The pictures are the routed channel partition (46.9 x 117.2 um) and the routed top (680.1 x 309.1 um) with its wiring and
supply straps. The design is **not signed off**. The partition's third route passes every sign-off check but the slew
limit at 6 pins. The top is routed to GDS without its ECO; its sign-off run, in parts and without drc, stops on the
names of its hand-built clock nets and on untapped wells.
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
| SLVT share | at most 28% | partition 2.6%, top 13.3% of cells, 10.1% of area (routed) | partition second route; top route to GDS |
| `core_clk` skew and insertion inside the partition | at most 100 ps and 595 ps (whole hierarchy) | 27.6 ps, 118.1 to 224.7 ps at SS | partition third route, ECO 3280183 |
| `rx_fclk` insertion, capture spread, bit skew, partition alone | 350 ps, 80 ps, ±100 ps | 157.7 ps, 3.8 ps, -16.9 to +53.9 ps at SS | partition third route, ECO 3280183 |
| ingress bit skew, placed top with the partitions | ±100 ps | +6.2 to +86.7 ps at SS (estimated wires, no top clock tree) | own ingress check on the first placement |
| top placed WNS, `core_clk` at SS | within 5% (-47 ps) | +5.4 ps | top second placement, 00d6b5e |
| top WNS after global route, `core_clk` at SS | met | -6.0 ps setup, -10.2 ps hold | top route to GDS, 4ec906c |
| top routed timing, extracted | met | +2.6 ps setup, -9.3 ps hold in func, -67.8 ps hold in shift (FF); the SPEF lacks the clock trunk's wires, so these are not sign-off figures | top route to GDS, 4ec906c |
| `core_clk` skew and insertion, whole hierarchy | at most 100 ps and 595 ps | 70.4 ps and 461.2 to 531.6 ps at SS, 58.6 ps at FF (estimate after global route, the partitions' insertion from their views); not yet read on the routed top | top route to GDS, 4ec906c |
| top size | 14,000 own plus about 7,000 egress FIFO | 30,462 cells after synthesis | top second placement, 00d6b5e |
| static IR drop | 1% partition, 2% top | partition passes (ideal supplies at its M6 pins); top open | partition second route |
| scan shift through every chain | every chain flushed | partition final netlist: 4 chains; top at its first placement: all 36 chains | partition second route; scan shift run of the first placement |
| sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**, 26 checks passed (setup +34.1 ps, hold +6.5 ps); figures in runs/signoff.csv | partition third route, ECO 3280183, sign-off at 47e4e9c |
| sign-off, top | SIGNOFF PASS | in parts, without drc: lock, design, size, bench, coverage, mutants and placement pass; lvs fails (1,576 untapped n-wells); equiv, rtl, structure, crossings, gatesim, power and ir stop on the netlist's names | top route to GDS, 4ec906c |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models of the merge; the RTL of both levels,
frozen; the self-checking bench with its twelve runs, scan mode included; mutants and coverage at both levels; the
four-state reset check; the constraints of both levels in both modes; the partition from synthesis to GDS with its
hand-off views (`make handoff-bnd_channel`), its register correspondence with the RTL and every sign-off check but the
slew limit closed on its third route (the hand-off views come from its second route); the top's placement with positive slack; the top's clock tree within the
specification's skew and insertion after global route (estimate); the top's detailed route with no marker; the
project's own checks (scan shift simulation, flat timing, whole-hierarchy clock tree, ingress report, threshold mix and
utilization, floorplan and scan targets), each seen to fail on a bad input.

Open, and listed in `signoff/pending`: the partition's 6 pins over the slew limit at SS; the top's hand-built clock nets share their buffers' names, which stops every
netlist-based check of the routed top and drops the trunk's parasitics (renamed in the flow, not yet run); its rows
between the partitions have no well taps; its ECO, whose detailed route was stopped, so the routed top keeps a func hold
miss at `u_egress.consumed` and shift hold misses at the ring node; drc, timing and the hand-off views of the routed top
(`make handoff-erdenet_bnd` is written but not run); the own checks of the whole
hierarchy; `make signoff` from a clean checkout. The top's own cell count (30,462 after synthesis) exceeds the plan's
21,000, mainly because the read tree is fully registered in 64-bit slices and the egress FIFO holds 8 x 593 bits. The
locked limits set the size check at 40,000 and 28,000 cells, twice the requirements' plan (pending row size_plan).

Weaknesses known: the scan chains are not balanced (the partition's rx chain is 653 flops against 1,374 to 1,458); the
top instantiates its eight partitions and SRAM pairs written out by name, which the duplicates report shows as
repetition, as are the ECO scripts of the two levels; the shift simulation finds a reordered chain only when its length
or inversion changes; the partition ECO repairs only misses, so the 4 to 6 ps that flat timing takes from hold inside a
block are left to the flat check; the top's detailed route and each ECO route take 100 and 40 minutes or more, since the
top's die is 680 x 309 um with 7.5% of its free core in standard cells; fill puts 3.56 million single and half-site
fillers into it, which slows every check of the layout (placement alone 17 minutes); the top's synthesis keeps its ring
node's state register binary as the partition's does, which has not yet run through the top's flow.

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
| `make place-erdenet_bnd`, `make final-erdenet_bnd` | the top on the partition's abstract, through placement or to GDS |
| `make scan-shift-bnd_channel`, `make scan-shift-erdenet_bnd` | the scan shift simulation of each level |
| `make -k own-checks-bnd_channel`, `make -k own-checks-erdenet_bnd` | flat timing, clock trees, ingress and cell mix; `make own-checks-fail` runs them on bad inputs |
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
