Ninth pass: the ECO's rounds twice on the global routes
========================================================

The seventh pass's RTL and partition, with the top's back end of commit 91f6124: the ECO's shift and func rounds run a
second time on a SPEF of the first pass's global routes, and the stages' status lines time the global routes that the
database holds instead of routing every net again. The build ran on a machine of 15 cores (AMD EPYC, 47 GB) from an
empty build folder, in a clean clone of 0aaa251:

- 02:13: the partition to its views and the top's synthesis (``make abstract-bnd_channel shift-views-bnd_channel``
  and ``make synth-erdenet_bnd``), on 0aaa251;
- 03:13: the top through global route (``make grt-erdenet_bnd``), with the changes of 91f6124 already in the clone's
  tree (they touch no input of these stages, which are keyed by content); beside it the partition's sign-off;
- 04:05: ``make signoff SIGNOFF_TOP_ARGS=--record`` on 91f6124, which stopped in the threshold swaps (below), and again
  at 05:47 on 89737c7, which kept every stage before the swaps.

The partition ran at 8 threads, the top's stages at 12. Figures are in ps, at SS for setup and FF for hold, in mode
``func`` unless named otherwise.

Why a second pass
-----------------

On the eighth pass the rounds ended at setup +0.5 and hold -4.2 on their own estimates, while the stage's status line
read -18.1 and -10.0. Two things differed. The rounds timed every net that they changed on a placement estimate; and
the status line routed every net globally again in its own session, so it timed other routes than the database holds
and the detailed route takes on. The status lines now read the database's own global routes (on the partition's
global-route database the two readings agreed within 0.2 ps, 25 s against a full route), and the shift and func
rounds run again on a SPEF of the first pass's global routes, marking and estimating only what they change themselves
(``ECO_MARK``, flow/erdenet_bnd/eco.tcl).

Partition
---------

Every status line equals the seventh and eighth passes' (route setup +49.5, hold +7.9; ECO +49.9 / +8.1; final 21,316
cells, 3,354.5 um2). Views at 60 min from the start. Its sign-off, run once beside the top's tree and global route and
again inside ``make signoff`` (``-j 3``):

.. code-block:: text

   SIGNOFF PASS bnd_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top through the ECO rounds
--------------------------

Placement ended at 03:23 (10 min after the views), the tree stage at 03:28 (369 s; setup +0.9, hold -8.5, 44,005
cells, equal to the seventh pass), global route at 04:01 (1,794 s).

The global-route status line now times the database's own routes: setup **-1.3** (TNS -1.3), hold **-15.3** (TNS
-572.1), ``ring_clk`` hold +10.4. The seventh and eighth passes' line, from a second full global route of the same
database, read +1.9 and -21.1 (TNS -4,367.5).

ECO rounds (04:05 to 04:19, with both SPEFs):

- clock round: four delay buffers ahead of north-strip taps, as on the eighth pass;
- first shift round: hold -15.1 to +10.0, 350 nets changed;
- first func round: setup -25.5 and hold -105.8 before repair, setup +0.5 and hold -4.2 after (100 delay cells of the
  fallback; five egress select registers fit none), 1,003 nets changed: every figure equal to the eighth pass;
- second func round, on the global routes of the first pass: it starts at setup **-9.5** and hold **+1.0**, so the
  first pass's placement estimates were 10.0 ps light on setup and 5.2 ps heavy on hold. The egress window repair
  (``m_axis_tready`` 40 ps later) reached setup +0.1, the hold repair and 16 delay cells of the fallback left hold
  +6.1 with every egress register fitted (``u_egress.g_group[4].select_low[2]`` -2.0 to +9.5 with an HB1xp67,
  setup 42.1 to 14.9); 122 nets changed;
- second shift round: hold +10.0, nothing to repair.

Rounds' status line, on the database's global routes:

.. code-block:: text

   eco      setup core_clk -4.6 -70.5 ... ring_clk 3692.4 0.0  hold core_clk 9.1 0.0 ... ring_clk 16.5 0.0

against -18.1 / -10.0 on the eighth pass's line (full reroute) and -9.5 / +1.0 at the start of the second func round.

Detailed route
--------------

``flow/erdenet_bnd/route.tcl`` at 12 threads, 04:22 to 05:32 (70 min): 20,852 violations after its first pass, then
2,764, 1,925, 68, 8, 8 and 0. Its status line, on extracted parasitics:

.. code-block:: text

   route    setup core_clk -16.9 -900.0 ... ring_clk 3822.6 0.0  hold core_clk -15.3 -53.6 ... ring_clk 15.9 0.0

The status lines time the flow's SDC (``5_1_grt.sdc``). Its worst setup endpoints are egress outputs
(``m_axis_tdata[463]`` -16.9, then ``m_axis_tdata[384..495]`` at -9.7 to -15.5) and one descriptor-queue head
(``g_head[5].u_queue.head[7]`` -10.3). The ECO's rounds and swaps time the egress ports against the flat reference
(flow/erdenet_bnd/eco_budgets.tcl), on which the same database reads -10.3.

Hold, at FF: ``u_read_tree.g_slice[6].g_level2[0].data[36]``'s scan input at **-15.3**, the only endpoint under -5;
``u_read_tree.g_slice[0].g_level1[0].data[12]``'s scan input at -2.5, and egress select registers behind
``m_axis_tready`` at -4.5 to -1.0. A probe read the worst path (below).

Threshold swaps
---------------

The first run of ``flow/erdenet_bnd/eco_vt.tcl`` stopped in its setup repair: it took an output port for a pin
(STA-2200 on ``m_axis_tdata[463]``) after 22 hold swaps and one setup swap. The swaps now read an endpoint's slack
from its paths (commit 89737c7), and ``make signoff`` was started again at 05:47; the stage ran from the routed
database again, extraction included.

- func: setup -10.3 and hold -15.3 at the start; 22 swaps to a slower flavour for hold (most of them the SRAM
  write-data drivers of ``u_buf6``, BUFx10 L to R, each 4 to 5 ps of hold for 13 to 15 of the ps of setup they had to
  spare), and 10 to a faster flavour for setup (egress output buffers BUFx2 L to SL, about 7 ps each; an OA211 ahead of
  ``g_head[5].u_queue.head[7]``, -10.3 to +7.0); at the end setup **+2.1**, hold **-15.3**;
- shift: hold -15.3 at the start, 58 swaps to a slower flavour, hold -15.3 at the end;
- 46,139 core cells after the swaps: R 29,853, L 10,068, SL 6,218 (13.5%).

No swap reaches the worst hold endpoint: its path is a register's output straight into the next register's scan
input, with no cell between them to swap. Five scan inputs were left under the 6 ps floor (-15.3, -2.5, +4.2, +5.8,
+5.9).

Status after the swaps (flow SDC):

.. code-block:: text

   vt       setup core_clk -13.7 -897.4 ... ring_clk 3822.6 0.0  hold core_clk -15.3 -27.2 ... ring_clk 15.9 0.0

Probe of the worst hold path
----------------------------

In a session of its own (2 threads) on the routed database and its SPEF, at FF: the launching register
``data[37]`` hangs on the clone of its clock gate north of the SRAM row (``u_icg_north``, tap 3 north, gated), the
capturing ``data[36]`` on the gate south of it (``u_icg``, tap 3 south, gated), and the scan chain joins them. The
south tap's clock comes through the column's drop buffer ``core_clk_drop_3``, whose routed wire to
``core_clk_tap_3_south_gated`` takes 52.1 ps at FF with a 157 ps slew at its end. The capture clock reaches
``data[36]`` at 328.2 ps and the launch clock ``data[37]`` at 254.2 ps; with 17.8 ps of reconvergence pessimism taken
back and 10 ps of uncertainty, the 55.6 ps of the launching register's clock-to-output and wire fall 15.3 ps short.
The rounds, on the global routes, had left this endpoint at or above their 6 ps floor.

Final database
--------------

Fill, the flow's final report, GDS with the partitions merged in and the picture: 05:56 to 06:27. Status line (flow
SDC, extracted), equal to the swaps' line: setup -13.7 (TNS -897.4), hold -15.3 (TNS -27.2), 46,193 cells. Die 680.1 x
309.1 um.

The top's steps
---------------

``make signoff`` ran the top's hand-off, scan shift and own checks beside the top's sign-off (2 to 4 threads):

- scan shift on the final netlists: ``SCAN SHIFT PASS 36 chains, 2992 cycles``, 11,201 of 11,201 of the top's scan
  flops read in place, 630 inputs random;
- flat timing over the hierarchy (both netlists, each partition's SPEF):

  .. code-block:: text

     SS func   FAIL setup core_clk WNS -12.4 TNS -12.4 ps, 1 negative,
               worst u_chan5/u_desc_fifo.desc_len[4]$_SDFFE_PP0P_/QN -> g_head[5].u_queue.head[7]$_DFFE_PP_/D
               pass hold core_clk WNS 28.7 ps
     FF func   FAIL hold  core_clk WNS -15.3 TNS -17.7 ps, 2 negative,
               worst u_read_tree.g_slice[6].g_level2[0].data[37]$_DFF_P_/QN -> ...data[36]$_DFF_P_/SI
     SS shift  0 failed
     FF shift  FAIL hold  scan_clk WNS -15.3 TNS -17.7 ps, 2 negative (the same two scan inputs)

  The setup miss is the path that the swaps took to +7.0 on the partition's timing view: flat timing, with the
  partition's own registers and wires in place of the view, reads it 19.4 ps worse.
- clock trees, func: ``core_clk`` insertion 548.5 ps at SS (limit 595), **skew 112.4 ps** (limit 100; from
  ``u_read_tree.g_slice[3].g_level2[1]`` to ``g_slice[6].g_level2[1]`` registers); at FF 388.1 and 99.9 ps. The stages'
  clock figures read 101.3 ps over the top's registers already at global route and after the rounds, and 112.4 after
  the detailed route. ``rx_fclk`` insertion 155.7 ps or less, skew 10.9 ps.
- clock trees, shift: the partitions' ``ring_clk`` pins pass (-43.7 to +46.6 ps from their ``core_clk`` pins at SS);
  their **``scan_clk`` pins arrive +16.0 to +119.8 ps after** their ``core_clk`` pins at SS (all eight over 80 ps) and
  +18.9 to +92.8 ps at FF (six over). The clock round had balanced them on the global routes, where the stage's figures
  put the ``core_clk`` pins at 324.0 ps and the ``scan_clk`` pins at 342.7 ps; after the detailed route they stand at
  292.7 and 363.4 ps.
- ingress at the top: **passes** on all eight channels, data-to-clock skew -22.6 to +30.7 ps at SS and -14.4 to +8.7
  ps at FF, capture-clock spread 8.9 ps (the fifth pass read up to +186.3 ps, from the shift round's buffers in the
  receive paths, which the shift constraints no longer ask for);
- cell mix: SLVT 6,218 of 46,169 cells (13.5%), 10.2% of the area; utilization 7.7% of the core less macros;
- the hand-off views were written (``build/handoff/erdenet_bnd``).

Sign-off of the top
-------------------

``signoff run signoff/erdenet_bnd.toml -j 10 --record``, inside ``make signoff``, from 06:28. When this was written the run had not ended: lock, size, design, structure, coverage, equiv, bench,
gatesim, mutants, rtl, placement, grid, crossings, lvs, drc, power and macros had passed (antenna, frozen and rebuilt
not applicable), and its timing report of mode ``func`` at FF read hold **-15.3** at the scan input of
``u_read_tree.g_slice[6].g_level2[0].data[36]``, as flat timing does, so the slack group fails. At 07:58 two more groups had failed:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 5296 s
         fail slew/func/SS: 6 pins over; worst u_sequencer.delay_tag[25]$_DFF_P_/D 0.3634 ns (at most 0.32),
              u_read_tree.g_slice[6].g_level1[3].data[47]$_DFF_P_/D 0.3515 ns (at most 0.32)
         fail slew/func/TT: 1 pins over (and the same in shift)
   FAIL  slack        40 of 42 items passed, 5298 s
         fail hold/func/FF: -0.01527 ns, ...data[37]$_DFF_P_/QN to ...data[36]$_DFF_P_/SI; 2 of 27871 endpoints miss
         fail hold/shift/FF: -0.01527 ns, the same path; 2 of 16093 endpoints miss

Setup passes in both modes at every corner on the partition's timing views (the flat check reads -12.4 at one
endpoint), and parasitics and corners pass. The slew misses are new: the detailed route left 6 data pins over the
320 ps limit at SS, which no repair after the route looks at (the swaps judge slack only).

The lvs group passes, its wells item included, with the note that nothing fails under the pending row
``erdenet_bnd:lvs:wells``, open under reason ``tool:`` since the third pass; the row is removed. The drc group passes
(428 of 2,139 windows), as do grid, crossings, placement, power and macros.

The run to its end
~~~~~~~~~~~~~~~~~~

The run above was stopped with the session before its verdict. A sign-off of commit debd570 (the same flow, records
changed only) from a clean checkout, run to its end on two machines with the same figures, printed **SIGNOFF FAIL**
with these items (figures in ns as sign-off prints them):

.. code-block:: text

   electrical:slew/func/SS: 6 pins over; worst u_sequencer.delay_tag[25]$_DFF_P_/D 0.3634 ns (at most 0.32),
       u_read_tree.g_slice[6].g_level1[3].data[47]$_DFF_P_/D 0.3515 ns (at most 0.32)
   electrical:slew/func/TT: 1 pins over; worst u_sequencer.delay_tag[25]$_DFF_P_/D 0.3249 ns (at most 0.32)
   electrical:slew/shift/SS: 6 pins over; the same two pins first
   electrical: 1 more items fail
   record:cell_area_um2: 8366.2, recorded as 8553.2 (within 171)
   record:excepted_endpoints: 12913, recorded as 226 (within 0.02)
   record:exceptions: 19, recorded as 16 (within 0.02)
   slack:hold/func/FF: -0.01527 ns, ...g_slice[6].g_level2[0].data[37]$_DFF_P_/QN to ...data[36]$_DFF_P_/SI;
       2 of 27871 endpoints miss, by 0.01774 ns in all
   slack:hold/shift/FF: -0.01527 ns, the same path; 2 of 16093 endpoints miss, by 0.01774 ns in all
   clocks:port_skew/func/SS/core_clk: 0.048886 ns (at most 0.047059),
       u_read_tree.g_slice[2].g_level2[1].data[33]$_DFF_P_/CLK at 0.4955, mean 0.4466; 1 of 1279 port registers over
   clocks:slew/func/TT: 84.962 ps (at most 60), u_read_tree.level1_valid[1][4]$_SDFF_PP0_/CLK; 44 of 11213 pins over
   clocks:port_skew/func/TT/core_clk: 0.049169 ns (at most 0.047059), the same register at 0.4023, mean 0.3531
   clocks: 2 more items fail

The electrical item printed as a count is taken to be slew/shift/TT (the same pin as func at TT), and the two clocks
items the same register's port skew at FF and the clock-pin slew in shift; neither was printed by name. The fifth pass
had passed clocks with 13 of 13 items on the same tree design.

The record's misses are the record's age, not a change of the limits: ``runs/signoff.csv`` holds the fifth pass's top
(commit ef7bd5d), and the shift constraints gained three exceptions after it, the false hold path to the scan flops'
D pins (commit f754ca3) and the maximum delay and false hold path from the functional inputs (commit 192ad85), which
together except 12,687 more endpoints. The record is renewed by ``--record`` on the next finished top.

Each item has a row in ``signoff/pending`` under its sign-off name, so that the items above stand open as the
project's misses: ``erdenet_bnd:slack:hold/func/FF`` and ``hold/shift/FF``, ``erdenet_bnd:electrical:slew/*``,
``erdenet_bnd:clocks:port_skew/*`` and ``clocks:slew/*``, and ``erdenet_bnd:record:*``. Until then a single project row
(top_signoff) stood for them, under a key that sign-off does not read.

What this pass shows
--------------------

- The top's flow now reaches a final database and GDS from an empty build folder in one session on this machine: about
  4 h 15 min of stage time to the final database, 1 h 30 min more for its sign-off.
- The second pass of the rounds closes the gap between the rounds' estimates and the database's global routes
  (+0.1 / +6.1 on the estimates, -4.6 / +9.1 on the routes). The detailed route then moves setup by 12 ps and hold
  by 24 ps, and the partitions' clock pins in shift by up to 52 ps, which threshold swaps can't follow where a path has
  no cell to swap.
- The top's sign-off misses are listed under their sign-off names in ``signoff/pending``, and the own checks' misses
  in the project's rows flat_timing, clock_skew and shift_clock_pins.
