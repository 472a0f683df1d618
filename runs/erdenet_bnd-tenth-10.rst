Tenth pass: repairs for the ninth pass's sign-off misses, to the ECO rounds
===========================================================================

The ninth pass's top fails sign-off on slack (hold at two scan inputs at FF), electrical (data-pin slew at SS and TT),
clocks (clock-pin slew at TT, port skew) and record. This pass carries the flow's repairs for the first three, and was
built on a machine of 15 cores (Intel Xeon at 2.0 GHz, 47 GB) from an empty build folder, in a clean clone of the
ninth pass's flow with the repairs in its tree (committed as 6509d55 after the run, each stage's inputs as run), from
the partition through the top's ECO rounds on the global routes. Its detailed route, threshold swaps, final database
and sign-off were not run: on this machine the partition alone took 1 h 55 min to its views, the top's tree 14 min and
its global route 41 min. No picture was drawn of an unrouted top.

Figures are in ps, at SS for setup and FF for hold, in mode ``func`` unless named otherwise. "Estimate" is a placement
estimate of the wires (clock wires on M5); "global routes" are the parasitics of the database's own global routes.

The repairs
-----------

- Clock-pin slew (flow/erdenet_bnd/post_cts.tcl, eco_leaf.tcl, clock_leaf.tcl). The tree builder hangs a gated
  branch of a few dozen registers on two or three leaf buffers whatever their spread, and the read tree's gated
  branches spread over up to 100 um. Its clustering settings (``-sink_clustering_size 12``,
  ``-sink_clustering_max_diameter 30``) were tried on this pass's tree and changed nothing: every figure below stayed
  the same. The tree stage now splits a leaf buffer whose register clock pins exceed 55 ps at SS on the estimate
  (``CTS_LEAF_SLEW``): a buffer of the same cell on the same input net takes the far half of the registers. The
  builder's dummy loads stay on their net. The estimate reads these slews lower than the global routes do, so a leaf
  round after the clock round splits the leaves again on the global routes (``ECO_LEAF_SLEW``, 55 ps at SS).
- Scan inputs across clock taps (flow/erdenet_bnd/eco.tcl). A scan input whose launching register hangs on another
  ``core_clk`` tap than its own register is held to 25 ps of hold in the shift and func rounds
  (``ECO_CROSS_TAP_HOLD_FLOOR``), by the delay cells of the rounds' fallback. The ninth pass's miss was such a path.
- Drop repeaters (flow/erdenet_bnd/pre_cts.tcl). Each column's drop down its SRAM pair's pin channel to the south
  taps has two ``BUFx16f`` repeaters (``CTS_DROP_REPEATERS``), so that each routed piece is a third as long.
- Data-pin slew (flow/erdenet_bnd/eco.tcl, eco_vt.tcl). The func rounds run ``repair_design`` with its 20% margins
  every time, and not only when a pin is over its limit; the threshold swaps keep each swapped cell's loads under
  288 ps (``VT_MAX_SLEW``) and, in func, give the driver of a pin over 288 ps a faster flavour. The swaps' slew step
  was run on the partition's routed database with a limit of 60 ps to try it (1,179 swaps, each logged with its
  slews); it has not run on a top.

The tree
--------

The tree stage ran three times on the same placed database: with the clustering settings, which gave the same tree;
with the leaf split, which split 14 leaves; and with the dummy loads left out of the count, which split 27 in three
rounds. The last is this pass's tree.

Clock-pin slew at TT on the estimate, register clock pins (the SRAMs' 16 clock pins aside, which no leaf split
touches), from a probe of the tree stage's database in a session of its own:

.. list-table::
   :header-rows: 1

   * - tree
     - pins over 55 ps
     - worst
   * - the ninth pass's flow, with the repeaters
     - 49 of 11,253
     - 77.2 (a leaf of ``u_read_tree.g_slice[2].g_level1[0]``'s north clone, 17 registers over 41 x 80 um)
   * - leaves split, dummy loads left out of the count
     - 0 (none over 45)
     - under 45

The split leaves made the latest gated branch later: the taps' target went from 522.3 to 540.9 ps at SS.

Drop repeaters, on the estimate at the taps' outputs (``core_clk_tap_C_SIDE``), against a trial of the tree stage
without them on the same placed database: the south taps come 15 to 35 ps later as built, and the north taps take
more delay buffers to match. Between SS and FF the south taps move against the north ones by 6 to 10 ps with the
repeaters and 6 ps without them (column 3, gated taps: 10.0 against 5.9). On the estimate the repeaters give no
gain; what they are for, the routed drop's extra delay and slew (52.1 ps and 157 ps at FF on the ninth pass), shows
only after the detailed route, which this pass has not reached.

Global route
------------

Status line on the database's global routes:

.. code-block:: text

   grt      setup core_clk -3.1 -10.2 ... ring_clk 3982.4 0.0  hold core_clk -2.9 -12.5 ... ring_clk 10.2 0.0

against -1.3 / -15.3 on the ninth pass. Clock figures of the stage (``clocks_grt.txt``), ``core_clk`` over the top's
11,122 registers: insertion 505.4 to 575.0 ps at SS, **skew 69.5 ps** (the ninth pass: 101.3 ps at global route);
flat estimate over every sink 91.1 ps (116.8 ps); at FF 331.3 to 400.5 ps, skew 69.2 ps.

Probes of the same database in sessions of their own:

- clock-pin slew at TT on the global routes: 86 register clock pins over 45 ps, worst 66.7 ps (a leaf of
  ``u_read_tree.g_slice[6].g_level1[3]``'s south gate), two leaves over 60 ps, where the estimate had read every pin
  under 45 ps. This is what the leaf round on the global routes was written for.
- port registers (registers on paths from or to the functional ports, 1,272 found against sign-off's 1,279): mean
  530.6 ps at SS, from -24.5 to +25.5 ps of it, against sign-off's 47.1 ps.
- the ninth pass's worst hold path, ``u_read_tree.g_slice[6].g_level2[0].data[37]`` to ``data[36]``'s scan input,
  reads +61.5 ps of hold at FF (the ninth pass: +6 ps on its global routes).

ECO rounds
----------

The rounds ran as the flow's recipe runs them, called one by one on this pass's databases: the clock round (whose
database came from a first start of the rounds), the leaf round, both passes of the shift and func rounds and the
status line. They were then run again from the global route by ``make eco-rounds-erdenet_bnd`` on commit 8353980
(02:41 to 03:13), which kept the tree and global route stages by their keys, and gave the same figures and status line.

- Leaf round: 11 leaves over 55 ps at SS on the global routes, worst 72.2 ps (``u_read_tree.g_slice[6].g_level1[3]``),
  split in one round; 30 nets routed globally again.
- Shift, first pass: hold -2.5 at the start; 214 scan inputs across clock taps under 25 ps; 238 delay cells; hold
  +10.0 at the end.
- Func, first pass: setup -11.8 and hold -105.1 at the start, 1 scan input across clock taps under 25 ps, 20 slew and
  capacitance violations; setup +1.7 and hold -10.3 at the end, the misses at the egress select registers behind
  ``m_axis_tready`` that no delay cell fits (``u_egress.g_group[4].select_low[2]`` -10.3, setup 11.8).
- Shift, second pass: hold +7.8 at the start, 2 scan inputs across taps, 2 delay cells, +10.0 at the end.
- Func, second pass: setup -12.5 and hold -4.3 at the start, no scan input across taps under 25 ps, no slew or
  capacitance violation; setup **+1.7** and hold **-0.7** at the end.

Status line on the database's global routes (flow SDC):

.. code-block:: text

   eco      setup core_clk -15.3 -216.9 ... ring_clk 3687.6 0.0  hold core_clk 9.6 0.0 ... ring_clk 16.5 0.0

against -4.6 (TNS -70.5) and +9.1 on the ninth pass. The status line times the flow's SDC, whose egress budgets
differ from the flat-reference budgets that the rounds repair against (flow/erdenet_bnd/eco_budgets.tcl); its worst
paths were not read on this pass.

Probes of the rounds' database on its global routes, in sessions of their own:

- clock-pin slew at TT: every register clock pin at or under 49.4 ps (8 over 45 ps); the SRAMs' 16 clock pins, on
  their own H-tree, which no split touches, read up to 53.4 ps, as on the global route's database;
- port registers: mean 527.2 ps at SS, from -24.8 to +25.2 ps of it, against sign-off's 47.1 ps.

What this pass shows
--------------------

- The leaf splits take the register clock pins' slew at TT under 45 ps on the estimate; the global routes read up to
  72 ps at SS where the estimate read under 55, which the leaf round on the global routes then splits.
- The new tree's skew over the top's registers at global route is 69.5 ps, against 101.3 ps on the ninth pass, and the
  ninth pass's worst hold path has 61.5 ps of hold there.
- Whether the detailed route keeps the clock-pin slew under 60 ps at TT, the scan inputs' hold and the data pins'
  slew is open until this flow's top is routed.
