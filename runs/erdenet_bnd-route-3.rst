Top third route on the partition's final views
==============================================

The top's back end from its clock tree, on the placed database of its second pass and the partition's timing views of
its final database (the ones that a clean checkout builds, record Partition through make signoff from a clean
checkout), at 12 threads. The tree stage is that of commit b631f3a, the ECO's rounds that of commit 3efa380. The
earlier top (records Top second route and Top ECO and final database) had read the partition's views before its last
ECO, which differ by under 1 ps, and its tree and ECO changed here, so the tree stage and everything after it ran
again. The ECO's detailed route, fill, GDS, sign-off and own checks of this pass had not run when this record was
written. Timing is at SS in mode ``func`` unless a corner or mode is named.

.. image:: pictures/erdenet_bnd-route-3.png
   :width: 700

The picture is the routed database before the ECO, written as DEF and drawn by ``flow/common/layout_image.py`` at
1,400 x 640 pixels.

Clock tree
----------

The tree stage now reads the partition's ``core_clk`` insertion from the minimum and maximum clock tree paths of its
timing views, 152.8 to 189.6 ps at SS, and clocks the partitions' pins the middle of that ahead of the top's registers.
It had taken 135.3 to 161.7 ps from an older clock report of the partition, 22.7 ps short at the middle.

.. code-block:: text

   partition core_clk insertion from its view: 152.8 to 189.6 ps at SS
   partition clock: mean 247.2 ps at SS, target 323.6 ps
   partition clock: 4 delay buffers, mean 332.0 ps at SS

The flat estimate of ``core_clk`` (the top's registers and SRAMs, and each partition's pin plus its view's insertion):

.. list-table::
   :header-rows: 1

   * - stage
     - top registers at SS
     - partition pins at SS
     - flat skew SS / FF
   * - clock tree (estimated wires)
     - 458.0 to 539.0 ps
     - 332.8 to 333.9 ps
     - 81.0 / 41.4 ps
   * - global route
     - 481.1 to 566.4 ps
     - 329.1 to 349.3 ps
     - 85.3 / 57.8 ps
   * - detailed route (extracted)
     - 425.4 to 502.5 ps
     - 307.2 to 315.8 ps
     - 82.1 / 74.0 ps

The previous pass read 123.1 ps of flat skew at SS on its routed database (record Top ECO and final database).

Route
-----

Global route left no overflow. The detailed route ended with 0 violations after 115 minutes (19,650 violations after
the first pass, 2,485 after the second), with a peak of 26.5 GB. The stage's status session then stopped on an elapsed
time of 1:55:08, whose fields Tcl read as octal. ``flow/common/report_stage.tcl`` was fixed (commit f594faa) and the
status scripts were taken out of the tree stage's key, since they write no database; the tree, global route and route
stages were then marked done by hand with their new keys, and the route's status was run again.

The status sessions had also extracted parasitics without handing them to the timer, so their figures carried no wire
delay; they now read them back as SPEF (commit 3efa380). The routed top's status line:

.. list-table::
   :header-rows: 1

   * - reading
     - setup ``core_clk``
     - hold ``core_clk``
     - hold ``ring_clk``
   * - status without wire parasitics
     - +48.5 ps
     - -40.7 ps
     - -14.5 ps
   * - status with extracted parasitics
     - -59.4 ps
     - -18.8 ps
     - -13.0 ps

ECO rounds
----------

The clock round now measures how late the partitions' registers are, each partition counted at its pin's arrival plus
the middle of its view's insertion, and takes as many delay buffers out of the chain ahead of their trunk as bring
that lateness nearest zero:

.. code-block:: text

   eco clock: partition registers at 509.3 ps at SS in shift (core_clk pins at 338.1 ps and 152.8 to 189.6 ps inside), the top's registers at 484.1 ps
   eco clock: core_clk pins at 338.1 ps at slow in shift, 1 of 4 delay buffers give 24.5 ps
   eco clock: ring_clk pins at 337.8 ps at slow in shift, 1 of 4 delay buffers give 24.1 ps, against 24.5 ps at core_clk
   eco clock: scan_clk pins at 346.2 ps at slow in shift, 1 of 7 delay buffers give 25.2 ps, against 24.5 ps at core_clk
   eco clock: 3 delay buffers taken out

On the previous pass's routed database the same round picks three buffers (66.2 ps), inside the 54 to 90 ps that
flat timing had found good, where a fixed four (87.5 ps) had been taken.

The shift round found hold at -14.8 ps and added 70 hold buffers (the previous pass, with its partitions moved 87.5 ps,
needed 2,192). The func round judges the nets that it adds or changes on placement estimates while every other net
keeps its extracted parasitics, keeps HB cells out of slew and setup repair, repairs the slew of its own hold buffers,
and repairs ``ring_in`` hold against the partitions' ring registers:

.. code-block:: text

   eco func: ring registers at 637.2 ps at slow, the partitions' at 549.3 ps
   eco func: ring registers at 439.1 ps at fast, the partitions' at 391.1 ps
   eco func: ring_in minimum input delay -87.9 ps
   eco func: worst setup -100.6 ps, worst hold -100.1 ps
   eco func: 59 slew and capacitance violations

Its first run stopped in the setup repair, in the global router's incremental update after a buffer removal
(GRT-0703); the setup repair now keeps every buffer, and the func round ran again on the shift round's database, which
the change does not reach (the rounds stage marked done by hand with its new key).

.. code-block:: text

   [INFO RSZ-0038] Inserted 290 buffers in 214 nets.
   [INFO RSZ-0094] Found 85 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 92 endpoints with hold violations.
   eco func: 0 delay cells at endpoints that repair_timing left
   eco func: 0 slew and capacitance violations after hold repair
   eco func: worst setup 3.5 ps, worst hold 10.0 ps after repair
   eco func: 5952 nets to route again, 5195 of them beside the changed cells

After the slew repair, setup still read -101.5 ps on 85 endpoints of the egress group select registers, and three
resizes (one up, two to a faster threshold) on the path that they share brought it to +3.5 ps. The worst hold misses
were the ``ring_in`` flops of the ring node (-96.0 ps at ``u_ring_node.held_data[15]``), against the partitions' ring registers. These are the round's own
readings, with the nets that the rounds touched on estimated wires; the database ``5_3_eco_rounds.odb`` holds them on global routes for the ECO's
detailed route.

.. list-table::
   :header-rows: 1

   * - round
     - before
     - changes
     - after, own reading
   * - clock
     - partitions' registers 25.2 ps late
     - 3 delay buffers out (1 a trunk)
     - 0.7 ps late, estimated
   * - shift
     - hold -14.8 ps
     - 70 hold buffers
     - hold +10.0 ps
   * - func
     - setup -100.6 ps, hold -100.1 ps, 59 slew and capacitance violations
     - 290 buffers and 6 resizes for slew, 3 resizes for setup, hold repair on 92 endpoints
     - setup +3.5 ps, hold +10.0 ps, 0 slew and capacitance violations

Not run
-------

The ECO's detailed route, fill, GDS and final views, the top's sign-off run, flat timing, the clock, ingress, threshold
and well checks, the scan shift simulation and the hand-off views of this pass. A detailed route of the whole top takes
about two hours at 12 threads and could not end inside this session.
