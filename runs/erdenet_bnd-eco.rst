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
   * - ingress report
     - +5.5 to +75.5 ps at SS, -14.3 to +25.1 ps at FF, spread 3.8 ps
     - +5.7 to +75.1 ps at SS, -14.3 to +25.1 ps at FF, spread 3.8 ps, all eight channels pass
   * - SLVT share
     - 12.7% of cells, 9.7% of area
     - 12.1% of 46,888 cells, 9.4% of area; 7.7% of the core outside the macros
   * - well taps (``scripts/well_taps.py``, merged GDS)
     - 6,584 n-wells, all tapped
     - 6,584 n-wells, all tapped
   * - scan shift simulation, final database with the partitions' final netlist
     - 36 chains pass
     - 36 chains pass (2,996 cycles)

``make handoff-erdenet_bnd`` wrote the top's GDS, LEF, netlist, SPEF, both SDCs and a Liberty view at each corner, each
in a session of its own from the func SDC without its ``set_driving_cell``.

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
the core registers in shift. The ECO's func round, which times the top alone with the partitions as timing views, read
+1.0 ps of hold after its repair. The budgets of the ring ports, and whether the top's ring registers should stay 180
ps after the partitions' in func, are open.

Sign-off run
------------

``signoff run signoff/erdenet_bnd.toml -j 4 --record -D top_final=build/top_final_s5`` read the final database and GDS
(``build/top_final_s5`` holds links to the flow's ``6_final.odb`` and ``6_final.gds``, which the stage then copied
unchanged to ``final.odb`` and ``final.gds``). It had not ended when this record was written, 90 minutes in:

.. code-block:: text

   PASS  size         2 of 2 items passed, 110 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  structure    7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  bench        25 of 25 items passed, 373 s
   PASS  coverage     4 of 4 items passed, 772 s
   PASS  gatesim      24 of 24 items passed, 1244 s
   PASS  rtl          7 of 7 items passed, 1570 s
   PASS  crossings    6 of 6 items passed, 1578 s
   OPEN  lvs          6 of 7 items passed, 1993 s
   PASS  placement    4 of 4 items passed, 2613 s
   PASS  grid         7 of 7 items passed, 3032 s
   PASS  mutants      2 of 2 items passed, 3091 s

lvs is open on its wells item alone, whose pending row (reason ``tool:``) stands; the same item also failed in a run of
``--only lvs`` on the routed database before the ECO with this version of the command. Of the timing sessions, two had
ended: shift at SS (setup +9.59 ns, hold +18.1 ps, 165 pins over the slew limit, worst 0.597 ns against 0.32 ns at
``hold32071/Y``; 92 of them are the ECO's hold buffers, 36 its wire repeaters, and 4 pins over the capacitance limit)
and func at TT (hold +1.9 ps, 11 pins over the slew limit). The ECO judged the nets that it made with the old
parasitics and no wires, so it saw neither these slews nor the wire repeaters' delay. slack, electrical, clocks, sdc,
constrained, exceptions, levels, macros, routing, power, ir, corners, parasitics and drc (139 of its 428 windows read)
had not ended, and the run was stopped with the session.

Next
----

The ECO is to judge each round again on its routed and extracted nets, and repeat while slew, capacitance or timing
misses remain, with the HB delay cells kept for hold repair alone. The tree stage is to take the partition's insertion
from its timing view, and the clock round's count is to follow from flat timing of the routed top instead of a fixed
figure, since a top rebuilt from its tree will not have this database's offsets.
