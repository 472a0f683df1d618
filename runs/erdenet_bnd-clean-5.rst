Top fifth pass from a clean checkout on a new machine
=====================================================

The machine that held the build folders of the earlier passes was replaced, and its build folders with it. This pass
rebuilt both levels in a fresh clone of the repository with an empty build folder, at commit 997febf: the
partition from synthesis to its timing views (``make abstract-bnd_channel``, 6 threads), its shift views, its steps of
``make signoff``, then the top's synthesis, placement, tree, global and detailed route (``make route-erdenet_bnd`` at
12 threads), its ECO rounds and the ECO's detailed route (``make eco-erdenet_bnd``). The top's flow up to its ECO is
that of the fourth pass (record Top fourth pass from a clean checkout); commit 997febf changes only which nets the ECO
sends back to the router. Nothing else ran on the machine but one run of the continuous integration, beside the ECO's
detailed route. Timing is at SS in mode ``func`` unless a corner or mode is named.

Partition
---------

``make abstract-bnd_channel`` ran from 07:47 to 08:49 (62 minutes, alone on the machine; 98 minutes in the earlier
clean checkout, beside a top route). ``make -k signoff-run-bnd_channel handoff-bnd_channel scan-shift-bnd_channel
own-checks-bnd_channel check-bnd_channel SIGNOFF_THREADS=3`` then gave:

.. code-block:: text

   SIGNOFF PASS bnd_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SCAN SHIFT PASS 4 chains, 1585 cycles
   flat_timing bnd_channel SS func: 0 failed
   flat_timing bnd_channel FF func: 0 failed
   flat_timing bnd_channel SS shift: 0 failed
   flat_timing bnd_channel FF shift: 0 failed
   PASS well taps: 213 n-wells, all reach a tap
   check_floorplan: 27 rules, 0 failed

The sign-off run took 1,865 s at ``-j 3``. Its figures equal those of ``runs/signoff.csv``: setup +34.1 ps
(``setup_slack_ns`` 0.034102), hold +6.5 ps (0.006527), 21,145 placed cells, 3,319.27 um2 of cells, 109,015 um of
wire. The partition thus rebuilds to the same figures on a second machine.

Top, placement to detailed route
--------------------------------

Synthesis took under a minute and floorplan and placement 7 minutes (4 threads). The stages from the tree on gave
the fourth pass's status lines to the digit, with the same cell count and area:

.. code-block:: text

   cts      ... hold core_clk -13.9 -13.9 ... ring_clk -2.8 -5.7  overflow -  drc -  cells 44145  area 96818.4 um2 (46.9% with taps)  time 377 s
   grt      setup core_clk -12.1 -35.7 ... hold core_clk -22.2 -241.8 ... ring_clk -1.4 -1.4  overflow 0  drc -  cells 46234  area 97032.5 um2 (47.0% with taps)  time 2393 s
   route    setup core_clk -20.5 -421.3 ... hold core_clk -17.2 -23.0 ... ring_clk -13.9 -58.4  overflow -  drc 0  cells 46234  area 97032.5 um2 (47.0% with taps)  time 5321 s

Alone on the machine, the detailed route took 1 h 28 min at 12 threads with a peak of 27.0 GB (2 h 26 min in the
fourth pass, which shared the machine), through the same counts of violations: 19,635 after the first pass (26 min),
then 2,411 (33 min), 1,624 (13 min), 62, 5, 4, 4 and 0. The routed picture is that of the fourth pass
(``runs/pictures/erdenet_bnd-route-4.png``).

The repair at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth pass's record put most of the global route stage's 54 minutes of repair on one hold endpoint. Its log, read
in full this time, shows otherwise: ``repair_timing`` took 2,063 s, found 2,244 endpoints with hold violations
(TNS -6,480 ps) and brought their total to -25.8 ps by its iteration 1,750 of 2,260. Only the last 510 iterations, a
little under a quarter of its time, went to ``u_egress.consumed``, which stayed at -18.9 ps (RSZ-0064). A session on the
tree stage's database (placement parasitics, 2 threads) reads that path at -32.7 ps at FF and -14.7 ps at SS: the
input delay of ``m_axis_tready`` counts from a register on a gated tap of the north tree (its clock at 501.3 ps at
SS), while ``u_egress.consumed`` hangs on a free tap behind seven delay buffers (590.4 ps). The path has 83.5 ps of
setup slack, and its last gate lies inside ``bnd_egress_ready_select``, the module that synthesis keeps whole; the
ECO's func round puts a delay cell ahead of the register's pin, as in the fourth pass.

ECO rounds
----------

``make eco-erdenet_bnd`` ran the ECO rounds in 16 min (36 min in the fourth pass, beside other work). The three
rounds read and changed what they had in the fourth pass: the clock round took 1, 1 and 2 delay buffers out of the
``core_clk``, ``ring_clk`` and ``scan_clk`` trunks' chains (partition pins at 303.0, 300.6 and 310.5 ps at SS in
shift), the shift round read hold at -24.6 ps with the receive ports 20 ps earlier and ended at +10.0 ps with 280 hold
buffers for 1,028 endpoints, and the func round read setup -132.8 ps, hold -113.4 ps and 54 slew and capacitance
violations and ended at setup +0.9 ps and hold +7.1 ps, with 266 buffers in 190 nets for slew, 46 cells resized and 4
buffers for setup, and one delay cell ahead of ``u_egress.consumed``.

Commit 997febf sends back to the router only the neighbours of a changed cell in its own row, within 2 um, where the
fourth pass took every cell within 2 um in any direction, a box 16 rows high:

.. list-table::
   :header-rows: 1

   * - round
     - nets to route again, fourth pass
     - of them beside changed cells
     - fifth pass
     - of them beside changed cells
   * - shift
     - 15,850
     - 14,011
     - 4,558
     - 2,719
   * - func
     - 12,650
     - 11,023
     - 4,377
     - 2,750

The ECO's detailed route then had 8,916 nets to route, against about 28,500 in the fourth pass.

ECO detailed route
------------------

Incremental tries
~~~~~~~~~~~~~~~~~

The first try ran from 11:56 with 12 threads, on the script of commit 997febf. Pin access took 1 min 41 s and found
every pin. The router's first pass over the die took 32 min and left 21,074 violations, as many as the full route's
19,635: with a sixth of the die's nets to route, the pass still works every region of the die, so sending fewer nets back
shortens the ECO's route little. The second pass left 2,500. In the third pass, 67 minutes in, the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress.g_group\[6\].g_entry\[4\].data\[17\]$_DFF_P_/SE does not have access point
   eco route: try 1 stopped on DRT-1231 at 1 new pins: u_egress.g_group\[6\].g_entry\[4\].data\[17\]$_DFF_P_/SE

The register (SDFHx1 at 431.8, 271.1 um) was not changed, and its net was not sent back. A session on the databases
before and after the rounds (1 thread) finds three new hold buffers within 3 um of it: ``hold34684`` 1.6 um above it
(six rows) and 1.1 um to its left, inside the fourth pass's box of 2 um but outside the row that this pass's rule
takes, and ``hold34653`` and ``hold34570`` two and nine rows up, 2.2 to 2.3 um to its left. A second try started at
13:05 with that pin's net routed afresh and was stopped unfinished when the session ended.

The next session found the build folder in place. It gave the pin list the hash of the ECO rounds' database as its
first line, so that the script of commit c370786 kept the pin, and ran ``make eco-erdenet_bnd TOP_BE_THREADS=12``
from 13:57. Two more tries stopped the same way, each in the router's third pass and each at pins of nets that had
kept their wires:

.. list-table::
   :header-rows: 1

   * - try
     - nets to route
     - first pass, violations
     - second pass, violations
     - stop in the third pass
     - pins
   * - 1, 13:57 to 14:55
     - 8,917
     - 26 min 51 s, 21,077
     - 24 min 19 s, 2,497
     - at 30 to 40%
     - ``u_egress.g_group[1].g_entry[3].data[2]`` pin D (net ``tree_data[66]``, 7 pins), ``u_egress.g_group[2].g_pair[0].data[30]`` pin SI
   * - 2, 14:56 to 15:46
     - 8,919
     - 21 min 12 s, 21,079
     - 21 min 35 s, 2,491
     - after 5 min 20 s
     - ``g_head[2].u_queue.head[30]`` pin D

A probe on the rounds' database (3 threads, not part of the flow) asked whether the ECO's pin access finds other
access points than the full route had stored. It read each pin's preferred access point, ran ``pin_access`` and read
them again: 3,570 of 164,803 pins changed, 3,504 of them on new cells, which had none stored, and only 3 on nets with
wires (clock pins of three read tree registers). None of the four pins that stopped the router is among them. The
router's source (``FlexDRWorker::initNet_term_helper``) stops with DRT-1231 when a pin that a net's wires end on
inside a region has none of its access points inside that region; in the third pass the router routes again every
net of a region with violations, kept wires included. The full routes of this pass and the fourth, with no wires
kept, did not stop so.

Commit 14ba6d1 therefore changes the retries: once a try has stopped on DRT-1231, every later try routes every signal
net afresh from its global route, and only the clock nets keep their wires, since the rounds judged the tree's
arrivals on them. The rounds keep every net's global route (56,538 nets, all with guides, read on the rounds'
database). ``tests/eco_route_tries.sh`` checks which tries do so and fails on a copy of the script that never does.

Every signal net afresh
~~~~~~~~~~~~~~~~~~~~~~~

The third try ran from 15:53 to 17:25 (1 h 32 min, 12 threads, alone on the machine):

.. code-block:: text

   eco route: 4 pins kept from an earlier run on the same database
   eco route: try 1 routes every signal net afresh but the clock nets
   eco route: 4 nets of pins named by earlier tries routed again
   eco route: 45493 more nets routed afresh, every signal net but the clock nets
   eco route: 54413 nets to route
   ...
   eco route: routed on try 1, 4 pins named by earlier tries or runs

The router's passes left 22,466, 3,254, 2,532, 70, 12, 10, 9, 9 and 0 violations (peak 26.1 GB); the full route had
left 19,635, 2,411, 1,624, 62, 5, 4, 4 and 0. The stage's status line, from its own extraction:

.. code-block:: text

   route    setup core_clk -20.5 -421.3 rx_fclk0 156.2 ... ring_clk 4055.6 0.0  hold core_clk -17.2 -23.0 ... ring_clk -13.9 -58.4  drc 0  cells 46234
   eco      setup core_clk -3.1 -3.1 rx_fclk0 48.3 0.0 rx_fclk1 48.4 0.0 rx_fclk2 57.9 ... rx_fclk7 55.5 0.0 ring_clk 3863.9 0.0  hold core_clk 2.7 0.0 ... ring_clk 15.3 0.0  drc 0  cells 47982  area 97231.5 um2 (47.1% with taps)

The rounds had read setup +0.9 ps on placement estimates for the changed nets; with every net routed afresh the
worst setup path misses by 3.1 ps. The receive clocks' setup slack fell from about 156 ps to 48 to 58 ps: the shift
round had repaired hold at the partitions' ``rx_data`` pins (``rx_data and rx_ctrl minimum input delay -20.0 ps``,
worst -24.6 ps at ``u_chan0/rx_data[55]``) with hold buffers in the receive data paths, which in ``func`` delay the
data against its forwarded clock (see the ingress report below).

Final database
--------------

``make final-erdenet_bnd TOP_BE_THREADS=12`` ran from 17:25 to 17:48 (fill, final database, DEF, netlist, SPEF, the
merged GDS and the picture). The flow's final report gives static IR drop on ``VDD`` of 2.63% at SS (16.6 mV of
0.63 V, total power 48.2 mW), against 1.75% in the third pass and the specification's 2% for the top; the sign-off's
own reading is below. The GDS holds the partitions' layout merged in.

.. image:: pictures/erdenet_bnd-final-5.png
   :width: 700
   :alt: final top of the fifth pass

Own checks, scan shift and hand-off
-----------------------------------

``make -k own-checks-erdenet_bnd OWN_THREADS=2``, ``make handoff-erdenet_bnd`` and ``make scan-shift-erdenet_bnd`` ran
beside the sign-off run on the final files of both levels:

.. code-block:: text

   flat_timing SS func   FAIL setup core_clk   WNS -3.1 TNS -18.9 ps, 7 negative, worst u_merge.expected[6]$_SDFFE_PP0P_/QN -> u_sequencer.packet_left[2]$_DFFE_PP_/D
                         pass hold  all        WNS 28.3 ps
   flat_timing FF func   pass setup all        WNS 92.9 ps
                         FAIL hold  core_clk   WNS -4.0 TNS -7.5 ps, 4 negative, worst m_axis_tready -> u_egress.consumed$_DFF_P_/D
   flat_timing SS shift  pass setup all WNS 3861.9 ps, pass hold all WNS 13.1 ps
   flat_timing FF shift  FAIL hold  scan_clk   WNS -21.1 TNS -307.7 ps, 33 negative, worst u_chan0/u_ring_node.held_addr[0]$_SDFFE_PP0P_/QN -> u_chan0/u_ring_node.reg_addr[0]$_SDFFE_PP0P_/D
   clock_tree SS func    core_clk insertion 522.1 ps (limit 595), skew 57.1 ps (limit 100), rx_fclk insertion at most 159.4 ps (limit 350): 0 failed
   clock_tree FF func    core_clk insertion 365.9 ps, skew 62.1 ps, rx_fclk insertion at most 94.4 ps: 0 failed
   ingress_report SS     FAIL data-to-clock skew on all eight channels, 68.7 to 186.3 ps (limit +-100); capture-clock spread 3.8 ps
   ingress_report FF     pass data-to-clock skew 21.7 to 73.1 ps on all eight channels; capture-clock spread 3.8 ps
   cell_mix              SLVT 5,758 of 47,958 cells (12.0%), 805.8 of 8,553.2 um2 (9.4%), limit 28%: 0 failed
   well_taps             PASS 6,584 n-wells, all reach a tap
   SCAN SHIFT PASS 36 chains, 2996 cycles; scan flops 11,217 of 11,217 read in place
   check_floorplan: 32 rules, 0 failed (make check-erdenet_bnd, after the sign-off run)

Against the third pass, flat timing has gone from -12.0 ps of setup to -3.1 ps at SS and from -38.4 ps of shift hold
at FF (577 endpoints at the ingress ports) to -21.1 ps (33 endpoints inside the partitions), and the ingress ports'
shift hold now passes. Two misses are new:

- The ingress skew at SS, +5.6 to +75.2 ps in the third pass, is now up to +186.3 ps on every channel: the hold
  buffers that the shift round put in the receive data paths delay the data against its forwarded clock in ``func``.
  The shift hold of these ports and the ingress skew limit thus pull the same paths in opposite directions. The
  capture flops are scan flops (``u_capture.word[24]`` is an SDFHx1), and in shift ``scan_en`` holds 1, so their
  multiplexers take SI, not the D pin that these paths end on. The kit's Liberty for SDFHx1 (RVT and LVT, FF) gives D two
  hold checks conditioned on ``!SE`` and a third with no condition, and that third one is what the shift timing
  repairs. The next pass can drop the shift round's receive-port repair, give the paths from the receive ports to the
  capture flops' D pins a hold exception in shift with that reason and a bench assertion that ``scan_en`` stays 1
  through shift, or move the capture flops' shift clock; none of these was tried here.
- Shift hold at FF inside each partition, from registers of the ring node on the partition's ``ring_clk`` pin to
  registers on its ``core_clk`` pin. A session on the flat design at FF in shift (2 threads, ``report_checks``) shows
  ``u_chan0``'s ``ring_clk`` pin at 183.6 ps and its ``core_clk`` pin at 231.7 ps, and the capture register at
  334.7 ps against the launch register's 221.0 ps. The partition's own shift timing passes (hold +9.1 ps at FF, its
  worst path), since its shift constraints put one clock on its ``scan_clk``, ``core_clk`` and ``ring_clk`` ports with
  the same arrival; the top's root multiplexers deliver ``scan_clk``
  to the two pins 48 ps apart once the partition's real pin loads are seen, while the flow's clock report on the
  partition's views reads the two pins' means 7 ps apart (204.5 and 197.4 ps).

The hand-off views (GDS, LEF, Liberty at SS, TT and FF each from its own session, netlist, SPEF, both SDC files) were
written in 6 minutes.

Not run
-------

The ECO rounds were not run again on the final database for the misses above, and no option for the receive ports'
shift hold was tried.

Sign-off
--------

``signoff run signoff/erdenet_bnd.toml --out build/signoff_release/erdenet_bnd -j 10 --record`` (signoff 1.6d) ran
from 17:48 to 19:24 (1 h 36 min) in the clean clone at commit 14ba6d1, beside the own checks, hand-off and scan shift
for its first 16 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  coverage     4 of 4 items passed, 93 s
   PASS  bench        25 of 25 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  gatesim      24 of 24 items passed, 252 s
   PASS  rtl          7 of 7 items passed, 297 s
   PASS  placement    4 of 4 items passed, 404 s
   PASS  mutants      2 of 2 items passed, 407 s
   PASS  grid         7 of 7 items passed, 1114 s
   PASS  crossings    6 of 6 items passed, 1193 s
   PASS  macros       11 of 11 items passed, 1710 s
   PASS  power        12 of 12 items passed, 2116 s
   PASS  parasitics   3 of 3 items passed, 2307 s
   PASS  electrical   13 of 13 items passed, 2307 s
   FAIL  slack        41 of 42 items passed, 2308 s
           fail setup/func/SS: -0.003866 ns (at least 0), m_axis_tready to u_egress.g_group[6].select[3]$_DFF_P_/D; 10 of 27928 endpoints miss, by 0.02582 ns in all
           note: timed by the project's Liberty views as given, not flat: bnd_channel
   PASS  corners      11 of 11 items passed, 2308 s
   PASS  drc          3 of 3 items passed, 3556 s
           note: the deck ran on 428 of the die's 2139 windows; --seed draws others
   PASS  clocks       13 of 13 items passed, 3600 s
   PASS  constrained  19 of 19 items passed, 3600 s
   PASS  exceptions   3 of 3 items passed, 3600 s
   PASS  sdc          30 of 30 items passed, 3600 s
   OPEN  lvs          6 of 7 items passed, 4305 s
           fail wells: 1576 n-wells reach no tap (fill every row): 254.583,63.582 um, 482.391,63.582 um, ... and 1571 more [open: tool: ...]
   PASS  ir           2 of 2 items passed, 5021 s
           note: static, with ideal supplies: VDD over its 195 pin shapes on M7; VSS over its 197 pin shapes on M7
   PASS  routing      6 of 6 items passed, 5773 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL erdenet_bnd (not signed off): 27 passed; failed: slack; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

This is the first run of the top's sign-off to its end. The slack check times the partitions on their timing views:
it misses by 3.9 ps of setup at SS at 10 of 27,928 endpoints, all from ``m_axis_tready`` into the egress group select
registers, where flat timing reads this path with positive slack and its worst path elsewhere (-3.1 ps,
``u_merge.expected[6]`` to ``u_sequencer.packet_left[2]``); the third pass's run missed by 1.6 ps at the same port.
Hold (+1.6 ps), shift hold and every slew and capacitance limit pass. The ir group's own static analysis reads 1.01% of
drop on ``VDD`` (7.05 mV) and 0.37% on ``VSS``, against the flow's final report of 2.63% at SS with its own supply
points. The lvs group's wells item, tried again on this database, finds the same 1,576 n-wells without a tap inside
the partitions as before (pending row with the reason ``tool:``); ``scripts/well_taps.py`` passes on the same GDS. Its
figures are in ``runs/signoff.csv`` (setup -3.866 ps, hold +1.554 ps, 57,208 timed endpoints, 183.3 mW). The top is
not signed off.
