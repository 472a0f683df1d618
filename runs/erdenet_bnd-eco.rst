Top ECO and final database
==========================

The ECO stage of ``erdenet_bnd`` on the routed database of its second route (run record Top second route), with the
flow of commit fafc122 (``make eco-erdenet_bnd`` and ``make final-erdenet_bnd`` at 12 threads), on the partition's
timing views of its third route after its first ECO, as in the route. Timing is at SS in mode ``func`` with the
specification's uncertainty and derates unless a corner or mode is named. Figures that rest on a timing view or on
the SRAM's typical view are estimates.

Clock round
-----------

Flat timing of the routed database without ECO put the partitions' registers late. The midpoints of early and late
arrival of ``core_clk`` at every register and SRAM clock pin read:

.. list-table::
   :header-rows: 1

   * - sinks
     - SS
     - FF
   * - top registers and SRAMs (11,154)
     - 426.7 to 496.4 ps, mean 457.0
     - 280.5 to 349.7 ps, mean 309.0
   * - partition registers (33,064)
     - 516.8 to 549.8 ps, mean 536.9
     - 344.8 to 364.0 ps, mean 355.9
   * - skew over both
     - 123.1 ps
     - 83.5 ps

The tree stage had balanced the partitions' pins against a partition insertion of 135.3 to 161.7 ps (its mean, 148.5
ps, ahead of the top registers' mean), taken from the flow's clock report of the partition, while the partition's
timing view gives 153.0 to 189.3 ps from pin to register at SS; the top's register tree also came out 38 ps faster
routed than on the tree stage's estimated wires, and the partitions' pins only 6 ps faster. Any advance of the
partitions' pins from 54 to 90 ps at SS (and up to 60 ps at FF) puts their registers inside the top's spread, which
leaves 69.7 ps of skew at SS and 69.1 ps at FF.

The clock round (``flow/erdenet_bnd/eco_clock.tcl``) therefore takes ``ECO_PARTITION_CLOCK_REMOVE`` = 4 delay buffers
out of the chain ahead of the partitions' ``core_clk`` trunk. The partition's shift constraints take ``scan_clk`` at its
three clock pins as one edge, so the ``ring_clk`` and ``scan_clk`` trunks lose as many of their own as bring their
pins nearest the new ``core_clk`` pins in shift:

.. code-block:: text

   eco clock: core_clk pins at 373.5 ps at slow in shift, 4 delay buffers give 87.5 ps
   eco clock: core_clk pins at 259.3 ps at fast in shift, 4 delay buffers give 55.9 ps
   eco clock: ring_clk pins at 364.3 ps at slow in shift, 4 of 5 delay buffers give 87.0 ps, against 87.5 ps at core_clk
   eco clock: scan_clk pins at 392.2 ps at slow in shift, 5 of 9 delay buffers give 108.8 ps, against 87.5 ps at core_clk
   eco clock: 13 delay buffers taken out

The ``scan_clk`` pins had come out 18.7 ps after the ``core_clk`` pins at SS, so they lose one buffer more.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - round
     - read
     - repair
   * - shift (no routing)
     - hold -40.4 ps, 2,220 endpoints under the floor of 6 ps and the margin of 10 ps, mostly the head queues'
       registers behind the partitions' descriptor outputs, which the partitions now launch 87 ps earlier
     - 2,192 hold buffers; 22,781 nets left to route, 18,401 of them beside the changed cells
   * - func
     - setup -103.2 ps, hold -12.7 ps, 42 slew and capacitance violations with ``scan_mode`` and ``scan_en`` free
     - 261 slew buffers on 187 nets and 12 resized cells; setup to +0.6 ps (98 endpoints, 12 resized cells, one
       clone); hold to +1.0 ps with one delay cell at an endpoint that the repair left; 28,439 nets to route in all

The detailed route took 2 h 24 min at 12 threads (a CI run shared the machine for 26 minutes of it), with a peak of
29.5 GB, over eight passes (29,987, 3,066, 2,343, 46, 10, 4, 4 and 0 markers).

Final database
--------------

``make final-erdenet_bnd`` filled the ECO's database, wrote the final database, netlist and SPEF, merged the
partitions' GDS and drew the picture.

.. image:: pictures/erdenet_bnd-routed-3.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - stage (status line)
     - ``core_clk`` setup WNS
     - ``core_clk`` hold WNS, TNS
     - ``ring_clk`` hold WNS
     - markers
     - cells
     - area
   * - detailed route, before the ECO
     - +52.1 ps
     - -40.7 ps, -4,573.6 ps
     - -14.5 ps
     - 0
     - 44,443
     - 96,847 um2, 47.0%
   * - ECO, extracted
     - +29.3 ps
     - -42.5 ps, -74,669.7 ps
     - -13.3 ps
     - 0
     - 46,912
     - 97,089 um2, 47.1%

The status line times the SDC that the flow wrote at global route, with both corners loaded, and has disagreed with
the stage's own repair and with the flat check since the first route; its hold figures are not the ones to judge by.
The flow's final report found a worst static drop of 1.68% on ``VDD`` with the flow's own supply points.

Readings of the final database
------------------------------

The project's own checks (``make -k own-erdenet_bnd-...`` sessions of ``tests/own_checks.mk``, 3 threads, the
partition's final netlist and SPEF in each of its eight places):

.. list-table::
   :header-rows: 1

   * - check
     - without ECO
     - final
   * - ``core_clk`` skew and insertion, whole hierarchy, SS
     - 123.1 ps, 593.0 ps (fails)
     - **80.4 ps**, 526.3 ps (passes)
   * - ``core_clk`` skew and insertion, FF
     - 83.5 ps, 390.5 ps
     - 72.4 ps, 369.6 ps
   * - flat timing, func, SS
     - setup -49.9 ps; hold ``core_clk`` +27.0 ps, ``ring_clk`` -15.5 ps
     - setup -81.6 ps (21 endpoints, TNS -528.6 ps); hold ``core_clk`` +18.1 ps, ``ring_clk`` -65.2 ps (21
       endpoints)
   * - flat timing, func, FF
     - setup +83.8 ps; hold ``core_clk`` -7.1 ps, ``ring_clk`` -18.4 ps
     - setup +129.6 ps; hold ``core_clk`` -9.4 ps (29 endpoints), ``ring_clk`` -43.7 ps (41 endpoints)
   * - flat timing, shift
     - hold -22.1 ps at SS, -35.9 ps at FF (ingress ports)
     - hold +13.2 ps at SS, -18.8 ps at FF (336 endpoints, ingress ports)
   * - scan shift simulation, final database with the partitions' final netlist
     - 36 chains pass
     - 36 chains pass (2,996 cycles)

Skew now passes at both corners: the earliest sink is a partition's register (``u_chan7/u_desc_fifo.desc_len[10]``),
the latest the top's read tree, as the clock round aimed for. The scan pins' move also took 17 ps off the shift hold
at the ingress ports at FF.

The setup miss is new. Its 21 endpoints are the enables of the read tree's cloned clock gates, and each path runs
through two of the 225 HB1xp67 cells that the func round's slew repair put on long wires (``wire34160`` and
``wire34159``, 147 and 193 ps at SS). The back end frees the HB delay cells for hold repair at the SRAM pins, so
repair_design took the smallest of them as a wire repeater, and the round judged its new nets without their wires
(EST-0027), so it read +0.6 ps. The next ECO keeps the HB cells for hold repair alone and judges the round again on
its routed, extracted nets before it is accepted.

The ``ring_clk`` hold miss at ``ring_in_data`` is a matter of reference. The port budget counts from the register
whose ``ring_clk`` arrival is nearest the mean (``at_mean_arrival``). In the flat design that is a partition's ring
register (``u_chan2/u_ring_node.held_data[28]``, 491.8 ps at SS), which the clock round moved 87 ps earlier, while the
top's own ring registers stand at 672 ps behind the ten delay buffers that the shift stage puts ahead of them to meet
the core registers in shift. Timed on the top alone, where the reference is one of the top's own registers, the same
path passes. The budgets of the ring ports, and whether the top's ring registers should stay 180 ps after the
partitions' in func, are open.
