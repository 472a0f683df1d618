Known weaknesses
================

Weaknesses of the design, its flow and its checks that are known and not removed, with the run or reading that showed
each. The README keeps the shortest of them; the misses that fail a check are rows of the project's list of misses
(``signoff/pending``), not entries here.

Design and test
---------------

- The scan chains are not balanced: the partition's rx chain is 653 flops against 1,374 to 1,458 for the others.
- No capture cycle is timed or simulated: the requirements give two modes, ``func`` and ``shift``.
- At the top, the shift simulation reads only the top's own scan flops in place; the partitions' flops are read in place
  in the partition's own run, and at the top only through ``scan_out``.
- The shift bench's per-chain queues are indexed inside a loop in the way that Verilator 5.046 mishandled in a small
  test, so that part of the bench rests on its printed results.
- The top instantiates its eight partitions and SRAM pairs written out by name, which the duplicates report shows as
  repetition.
- At 9,600 bytes on eight full channels a writer's line waited at most 7 cycles for its address, against about 32
  before a drop (seventh pass, probe build of the bench); slower egress, such as ``m_axis_tready`` low for part of the
  time, has no such margin, and those frames are dropped as the interface allows.
- The bench's ``desc_down`` check watches one partition of the bench's own on channel 3's bus, not the eight inside the
  design, since sign-off's bench check allows no reference into the design.

Flow
----

- No sign-off of the tenth pass (record Tenth pass) has run to its end; its figures come from the project's own checks,
  the stages' status lines and probes. The tree stage's leaf split keeps its own copy of the split that
  flow/erdenet_bnd/clock_leaf.tcl gives the ECO's leaf round, so that the tenth pass's tree stage did not have to run
  again.
- On the tenth pass the drop repeaters and the leaf splits took the taps' target at the tree stage from 499.4 to
  540.9 ps at SS; ``core_clk`` insertion over the whole hierarchy is 566.1 ps at SS on the final top, against 595 ps.
- The detailed route moves the partitions' ``scan_clk`` pins later against their ``core_clk`` pins (44.7 ps at SS on
  the tenth pass, 52 ps on the ninth), mostly on the trunk nets from each trunk buffer to its H-tree, which have no
  non-default rule; the clock step after the route swaps the flavour of the delay buffers ahead of each trunk, and
  those are all SL, the fastest, so it can only make a pin later.
- The ECO's leaf round names each new leaf net after its buffer, so the SPEF that the rounds' second pass reads drops
  those nets' wires (12 nets on the tenth pass); the threshold-swap stage renames them before it extracts
  (flow/erdenet_bnd/net_names.tcl). The tree stage's key does not hash flow/erdenet_bnd/clock_delay.tcl, which the
  tree stage sources.
- The partition's timing views give its input pins no maximum transition, so neither the ECO's ``repair_design`` nor
  sign-off's electrical group holds the top's nets into them to 320 ps: on the tenth pass the ``ring_rst_n`` pins read
  380.4 to 694.0 ps at SS and four ``scan_in`` pins 410.9 to 518.9 ps.
- The top's hand-off views, scan shift and well-tap check have not run on the tenth pass.
- A detailed route of the top passes over the whole die: 1 h 0 min at 12 threads for the sixth pass, 1 h 29 min for
  the fifth. The ECO therefore runs on the global routes ahead of the one route (commit 19a9eea); its old route on the
  routed top took as long as the first whatever the number of nets (record Sixth pass: the closure classes, class 4).
- The ECO's rounds time each net that they change on a placement estimate among the global routes' parasitics. A
  second pass of the shift and func rounds on the first pass's global routes (commit 91f6124) closed that gap on the
  ninth pass (setup +0.1 ps, hold +6.1 ps on its estimates; -4.6 ps and +9.1 ps on the database's own global routes),
  but the detailed route still moved the worst setup to -16.9 ps on the flow SDC and the worst hold to -15.3 ps.
- Only threshold swaps, which add no cell, follow the detailed route. On the ninth pass they took setup from -10.3 to
  +2.1 ps against the flat-reference budgets, and could not reach the worst hold endpoint, a register's output wired
  straight into the next register's scan input, whose capture clock the routed drop wire of column 3 delays. On the
  tenth pass they left setup at -5.9 ps at two egress select registers behind ``m_axis_tready``.
- A scan chain can join a register on the north clone of a clock gate to one on the south clone, whose taps reach
  them through different wires, so that scan input's hold rests on the skew between the two sides of the SRAM row
  (``u_read_tree.g_slice[6].g_level2[0].data[37]`` to ``data[36]`` on the ninth pass); the chains were not checked for
  other such links.
- Fill puts 3.56 million single and half-site fillers into the top, which slows every check of its layout; the top's
  sign-off run took 1 h 36 min at ``-j 10`` on the fifth pass, its lvs group 72 min of it.
- The ECO's egress allowances (15 ps setup, 12 ps hold) are fixed figures read on the fifth pass, not measured on the
  database that they repair. Its ``ring_in`` hold allowance is the larger of the two corners' leads, so it over-repairs
  at FF.
- The ECO's delay-cell fallback for endpoints that ``repair_timing`` leaves (RSZ-0064) has three cells, whose
  smallest step at the egress registers gave 8.0 to 8.2 ps of hold for 15.5 to 16.5 ps of setup (BUFx2 in SLVT), so a
  register whose setup slack, less 5 ps, is smaller than that is left: two in the trial of the seventh pass's func
  round (``u_egress.g_group[4].valid`` at hold -2.2 ps, ``g_group[8].valid`` at -1.5 ps, against the round's
  allowances), and five egress select registers in the eighth pass's round on the global routes (hold -4.2 to +4.8 ps
  against the floor of 6 ps).
- The repair at global route spends about a quarter of its ``repair_timing`` time on one hold endpoint,
  ``u_egress.consumed``, that it can't repair (fourth pass).
- The tree stage balances branch means and leaves the registers of the cloned read-tree gates up to 43 ps after its
  target; the top's ring registers come 90 to 180 ps after the partitions' in ``func``, behind the delay buffers that
  align them in ``shift``.
- The status line of each top stage times the flow's written SDC and routes global routing again; with the clock
  figures of both modes it took 7 to 24 min a stage on the eighth pass, 55 min in all before the route.
- A trial of the ECO rounds of commit b3b99e2 moved the ``core_clk`` and ``ring_clk`` pins 7.8 ps earlier at SS in the
  func round with no clock net changed; not explained.
- The ECO scripts repeat two small pieces, legalizing with every other cell locked (three places) and taking delay
  buffers out of a chain (two), as the duplicates report shows.
- The partition ECO repairs only misses, so the 4 to 6 ps that flat timing takes from hold inside a block are left to
  the flat check.
- The flow's own IR reading at the top takes the default activity, which gives the clock and read-tree cells about
  twice the workload's current (record Sixth pass: the closure classes, class 7); a ``VDD`` rail segment under
  ``u_buf4.u_lo`` is fed only from its ends.

Checks
------

- The well-tap check finds a tap by its cell name and checks neither distance nor the tap's own layers.
- The own flat shift check timed only the registers outside clock gates until the sixth pass (24,874 of 55,566 hold
  endpoints on the fifth pass's top), so the fifth pass's shift figures in the records are partial.
