# Erdenet-BND

Erdenet-BND is the packet bonding reassembler of a 400G bonding chip. It receives eight 50 Gb/s channels, each on a
72-bit source-synchronous PCS bus, checks and strips each frame's header and CRC-32, buffers the payload in sixteen
256 x 256 SRAMs, and sends the packets in sequence-tag order on one 512-bit AXI4-Stream egress. It is built in ASAP7 at
1,062.5 MHz as eight hardened channel partitions (`bnd_channel`) under one top (`erdenet_bnd`).

<img src="runs/pictures/erdenet_bnd-final-10.png" width="560" alt="final top of the tenth pass">

The picture is the final top of its tenth pass (680.1 x 309.1 um, commit 2009026), with its wiring and supply straps.

<img src="runs/pictures/bnd_channel-final-7.png" width="180" alt="final partition of the seventh pass">

The second picture is the final channel partition of its seventh pass (46.9 x 117.2 um, commit 7c96bff).

**The design is not signed off.** The channel partition gives **SIGNOFF PASS** (27 checks passed; setup +50.4 ps at SS,
hold +8.1 ps at FF) on its seventh pass: the RTL of commit 7c96bff, laid out from synthesis by `make signoff` on that
commit and signed off at 7cbe1ad, which changed only records. The seventh pass carries the four mends made after the RTL
freeze at 00d6b5e (record Seventh pass: four mends after the RTL freeze): `desc_down` against a receive reset, line
release for 9,600-byte frames at full rate, the partition's ingress budget of max 350 ps, and a dropped frame's lines
leaving the writer. The partition has since been built again from empty build folders on the eighth and ninth passes,
each time with every figure repeated and SIGNOFF PASS with 28 checks, its record compared.

The top's last finished layout is its tenth pass (record Tenth pass: repairs for the ninth pass's sign-off misses):
synthesis to GDS on the current RTL, on the flow of commit 2009026, built on a 2.0 GHz Xeon over two sessions. Its
tree, global route and ECO rounds ran on the flow of 6509d55; the commits after it change only the stages after the
detailed route, which ran on them. One detailed route (0 violations), threshold swaps, fill and the final database; the
final status line reads setup -5.0 ps (flow SDC) and hold +4.7 ps. **No sign-off of the tenth pass has run to its
end**: `make signoff` from a clean checkout takes longer than a session on this machine. A sign-off run of its slack,
clocks and electrical groups alone (`--only slack,clocks,electrical`, SIGNOFF PARTIAL at best) on the final database
passes every slack item (setup and hold in func and shift at SS, TT and FF) and every electrical item; its only
failures there are the pending rows of the ninth pass's hold and slew misses, under which nothing fails, and those rows
were removed. Its clocks group had not ended when this state was landed, so the rows of the
ninth pass's clocks items stay. The
project's own checks of its final files read: flat timing setup **-2.7 ps** at SS (2 endpoints, `m_axis_tready` to the
egress select registers `u_egress.g_group[6].select[0]` and `select_low[0]`), hold +1.6 ps at FF in func and shift;
`core_clk` skew 88.2 ps and insertion 566.1 ps at SS over the whole hierarchy; the partitions' `scan_clk` pins in
shift **+6.1 to +117.3 ps** from their `core_clk` pins at SS against +-80 ps. Probes of its swapped
database on the extracted parasitics read register clock pins at most 50.8 ps of slew at TT, and two cell data pins
over 320 ps at SS, both behind one scan flop, which the stage's register step then took under 288 ps (269.4 ps at
`_36453_/A2`); the
partitions' `ring_rst_n` and four `scan_in` pins read 380.4 to 694.0 ps at SS, pins that the partition's timing views
give no slew limit.

The top's last sign-off run to its end is of the ninth pass (flow 89737c7, from a clean checkout of debd570):
**SIGNOFF FAIL** on slack (hold -15.3 ps at FF in func and shift, 2 scan inputs), electrical (data-pin slew over
320 ps, 6 pins at SS and 1 at TT), clocks (one port register 48.9 ps from the mean against 47.1 ps, 44 register clock
pins over 60 ps at TT, two items printed as a count only) and record (`runs/signoff.csv` holds the fifth pass's top);
lvs, its wells item included, drc, power and the function groups passed. The rows of `signoff/pending` under
sign-off's own names (`erdenet_bnd:CHECK:ITEM`) are those that the tenth pass has not yet been seen to pass: `clocks:port_skew/*`, `clocks:slew/*`
and `record:*`. Until a sign-off of the tenth pass runs to its end, `make signoff` builds a top whose drc, lvs,
power, ir, function and record groups no run has read.

The ECO's route scripts, `flow/erdenet_bnd/eco_route.tcl` and `eco_route.sh`, stay in the tree; no target runs them
now, and they run in the flow of commit 033b78d.

## Targets and results

Each figure names the run and commit that made it; the records are in `runs/`. Figures of the top rest on the
partition's timing view and the SRAM's typical view and are estimates. "Seventh pass" is the partition of commit
7c96bff (record Seventh pass: four mends after the RTL freeze); "ninth pass" is the top of commit 89737c7 on the
current RTL and that partition (record Ninth pass: the ECO's rounds twice on the global routes); "tenth pass" is the top of flow 2009026 on the same RTL and partition (record Tenth pass: repairs for the
ninth pass's sign-off misses); "fifth pass" is the
top of flow 997febf and ECO route 14ba6d1, on an earlier partition and the RTL before the mends. Bench figures are from
sign-off's bench group at 7cbe1ad.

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
| SLVT share | at most 28% | partition 2.9% of cells, 2.1% of area; top 14.0% of cells, 10.6% of area | partition seventh pass; top tenth pass |
| scan shift through every chain, random functional inputs | every chain flushed | partition: 4 chains, 4,859 of 4,859 scan flops read in place, 129 inputs random; top (ninth pass netlists): 36 chains, 11,201 of 11,201 read in place, 630 inputs random, 2,992 cycles | partition seventh pass; top ninth pass |
| sign-off, top | SIGNOFF PASS | ninth pass (the last run to its end): **SIGNOFF FAIL**, every failing item listed in `signoff/pending`: slack, hold -15.3 ps at FF in func and shift (2 scan inputs of `u_read_tree`), setup passes; electrical, data-pin slew over 320 ps at 6 pins at SS (worst `u_sequencer.delay_tag[25]` 363.4 ps) and 1 at TT in both modes; clocks, one of 1,279 port registers 48.9 ps (SS) and 49.2 ps (TT) from the mean against 47.1 ps, 44 of 11,213 clock pins over 60 ps at TT (worst 85.0 ps), and two more items printed as a count only; record, cell area 8,366.2 against 8,553.2 um2 and 12,913 excepted endpoints and 19 exceptions against 226 and 16 (the fifth pass's record); the other groups pass, lvs (its wells item included), drc, power, parasitics and corners among them | top ninth pass, flow 89737c7; the run to its end from a clean checkout of debd570 |
| sign-off, top, tenth pass, slack, clocks and electrical alone | every item passes | slack: 42 of 44 items pass, setup and hold in both modes at every corner, the 2 others being the ninth pass's hold rows, under which nothing fails (removed); electrical: 13 of 14 pass, the other the ninth pass's slew row (removed); clocks: the run had not ended when this state was landed | top tenth pass, flow 2009026, `signoff run --only slack,clocks,electrical` on its final database |
| top seventh pass, status at global route and detailed route | met | global route: `core_clk` setup +1.9 ps, hold -21.1 ps (TNS -4,367.5 ps), `ring_clk` hold +1.5 ps, 0 overflow, 45,456 cells; detailed route: 0 router markers, setup -6.1 ps, hold -17.8 ps, before the ECO | top seventh pass, clean-checkout build of 73c6bea (record Seventh pass: four mends after the RTL freeze, section The pass again from a clean checkout) |
| top ninth pass, from global route to the final database | met | global route, on its own routes: setup -1.3 ps, hold -15.3 ps; ECO rounds, second pass: setup +0.1 ps, hold +6.1 ps on their estimates, -4.6 ps and +9.1 ps on the database's global routes; detailed route 0 violations, setup -16.9 ps, hold -15.3 ps (flow SDC); threshold swaps: setup +2.1 ps against the flat-reference budgets, hold -15.3 ps; 46,193 cells | top ninth pass, 89737c7 (record Ninth pass: the ECO's rounds twice on the global routes) |
| top tenth pass (repairs for the ninth pass's misses), tree to the final database | met | tree: register clock pins at most 45 ps of slew at TT on the estimate (ninth pass's flow: 49 pins over 55 ps, worst 77.2 ps); global route: setup -3.1 ps, hold -2.9 ps; ECO rounds: setup +1.7 ps, hold -0.7 ps on their estimates, status line -15.3 ps and +9.6 ps on the flow SDC; detailed route: 0 violations, setup -5.0 ps, hold +2.2 ps, `core_clk` skew over the top's registers 85.4 ps at SS; threshold swaps: setup -5.9 ps against the flat-reference budgets (egress select registers), hold +4.7 ps; final status line setup -5.0 ps (flow SDC), hold +4.7 ps; register clock pins at most 50.8 ps of slew at TT (probe) | top tenth pass, 2.0 GHz Xeon, flow 2009026 (record Tenth pass: repairs for the ninth pass's sign-off misses) |
| top timing, flat over the hierarchy | met | SS func **setup -2.7 ps** (2 endpoints: `m_axis_tready` to `u_egress.g_group[6].select_low[0]` and `select[0]`); FF func and FF shift hold +1.6 ps; SS shift met, SS func hold +28.7 ps | own flat check, top tenth pass |
| ingress, final top with the partitions | skew +-100 ps, spread 80 ps | -22.6 to +30.7 ps at SS, -14.4 to +8.7 ps at FF on all eight channels, spread 8.9 ps at SS | own ingress check, top tenth pass (the Erdenet-BND ingress report gives the ninth pass, with the same range) |
| `core_clk` skew and insertion, whole hierarchy | at most 100 ps and 595 ps | skew 88.2 ps and insertion 566.1 ps at SS (skew from `u_buf0.u_hi` SRAM to `u_read_tree.g_slice[2].g_level2[1].data[22]`); 81.7 ps and 397.9 ps at FF | own clock check, top tenth pass |
| a partition's `ring_clk` and `scan_clk` pins against its `core_clk` pin in shift | within +-80 ps, early against late | `ring_clk` pins -43.7 to +46.6 ps at SS; **`scan_clk` pins +16.0 to +119.8 ps at SS** on all eight partitions, +18.9 to +92.8 ps at FF (six fail) | own clock check in shift, top ninth pass |
| top size | plan: about 30,500 synthesized, 48,000 placed | 30,524 synthesized (the flow's count), 44,550 at global route and 45,815 final (status lines), 45,791 cells in the final database less the macros (cell mix) | top tenth pass |
| static IR drop | 1% partition, 2% top | sign-off's ir group passes both levels: partition 0.34% (seventh pass), top 1.01% on `VDD`, 0.37% on `VSS` (fifth pass); the flow's own report reads 2.63% at the top, which its own grid model gives as 1.12% with sign-off's workload currents at SS (record Sixth pass: the closure classes, class 7), and 1.43% at the partition (third route; pending row ir_flow) | partition seventh pass; top fifth pass; partition third route |

## What is closed and what is open

Closed: the specification, interface, plan, integration and review documents; the Murphi models; the RTL of both
levels (frozen at 00d6b5e, then changed only by the seventh pass's four mends); the self-checking bench, mutants and
coverage; the four-state reset check; the constraints of both levels in both modes, with the shift exceptions backed by
the shift simulation on random functional inputs; the channel partition from synthesis to GDS on the current RTL,
signed off, with its hand-off views and manifest (`make handoff-bnd_channel`) and its own checks; the top from
synthesis to GDS on the current RTL (tenth pass), with its ingress report, `core_clk` skew and insertion over the whole
hierarchy, flat hold, cell mix and SLVT share passing its own checks; the project's own checks, each seen to fail on a
bad input. The top's hand-off views, scan shift and well-tap check ran on the ninth pass and have not run on the tenth.

Open, each with a row in `signoff/pending`: the top's sign-off items that the tenth pass has not been seen to pass
(clocks, as the ninth pass gave them: port skew 48.9 ps against 47.1 ps at one register and clock-pin slew over 60 ps
at TT at 44 pins; record: `runs/signoff.csv` holds the fifth pass's figures), since no sign-off of the tenth pass has run
to its end; flat setup of the whole hierarchy (flat_timing: -2.7 ps at SS at two egress select
registers, tenth pass); the partitions' `scan_clk` pins in shift (shift_clock_pins: up to +117.3 ps from their
`core_clk` pins at SS against +-80 ps, tenth pass); the flow's own IR reading at the partition (ir_flow); the gap
between the ECO rounds' estimates and the detailed route (eco_estimates); and the wall time of `make signoff` from a
clean checkout (wall_time). The top's `core_clk` skew passes on the tenth pass (88.2 ps at SS), and its row was removed.

Known weaknesses, the longest of them (the full list is in the record Known weaknesses):
- No sign-off of the tenth pass has run to its end: its drc, lvs, power, ir, function and record groups have not been
  read on it.
- The detailed route moves the partitions' `scan_clk` pins about 45 ps later against their `core_clk` pins, through
  two long trunk nets without a non-default rule, and the clock step after the route has no slower-to-faster room,
  since the delay buffers ahead of each trunk are all of the fastest flavour.
- Only threshold swaps, which add no cell, follow the top's detailed route.
- The partition's timing views give its input pins no slew limit, so the top's `ring_rst_n` and `scan_in` nets into
  the partitions reach up to 694.0 ps at SS unrepaired.
- The ECO rounds' second pass timed the leaf round's 11 new clock nets without their wires (their names read as pins
  in the SPEF); the threshold-swap stage renames them before it extracts, the rounds do not.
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
