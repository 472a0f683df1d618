Tenth pass: repairs for the ninth pass's sign-off misses
========================================================

The ninth pass's top fails sign-off on slack (hold at two scan inputs at FF), electrical (data-pin slew at SS and TT),
clocks (clock-pin slew at TT, port skew) and record. This pass carries the flow's repairs for the first three, and was
built on a machine of 15 cores (Intel Xeon at 2.0 GHz, 47 GB) from an empty build folder. The partition and the top
through the ECO rounds on the global routes ran in a clean clone of the ninth pass's flow with the repairs in its tree
(committed as 6509d55 after the run, each stage's inputs as run); the detailed route ran on the same database in a
later session, on commit ea4521e, whose changes lie after the route, and the threshold swaps and the final database on
commit 2009026, which adds to that stage a rename of nets named after an instance, a clock step and slew swaps of
registers. On this machine the partition took 1 h 55 min to its views, the top's tree 14 min, its global route 41 min,
its ECO rounds 26 min and its detailed route 2 h 39 min at 12 threads.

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
  slews); on this pass's top it ran after the detailed route (section Threshold swaps).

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
only after the detailed route (section Own checks of the final top: flat hold +1.6 ps at FF).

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

Detailed route
--------------

``make route-erdenet_bnd`` on ea4521e (03:53 to 06:32), which kept the tree, global route and ECO rounds by their keys:
the router's violations went 21,295, 2,810, 1,920 and 80 over its first four passes, then 10 and 9, and 0 at the end.
Status line on the extracted parasitics (flow SDC):

.. code-block:: text

   route    setup core_clk -5.0 -23.1 ... ring_clk 3820.0 0.0  hold core_clk 2.2 0.0 ... ring_clk 16.0 0.0  drc 0

Clock figures of the stage (``clocks_route.txt``), ``core_clk`` over the top's 11,122 registers: insertion 444.8 to
530.1 ps at SS, skew 85.4 ps (76.9 ps on the rounds' global routes); the SRAM clock pins 441.9 to 476.9 ps; flat
estimate over every sink 88.2 ps; at FF skew 79.0 ps and flat estimate 81.7 ps. Every insertion came about 45 ps
earlier than on the global routes.

In shift at SS the partitions' ``core_clk`` pins came to 339.9 ps (366.4 ps on the rounds' global routes), their
``ring_clk`` pins to 345.1 ps (375.8) and their ``scan_clk`` pins to 402.6 ps (384.4): ``scan_clk`` stands 62.7 ps
after ``core_clk`` at SS and 52.5 ps at FF, where the clock round had left it 18.0 ps after. The ninth pass's route
moved the same pins the same way (``core_clk`` 31 ps earlier, ``scan_clk`` 21 ps later). A probe traced ``u_chan0``'s
three pins back to their trunks on both databases:

- ``partition_scan_clock_trunk_net``, 169 um on M5 from the trunk buffer to the H-tree's first buffer, reads 65.3 ps
  from the trunk's output to that buffer's input routed, against 43.6 ps on its global route; the ``core_clk`` trunk's
  net, 172 um on M5 beside it, reads 30.4 ps routed against the same 43.6 ps.
- The H-tree's first net of ``scan_clk`` (``partition_scan_clock_net``) was routed with 131.8 um on M6 and 84.3 um on
  M4, that of ``core_clk`` with 203.0 um on M6 and 15.3 um on M4.

Neither net has a non-default rule. The rounds' clock round and the threshold swaps' clock step time these nets on the
global routes' layers and the extracted wires, so the route's choice of layers and neighbours on these two nets alone
moves the pins by about 40 ps against each other.

Threshold swaps
---------------

The stage ran on 2009026 (07:29 to 07:52), after a first run on ea4521e and a second on a2667a4, each stopped once its
logs showed what the next commit mends:

- Net names. The ECO's leaf round names each new leaf buffer's output net after the buffer, and a SPEF node
  ``net:index`` of such a net reads as a pin of that instance and is dropped (STA-1652). The first run of the stage on
  ea4521e read the route's extracted SPEF without the wires of the leaf round's 11 nets (1,000 warnings in each
  session), and so did the ECO rounds' second pass on the SPEF of the global routes (12 nets). The stage now renames
  such nets before it extracts (flow/erdenet_bnd/net_names.tcl): 11 nets renamed.
- Clock step (flow/erdenet_bnd/eco_vt_clock.tcl): the aim for the partitions' ``core_clk`` pins was 331.6 ps at SS
  (their registers at 509.6 ps against the top's 501.3 ps), 8.3 ps earlier than they stand, and for ``ring_clk`` and
  ``scan_clk`` the ``core_clk`` pins' 339.9 ps. Every buffer of the three chains is already of the SL flavour, which
  has no faster one, so the step made no swap, and ``scan_clk`` stays 62.7 ps late at SS. A trial of the step on the
  rounds' database had moved the ``core_clk`` pins 13.1 ps later with two swaps to slower flavours.
- Func: setup -5.9 ps and hold +2.2 ps at the start on the flat-reference budgets; 39 swaps to a faster flavour for
  slew, five of them scan flops (``u_read_tree.g_slice[5].g_level2[0].data[50]`` from R to L: ``_36453_/A2`` from
  329.7 to 269.4 ps, hold through it 72.9 to 59.3 ps), 11 to a slower one for hold and 17 to a faster one for setup; setup -5.9 ps (``u_egress.g_group[6].select[0]``
  and ``select_low[0]``, behind ``m_axis_tready``) and hold +4.7 ps at the end. On the first run, which did not swap
  registers, a probe of the swapped database read two data pins over 320 ps at SS, ``_36453_/A2`` 329.7 ps and
  ``u_read_tree.g_slice[5].g_level2[0].data[49]/SI`` 327.0 ps, both driven by the scan flop ``data[50]``; the same
  probe read no data pin over 320 ps at TT (worst 278.2 ps) and no register clock pin over 60 ps at TT (worst 50.8 ps,
  ``u_read_tree.g_slice[2].g_level2[1].data[22]``; 57.9 ps at SS), with the leaf round's nets renamed.
- Shift: hold +4.7 ps, no swap.

- Partition input pins. The slew step lists the partitions' ``ring_rst_n`` pins at 380.4 to 694.0 ps at SS and four
  ``scan_in`` pins at 410.9 to 518.9 ps, left after their drivers' fastest flavour. The partition's timing views give
  its input pins no maximum transition, so neither the ECO's ``repair_design`` nor sign-off's electrical group holds
  them to the kit's 320 ps; the partition's first cells behind them see those slews in flat timing.

Final database
--------------

Fill, the final database and its report, the GDS and the picture (07:52 to 08:35). Status line (flow SDC):

.. code-block:: text

   final    setup core_clk -5.0 -10.0 ... ring_clk 3820.0 0.0  hold core_clk 4.7 0.0 ... ring_clk 16.0 0.0
            cells 45815  area 97006.5 um2

The clock figures equal the route's (the swaps moved no clock cell). The flow's own report reads 2.06% of static drop on VDD and 0.40% on VSS (2.63% on VDD on the fifth pass; pending row
ir_flow).

.. image:: pictures/erdenet_bnd-final-10.png
   :width: 700

Own checks of the final top
---------------------------

``make -k -j4 own-checks-erdenet_bnd OWN_THREADS=2`` on the final files (08:31 to 09:04):

- flat timing: SS func **setup -2.7 ps**, TNS -5.4 ps at 2 endpoints (``m_axis_tready`` to
  ``u_egress.g_group[6].select_low[0]`` and ``select[0]``); FF func hold +1.6 ps (``u_chan6``'s ``head_word[10]`` to
  the SRAM ``u_buf6.u_lo`` data input); FF shift hold +1.6 ps; SS func hold +28.7 ps; SS shift passes. The ninth pass
  read setup -12.4 ps and hold -15.3 ps, the fifth setup -3.1 ps and hold -4.0 ps (func) and -21.1 ps (shift).
- clock tree: ``core_clk`` skew **88.2 ps** and insertion 566.1 ps at SS over 44,638 sinks, 81.7 ps and 397.9 ps at
  FF; both pass (the ninth pass: 112.4 ps at SS).
- partitions' clock pins in shift: ``scan_clk`` pins **+6.1 to +117.3 ps** from their ``core_clk`` pins at SS (all
  eight over +80 ps, worst ``u_chan6``) and +12.3 to +89.5 ps at FF (six over); ``ring_clk`` pins -47.3 to +55.5 ps
  at SS and -34.0 to +36.6 ps at FF pass. The ninth pass read +16.0 to +119.8 ps and +18.9 to +92.8 ps.
- ingress: -22.6 to +30.7 ps at SS and -14.4 to +8.7 ps at FF over the eight channels, spread 8.9 ps; passes.
- cell mix: 45,791 cells, 8,328.2 um2; SLVT 14.0% of cells and 10.6% of area.

Sign-off
--------

No sign-off of this pass has run to its end. ``signoff run signoff/erdenet_bnd.toml --only slack,clocks,electrical
-j 6`` on the final database (from 08:35, beside the own checks and a CI run) gave:

- slack: 42 of 44 items passed, 2,764 s; setup and hold pass in ``func`` and ``shift`` at SS, TT and FF. The two
  failing items were the pending rows ``erdenet_bnd:slack:hold/func/FF`` and ``hold/shift/FF``: "nothing fails under
  the pending row ... remove the row". The first path of sign-off's hold report at FF reads +4.7 ps in both modes.
- electrical: 13 of 14 items passed, 2,762 s; the failing item was the pending row ``erdenet_bnd:electrical:slew/*``,
  under which nothing fails.
- clocks: not ended when this record was written; at 09:41 sign-off was in its last timing session (``shift`` at
  SS), so the clocks items of this pass were not read, and the rows ``clocks:port_skew/*`` and ``clocks:slew/*`` keep
  the ninth pass's figures.

The three rows were removed from ``signoff/pending``. The record was not renewed: ``--record`` takes a whole run.

What this pass shows
--------------------

- The leaf splits hold the register clock pins at most 50.8 ps of slew at TT after the detailed route, against 44 pins
  over 60 ps (worst 85.0 ps) on the ninth pass; the tree's ``core_clk`` skew over the whole hierarchy is 88.2 ps at SS
  after the route, against 112.4 ps.
- With the cross-tap hold floor in the ECO rounds, flat hold at FF is +1.6 ps in both modes, against -15.3 ps, and the
  threshold swaps' slew step with its register swaps leaves no cell data pin over 320 ps at SS in its own reading;
  the partitions' ``ring_rst_n`` and ``scan_in`` pins, which have no slew limit in the partition's views, read up to
  694.0 ps.
- Flat setup is -2.7 ps at SS, at two egress select registers behind ``m_axis_tready``, against -12.4 ps on the ninth
  pass and -3.1 ps on the fifth.
- The detailed route moves the partitions' ``scan_clk`` pins against their ``core_clk`` pins by about 45 ps, through
  the layers and neighbours that the router gives two long trunk nets, and the clock step after the route has no room
  to take it back, since the chains' buffers are of the fastest flavour. Room for that step (chains of the middle
  flavour) and trunk nets that route as estimated (a non-default rule of their own) are changes before the route,
  which this pass did not make.
