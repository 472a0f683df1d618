Top fourth pass from a clean checkout
=====================================

The top's back end in a clean clone of the repository, whose build folder began empty and keeps each stage's results
by the content of its inputs: the partition's steps of ``make signoff`` (record Partition through make signoff from a
clean checkout), the top's synthesis and its placement on the partition's final views were done before this record.
Here the tree stage (commit 060c245) and global and detailed route ran with ``make cts-erdenet_bnd``,
``grt-erdenet_bnd`` and ``route-erdenet_bnd`` at 12 threads, and then ``make eco-rounds-erdenet_bnd`` with the ECO
of commit e56ee03 and the partition's shift views (``make shift-views-bnd_channel``). Timing is at
SS in mode ``func`` unless a corner or mode is named.

.. image:: pictures/erdenet_bnd-route-4.png
   :width: 700

The picture is the routed database before the ECO, written as DEF and drawn by ``flow/common/layout_image.py`` at
1,400 x 640 pixels.

Changes from the third pass
---------------------------

The third pass (record Top third pass: ECO route, final database and sign-off) left three causes that this pass
removes.

* The old scan gate of each root multiplexer, which the tree stage replaces with a gate beside the north pin, stayed
  in the database with no load. The five buffers that the placer had put ahead of it ran 180 um down beside the
  partitions' ``scan_clk`` trunk, 7 ps over the slew limit at SS, with coupling onto the trunk. The tree stage now
  removes the old gate with its multiplexer input, and its buffers go with the other buffers that drive nothing
  (``5 buffers that drove nothing removed`` in this run).
* A leaf buffer of the partitions' clock trees stood between two partitions and drove 29 um of wire to each pin, and
  the partition's own wire behind it, which the partition times from an ideal pin. In flat timing the first buffer
  inside saw 74 ps of slew at SS. Each partition pin of ``core_clk``, ``ring_clk`` and ``scan_clk`` now has a leaf of
  its own above it.
* Flat timing read the path from ``m_axis_tready`` 12.1 ps worse than the ECO's func round had left it, and sign-off
  1.7 ps worse, since the flat reference register is a partition register at the flat mean. The func round now
  repairs the egress ports against their budget plus 15 ps (``ECO_EGRESS_ALLOWANCE``).
* Flat timing failed shift hold from ``rx_data`` to the partitions' capture flops (-38.4 ps at FF), which the flow
  did not time: the func views clock the capture flops from the ``rx_fclk`` pin, which the shift constraints give
  ``scan_clk`` without latency. ``make shift-views-bnd_channel`` now writes the partition's timing views in shift,
  one corner a session, on which the capture flops hang on the ``scan_clk`` pin through the partition's clock mux.
  The ECO's shift round times them, with the receive ports' minimum input delay lowered by 20 ps
  (``ECO_INGRESS_ALLOWANCE``): on the third pass's final database the shift views read -17.9 ps at
  ``rx_data3[55]`` at FF where flat timing reads -38.4 ps, since the views carry no derate on the partition's own
  paths.

Clock tree
----------

The stage took 11 min 30 s (29 min in the previous run of this clone on the same placement, before these changes).
Its log:

.. code-block:: text

   [INFO FLW-9233] core_clk root _38658_ moved to (339, 305) um with its own scan gate
   [INFO FLW-9233] ring_clk root _39673_ moved to (343, 305) um with its own scan gate
   [INFO FLW-9237] 5 buffers that drove nothing removed
   [INFO FLW-9249] partition core_clk insertion from its view: 152.8 to 189.6 ps at SS
   [INFO FLW-9243] partition clock: 3 delay buffers, mean 325.4 ps at SS
   [INFO FLW-9252] shift: partition ring_clk pins at 359.6 ps after 3 delay buffers
   [INFO FLW-9252] shift: partition scan_clk pins at 356.5 ps after 6 delay buffers
   [INFO FLW-9254] shift: ring registers at 513.1 ps after 10 delay buffers

The stage's clock figures at SS (estimated wires, the stage's own report ``clocks_cts.txt``):

.. list-table::
   :header-rows: 1

   * - group
     - func
     - shift
   * - top registers
     - 466.1 to 543.1 ps, mean 484.5 ps
     - 489.0 to 577.6 ps
   * - partitions' ``core_clk`` pins
     - 326.2 to 327.3 ps
     - 349.1 to 350.1 ps
   * - partitions' ``scan_clk`` pins
     - 
     - 356.9 to 358.0 ps
   * - flat estimate of ``core_clk`` skew, SS / FF
     - 79.2 / 42.9 ps
     - 

With a leaf buffer for each pin, the eight partition pins of each group arrive within 1.0 ps of each other (9.0 ps
between the shared leaves of the third pass's final database).

Global route
------------

Global route left no overflow (14.2% of the resources in use, 1,702,962 um of wire). Its repair ran 54 min, most of
it on one hold endpoint, ``u_egress.consumed``, that it could not repair (-18.9 ps, RSZ-0064), and the stage took
64 min. The status line, which routes again and times the flow's SDC at both corners on the partition's views:

.. code-block:: text

   grt      setup core_clk -12.1 -35.7 ... hold core_clk -22.2 -241.8 ... ring_clk -1.4 -1.4  overflow 0  drc -
            cells 46234  area 97032.5 um2 (47.0% with taps)  time 3865 s

The previous pass read setup -15.6 ps (TNS -91.0 ps) at the same stage.

Detailed route
--------------

The detailed route ended with 0 violations after 2 h 26 min at 12 threads, with a peak of 26.9 GB (19,635 violations
after the first pass, then 2,411, 1,624, 62, 5, 4, 4 and 0). A run of the continuous integration
shared the machine for 40 minutes of it. The status line, on extracted parasitics:

.. code-block:: text

   route    setup core_clk -20.5 -421.3 ... hold core_clk -17.2 -23.0 ... ring_clk -13.9 -58.4  overflow -  drc 0
            cells 46234  area 97032.5 um2 (47.0% with taps)  time 9089 s

The third pass's routed database read setup -59.4 ps and hold -18.8 ps on ``core_clk``, -13.0 ps on ``ring_clk``.
The routed clock figures at SS:

.. list-table::
   :header-rows: 1

   * - group
     - func
     - shift
   * - top registers
     - 433.3 to 509.3 ps, mean 463.2 ps
     - 454.2 to 537.9 ps
   * - partitions' ``core_clk`` pins
     - 293.9 to 313.5 ps
     - 314.7 to 334.4 ps, mean 324.4 ps
   * - partitions' ``ring_clk`` pins
     - 
     - 319.4 to 324.3 ps, mean 322.4 ps
   * - partitions' ``scan_clk`` pins
     - 
     - 351.0 to 354.2 ps, mean 352.8 ps
   * - flat estimate of ``core_clk`` skew, SS / FF
     - 76.0 / 60.3 ps
     - 

The routed ``core_clk`` tree came out 26.5 ps faster at the partitions' pins than its estimate after global route,
and the ``scan_clk`` trunk 8.3 ps faster, so that the ``scan_clk`` pins now arrive 28.4 ps after the ``core_clk`` pins
at SS (8.8 ps after global route). The ECO's clock round takes delay buffers out of the trunks' chains to bring the
three groups to one edge. The eight routed ``core_clk`` pins spread over 19.6 ps, against 8.0 ps after global route.

ECO rounds
----------

``make eco-rounds-erdenet_bnd`` ran on the routed database in 36 min: extraction, the clock round, the shift round on
the partition's shift views and the func round, each on the extracted parasitics with the nets that it changed
estimated from placement. The rounds' own readings:

.. list-table::
   :header-rows: 1

   * - round
     - before
     - after
     - changes
   * - clock
     - partitions' pins in shift at SS: ``core_clk`` 324.4 ps, ``ring_clk`` 322.4 ps, ``scan_clk`` 352.8 ps
     - 303.0, 300.6 and 310.5 ps (FF: 207.0, 203.4 and 218.5 ps)
     - 1, 1 and 2 delay buffers out of the trunks' chains
   * - shift, receive ports 20 ps earlier
     - hold -24.6 ps
     - hold +10.0 ps
     - 280 hold buffers for 1,028 endpoints
   * - func, egress budgets 627 ps
     - setup -132.8 ps, hold -113.4 ps, 54 slew and capacitance violations
     - setup +0.9 ps, hold +7.1 ps, 0 violations
     - 266 buffers in 190 nets for slew, 46 cells resized and 4 buffers for setup, one delay cell ahead of
       ``u_egress.consumed``

The clock round measured the partitions' registers at 495.6 ps at SS in shift (their pins plus the middle of their
views' insertion) against the top's 484.0 ps, and took one delay buffer out of the chain ahead of the partitions'
``core_clk`` trunk. Its nearest count for the ``scan_clk`` trunk leaves those pins 7.5 ps after the ``core_clk`` pins
at SS and 11.5 ps at FF. The clock nets of both modes had no slew or capacitance violation at either corner, where the
third pass's rounds had found one ``scan_clk`` branch pin 7.0 ps over at SS. The shift round marked 15,850 nets to
route again (14,011 of them beside changed cells) and the func round 12,650 (11,023 beside changed cells); the ECO's
detailed route of them is the next stage.

Trials of the new ECO code
--------------------------

Before this run reached its ECO, both changed rounds ran on the third pass's saved clock round output in a trial folder
(2 threads, no detailed route). The shift round on the shift views found the worst hold at -36.2 ps with the allowance
(1,026 endpoints), inserted 64 hold buffers and ended at +10.0 ps; it kept 2,123 clock nets from the repair and found
the one ``scan_clk`` branch pin of the third pass 7.0 ps over the slew limit at SS, which this pass's tree stage
removes. The func round then read the egress ports against 627 ps and ended at setup +2.5 ps and hold +2.7 ps (three
``g_group[8]`` select registers whose setup slack does not cover a delay cell).

Ingress hold and the receive synchronizers
------------------------------------------

An ad hoc flat session (not committed) on the third pass's final database at FF in shift read, for three channels,
the worst ingress hold and the hold of the receive FIFO's write pointer into its synchronizer's first stage, a path
from the partition's ``scan_clk`` tree to its ``core_clk`` tree:

.. list-table::
   :header-rows: 1

   * - channel
     - ingress hold
     - synchronizer hold
     - sum
   * - 0
     - -33.8 ps
     - +15.6 ps
     - -18.2 ps
   * - 3
     - -38.4 ps
     - +22.4 ps
     - -16.0 ps
   * - 7
     - -37.3 ps
     - +24.1 ps
     - -13.2 ps

Moving the partition's ``scan_clk`` pin earlier gains the ingress paths what it takes from the synchronizers, so the
sum stays, and no alignment of the pins clears both. The partition alone reads the synchronizer path at +14.0 ps at FF
in shift. The ECO's shift round on the shift views repairs the ingress side with delay on the receive nets at the top,
which flat timing of this pass's final database is to confirm.

Not run
-------

The ECO's detailed route, fill, the final database, the sign-off run, the hand-off views, the own checks and the scan
shift simulation of this pass had not run when this record was written.
