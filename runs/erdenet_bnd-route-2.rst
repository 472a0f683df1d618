Top second route
================

The second pass of ``erdenet_bnd`` from synthesis through placement, clock tree, global and detailed route, with the
flow of commit 802194a up to detailed route and the ECO of commit 6ef380a. The top's synthesis now keeps the ring
node's state register in the RTL's binary code, and the tree stage renames the hand-built clock nets apart from their
buffers. Synthesis, floorplan and placement ran at 4 threads (``make place-erdenet_bnd``), the tree and global route at
8 and detailed route at 12. The tree stage and everything after it ran on the partition's timing views of its third
route after its first ECO; the views of its final database differ from those by under 1 ps in the arcs read (run
record Partition third route to GDS, section ECO on the constant nets). Timing is at SS in mode ``func`` with the
specification's uncertainty and derates. Figures that rest on a timing view or on the SRAM's typical view are
estimates.

.. image:: pictures/erdenet_bnd-routed-2.png
   :width: 700

The picture is the filled routed database's DEF drawn by ``flow/common/layout_image.py`` at 1,400 x 640 pixels.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - ``core_clk`` setup WNS, TNS
     - ``core_clk`` hold WNS, TNS
     - overflow, markers
     - cells
     - area
   * - placement (ideal clocks, estimated wires)
     - +32.6 ps (worst path +19.7 ps, at the ingress ports)
     - 
     - 
     - 
     - 
   * - clock tree and shift hold
     - -0.5 ps, -0.5 ps
     - -15.4 ps, -27.8 ps
     - 
     - 43,825
     - 96,784 um2, 46.9%
   * - global route (the stage's own repair)
     - +1.6 ps
     - -2.4 ps
     - 0
     - 44,443
     - 96,847 um2, 47.0%
   * - global route (status session, routed again)
     - -21.3 ps, -913.0 ps
     - -23.5 ps, -459.4 ps
     - 0
     - 44,443
     - 
   * - detailed route, extracted (status session, flow SDC)
     - +52.1 ps
     - -40.7 ps, -4,573.6 ps
     - 0 markers
     - 44,443
     - 96,847 um2, 47.0%

The status line of a stage reads its database in a session of its own with the SDC that the flow wrote, and after
global route it routes the design again. The stage's own repair and the ECO read the committed SDC on the built tree.
The two disagree by up to 23 ps at global route and by more after detailed route; the ECO's and the flat check's
readings below are the ones to use.

The detailed router took 117 minutes at 12 threads over six passes (19,324, 2,318, 1,664, 59, 14 and 0 markers),
against 100 minutes at 14 threads for the first route.

Clock tree
----------

The tree stage renamed 316 hand-built clock nets apart from their buffers (and the shift stage 24 more), so the SPEF
of the routed top now carries the trunk's wires: the flat checks below find every driver with loads annotated. After
the tree, ``core_clk`` at the top's registers spread from 458.0 to 539.0 ps at SS on estimated wires (81.0 ps), against
449.6 to 497.7 ps in the first pass, and 478.5 to 567.3 ps after global route (88.8 ps). The latest registers hang on
the cloned read-tree gates north of the SRAM row (``u_read_tree.g_slice[2].g_level1[3].gclk_north`` up to 554 ps in a
trial session with M5 clock wires), which the taps' tuning does not reach, since it balances branch means.

Routed database without the ECO
-------------------------------

To read the routed top while its ECO runs, the routed database was filled and written out in a folder of its own
(``build/top_pre_eco``: fill, final database, DEF, netlist, SPEF and the merged GDS, 4 minutes). The readings below are
of that database, which keeps the misses that the ECO repairs.

The project's own checks (``make -k own-checks-erdenet_bnd`` on it) read:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - parasitics
     - every driver with loads annotated (the naming defect is gone)
   * - ``core_clk`` insertion and skew, whole hierarchy, SS
     - insertion 593.0 ps (limit 595), skew 123.1 ps, **fails** the specification's 100 ps; the latest sinks are the
       partitions' (``u_chan5/u_packer.g_word[0].staged_word``), the earliest the top's read tree
   * - ``core_clk`` insertion and skew, FF
     - 390.5 ps and 83.5 ps, pass
   * - ``rx_fclk`` insertion
     - 159.4 ps at SS, pass
   * - ingress report
     - data-to-clock +5.5 to +75.5 ps at SS, -14.3 to +25.1 ps at FF, capture-clock spread 3.8 ps, all eight
       channels pass
   * - flat timing, func, SS
     - setup -49.9 ps, TNS -2,187.3 ps on 98 endpoints (``m_axis_tready`` to ``u_egress.consumed``); hold
       ``core_clk`` +27.0 ps, ``ring_clk`` -15.5 ps (``ring_in_data[15]`` to ``u_ring_node.held_data[15]``); a first
       reading failed hold on the partitions' clock crossings (down to -402 ps), which the top's SDC does not name
       (see below)
   * - flat timing, func, FF
     - setup +83.8 ps; hold ``core_clk`` -7.1 ps (TNS -270.9 ps, scan inputs of the read tree), ``ring_clk`` -18.4 ps
   * - flat timing, shift
     - setup passes; hold -22.1 ps at SS and -35.9 ps at FF from ``rx_data5[55]`` to the partition's capture register
   * - SLVT share and utilization
     - 12.7% of 44,419 cells and 9.7% of their area SLVT; 7.5% of the core outside the macros
   * - well taps (``scripts/well_taps.py``)
     - see below

The whole hierarchy's skew is the spread of the registers' clock midpoints. Its latest register,
``u_chan5/u_packer.g_word[0].staged_word[8]``, is a partition's. The own clock check of the partition alone reads the
latest register of that word, ``u_packer.g_word[0].staged_word[2]``, 224.7 ps after the pin at SS (late arrival),
while the flow's clock report of the partition,
whose figures the top's tree takes as the partition's insertion (``PARTITION_CORE_INSERTION``, 135.3 to 161.7 ps),
reads at most 161.7 ps. The top balances its drops to the partitions against the smaller figure, which accounts for
much of the 123.1 ps; the two measurements have not yet been reconciled.

Flat timing read the top's SDC alone, in which each partition is a timing view, so the Gray pointers and reset-done
flags between ``rx_fclk`` and ``core_clk`` inside the partitions were timed as synchronous paths.
``constraints/erdenet_bnd.func.flat.sdc`` now carries the partition's own clock-crossing bounds over to the top's clock
names, and the flat check reads it after the top's SDC.

The sign-off command was run on the same database with the checks that read the layout, drc left out
(``signoff run signoff/erdenet_bnd.toml -D top_final=build/top_pre_eco --only ...``, 3 cores). It is not a sign-off
run. Its first results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv, placement, gatesim
     - pass (the netlist's names no longer stop Yosys or the simulator)
   * - structure
     - fail: the lockup latch ``scan_lockup_32_0`` of a top chain is not listed as an allowed latch; now listed
   * - rtl
     - fail: 2 of 11,247 registers differ, the field group's pair registers of bit 17. That bit is keep bit 0, which
       is 1 on every beat, and synthesis removed its register in the six storage entries; they are now listed under
       ``[[retimed]]``
   * - crossings
     - fail: the reset ports reach the partitions' reset pins, which are no flip-flops; the partitions' reset pins are
       now named in a crossing entry of their own, since each partition synchronizes its resets itself
   * - grid, macros, power
     - pass (power 12 of 12 items; each partition counts with the 8.439 mW of its own run)
   * - lvs
     - open: opens, shorts, ports, the GDS's wires and cells and the device layers pass; wells finds the same 1,576
       n-wells with no tap, all inside the partitions, and is covered by its pending row (reason ``tool:``); the own
       check ``scripts/well_taps.py`` on the same GDS passes with 6,584 n-wells

   * - parasitics, corners
     - pass
   * - slack (the partitions timed by their views)
     - fail: setup -11.1 ps at SS in func (12 of 27,928 endpoints, ``u_merge.expected[4]`` to
       ``g_head[7].u_queue.head[3]``); hold -12.8 ps at FF in func (31 endpoints, ``ring_in_data[15]`` to
       ``u_ring_node.held_data[15]``) and -8.2 ps at FF in shift (28 endpoints, ``m_axis_tready`` to the egress
       selects); 37 of 42 items pass
   * - electrical
     - fail: slew on 41 pins at SS, worst 1.957 ns at the clock roots' scan gates (``core_clk_scan_gate/B``,
       ``ring_clk_scan_gate/B``) on the ``scan_mode`` net, then the ``scan_en`` buffers' inputs; both nets are held
       constant in func, which is why the flow's repair passed over them and why the ECO now frees them for its repair
   * - ir, clocks, sdc, constrained, exceptions, levels, drc
     - not finished or not run when the session's records were written

``signoff run ... --only structure,rtl,crossings`` on the same database with the configuration that lists the three
gaps (commit b6d0db1) passed all three: structure 7 of 7, crossings 6 of 6 and rtl 7 of 7, in which 5 of
39,804 compare points rest on 20,000 random cycles (the two pair registers of keep bit 0, ``u_merge.late_pending``
and two more).


ECO
---

The ECO stage (``make eco-erdenet_bnd`` at 10 threads, flow of commit 6ef380a) extracted the routed database and
repaired shift first, without routing, then func on the same parasitics, so that one detailed route takes both
rounds' changes:

* shift read -7.1 ps of hold (359 endpoints under the floor of 6 ps and the margin of 10 ps) and inserted 349 hold
  buffers (HB4xp67; the repair's summary line says 9, a comparison of the two databases' instances counts 349 new
  cells and none moved or resized); 14,659 nets were left to route again, 13,959 of them beside the changed cells.
* func read -103.2 ps of setup and -12.7 ps of hold, the setup mostly at ``u_egress.consumed`` behind the shift
  round's new buffers. With ``scan_mode`` and ``scan_en`` free, repair_design found 194 slew violations and inserted
  261 buffers on 187 nets; repair_timing brought setup to +0.6 ps (98 endpoints, 12 resized cells and one clone) and
  hold to +1.0 ps, and the fallback put one delay cell at an endpoint that it left. 6,652 more nets were left to
  route, 21,228 in all.

The detailed route was killed by the kernel for memory in its first pass (22.5 GB), while the sign-off run and the
flat checks of the routed database ran beside it, and there was not time to run it again in the same session. The
flow therefore has no ECO result and no final database of this pass, and the figures above stand without the ECO.
Routing again every net within 2 um of each of some 610 new cells (349 hold buffers, 261 slew buffers, a clone and a
delay cell) put 21,228 nets, nearly half of the top's, back to the router; a narrower rule (only the pins that lose
their access) would leave the router far less to do.
