Erdenet-BND integration notes
=============================

Erdenet-BND is the packet bonding reassembler of the 400G bonding chip. It takes the eight PHYs' 72-bit
source-synchronous buses at its south edge and sends the packets in sequence-tag order on a 512-bit AXI4-Stream egress
at its north edge, towards the packet processor. The chip places one hard block, the top ``erdenet_bnd``, whose layout
holds the eight channel partitions ``bnd_channel``. This document gives what chip integration needs to place, supply,
clock, constrain and test the block. The ports, framing and registers are given in the interface document, and the
budgets behind them in the specification.

Each figure names the run that made it. *Top fifth pass* is the top's final database of flow commit 997febf and ECO
route commit 14ba6d1, with its own checks and sign-off at 14ba6d1 (run record Top fifth pass from a clean checkout on a
new machine). *Partition third route* is the partition's third route with ECO 3280183 (run record Partition third route
to GDS), which the fifth pass rebuilt to the same figures at 997febf. Figures of the top that rest on the partition's
timing view or on the SRAM's typical-only view are estimates and are marked so. Flat figures are timed on both levels'
netlists and extracted parasitics and rest on the SRAM's typical view only where a path ends at an SRAM pin.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - routing layers
     - supply pins
     - signal pins
   * - ``erdenet_bnd``
     - 680.064 x 309.12 um (2.2:1), core inset 1.08 um
     - M1 to M7, signals on M2 to M7
     - ``VDD`` and ``VSS`` on M7, 195 and 197 shapes
     - 1,352 (1,189 on M5, 83 on M4, 80 on M6)
   * - ``bnd_channel``
     - 46.926 x 117.18 um (1:2.5), placed eight times in R0 inside the top
     - M1 to M6, signals on M2 to M6
     - ``VDD`` and ``VSS`` on M6, 22 shapes each
     - 751 (345 on M5, 320 on M3, 86 on M4)

The top's M7 layer holds its supply straps over the whole die, and its LEF blocks M1 to M7 over the whole outline, so
the chip routes over the block on M8 and above only.

Pins of the top:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - ``rx_data{c}``, ``rx_ctrl{c}``, ``rx_fclk{c}``, ``rx_rst_n{c}``
     - south
     - M5
     - each pin directly under the pin of partition *c* that it feeds, 592 pins in eight groups from west to east in
       channel order; in each group lanes 0 to 3 lie west of ``rx_fclk{c}`` and lanes 4 to 7 east of it, each control
       bit beside its byte, 0.48 um apart, with ``rx_rst_n{c}`` at the west end
   * - ``m_axis_*``, ``core_clk``, ``scan_clk``
     - north
     - M5
     - 597 pins over the middle 300 um (190.0 to 490.0 um), ``m_axis_tdata[255:0]`` west and ``m_axis_tdata[511:256]``
       east in bit order, with ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``core_clk`` and ``scan_clk`` at the centre
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
     - west
     - M4 and M6, alternating
     - 45 pins from 40 to 100 um above the south edge
   * - ``ring_out_*``
     - east
     - M4 and M6, alternating
     - 43 pins from 40 to 100 um
   * - ``core_rst_n``, ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` bits 0 to 15, 32 and 33
     - west
     - M4 and M6, alternating
     - 39 pins from 130 to 220 um
   * - ``scan_in`` and ``scan_out`` bits 16 to 31, 34 and 35
     - east
     - M4 and M6, alternating
     - 36 pins from 130 to 220 um

The PHYs therefore sit along the south edge in channel order, and the packet processor's egress route leaves the
middle of the north edge.

Power
-----

The top's supply pins are its M7 straps, 0.544 um wide at a pitch of 10.8 um for each net, running from the south to
the north edge. The chip's grid must reach every one of them. Inside, M7 meets the partitions' M6 supply pins and the
horizontal M6 straps over the SRAM row through V6 cuts at 0.078 um, and the standard cells through M6, M5 and the M2
and M1 rails.

The static IR-drop limit of 3% per rail is shared as 1% inside the partition and 2% at the top, since their drops add,
with every SRAM taken at 3 mW. Each level has two readings, and neither includes the chip's own grid.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - reading
     - supply model and current
     - run
   * - top
     - 2%
     - ``VDD`` 1.01% (7.05 mV of 0.70 V), ``VSS`` 0.37%, pass
     - sign-off's ir group: static, ideal supplies at the top's 195 ``VDD`` and 197 ``VSS`` pin shapes on M7; the power
       group's currents at TT on the 160-byte workload, 183.3 mW, each partition at the 8.439 mW of its own run and
       each SRAM at 3 mW
     - top fifth pass
   * - top
     - 2%
     - ``VDD`` 2.63% (16.6 mV of 0.63 V), ``VSS`` 0.46%, over
     - the flow's final report: the same M7 pin shapes as ideal supplies, since the flow's analysis is given no
       supply file and then takes the block's own supply pins (its log shows no generated bump pattern); the static
       timer's power at SS with its default switching activity, 48.2 mW, in which the partitions draw nothing (their
       timing view carries no power) and the SRAMs draw what their Liberty gives
     - top fifth pass
   * - partition
     - 1%
     - ``VDD`` 0.35% (2.44 mV of 0.70 V), ``VSS`` 0.28%, pass
     - sign-off's ir group: static, ideal supplies at the partition's 22 pin shapes of each net on M6; 8.439 mW at TT on
       the 160-byte workload
     - partition third route as rebuilt in the fifth pass
   * - partition
     - 1%
     - ``VDD`` 1.43%, ``VSS`` 1.41%, over
     - the flow's final report: the same M6 pin shapes; 25.0 mW at SS with the default switching activity
     - partition third route as rebuilt in the fifth pass

Both readings of each level take the same pins as ideal supplies. At the top they also take the same grid and find
the same worst cell, on a ``VDD`` rail segment under the read-tree buffer ``u_buf4.u_lo`` that is fed only from its
ends over about 40 um: the flow's grid model given sign-off's per-instance currents reads sign-off's 7.05 mV, and
1.12% with those currents at SS's 0.63 V (run record Sixth pass: the closure classes, class 7). The two top readings
therefore differ in their current alone: the flow's default activity draws about twice the workload's current in the
clock and read-tree cells on that segment. The workload's current is the nearer to what the chip will draw, and the
sign-off readings are the ones that the project signs off; summed over the hierarchy they give 1.36% on ``VDD``. The
partition's two readings have not been traced the same way.

The chip will see neither model exactly. Both hold every pin shape at the ideal supply, while the chip's supply reaches
the pins through its own grid above M7 and its bumps, whose layout and resistance are not known here. The shares above
hold only if the chip keeps every M7 pin shape of the block at the supply voltage, within its own budget for the drop
ahead of the pins.

SLVT cells are 12.0% of the top's 47,958 cells and 9.4% of their area (top fifth pass) and 3.0% of the partition's
cells (partition third route), against 28% at each level.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency and source
     - entry pin
     - uncertainty setup, hold
     - insertion as built (late, from the pin)
     - skew or spread as built
   * - ``core_clk``
     - 1,062.5 MHz from the chip PLL
     - north edge centre, M5
     - 30 ps, 10 ps
     - 368.4 to 522.1 ps at SS, 254.7 to 365.9 ps at FF, over 44,646 sinks of both levels (limit 595 ps)
     - 57.1 ps at SS, 62.1 ps at FF (limit 100 ps)
   * - ``rx_fclk0`` to ``rx_fclk7``
     - 781.25 MHz, each forwarded by its channel's PHY with its bus, asynchronous to every other clock
     - south edge, in the middle of its channel's pins, M5
     - 40 ps, 10 ps
     - at most 159.4 ps at SS and 94.4 ps at FF over each clock's 657 sinks (limit 350 ps); 139.0 to 143.1 ps at SS to
       the capture flops
     - capture spread 3.8 ps at SS and 2.7 ps at FF (limit 80 ps)
   * - ``ring_clk``
     - 100 MHz, asynchronous, from the ring's host
     - west edge, M4 or M6
     - 40 ps, 10 ps
     - 567.5 to 682.6 ps at SS, 396.8 to 470.1 ps at FF, over 819 sinks
     - 109.6 ps at SS (no limit; the ring ports have 5 ns)
   * - ``scan_clk``
     - 100 MHz from the tester, in mode ``shift`` only
     - north edge centre beside ``core_clk``, M5
     - 40 ps, 10 ps
     - 448.7 to 526.1 ps at SS to the top's registers (flow's report on the partition's views, estimate)
     - 77.4 ps at SS over the top's registers (estimate)

The figures are from the top fifth pass, flat over both levels (own clock check), unless marked as estimates. The
partition alone gives ``core_clk`` 118.1 to 224.7 ps and 27.6 ps of skew, and ``rx_fclk`` 143.0 to 157.7 ps at SS
(partition third route).

A clock multiplexer at each of the top's ``core_clk`` and ``ring_clk`` roots, beside the north pins, selects
``scan_clk`` while ``scan_mode`` is 1 and feeds every register, SRAM and partition clock pin behind it, so that both
levels and the SRAMs share one trunk in both modes. Each partition has one more at the root of its ``rx_fclk``. In mode
``shift`` the pins ``core_clk``, ``ring_clk`` and ``rx_fclk{c}`` are therefore not used, and the functional clocks may
run or stop (the shift simulation drives them at random). The top's shift constraints nevertheless create ``scan_clk``
on the ``rx_fclk{c}`` ports, because the partition's timing view is written in mode ``func`` and shows its receive
registers on its ``rx_fclk`` pin. That serves the top's own timing on the partition's view. A chip timing run in
``shift`` needs the views in mode ``shift`` (see `Hand-off`_).

The chip's duties are these:

* ``core_clk`` comes from the PLL with its jitter inside the 30 ps setup uncertainty. The chip's tree balances the
  packet processor's registers to the mean arrival of ``core_clk`` at the block's registers (459.0 ps after the pin at
  SS and 312.8 ps at FF, flow's report on the partition's views, estimate), since the egress budget counts from there.
  The block's Liberty views carry this insertion in their arcs.
* Each ``rx_fclk{c}`` comes from PHY *c* with its bus, on a route matched to the bus, so that the window at the pins
  given below holds. The block adds at most 159.4 ps of insertion behind the pin.
* ``ring_clk`` and ``scan_clk`` need no balancing against the other clocks.

Port budgets
------------

The constraints are those of the hand-off, by mode. Delays are in ps at the block's pins. ``core_clk`` and ``ring_clk``
budgets count from the mean arrival of their clock at the block's registers, so the block's insertion is excluded.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - constraint
     - what the chip must guarantee
   * - ``rx_data{c}``, ``rx_ctrl{c}``
     - ``func``
     - input delay against the falling edge of ``rx_fclk{c}``, max 340, min -340
     - each bit launched on the falling edge and valid at the pins from 300 ps before to 300 ps after the rising edge
       of ``rx_fclk{c}`` at its pin, the PHY's and the route's skew and jitter included
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``func``
     - output delay against ``core_clk``, max 612, min 0
     - the route to the packet processor's registers, their setup and the lateness of the block's mean register clock
       behind theirs within 612 ps (65% of the period); the route's delay at least their hold time plus the lateness
       of their clock behind the block's mean register clock
   * - ``m_axis_tready``
     - ``func``
     - input delay against ``core_clk``, max 612, min 0
     - ``m_axis_tready`` stable at the pin from 612 ps after the block's mean register clock edge until that edge in
       the next cycle
   * - ``ring_in_*``, ``ring_out_*``
     - ``func``
     - delay against ``ring_clk``, max 5,000, min 0
     - half of the 10 ns period outside
   * - ``scan_in``, ``scan_out``
     - ``func``
     - delay against the clock of the chain's register next to the pin, max 10% of its period, min 0
     - the chains are idle with ``scan_en`` at 0; the scan ports are held static
   * - ``core_rst_n``, ``rx_rst_n{c}``, ``ring_rst_n``
     - both
     - maximum delay from the pin of one period of the domain's clock in ``func`` (941, 1,280 and 10,000) and of
       10,000 in ``shift``, no hold check
     - asynchronous assertion and the minimum lengths of `Resets and register ring`_
   * - ``scan_mode``, ``scan_en``
     - both
     - held at 0 in ``func`` and at 1 in ``shift`` by case analysis
     - static in each mode
   * - every input and output but the clocks, resets, ``scan_mode`` and ``scan_en``
     - ``shift``
     - delay against ``scan_clk``, max 5,000, min 0
     - half of the 10 ns period outside

At these budgets flat timing of the top fifth pass gives setup slack of +31.0 to +39.4 ps at SS from the receive
ports to the capture flops, and every ``rx_fclk{c}`` hold check passes at both corners (worst +9.8 ps at FF, inside the
receive FIFO). The specification also holds each bit's pin-to-D delay within ±100 ps of its clock's pin-to-CK delay,
which the ingress report judges for every channel. In the top fifth pass that skew reaches +186.3 ps at SS on all eight
channels and is open (see `Sign-off state`_). On the egress side, the path from ``m_axis_tready`` misses sign-off's
setup by 3.9 ps at SS (estimate on the partition's views).

The partition's own ports face the top only. Its budgets are in its constraints: ``rx_data`` and ``rx_ctrl`` at a maximum of
350 ps and a minimum of -340 ps against the falling edge of ``rx_fclk``, 10 ps later than at the top's pins for the
top's route, the line write, descriptor and status outputs at a maximum of 517.6 ps and its ``wr_ready``, ``desc_credit`` and
``free_ptr`` inputs at 376.5 ps against its own ``core_clk``, and every port at 5 ns against ``scan_clk`` in
``shift``.

Scan
----

``scan_in[35:0]`` and ``scan_out[35:0]`` carry 36 chains. Bits 4\ *c* to 4\ *c* + 3 are partition *c*'s chains 0 to 3,
and bits 32 to 35 are the top's. No chain crosses a level, and reset synchronizers and the first stages of
synchronizers stay off the chains. Chains are stitched by place after placement, so they are not balanced.

.. list-table::
   :header-rows: 1

   * - chain
     - registers
     - scan flops
     - lockup latches
     - run
   * - partition 0
     - ``rx_fclk`` registers
     - 653
     - 0
     - partition third route
   * - partition 1 and 2
     - ``core_clk`` registers
     - 1,374 each
     - 0
     - partition third route
   * - partition 3
     - ``core_clk`` then ``ring_clk`` registers
     - 1,457
     - 1, ahead of the ``ring_clk`` registers
     - partition third route
   * - top 32
     - ``core_clk`` then ``ring_clk`` registers
     - 2,868
     - 1, ahead of the ``ring_clk`` registers
     - top fifth pass
   * - top 33 to 35
     - ``core_clk`` registers
     - 2,783 each
     - 0
     - top fifth pass

The block holds 11,217 scan flops of the top's own and 4,858 in each partition, 50,081 in all.

Shift procedure:

1. Hold ``scan_mode`` at 1. The clock multiplexers select ``scan_clk`` at every clock root, and the reset synchronizers'
   outputs are held released.
2. Run ``scan_clk`` at up to 100 MHz and set ``scan_en`` to 1.
3. Shift 2,868 cycles, the longest chain, to load and unload one pattern. Each bit enters on a rising edge of
   ``scan_clk``, and a chain of *n* flops gives out in cycle *c* what entered in cycle *c* - *n*. At 100 MHz that is
   28.7 us.

The shift simulation of the top fifth pass ran 2,996 cycles, the longest chain and a 128-bit pattern, through all 36
chains with the resets held asserted and every functional input changing at random, and flushed every chain and read
all 11,217 of the top's scan flops in place. The partition's own run (4 chains, 1,585 cycles) read its 4,858 scan flops
in place. Only shift is a timed mode. A capture with ``scan_en`` at 0 and ``scan_mode`` at 1 has no constraints of its
own, and no capture has been simulated or timed.

Resets and register ring
------------------------

Every reset is active low and asynchronous at the pin, and is released through its domain's synchronizer and two more
register stages. The interface document, section Resets, gives what each clears.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - minimum low time
     - clock that must run while it is low
   * - ``core_rst_n``
     - west edge
     - 20 ns
     - ``core_clk``, ``ring_clk`` for the ring half of the ring crossings, and each ``rx_fclk{c}`` for its receive
       side
   * - ``rx_rst_n{c}``
     - south edge, channel *c*'s group
     - 8 cycles of ``rx_fclk{c}``
     - ``rx_fclk{c}``
   * - ``ring_rst_n``
     - west edge
     - 40 ns
     - ``ring_clk``, and ``core_clk`` for the core half of the ring crossings

The resets need no order. Each can be asserted alone in mid-traffic, and ``core_rst_n`` also resets every channel's
receive side. At power-up, hold all of them low for at least 40 ns with every clock running, then release them in any
order. A channel's core side stays in reset until its receive side has left reset, so a channel whose ``rx_fclk{c}``
does not run stays in reset and is left out of the merge until it does. Hold ``rx_rst_n{c}`` low while channel *c* is
not used by the far end or its frames keep failing (its ``BAD`` count rising): a channel out of reset counts towards the
immediate skip only with a valid head, so otherwise the merge waits ``TIMEOUT`` cycles for each tag that the other
channels' heads pass, while their buffers fill. No port accepts a transfer while the logic behind it is in reset.

The register ring runs on ``ring_clk`` from ``ring_in_*`` on the west edge through the top's node (node 8) and then
partitions 0 to 7 to ``ring_out_*`` on the east edge. The chip's host sends one message at a time and waits for it to
return before it sends the next. A message for a node whose register domain is in reset returns with ``done`` low. The
interface document, section Register ring, gives the message fields and the registers. After a core reset the top's
``TIMEOUT`` is 4,096 cycles and needs no write before traffic.

Hand-off
--------

``make handoff-bnd_channel`` and ``make handoff-erdenet_bnd`` write the views into ``build/handoff``, one folder for
each level.

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - what its figures rest on
   * - ``erdenet_bnd.gds``
     - the top's layout with the eight partitions' layout merged in, filled
     - the SRAM has no layout in the kit and stays a reference to ``fakeram7_256x256``, which the chip's stream-out
       must fill with the memory's own layout
   * - ``erdenet_bnd.lef``
     - the top's abstract: outline, pins, M7 supply pins and blockages up to M7
     - 
   * - ``erdenet_bnd_func_slow.lib``, ``_func_typ.lib``, ``_func_fast.lib``
     - the top's timing views at SS, TT and FF in mode ``func``, each written in a session of its own from the routed
       database, its parasitics and its built tree, so that the arcs carry the clock insertion
     - estimates: they time the partitions on the partition's timing views and the SRAMs on their typical-only view
       with 10% derate
   * - ``erdenet_bnd_shift_slow.lib``, ``_shift_typ.lib``, ``_shift_fast.lib``
     - the same in mode ``shift``, with ``scan_clk`` on every clock pin, written on the partition's ``shift`` views
     - as the views in ``func``
   * - ``erdenet_bnd.v``
     - the top's final netlist, with the partitions and SRAMs as cells
     - 
   * - ``erdenet_bnd_slow_typ_fast.spef``
     - the top's extracted parasitics, without the partitions' own; the kit has one set of extraction rules, so one
       SPEF serves every corner
     - 
   * - ``erdenet_bnd.func.sdc``, ``erdenet_bnd.shift.sdc``
     - the constraints of each mode at the block's pins, as in `Port budgets`_
     - the scan flops' unconditioned D hold check is not timed in ``shift``; the constraints give the reason
   * - ``bnd_channel.gds``, ``.lef``, ``_func_slow.lib`` to ``_shift_fast.lib`` (six views), ``.v``,
       ``_slow_typ_fast.spef``, ``.func.sdc``, ``.shift.sdc``
     - the partition's views of the same kinds, for flat analysis of the hierarchy; its Liberty views carry no power
     - signed off; its views are timed on its own extracted parasitics
   * - ``MANIFEST.txt``
     - the list of the level's files with their sizes and sha256 checksums, the build's commit and whether its tree was
       clean; ``make handoff-check`` reads the hand-off with it as an integrator would (the fifth pass's hand-off,
       written before, has none)
     - 
   * - ingress report
     - each channel's worst data-to-clock skew, capture spread and ``rx_fclk`` insertion at SS and FF, generated from
       the own checks by ``make ingress-doc`` (the Erdenet-BND ingress report)
     - flat timing on both levels' netlists and parasitics

Figures that rest on the SRAM's typical-only view (every path into or out of an SRAM, and the SRAM's power in both
IR readings, which sign-off also marks as estimates) and figures of the top that rest on the partition's timing view (the top's own timing sessions, its
sign-off slack and its Liberty views) are estimates. Flat timing, the clock checks and the ingress report time the
partitions on their own netlists and parasitics.

Sign-off state
--------------

The partition ``bnd_channel`` is signed off: **SIGNOFF PASS** on its seventh pass (commit 7c96bff, signed off at
7cbe1ad), setup +50.4 ps at SS and hold +8.1 ps at FF, rebuilt from empty build folders on the eighth and ninth passes
with every figure repeated (28 checks, the record compared).

The top ``erdenet_bnd`` is **not signed off**. Its last finished layout is the tenth pass (flow commit 2009026, on the
current RTL), and no sign-off of it has run to its end. A run of sign-off's slack, clocks and electrical groups alone on
its final database passes every slack item (setup and hold in ``func`` and ``shift`` at SS, TT and FF) and every
electrical item; its clocks group had not ended when this state was recorded. The last sign-off run to its end is of the ninth pass (flow commit 89737c7, the same
RTL), with SIGNOFF FAIL on four groups:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - slack, hold at FF in ``func`` and ``shift``
     - -15.3 ps at 2 scan inputs of ``u_read_tree`` (``g_slice[6].g_level2[0].data[36]``), launched behind the north
       clone of a clock gate and captured behind the south one of the same column; setup passes
     - top ninth pass
   * - electrical, data-pin slew
     - 6 pins over 320 ps at SS (worst ``u_sequencer.delay_tag[25]`` 363.4 ps) and 1 at TT, in both modes
     - top ninth pass
   * - clocks, port skew and clock-pin slew
     - one of 1,279 port registers 48.9 ps from the mean at SS (49.2 ps at TT) against 47.1 ps; 44 of 11,213 register
       clock pins over 60 ps at TT (worst 85.0 ps); two more items printed as a count only
     - top ninth pass
   * - record
     - the record holds the fifth pass's top: cell area 8,366.2 against 8,553.2 um2, 12,913 excepted endpoints and 19
       exceptions against 226 and 16, the difference being the shift constraints' three later exceptions
     - top ninth pass

The project's own checks of the tenth pass's final top read: flat timing over the hierarchy, setup -2.7 ps at SS at
two egress select registers behind ``m_axis_tready`` (the ninth pass: -12.4 ps), hold +1.6 ps at FF in both modes (the
ninth pass: -15.3 ps); ``core_clk`` skew 88.2 ps and insertion 566.1 ps at SS over the whole hierarchy, which pass; the
partitions' ``scan_clk`` pins in shift +6.1 to +117.3 ps from their ``core_clk`` pins at SS, against ±80 ps, on all
eight partitions. The ingress at the top (-22.6 to +30.7 ps at SS), the SLVT share (14.0%) and the ``ring_clk`` pins
in shift pass on the tenth pass; scan shift through all 36 chains and the well taps passed on the ninth pass and have
not run on the tenth. The flow's own IR reading of the partition (1.43%, see `Power`_) is above the partition's share,
while sign-off's reading passes.
