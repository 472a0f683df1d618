Top route to GDS
================

The first pass of ``erdenet_bnd`` from its second placement (run record Top second placement) through clock tree, global
and detailed route, ECO, fill and GDS, with the flow of commit 4ec906c on the partition's timing views and GDS of its
second route (run record Partition second route to GDS). Clock tree and global route ran at 7 threads, detailed route
at 14 and the ECO and final stages at 8 (``make grt-erdenet_bnd``, ``route-erdenet_bnd`` and ``final-erdenet_bnd``).
Timing is at SS in mode ``func`` with the specification's uncertainty and derates. Figures that rest on the partition's
timing view or on the SRAM's typical view are estimates.

.. image:: pictures/erdenet_bnd-routed.png
   :width: 700

The picture is the final DEF drawn by ``flow/common/layout_image.py`` at 1,400 x 640 pixels: the SRAM row across the
middle, the eight partitions below it, the M7 supply straps over everything, and the top's wiring between them.

Clock tree
----------

The first route's tree (run record Top clock tree and global route) spread ``core_clk`` at the top's registers over
134 ps after global route. Its arrivals on the placed database showed where: the bulk of the registers lay within
40 ps of each other, and a tail of about 580 registers came up to 70 ps later. All of them hung on the clock gates whose
registers stand on both sides of the SRAM row, which reached the far side through a side buffer beside the gate and a
local tree across the row. Two changes to ``pre_cts.tcl`` and ``post_cts.tcl`` removed the tail:

* Such a gate is now cloned for the far side. The clone takes the same clock, enable and test enable, stands among the
  far side's registers and joins that region's tap (12 clones).
* Each tap is brought to the latest branch's mean arrival less its own latest branch's lead, and each gated branch
  that is still early gets delay buffers ahead of its gate. A first try with the side buffers kept set that target at
  550 ps and put the registers' maximum at 573 ps after the tree, too close to the specification's 595 ps once routed,
  and was stopped.

In ``shift`` the top's ring registers, which take ``scan_clk`` through the ring multiplexer's short tree, now get delay
buffers up to the core registers' mean (304.4 to 495.6 ps at SS), and the mark that keeps hold buffers off the
``m_axis_tready`` nets is cleared before the database is written.

.. list-table:: ``core_clk`` and ``scan_clk`` at SS, on the estimated wires of each stage
   :header-rows: 1

   * - stage, mode
     - top registers
     - skew
     - SRAM clock pins
     - partition pins
     - flat estimate
   * - first route, global route, func
     - 450.8 to 585.2 ps
     - 134.3 ps
     - 440.1 to 465.7 ps
     - 326.6 to 343.5 ps
     - 145.1 ps
   * - this run, clock tree, func
     - 449.6 to 497.7 ps
     - 48.2 ps
     - 441.9 to 444.4 ps
     - 331.3 to 332.5 ps
     - 55.9 ps
   * - this run, global route, func
     - 473.7 to 531.6 ps
     - 57.9 ps
     - 461.2 to 463.9 ps
     - 328.7 to 336.8 ps
     - 70.4 ps
   * - first route, global route, shift
     - 309.3 to 617.3 ps
     - 308.0 ps
     - 
     - 
     - 
   * - this run, global route, shift
     - 500.2 to 565.8 ps
     - 65.6 ps
     - 477.8 to 490.2 ps
     - 359.4 to 365.2 ps
     - 88.0 ps

At FF the flat estimate after global route is 58.6 ps (registers 319.2 to 367.0 ps). The flat estimate adds each
partition's own insertion from its timing view (135.3 to 161.7 ps at SS) to its pin's arrival.

Routing
-------

.. list-table:: Stage figures
   :header-rows: 1

   * - stage
     - ``core_clk`` setup WNS, TNS
     - ``core_clk`` hold WNS, TNS
     - ``rx_fclk`` setup, hold
     - overflow, markers
     - cells
     - area
   * - clock tree and shift hold
     - -0.4 ps, -0.4 ps
     - -10.8 ps, -12.1 ps
     - +145.3 ps, +68.8 ps
     - 
     - 43,407
     - 96,741 um2, 46.9%
   * - global route
     - -6.0 ps, -30.5 ps
     - -10.2 ps, -10.5 ps
     - +144.6 ps, +57.3 ps
     - 0
     - 44,017
     - 96,804 um2, 46.9%
   * - detailed route, extracted
     - +2.6 ps
     - -9.3 ps
     - 
     - 0 markers
     - 44,017
     - 96,804 um2, 46.9%

The detailed router took 100 minutes at 14 threads over seven passes (19,106, 2,376, 1,463, 44, 3, 3 and 0 markers).
Its markers after the third pass stood in the band between the partitions' top edge and the SRAM row, x 200 to 520 um,
mostly on M2 and M3. A trial of the first pass alone on the first route's global route, at 7 threads, took 54 minutes
and gave 19,746 markers with the same spread over the layers as the partition's first pass, so the router was not
stuck: the top is 38 times the partition's area with 14 times its wire.

The hold miss that global route's repair left is ``u_egress.consumed``, whose D pin is one AND gate from
``m_axis_tready``. Its setup slack is about 70 ps, but repair_timing inserted and then withdrew its buffers (RSZ-0064).
The ECO's new fallback puts a delay cell there.

ECO and final database
----------------------

The ECO's func round read +2.6 ps of setup and -9.3 ps of hold on the extracted routed database. repair_timing resized
six cells and left ``u_egress.consumed`` 4.4 ps short, and the fallback put one delay cell there. Its detailed route of
406 nets came out of its first pass with 1,588 markers after 44 minutes at 8 threads, in the same band as the main
route's, and the second pass was slower still, so the round was stopped to leave time for sign-off and the shift round
did not run. The final stage (fill, final database, netlist, SPEF and GDS) was made from the routed database as it
stood before the ECO, copied by hand to the ECO's result. The routed top therefore keeps the hold misses that the ECO
found: ``u_egress.consumed`` in ``func``, and in ``shift`` the ring node's registers, whose worst read -67.8 ps at FF
in a trial session on the routed parasitics with the committed shift SDC.

Fill holds only the plain fillers of one and half a site, so the final database has 3,630,542 instances, 3,560,055
of them fillers
(922 MB). Its final report was stopped after the VDD drop analysis (1.12% with the flow's own supply points), and the
GDS was merged by the stage's own command.

Every reading above that rests on extracted parasitics is short of the clock trunk's wires. The hand-built tree named
each buffer's output net after the buffer, and the SPEF reader takes a node of such a net for a pin of that instance
and drops it (STA-1652 on 389 nets, the trunk, taps, drops and delay chains among them). The tree stage now renames
those nets (commit c0a454d); the next pass runs with it.

Sign-off
--------

``signoff run signoff/erdenet_bnd.toml`` was run in two parts on this database, with drc left out since it takes most
of a top's run: the checks that read no layout (``--only lock,design,bench,coverage,mutants,size``, 3 cores, 15
minutes) and the rest (5 cores) for 59 minutes, after which it was stopped unfinished. Neither part is a sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench (25 items), coverage, mutants
     - pass; egress pace 99.95% on the bench's workload
   * - placement
     - pass (17 minutes, for 3.6 million instances)
   * - equiv, rtl, structure, crossings, gatesim, power, ir
     - error: Yosys refuses the final netlist, in which ``core_clk_drop_1`` and the other hand-built clock buffers
       share their names with their output nets
   * - lvs
     - fail: 1,576 n-wells reach no tap, in the rows of the channels between the partitions (y 63.6 um and others);
       the other six items pass
   * - macros, grid, routing, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels,
       goals, faults, record
     - not finished when the run was stopped
   * - drc
     - not run

The project's own flat timing of the whole hierarchy (``make own-checks-erdenet_bnd``) fails at its first item: 811
drivers with loads have no parasitics in the final SPEF, the hand-built clock nets among them, so its timing figures
(setup -191.4 ps, hold -207.4 ps at SS) are not read. The clock tree and ingress checks fail for the same reason, and
the scan shift simulation of the final netlist (``make scan-shift-erdenet_bnd``) stops in Verilator, which refuses an
instance with a variable's name. The threshold and utilization check passes: 43,993 cells, 13.3% of them and 10.1% of
their area SLVT, 7.5% of the core outside the macros in standard cells.
