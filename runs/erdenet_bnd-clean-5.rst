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

The first try ran from 11:56 with 12 threads. Pin access took 1 min 41 s and found every pin. The router's first pass
over the die took 32 min and left 21,074 violations, as many as the full route's 19,635: with a third of the nets to
route, the pass still works every region of the die, so sending fewer nets back shortens the ECO's route little. The
second pass left 2,500. In the third pass, 67 minutes in, the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress.g_group\[6\].g_entry\[4\].data\[17\]$_DFF_P_/SE does not have access point
   eco route: try 1 stopped on DRT-1231 at 1 new pins: u_egress.g_group\[6\].g_entry\[4\].data\[17\]$_DFF_P_/SE

The register (SDFHx1 at 431.8, 271.1 um) was not changed, and its net was not sent back. A session on the databases
before and after the rounds (1 thread) finds three new hold buffers within 3 um of it: ``hold34684`` 1.6 um above it (six rows) and 1.1 um to its
left, inside the fourth pass's box of 2 um but outside the row that this pass's rule takes, and ``hold34653`` and
``hold34570`` two and nine rows up, 2.2 to 2.3 um to its left. The row rule thus left out a net that the box would
have sent back; the box, on the other hand, sent back three times as many nets, and its first pass over the die in the
fourth pass took about 50 min (on a machine whose other load that run did not record) against this pass's 32.
``flow/erdenet_bnd/eco_route.sh`` then started its second try at 13:05 with that pin's net routed afresh (8,917 nets),
which was running when this record was written; at the pace of the first try it would end near 14:35.

Since a stop can come an hour in, ``eco_route.sh`` now keeps the pins that a try has named for a later run of the
stage on the same ECO database (commit after 997febf; the running try uses the script of 997febf, which starts its
list afresh). A later session that finds this build folder and reruns the stage under the new script starts without
the pin above and meets it again unless the list is given its first line by hand.

Not run
-------

The end of the ECO's detailed route, fill, the final database and GDS, the top's sign-off run, its hand-off views, the
own checks and the scan shift simulation of the top had not run when this record was written. The top's whole chain
from a clean checkout took 2 h 52 min to its ECO rounds on this machine (synthesis to placement 8 min, tree 6 min,
global route 40 min, detailed route 1 h 28 min, ECO rounds 16 min, beside the partition's 62 min before them); with an
ECO route of about 1.5 h, the final stage's 35 min and a sign-off run of over 3 h, a whole ``make signoff`` of both
levels does not fit in one 8-hour session on this machine.
