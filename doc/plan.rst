Erdenet-BND plan as built
=========================

Erdenet-BND is built as eight hardened channel partitions ``bnd_channel`` along the south edge of the top
``erdenet_bnd``, a row of sixteen SRAMs above them and the merge, read tree and egress in a strip along the north edge.
The specification gives the plan from which the design was built. This document gives the floorplan, clock structure,
power grid and sizes as the build made them, and corrects the size plan.

Each figure names its run. *Top fifth pass* is the top's build of flow commit 997febf with ECO route commit 14ba6d1
(run record Top fifth pass from a clean checkout on a new machine), read at its synthesis, placement, tree, route or
final database as named. *Partition third route* is the partition's third route with ECO 3280183 (run record Partition
third route to GDS), which the fifth pass rebuilt to the same figures at 997febf. *Partition seventh pass* is the
partition of commit 7c96bff, which carries the four mends after the RTL freeze (run record Seventh pass: four mends
after the RTL freeze); its floorplan is the third route's. Figures read on the partition's timing view or the SRAM's
typical-only view are estimates and are marked so.

Floorplan of the partition
--------------------------

.. list-table::
   :header-rows: 1

   * - item
     - as built
   * - outline
     - 46.926 x 117.18 um (1:2.5), core from (1.026, 1.08) to (45.9, 116.1) um
   * - utilization
     - 58.6% at the start, 65.6% final, 21,316 cells (partition seventh pass)
   * - routing
     - M2 to M6, no signal wire on M7, where the top's supply straps cross
   * - ingress pins, south edge
     - 72 bus bits, ``rx_fclk`` and ``rx_rst_n`` on M5 at 0.48 um, ``rx_fclk`` at the middle (23.48 um), lanes 0 to 3
       west and lanes 4 to 7 east of it, each control bit beside its byte, ``rx_rst_n`` at the west end
   * - north pins
     - 591 pins at 0.072 um alternating M3 and M5 (320 and 271), ``core_clk`` at the middle, ``wr_data[255:0]`` on the
       west half and ``wr_data[511:256]`` on the east half in bit order, the control, descriptor, release, clock,
       reset and scan pins between them; a pin that would land on an M5 strap moves to M3
   * - ring pins
     - ``ring_in_*`` on the west edge and ``ring_out_*`` on the east edge at the same heights, 43 pins each on M4 at
       0.336 um from 6 um below the north edge
   * - supply pins
     - ``VDD`` and ``VSS`` on M6 at the west and east edges, 22 shapes each
   * - capture registers
     - the 72 capture flops in an exclusive region of three rows from the second row up (5.184 to 41.796 um, 1.35 to
       2.16 um), directly behind the pins; the first row takes the port buffers and the ``rx_fclk`` multiplexer
   * - receive FIFO
     - its 576 storage registers in a band across the partition right behind the capture rows (2.16 to 10.8 um), sized
       for 55% density, so that the FIFO's read side and the core pipeline lie north of it

The core pipeline runs north from the FIFO to the line registers and the descriptor FIFO at the north edge.

Floorplan of the top
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - as built
   * - outline
     - 680.064 x 309.12 um (2.2:1), core inset 1.08 um; the SRAM row and 12 um margins set the width, 2.2:1 the height
   * - partitions
     - ``u_chan0`` to ``u_chan7`` in R0 at y = 4.992 um, at x = 117.360, 174.240, 231.120, 288.144, 345.024, 401.904,
       458.928 and 515.808 um, a row of 445.4 um centred on the die; the channels between them are 9.95 to 10.10 um
       wide (limit 12 um)
   * - SRAM row
     - at y = 162.24 um, 40.07 um above the partitions' north edge (122.17 um); pair *c* is ``u_buf{c}.u_lo`` (MY, pins
       east), a pin channel of 11.97 um and ``u_buf{c}.u_hi`` (R0, pins west), 78.5 um, with 4 um between pairs, from
       12.096 to 668.0 um; macros stand on steps of 0.144 um in x and 0.192 um in y, so that their pins sit on the
       top's tracks
   * - north strip
     - 62.88 um deep, from the SRAM row's north edge (246.24 um) to the die edge, holding the head queues, merge, skip
       tree, timeout, read sequencer, read tree and egress FIFO
   * - keep-outs
     - soft placement blockages over the SRAM row between the core edges and the outer macros, in the 4 um gaps between
       pairs, and in each pin channel up to 6 rows (1.62 um) below its north end, which stays open for the arbiter's
       gates next to the macros' address and enable pins; rows stop 1 um from every macro
   * - ingress pins
     - 592 pins on M5 at y = 0, each directly under the partition pin that it feeds
   * - egress pins
     - 597 pins on M5 over the middle 300 um of the north edge, ``m_axis_tdata`` in bit order from west to east, the
       field slice split round ``m_axis_tvalid``, ``m_axis_tready``, ``core_clk`` and ``scan_clk`` at the centre
   * - ring, scan and reset pins
     - ``ring_clk``, ``ring_rst_n`` and ``ring_in_*`` on the west edge and ``ring_out_*`` on the east edge, 40 to 100 um
       above the south edge; ``core_rst_n``, ``scan_mode``, ``scan_en`` and the scan bits of partitions 0 to 3 and of
       the top's chains 32 and 33 on the west edge, those of partitions 4 to 7 and chains 34 and 35 on the east edge,
       130 to 220 um; all on M4 and M6, alternating
   * - routing
     - M2 to M7

The stack from south to north is 4.99 + 117.18 + 40.07 + 84 + 62.88 = 309.12 um. The partition came out 117.18 um tall
at ``DESC_DEPTH`` 32, below the 125 um that the plan allowed for, so the gap between the partitions and the SRAM row is
40.07 um and holds the write buses' jogs, and the north strip is 4.9 um deeper than the plan's 58 um.

Clock structure of the top
--------------------------

``core_clk`` and ``scan_clk`` enter at the middle of the north edge. The ``core_clk`` root multiplexer is an
``AO21x2`` placed next to the pin at (339, 305) um, with a scan gate of its own fed from the ``scan_clk`` pin beside
it, so that both modes' clocks start at the north edge. The ``ring_clk`` root multiplexer stands 4 um east of it. The
``ring_clk`` wire runs from its west pin up the west margin and along the north strip through six ``BUFx12f``
repeaters, one about every 120 um.

Behind the ``core_clk`` root:

* One trunk buffer drives an H-tree of ``BUFx16f`` buffers along the north strip, with a leaf at each SRAM pair's
  column.
* The top's registers fall into sixteen regions, north and south of the SRAM row in each of the eight columns. A drop
  buffer in each column's pin channel, with two repeaters down the channel, reaches its south region. Each region has one tap for its clock gates and one,
  behind three delay buffers, for its ungated registers, 24 taps in all, with 172 clock gates.
* A clock gate whose registers stand on both sides of the SRAM row is cloned for the far side, 12 of them, so that each
  side's registers hang on a gate of their own region's tap.
* The tree builder makes only the local trees of the taps and of the gated nets. A leaf buffer whose register clock
  pins exceed 55 ps of slew at SS on the placement estimate is split in two, each half of its registers on a buffer of
  its own (27 on the tenth pass), and the ECO's leaf round does the same on the global routes (11 on the tenth pass).
  Delay buffers ahead of the earlier taps and gates bring every tap and gated branch to the latest branch's mean.
* The SRAMs' clock pins, the partitions' ``core_clk`` pins, their ``ring_clk`` pins (from the ``ring_clk`` root) and
  their ``scan_clk`` pins (from the ``scan_clk`` pin) each have an H-tree of their own from their root, at 249.0, 132.0,
  136.0 and 134.0 um, with one leaf buffer for each partition pin. Delay buffers ahead of each group's trunk set its
  arrival: the SRAMs 30 ps ahead of the registers' mean, for the SRAM pins' hold, and each partition pin earlier than
  the top's registers by the middle of the partition's own insertion.
* In ``shift`` delay buffers bring the partitions' ``ring_clk`` and ``scan_clk`` pins to the arrival of their
  ``core_clk`` pins (3 and 6 at the tree stage) and the top's ring registers to the mean of the top's registers (10).
  On the fifth pass's routed top the ECO's clock round took 1, 1 and 2 delay buffers out of the ``core_clk``,
  ``ring_clk`` and ``scan_clk`` trunks. The round now runs on the global routes (commit 19a9eea); on the eighth pass
  it kept every trunk buffer and added 2, 1 and 1 delay buffers ahead of north-strip taps 2, 3 and 5, which clock
  registers that ``m_axis_tready`` reaches, and did the same on the ninth pass. On the ninth pass's routed top the
  partitions' ``scan_clk`` pins came +16.0 to +119.8 ps after their ``core_clk`` pins at SS, against +-80 ps, where
  the global routes had put them 18.7 ps apart (run record Ninth pass: the ECO's rounds twice on the global routes).
  On the tenth pass's they came +6.1 to +117.3 ps after, from 18.0 ps apart on the global routes. After the detailed
  route a clock step of the threshold swaps gives the delay buffers ahead of each trunk another flavour to bring the
  pins back to the round's aims; those buffers are of the SL flavour, the fastest, so the step can only delay a pin,
  and on the tenth pass it made no swap.

``rx_fclk{c}`` runs from its pin through one port buffer to partition *c*'s pin 5 um above it. The partition's clocks
are described below.

.. list-table::
   :header-rows: 1

   * - sinks
     - mode, corner
     - insertion from the pin (ps)
     - skew or spread (ps)
     - source
   * - every ``core_clk`` sink of both levels, 44,646
     - ``func``, SS
     - 368.4 to 522.1 (limit 595)
     - 57.1 (limit 100)
     - own clock check, flat, top fifth pass final
   * - the same
     - ``func``, FF
     - 254.7 to 365.9
     - 62.1
     - own clock check, flat, top fifth pass final
   * - the top's 11,138 ``core_clk`` registers
     - ``func``, SS
     - 431.5 to 504.3, mean 459.0
     - 72.8
     - flow's clock report, top fifth pass final
   * - the 16 SRAM clock pins
     - ``func``, SS
     - 445.0 to 451.2
     - 6.2
     - flow's clock report, top fifth pass final
   * - the 8 partition ``core_clk`` pins
     - ``func``, SS
     - 269.4 to 290.1, mean 279.6
     - 20.7
     - flow's clock report, top fifth pass final
   * - every ``rx_fclk{c}`` sink, 657 for each channel
     - ``func``, SS
     - at most 159.4 (limit 350)
     - 13.5
     - own clock check, flat, top fifth pass final
   * - the 72 capture flops of each channel
     - ``func``, SS and FF
     - 139.0 to 143.1 at SS, 79.9 to 82.8 at FF
     - 3.8 at SS, 2.7 at FF (limit 80)
     - own ingress check, flat, top fifth pass final
   * - every ``ring_clk`` sink, 819
     - ``func``, SS
     - 567.5 to 682.6
     - 109.6
     - own clock check, flat, top fifth pass final
   * - the top's ``scan_clk`` registers, 11,229
     - ``shift``, SS
     - 448.7 to 526.1
     - 77.4
     - flow's clock report, top fifth pass final
   * - the partitions' ``core_clk``, ``ring_clk`` and ``scan_clk`` pins
     - ``shift``, SS
     - 286.6 to 307.3, 286.8 to 293.8 and 304.8 to 310.8
     - 
     - flow's clock report, top fifth pass final

The flow's clock report times the partitions on their timing views and is an estimate. Its flat estimate of the
``core_clk`` skew, 82.1 ps at SS, compares with 57.1 ps from flat timing on the partitions' netlists. The top's ring
registers stand behind the delay buffers that align them in ``shift`` and are clocked 90 to 180 ps after the
partitions' ring registers in ``func``, which gives the 109.6 ps spread of ``ring_clk``; the ring's ports and
crossings have 5 ns and one ``core_clk`` period, and no skew limit applies. In ``shift`` at FF flat timing reads
``u_chan0``'s ``ring_clk`` pin at 183.6 ps and its ``core_clk`` pin at 231.7 ps, 48 ps apart, which is the cause of the
open shift hold inside the partitions (integration notes, section Sign-off state).

Clock structure of the partition
--------------------------------

``core_clk`` enters at the middle of the north edge and the tree builder distributes it to 4,134 registers and 32 clock
gates with LVT buffers. The ``rx_fclk`` multiplexer (``AO21x2``, LVT) sits in the first row behind the ``rx_fclk`` pin
at the south edge, and its scan half (``AND2x4``) stands by the ``scan_clk`` pin at the north edge and drives it
through a ``BUFx12f`` repeater halfway, over about 95 um of wire. The tree builder distributes ``rx_fclk`` from the
multiplexer to the 72 capture flops in their three rows and to the receive FIFO's registers behind them. ``ring_clk``
has a small tree of its own from the north edge.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS from the pin (ps)
     - skew at SS (ps)
     - insertion at FF (ps)
     - source
   * - ``core_clk``, 4,166 sinks
     - 116.6 to 222.3
     - 26.2
     - 64.8 to 124.4
     - own clock check, partition seventh pass
   * - ``rx_fclk``, 657 sinks
     - 142.1 to 154.0
     - 10.9; capture spread 8.9
     - 79.2 to 89.3
     - own clock check and own ingress check, partition seventh pass
   * - ``ring_clk``, 91 sinks
     - 87.6 to 94.1
     - 5.8
     - 48.8 to 55.1
     - own clock check, partition seventh pass

The partition's timing views carry this insertion in their clock arcs, and the top's trees take the middle of it for
each partition pin.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - grid
     - layer
     - width (um)
     - pitch (um)
     - offset (um)
     - joins
   * - standard cells, both levels
     - M1 and M2 rails
     - 0.018
     - 0.54, following the rows
     - 0
     - M1 to M2, M2 to M5
   * - standard cells, both levels
     - M5, vertical
     - 0.12, spacing 0.072
     - 5.4
     - 0.3
     - M5 to M6
   * - standard cells, both levels
     - M6, horizontal
     - 0.288, spacing 0.096
     - 5.4
     - 0.513
     - the partition's supply pins
   * - top
     - M7, vertical, to the die edge
     - 0.544, spacing 0.48
     - 10.8
     - 2.0
     - M6 to M7 with V6 at a cut pitch of 0.078 um; the top's supply pins
   * - partitions at the top
     - the partition's M6 pins
     - 
     - 
     - 
     - M6 to M7 with V6 at 0.078 um, 1 um halo
   * - SRAMs at the top
     - M5 over each macro
     - 0.12, spacing 0.072
     - 2.7
     - 1.0
     - the macro's M4 supply pins to M5
   * - SRAMs at the top
     - M6 across each macro
     - 0.288, spacing 0.096
     - 5.4
     - 1.0
     - M5 to M6, M6 to M7 with V6 at 0.078 um

The plan's starting pitches of 12 um for M5 and M6 and 20 um for M7 were narrowed to 5.4 um and 10.8 um, and the V6
cuts are set to 0.078 um because the tool's default arrays put them 34 nm apart where the deck asks for 45 nm. The
SRAMs' M4 pins reach the vertical M7 straps only through the horizontal M6 straps across the row, since M5 and M7 are both
vertical. The IR-drop readings of both levels, with the supply model of each, are in the integration notes, section
Power. Sign-off reads 1.01% on ``VDD`` at the top (share 2%) and 0.35% in the partition (share 1%), while the flow's own
reports read 2.63% and 1.43% at SS.

Sizes
-----

The partition's estimate of 20,000 cells holds. At ``DESC_DEPTH`` 32 it synthesizes to 17,945 cells and ends with
21,316 after its ECO (partition seventh pass), 4,859 of them scan flops.

The top's estimate of 14,000 cells, 21,000 with the egress FIFO, counted neither the read tree registered at every level
in 64-bit slices, nor the full egress FIFO of 8 x 593 bits with its replicated read side, nor the repeaters and hold
buffers of the eight 512-bit write buses that cross the 40 um gap and the SRAM pins. The top synthesizes to 30,551 cells
besides its 16 SRAMs and 8 partitions, and the fifth pass placed 38,299, routed 46,210 and ended with 47,958 after
its ECO (46,234 and 47,982 with the 24 macros, as the flow's status lines count them).

The synthesized netlist is flat. Its registers keep their hierarchical names, and each other cell is counted with the
unit whose registers, macro pins or ports it feeds, by majority.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - of them sequential
     - in the estimate of 14,000
   * - egress FIFO, its ``m_axis_tready`` select and the egress registers
     - 10,431
     - 4,975
     - 7,000 added for the FIFO
   * - read tree, three registered 2:1 levels in eight 64-bit slices
     - 8,168
     - 3,689
     - no
   * - head queues
     - 3,738
     - 1,400
     - yes
   * - merge
     - 2,233
     - 208
     - yes
   * - skip tree
     - 1,976
     - 276
     - yes
   * - read sequencer
     - 1,040
     - 226
     - yes
   * - line release
     - 945
     - 128
     - yes
   * - top registers
     - 934
     - 186
     - yes
   * - ring node
     - 697
     - 152
     - yes
   * - SRAM arbiters
     - 329
     - 144
     - yes
   * - clock multiplexers, resets and port gates
     - 60
     - 4
     - yes
   * - all
     - 30,551
     - 11,388
     - 

The units of the estimate come to 11,952 cells, within it. The read tree and the egress FIFO add 18,599. Sequential
cells include the clock gates.

Placement and repair then add the cells below (top fifth pass, each stage's database). Repeaters on the write buses are
the buffers between a partition's ``wr_*`` pins and the SRAM pins, and the hold buffers are counted by the pin that
their chain ends on.

.. list-table::
   :header-rows: 1

   * - cells
     - placement
     - tree
     - route
     - after the ECO
   * - synthesized cells kept, with the clock gates that the tree stage clones (placement removes 2,432 of
       synthesis's buffers)
     - 28,148
     - 28,162
     - 28,162
     - 28,164
   * - repeaters on the eight write buses
     - 4,183
     - 4,179
     - 
     - 
   * - repeaters ahead of the SRAMs' address and enable pins
     - 168
     - 172
     - 
     - 
   * - repeaters on the partitions' other outputs and inputs
     - 298
     - 285
     - 
     - 
   * - other repeaters (read tree, egress, ``m_axis_tready`` fanout)
     - 3,660
     - 3,673
     - 
     - 
   * - all repeaters
     - 8,309
     - 8,309
     - 8,374
     - 8,644
   * - port buffers
     - 1,249
     - 1,249
     - 1,249
     - 1,249
   * - scan enable, scan in and scan out buffers
     - 593
     - 593
     - 593
     - 593
   * - clock tree
     - 
     - 3,015
     - 3,015
     - 3,011
   * - hold buffers
     - 
     - 2,793
     - 4,817
     - 6,297
   * - standard cells
     - 38,299
     - 44,121
     - 46,210
     - 47,958

After the ECO, 2,019 of the hold buffers end at SRAM inputs, 563 at partition inputs, 3,680 at the top's registers and
logic and 6 at ports. The route's hold buffers sit between the write buses' repeaters and the SRAM pins and break the
count of those repeaters by their bus, so the route and ECO columns give the repeaters only in all.

The corrected estimate of the top is therefore about 30,500 cells synthesized, of which 12,000 are the units of the
plan, 8,200 the read tree and 10,400 the egress FIFO, and about 48,000 placed and repaired. Placement keeps 28,200 of the
synthesized cells and adds 8,300 repeaters, about 4,400 of them on the write buses and ahead of the SRAM inputs, and
1,800 port and scan buffers. The tree adds 3,000 clock tree cells, and repair at every stage from the tree to the ECO
adds 6,300 hold buffers and 300 more repeaters. The locked limits' cells entries, 40,000 for the partition and 28,000
for the top, are ceilings set at twice each level's estimate (2 x 20,000 and 2 x 14,000), not the estimates themselves.
Sign-off's size group passes on the top's 30,551 synthesized cells, and the project's list of misses keeps the
difference to the plan (row size_plan).
