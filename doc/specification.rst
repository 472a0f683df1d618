Erdenet-BND specification
=========================

Erdenet-BND restores the sequence-tag order of a 400G port that is bonded over eight 50 Gb/s channels. Each channel
partition ``bnd_channel`` captures its PCS bus, checks and strips the header and CRC-32, and writes the payload into its own
256-line buffer at the top. The top ``erdenet_bnd`` merges the eight descriptor streams and sends the packets in tag order on
a 512-bit AXI4-Stream egress. The block is built in ASAP7 at 1,062.5 MHz. Ports, framing, the merge rules as seen from
outside, the ring registers and the resets are given in the interface document. This document gives the plan behind
them, the rules that the interface document leaves to the design, and the sizes and budgets of both levels.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - contents
   * - partition
     - ``bnd_channel``
     - ``u_chan0`` to ``u_chan7``, all R0
     - 20,000 each
     - capture, clock crossing, parser, packer, line writer, descriptor FIFO, ring node
   * - top
     - ``erdenet_bnd``
     - 1
     - about 30,500 own synthesized and 48,000 placed, and 16 SRAMs
     - SRAM ports, head queues, merge, skip tree, timeout, read sequencer, read tree, egress, ring node

One hardened ``bnd_channel`` serves every channel. Its channel number comes from the tied input ``chan_id``, and its one
parameter ``DESC_DEPTH`` (32, accepted 8 to 32) is set as the module's default, since a hardened block is instantiated
without overrides. The top's first estimate of 14,000 cells counted neither the read tree registered at every level,
nor the egress FIFO, nor the repeaters and hold buffers of the eight write buses; its corrected plan is in Sizes.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - capture
     - ``rx_fclk``
     - 72 flops sample ``rx_data`` and ``rx_ctrl`` on the rising edge, next to the pins
   * - clock crossing
     - ``rx_fclk`` to ``core_clk``
     - Gray-pointer FIFO of 8 words of 72 bits, written every ``rx_fclk`` cycle, read at up to one word per ``core_clk``
       cycle (1.36 times the write rate)
   * - parser
     - ``core_clk``
     - finds start and end of frame from the control lanes, takes the tag from the first word, runs a 64-bit parallel
       CRC-32 over the whole frame and checks the residue one cycle after the terminate word
   * - strip
     - ``core_clk``
     - drops the header word and holds one word back, so that the four check bytes are removed when the terminate word
       arrives
   * - packer
     - ``core_clk``
     - collects payload words into 512-bit lines, a packet starting on a new line
   * - line writer
     - ``core_clk``
     - holds up to two lines with their addresses and offers the older one on ``wr_*`` once the top has released its
       address; sets ``wr_full`` when it holds two
   * - descriptor FIFO
     - ``core_clk``
     - ``DESC_DEPTH`` entries of 39 bits (tag, first line, length, error), pushed in the cycle that the packet's last line
       is written, delivered against four credits
   * - ring node
     - ``ring_clk`` and ``core_clk``
     - node ``chan_id``, registers ``FRAMES``, ``BAD``, ``DROPS`` and ``STATUS``

The rx FIFO's read side never stalls: it takes a word in every ``core_clk`` cycle in which one has crossed, because the
parser, strip and packer take a word in every cycle and a line that finds no room drops its frame instead of waiting.
A word is therefore read at most four ``core_clk`` cycles (3.8 ns) after it is written: up to one cycle to the
synchronizer's first sampling edge, one more if that edge misses the change, its second stage, and the read. No backlog
builds, since the read side is 1.36 times as fast as the write side, so at most four words are held at a time, and 8
words are enough: the write pointer never comes round to a word not yet read. The FIFO has no full flag, and its
pointers need no wrap bit.

A frame's descriptor entry is reserved at its first word, and its lines take their addresses in order as the packer
fills them. A line waits in the writer until the top has released its address, and the line buffer holds at most 255
lines, because a line at address *a* is offered only when *a* + 1 differs from ``free_ptr``. A frame that finds no free
entry, or one of whose lines finds the writer's two entries and the staging register occupied, is dropped whole, its
lines are returned at once, those of its lines that wait in the writer or the staging register are discarded, and
``DROPS`` counts it.

Top pipeline
------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - SRAM port
     - per channel, one arbiter in the pair's pin channel gives the single port of ``mem c.lo`` and ``mem c.hi`` to reads
       first, to a waiting write in every other cycle, and to a full writer (``wr_full``) for one cycle in eight while
       the channel is read
   * - head queues
     - four descriptors per channel with the front entry in a register, filled through the credit loop
   * - merge
     - compares the expected tag *E* with the eight fronts, pops the match and loads *E* + 1 in one cycle
   * - skip tree
     - three registered stages of modular comparators that find the oldest valid head
   * - timeout
     - a 16-bit counter against the ring register ``TIMEOUT``
   * - read sequencer
     - issues one SRAM read per cycle for the packet being sent, against egress credits
   * - read tree
     - 8:1 multiplexer of 512-bit lines in three registered 2:1 levels
   * - egress
     - FIFO of 8 beats of 593 bits whose last two entries are the ping-pong pair presented on ``m_axis_*``

The merge loop holds both *E* and *E* + 1 in registers, so the loop is eight 16-bit equality compares, a priority select,
the pop of the front register and a two-way load of *E*. It closes in one cycle, and single-beat packets leave on
consecutive cycles. The sequencer accepts the next match in the cycle in which it issues the previous packet's last read,
so a packet's first read follows the previous packet's last read with no idle cycle.

The head queue's credit loop is three cycles: the pop registers ``desc_credit``, the partition spends the credit in the
next cycle and registers ``desc_valid``, and the top writes the entry in the cycle after. Four entries therefore let one
channel be popped in every cycle.

The read sequencer holds a count of egress entries that are free and not promised to a beat in flight. A read is issued
only when that count is above zero. Six beats can be in flight between the read command and the FIFO (command, arbiter,
SRAM and three tree levels), and a freed entry is counted again one cycle after its beat leaves, so eight entries sustain
one beat per cycle. ``m_axis_tready`` moves only the FIFO's read side, that is the ping-pong select, the valid flags and the read
pointer, whose flops are replicated to spread its fanout. It never enables a data register.

Latency
-------

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - the tag is expected with its descriptor at a front: match, pop and read command register
   * - 2
     - command register at the channel's arbiter, which drives the SRAM pins
   * - 3
     - SRAM access, the address taken at the end of the cycle
   * - 4 to 6
     - read tree, one 2:1 level per cycle, the first taking the SRAM's output
   * - 7
     - beat in the presentation register, written straight into an empty egress FIFO
   * - 8
     - ``m_axis_tvalid`` is high with the first beat

The beat is on the port within 7 cycles of the cycle in which its tag became expected, which is the requirement. A write
to the channel in cycle 2 does not delay the read, because reads take the port first.

Throughput
----------

A channel carries 64 bits at 781.25 MHz. A frame of *L* payload bytes occupies ceil((*L* + 12)/8) words and at least one
idle word, and leaves as ceil(*L*/64) beats.

.. list-table::
   :header-rows: 1

   * - *L*
     - words per frame
     - frames/s for eight channels
     - beats/s
     - share of 1,062.5 MHz
     - share with one cede in eight
   * - 160
     - 23
     - 271.7 M
     - 815 M
     - 76.7%
     - 87.7%
   * - 193
     - 27
     - 231.5 M
     - 926 M
     - 87.2%
     - 99.6%

At 193 bytes no idle cycle between packets and no cede beyond need can be afforded. The arbiter therefore cedes only while
``wr_full`` is high, and a write to the channel being read waits while the writer has room. For *L* of 160 and more, a
channel fills a line at most every 6.75 words (at *L* = 193), which is 9.2 ``core_clk`` cycles, so one cede in eight keeps
its writer from overflowing. The sustained runs check pace at both sizes, as `Verification`_ lists.

Merge, skip and timeout
-----------------------

The merge follows the rules of the interface document, section Merge. The following rules complete them. Each was
decided with the message model described in `Protocol models`_.

1. A head is valid when its error flag is clear and, while *E* is set, its distance from *E* is below 32,768. Only valid
   heads take part in the match, the tree and the skip condition. A channel counts towards the condition "every channel
   that is not down has a head" only with a valid head. An error or late head at a front is popped in the same cycle, and
   the channel counts again when its next head is valid.
2. The tree result is used only when it was computed from the current fronts and the current *E*. Each stage carries a
   valid flag, and every pop, every fill of an empty queue and every change of *E* clears all three flags. The tree reads
   heads from four and five cycles back, so a skip waits five cycles after the last change.
3. The timeout counter counts cycles in which a valid head waits and none matches, or in which an armed late drop is
   pending. It restarts on every match, skip and expiry, and whenever no valid head waits and no late drop is armed. At
   expiry a waiting valid head is skipped to as soon as the tree result is current, and otherwise *E* becomes unset.
4. A late drop arms the unset only when the dropped head's tag is behind the tag of the last head popped with error clear
   (sent or dropped late) from the same channel (a distance of 32,768 or more from it). A channel delivers in tag order, so this can only follow a loss of at
   least 32,768 tags. Late heads that are merely stale, because a timeout skip passed them, never arm it, and *E* is kept.
   The top keeps the last popped tag of each channel for this, cleared by ``core_rst_n``.
5. ``desc_down`` rises only from ``rst`` of the channel's reset, after the synchronizer's two plain stages, once the core
   side is in reset, its descriptor FIFO is empty and the writer pushed nothing in that cycle; from then on no
   descriptor can be pushed, so none is delivered after ``desc_down`` has risen. It falls with the first plain stage, one
   ``core_clk`` cycle before the core side leaves reset, so the merge's registered copy shows the channel up before the
   parser can take the first word of a frame.
6. Tag order holds among the packets sent after the same core reset. A packet on a slow channel at the time of a core reset
   can be sent after packets of later tags that left before the reset.
7. A core reset during a packet ends the packet without ``m_axis_tlast``. The reset reaches the egress registers through
   the synchronizer and its two plain stages, so ``m_axis_tvalid`` is low from the third rising edge of ``core_clk`` after
   ``core_rst_n`` falls, and up to three beats can still be accepted before that.

Together with the interface document these give the rules of the second review of the plan:

.. list-table::
   :header-rows: 1

   * - case
     - rule
   * - idle timer expiry
     - the counter counts only while a valid head waits or an armed late drop is pending (rule 3)
   * - release of unread lines
     - ``free_ptr`` moves in buffer order and only past lines that were read, as `Line release`_ gives
   * - outage of all links
     - after an armed late drop and ``TIMEOUT`` cycles without a match, *E* becomes unset (rules 3 and 4)
   * - first skip across the wrap
     - while *E* is unset, heads are ordered by signed 16-bit difference from the lowest-numbered valid channel's head
   * - one channel in reset
     - a channel with ``desc_down`` high and no descriptor on its way is left out of the skip condition (rule 5)
   * - unsynchronized assertion
     - every synchronous reset comes from ``rst`` of ``bnd_reset_sync``, two plain stages behind the synchronizer

When every channel is valid and none matches, the expected tag was lost, because each channel delivers in tag order, and
*E* skips to the oldest head as soon as the tree result is current (rule 2). A lost tag then costs six cycles: the first
beats of the packets on either side of it leave seven cycles apart, against one for consecutive tags of one beat.

Mixed frame lengths
-------------------

While the merge waits for the tag of a long frame, every other channel keeps receiving. A channel holds ``DESC_DEPTH`` + 4
frames: ``DESC_DEPTH`` in its descriptor FIFO, among them the frame in progress, whose entry is reserved at its first
word, and four in its head queue. The next frame is dropped at its first word unless a pop from that channel's head
queue has returned a credit by then, which is (``DESC_DEPTH`` + 4) x 29.44 ns after the first of the held frames
started, since a 160-byte frame arrives every 29.44 ns. A frame of *F* = *L* + 12 bytes takes (ceil(*F*/8) + 1) x 1.28
ns to arrive. The pop waits for, in turn:

* the long frame's arrival, from its first word at the pins to the end of its last;
* its descriptor's path to its head and the match, 19.2 ns from a frame's end at the pins to its first beat (the
  latency of one packet into an idle design in the bench's ``backpressure`` run, sign-off's bench at commit ca912c9);
* its ceil(*L*/64) reads, at one a cycle with at most one cycle in eight ceded;
* the reads of the short packets popped ahead of that channel's, up to six of three reads each, with their cedes
  (21 cycles, 19.8 ns), when the channels' frames start together.

.. list-table::
   :header-rows: 1

   * - ``DESC_DEPTH``
     - 160-byte frames held per channel
     - longest payload *L* without a drop
     - skew for 160-byte frames without a drop
     - 160-byte frames arriving during a 9,612-byte frame
   * - 8
     - 12
     - 1,750 bytes
     - 282 ns
     - 52
   * - 16
     - 20
     - 3,080 bytes
     - 517 ns
     - 52
   * - 32
     - 36
     - 5,750 bytes
     - 988 ns
     - 52

This is the specification's limit for mixed frames. With ``DESC_DEPTH`` = 32 each channel holds 36 frames (1,059.8 ns)
while the merge waits for another channel's long frame, so 160-byte frames at full rate are never dropped next to
payloads of up to 5,750 bytes. Beyond that, each further frame is dropped whole at its first word and counted in
``DROPS``, and its tag is skipped without any reordering. The same budget bounds the skew that the channels may have
for short frames: a channel that lags the others by *S* holds back each of its packets by *S*, and the others then hold
frames for *S* plus the late packet's own 29.44 ns of arrival, the 19.2 ns to its first beat and up to seven short
packets of three reads with their cedes (24 cycles, 22.6 ns) ahead of the last channel's pop, which gives 988 ns at
``DESC_DEPTH`` = 32. Lines do not limit it, since 36 frames of 160 bytes take 108 of the 255 lines.

Line release
------------

``free_ptr`` of each channel is the first line that the top has not released. A packet's lines are held from the cycle
in which the packer gives them their addresses until ``free_ptr`` moves past them. While a packet of the channel is
being read, ``free_ptr`` is the line whose read was issued last, so every line before it is released. Once the
channel has no packet being read, ``free_ptr`` moves past every packet popped from it, sent or discarded (error or
late), in the next cycle. A discarded packet's lines are therefore released only after the last read of every packet
popped before it. The partition samples ``free_ptr`` through one register and its writer decides its offer from that
register, so a released line is written three cycles after the read of the line after it was issued at the earliest,
when the read has left the SRAM.

Frames of 9,600 bytes on eight full channels, ending together, are the case that the buffer is sized against. A channel
fills a line every 10.24 ns (10.9 cycles). Each packet takes 150 reads, and its channel's writer, which cannot write
while the packet is read, takes about 14 ceded cycles, so the eighth packet's first read is issued about 7 x 164 =
1,148 cycles (1,080 ns) after its frame ended. By then the next frame on its channel has filled about 105 lines, and
with the packet's 150 that is the whole buffer of 255. From that read on, the buffer frees one line a cycle, ten times
as fast as the channel fills it, and until then the frame's lines wait in the writer's two entries and the staging
register for up to three lines (30.7 ns) before the frame is dropped.

Resets
------

Every domain resets through ``bnd_reset_sync``: assertion clears the two-flop chain at once, release passes the chain on the
domain's clock, and ``rst`` follows two plain stages later. ``rst`` therefore rises two clock edges after assertion and
stays high at least two edges after release, whatever the length of the pulse at the pin. The reset-done flag of a channel's
receive side is low from the assertion until ``rst`` has fallen, and crosses into ``core_clk`` through two stages.

.. list-table::
   :header-rows: 1

   * - reset
     - what it must clear
     - minimum low time
     - derivation
   * - ``core_rst_n``
     - both levels' ``core_clk`` registers, every receive side, and the core half of every ring crossing
     - 20 ns
     - the ring side learns of the core reset through two ``ring_clk`` stages, so the level must last one 10 ns period
       and its setup; 20 ns gives two periods. The receive sides need three ``rx_fclk`` edges (3.84 ns)
   * - ``rx_rst_n{c}``
     - channel *c*'s receive side, FIFO, parser, packer and writer
     - 8 ``rx_fclk{c}`` cycles
     - ``rst`` needs two edges to rise and the reset-done flag one more to fall, so three edges must pass before the chain
       releases; the flag then stays low for at least 12.8 ns, which the ``core_clk`` synchronizer cannot miss
   * - ``ring_rst_n``
     - the ring transport of every node and the ring half of every ring crossing
     - 40 ns
     - ``rst`` rises after two ``ring_clk`` edges (20 ns); its crossing into ``core_clk`` clears the core half of the
       crossing within three more ``core_clk`` cycles, so a node abandons its access before the ring side is released
       two edges after the pin

The interface document's lengths are therefore long enough. A stopped ``rx_fclk{c}`` keeps the reset-done flag low, so the
channel's core side stays in reset and ``desc_down`` stays high once its descriptor FIFO is empty. The top and the
partitions release ``core_rst_n`` through their own synchronizers and can leave reset one cycle apart. No transfer can
happen in that cycle, because the head queues are empty and every receive side is still in reset.

In mode ``shift`` the synchronizer outputs are held released, so scan can load every flop.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty setup, hold
     - insertion
     - skew or spread
   * - ``core_clk``
     - 941.176 ps
     - 30 ps, 10 ps
     - at most 595 ps
     - at most 100 ps over every ``core_clk`` sink of both levels
   * - ``rx_fclk0`` to ``rx_fclk7``
     - 1,280 ps
     - 40 ps, 10 ps
     - at most 350 ps
     - capture-clock arrivals within 80 ps; each bit's pin-to-D within 100 ps of the pin-to-CK delay
   * - ``ring_clk``
     - 10 ns
     - 40 ps, 10 ps
     - 
     - 
   * - ``scan_clk``
     - 10 ns
     - 40 ps, 10 ps
     - 
     - 

Mode ``func`` holds ``scan_mode`` and ``scan_en`` at 0. Mode ``shift`` holds both at 1. ``bnd_clock_mux`` instances sit at
the top's ``core_clk`` and ``ring_clk`` roots and feed the partitions' ``core_clk`` and ``ring_clk`` pins, so that partitions
and SRAMs share one trunk in both modes. Each partition has one more at the root of ``rx_fclk``, fed from its ``scan_clk``
pin. In the partition's ``shift`` constraints ``scan_clk`` is created on its ``scan_clk``, ``core_clk`` and ``ring_clk``
ports.

``core_clk`` enters at the middle of the north edge and runs along the north strip, with drops to the SRAM row and to each
partition's ``core_clk`` pin. The top's tree takes the partition's insertion from its timing view and is balanced against
it. On the routed top, the ECO's clock round measures the partitions' registers as each pin's arrival plus the middle of
that insertion, takes out of the chain ahead of the partitions' trunk as many delay buffers as bring them nearest the
top's registers, and takes as many out of the ``ring_clk`` and ``scan_clk`` trunks as keep the partitions' three clock pins
on one edge in ``shift``. SRAM clock pins join the tree after the register tree is built. The top's registers fall into sixteen regions, north
and south of the SRAM row in each SRAM pair's column, and each region has one tap for its clock gates and one for its
ungated registers. A clock gate whose registers stand on both sides of the SRAM row is cloned, so that each side's
registers hang on a gate of their own region. Delay buffers bring every tap and gated branch to the latest branch's mean
arrival. In ``shift`` the same trunk carries ``scan_clk``, and the top's ring registers are brought to the core registers'
mean arrival.

``rx_fclk{c}`` runs from its pin through one input buffer to partition *c*'s pin, 5 um away. Inside, the mux and a spine
along the middle capture row reach the 72 capture flops, and delay cells go on the data where the clock path is longer.
``ring_clk`` and ``scan_clk`` use ordinary trees. At the top, each partition's ``core_clk``, ``ring_clk`` and
``scan_clk`` pin has a leaf buffer of its own above it. ``bnd_clock_gate`` serves the line registers, the head queues and the egress
registers, with its test enable tied to ``scan_en``.

Port budgets
------------

Top ports, constrained at the pins:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - constraint
     - derivation
   * - ``rx_data*``, ``rx_ctrl*``
     - ``func``
     - input delay against the falling edge of ``rx_fclk{c}``, max 340 ps, min -340 ps
     - the bus is launched on the falling edge, 640 ps before the capturing rising edge, and is valid from 300 ps before to
       300 ps after that edge
   * - ``m_axis_*`` and ``m_axis_tready``
     - ``func``
     - delay against the mean arrival of ``core_clk``, max 612 ps, min 0
     - 65% of the period is outside, insertion excluded
   * - ``ring_*``
     - ``func``
     - delay against the mean arrival of ``ring_clk``, max 5 ns, min 0
     - half the period
   * - every port with a delay
     - ``shift``
     - delay against ``scan_clk``, max 5 ns, min 0
     - half the period

Port drivers are ``BUFx4_ASAP7_75t_R`` and loads 4 fF at both levels.

Over the whole hierarchy the mean arrival of ``ring_clk`` is set by the partitions' ring registers, which are clocked
up to 180 ps ahead of the top's own ring registers, since those stand behind the delay buffers that align them with the
core registers in ``shift``. The top's ECO therefore repairs the hold of ``ring_in_*`` against a minimum input delay
lowered by the partitions' lead, measured on the routed tree.

The top's own sessions time the partitions on their timing views, with the top's registers as the reference of the
port budgets, where flat timing takes a partition register at the mean of the whole hierarchy. The ECO's func round
therefore repairs the egress ports against their maximum delay plus 15 ps. In ``shift`` the partition's receive
registers hang on its ``scan_clk`` pin through its mux, which its ``func`` view does not show, so the ECO's ``shift``
round times the partition's ``shift`` views.

In ``shift`` scan_en holds 1, so every scan flop takes SI and its D pin is not selected. The kit's Liberty gives the
scan flop's D pin a hold check with no condition beside the two on !SE, and that check, which would ask for delay on
paths that carry no data in ``shift``, is left out of both levels' ``shift`` constraints; the partition's ``shift``
views then carry no hold arc at its receive pins. The gate-level shift simulation backs it: it drives random values on
every functional input twice a cycle throughout shift and still reads every chain in place at both levels. The
partition's ``shift`` constraints take its ``ring_clk`` pin's edge up to 80 ps before or after its ``core_clk`` pin's,
early against late, and its shift hold is closed against that window; the top holds its delivery within it, which the
whole-hierarchy clock check reports at SS and FF.

Partition ports, derived from the top:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - constraint
     - derivation
   * - ``rx_data``, ``rx_ctrl``
     - ``func``
     - input delay against the falling edge of ``rx_fclk``, max 350 ps, min -340 ps
     - the top's 5 um route adds at most 10 ps to the data; 10 ps of the 100 ps matching stays with the top
   * - ``wr_valid``, ``wr_addr``, ``wr_data``, ``wr_full``
     - ``func``
     - output delay max 517.6 ps, min 0
     - 55% of the period for the top's side: about 100 um of route to the SRAM row, the arbiter and the SRAM's setup with
       its 10% derate; the partition keeps clock-to-output and the drive from the line register at the north edge
   * - ``desc_*`` outputs
     - ``func``
     - output delay max 517.6 ps, min 0
     - as the line write, since the descriptors go to the head queues beside the SRAM row
   * - ``free_ptr``, ``wr_ready``, ``desc_credit``
     - ``func``
     - input delay max 376.5 ps, min 0
     - 40% for the top's register and route ahead of the pin, which leaves 534.7 ps inside for the fan-out of ``wr_ready``
   * - ``chan_id``
     - ``func``
     - false path
     - tied at the top and static
   * - ``ring_*``
     - ``func``
     - delay max 5 ns, min 0
     - as at the top
   * - every port with a delay
     - ``shift``
     - delay against ``scan_clk``, max 5 ns, min 0
     - as at the top

The partition's delays are taken against an ideal clock at its ``core_clk`` port, so its own insertion is part of its
share. Hold across the boundary rests on the 100 ps skew limit of the whole hierarchy and is checked by flat timing.

Floorplan
---------

The partition ``bnd_channel`` is 48 x 120 um (1:2.5). The planned 20,000 cells at 58% utilization need 3,340 um² of
cells in its 5,760 um², an average of 0.167 um² a cell, which the first synthesis corrects. Routing uses M1 to M6.

* Ingress pins (72 bus bits, ``rx_fclk`` in the middle, ``rx_rst_n``) lie on the south edge at a pitch of 0.576 um on M3,
  42 um in all.
* The 72 capture flops are scan flops 1.35 um wide. One 48 um row holds at most 32 of them inside its margins, so they fill
  three rows of 24 (32.4 um each) directly behind the pins, with the ``rx_fclk`` spine along the middle row. The rx FIFO sits
  behind them.
* The core pipeline runs north to the line register and the descriptor FIFO at the north edge.
* The north edge carries about 600 pins: ``wr_data`` (``wr_data[255:0]`` on the west half, ``wr_data[511:256]`` on the east
  half), ``wr_addr``, the descriptor, credit, release and status signals, clocks, resets and scan. They are split 300 on M3
  and 300 on M5, each at a pitch of 0.144 um (4 M3 or 3 M5 tracks), 43.2 um of the 48 um edge.
* ``ring_in_*`` is on the west edge and ``ring_out_*`` on the east edge, so that neighbours join across the 10 um channel.

The top ``erdenet_bnd`` is 680 x 309 um (2.2:1). Routing uses M1 to M7.

* SRAM row. Pair *c* is ``mem c.lo`` (MY, pins east), a 12 um pin channel and ``mem c.hi`` (R0, pins west), 78.5 um wide and
  84 um tall. Eight pairs with 4 um gaps take 656 um, which with 12 um margins sets the width of 680 um. 2.2:1 then sets
  the height.
* North strip, 58 um deep, from the north edge to the SRAM row: head queues, merge, tree, timeout, read sequencer, read
  tree and egress FIFO. The read tree moves at most three 512-bit buses past any point, 24 um of horizontal tracks on M2, M4
  and M6.
* Partition row. The partitions stand 5 um above the south edge, 10 um apart, in channel order from west to east, over
  454 um from x = 113 um. Each channel's ingress pins lie under its partition's south edge.
* Gap. From the partitions' north edge (125 um) to the SRAM row (167 um) is 42 um. Channel *c*'s write bus jogs there by at
  most 86 um (channels 0 and 7) on M2, M4 and M6, which takes about 8 um of height, and the buses of neighbouring channels
  barely overlap.
* Over the SRAMs the buses run on M5 to M7. A pair column offers about 2,850 vertical tracks for the 1,040 write and read
  wires of its channel and the straps.
* The channel's arbiter and the first register of its read path sit in the pin channel.
* The egress pins occupy the middle 300 um of the north edge, 595 pins at 0.48 um on M5, with ``m_axis_tready`` and
  ``core_clk`` at their centre. Ring pins are on the west (``ring_in_*``) and east (``ring_out_*``) edges, and scan and reset
  pins on the west and east edges.

The stack from south to north is 5 + 120 + 42 + 84 + 58 = 309 um. With ``DESC_DEPTH`` = 32 the partition grows to about
50 x 125 um, the row to 470 um and the gap to 37 um, which still holds the 8 um of jogs. The outline is fixed from the
partition's size at RTL freeze.

Power plan
----------

Rails are on M1 and M2. The partition adds vertical M5 and horizontal M6 straps and has its supply pins on M6. The top has
M5 and M6 straps like the partition and adds vertical M7 straps over the partitions and the SRAMs. They meet the
partitions' M6 pins through V6 vias at a cut pitch that meets the deck, and the top's supply pins are on M7. The SRAM
supply pins (M4) join vertical M5 straps, then horizontal M6 straps across the SRAM row, then M7, because M5 and M7 are both
vertical and never cross.

The static IR drop limit of 3% is shared as 1% inside the partition and 2% at the top, since their drops add. Each SRAM
counts at 3 mW, 48 mW for the sixteen, which the M6 straps over the row carry to M7. Strap pitches start at 12 um (M5 and
M6) in the partition and 20 um (M7) at the top, and are set from the first IR run.

SLVT cells are at most 28% of the cells at each level. Synthesis maps to the regular threshold, and SLVT cells are used only
on paths that fail without them.

Scan
----

Each partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]`` (top bits 4\ *c* to 4\ *c* + 3), and the top has four on
bits 32 to 35. No chain crosses a level. A chain stays in one clock domain or changes domain through a lockup latch. Reset
synchronizers and the first stages of every synchronizer stay off the chains. In ``shift`` every flop runs on
``scan_clk`` through the clock muxes. The flow stitches the chains by location after global placement. In the partition
chain 0 holds the ``rx_fclk`` registers and chains 1 to 3 the ``core_clk`` registers in three stripes from west to east,
with the ``ring_clk`` registers behind a lockup latch at the end of chain 3. The top's chains 32 to 35 take its
``core_clk`` registers in four stripes, with the ``ring_clk`` registers on chain 32. The chains are not balanced. The
partition's chain 0 is about half as long as its others (653 against 1,374 to 1,458 flops after the partition's second
placement), since it keeps to one domain without a lockup latch, so the longest chain sets the shift time. The shift
simulation flushes a marker through every chain of both levels, the partitions' chains through the top included.

Protocol models
---------------

The merge, the timeout, the line release and the partition's drop rules were model-checked in Murphi (rumur) before their
RTL. ``make model`` builds each configuration with ``cc -O2 -mcx16``, runs it with two threads and fails on any error or on
a run over five minutes. A message that a state does not expect is an assertion, and every field that is idle is
undefined, so that reading it is an error.

The message model has two channels, tags modulo 8 (late at a distance of 4 or more), head queues of two, descriptor FIFOs
of two, three lines per channel and packets of one or two lines. Each channel delivers frames in tag order, with skew from
independent progress, a lost tag, a frame with a CRC error (whose tag is undefined), descriptor credits, ``desc_down``,
the merge, late and error discards, both skips, the unset of *E*, and line ownership from the writer to the stored packet
to release. The pipeline model steps one ``core_clk`` cycle per rule with two channels, the head queues and credit loop, the
expected tag, a two-stage tree with valid flags, the read sequencer, a two-cycle read pipeline, an egress FIFO of three with
credits, ``m_axis_tready``, the one-in-four cede and the release. Both check data (a line read is the line written for
that packet), ownership, tag order with nothing sent twice, that no error packet is sent, and deadlock.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - time
     - result
   * - messages
     - five tags, one loss, one error, one rx reset
     - 10.9 M
     - 145 s
     - no error
   * - messages_core
     - one core reset instead of the rx reset
     - 3.2 M
     - 43 s
     - no error
   * - messages_outage
     - eight tags, four lost in a row, ``TIMEOUT`` above the skew
     - 8.3 M
     - 120 s
     - no error
   * - merge_pipeline
     - five tags, one loss, one error
     - 3.7 M
     - 143 s
     - no error

Each rule below was decided from a counterexample, and ``make model`` keeps every one as a run that must fail when the
rule is taken out.

.. list-table::
   :header-rows: 1

   * - run
     - rule taken out
     - counterexample
   * - bad_heads
     - a channel counts towards the skip condition with any head
     - an error head at channel 0's front counts as a head while channel 0's next good frame is still arriving; the skip
       to channel 1's later tag passes that frame, which is then dropped as late
   * - bad_down
     - ``desc_down`` falls when the core side leaves reset
     - a channel leaves rx reset and starts a frame while the merge still counts it down; the skip passes the frame's tag
   * - bad_stale
     - every late drop arms the unset
     - after a timeout skip, a slow channel's stale heads are dropped until ``TIMEOUT`` expires; *E* is unset and reloaded
       from the next stale head, which is sent after a later tag
   * - bad_release
     - a discarded packet moves ``free_ptr`` at once
     - an error head is discarded while the packet before it waits for its read; the writer reuses the unread line
   * - bad_tree
     - tree results are kept when the fronts change
     - a head arrives at an empty queue and a skip uses a result computed without it
   * - bad_credits
     - reads are issued against FIFO space without the beats in flight
     - the egress FIFO overflows with ``m_axis_tready`` low

The models leave out the following. Frames are whole units of one or two lines, written in one step, and the message model
delivers descriptors and credits without latency, while the pipeline model lets the packer wait for a line instead of
dropping, and has no resets or ``desc_down``. The timeout is an input that may expire in any cycle in which the counter
runs. A run over eight tags needs the far end to keep its tags within four of what the device holds, which stands for the
full design's 32,768 against a few hundred packets. The outage run needs ``TIMEOUT`` above the skew. With a smaller
``TIMEOUT`` and a loss of 32,768 tags in a row, a stale packet of a channel that lags by more than ``TIMEOUT`` can be sent
after a later tag. Reads of a packet are one step in the message model, and the pipeline model's packets are too short to
hold a write back past its descriptor, so the case of the first design review (R2) is left to the testbench. The order
across a core reset (rule 6) needs a link delay, which neither model has.

Verification
------------

The top-level testbench drives all eight channels and checks the egress against the reference model. Its runs are named
by plusargs.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - eight channels at full rate with 160-byte frames; ``FIGURE pace_pct`` at least 99, no drop
   * - ``pace193``
     - the same at 193 bytes
   * - ``mixed``
     - jumbo and short frames; drops beyond the limit of `Mixed frame lengths`_ are counted and the rest leave in order;
       then eight channels at full rate with 9,600-byte frames starting together, no drop and at least 99% of the
       payload out (``FIGURE jumbo_pace_pct``)
   * - ``lost_late``
     - lost tags under load (all-heads skip, no drop), a channel idle (timeout skip), stale heads after a timeout skip,
       late drops during an idle port
   * - ``crc_tag``
     - CRC errors in the tag field, including one that reads as *E*
   * - ``overflow``
     - descriptor FIFO and line buffer full, drops counted; on the bench's partition with no line released, a frame
       dropped at the full line buffer, a later frame that fits the lines it returned, which must be stored, and a
       one-line frame that must wait in the writer for its line and be delivered once the line is released
   * - ``backpressure``
     - ``m_axis_tready`` low and released in mid-packet, with a channel read back-to-back while it ends short packets
   * - ``rx_stop``
     - ``rx_fclk`` stopped in mid-traffic, each reset pulsed, clock restarted
   * - ``reset_each``
     - each reset alone in mid-traffic at its minimum length, with an access in the first cycle after it; then
       ``rx_rst_n3`` for 10 cycles from 10 ns before a frame's terminate word in 2 ns steps, and from 2 to 12 ns after it
       in 0.5 ns steps, with the expected tag on its way in channel 3 and a later head on every other channel:
       ``LATE`` must not move
   * - ``reset_all``
     - all resets together at their minimum lengths, from a random state
   * - ``ring``
     - every register, and accesses that meet a reset
   * - ``wrap``
     - tags across 65,535 to 0, and the first skip after a core reset with heads on both sides of the wrap
   * - every run
     - the bench's own ``bnd_channel`` on channel 3's bus never delivers a descriptor in the cycle after its
       ``desc_down`` was high

The counterexamples above add these scenarios:

.. list-table::
   :header-rows: 1

   * - run
     - scenario
   * - ``lost_late``
     - Set ``TIMEOUT`` to 64. Send tags 0 to 3 on channel 0 and hold channel 1's frame of tag 4 for 200 cycles while tag 5
       goes to channel 2 and tags 6 to 9 to channel 3. After the timeout skip to tag 5, release channel 1 with tags 4, 10
       and 11, and stop every other channel. Tag 4 is dropped as late, tags 10 and 11 are sent, and nothing is sent
       before tag 5 that follows it.
   * - ``lost_late``
     - After a timeout skip on channel 1's tag 20, deliver channel 0's stale tags 12 to 19 one every 100 cycles with
       ``TIMEOUT`` at 64 and the other channels idle. Every stale tag is dropped, ``LATE`` counts eight, ``STATUS`` keeps
       *E*, and none is sent.
   * - ``lost_late``
     - Stop every channel, advance the far end's tag by 40,000, and resume. The first heads are dropped as late for
       ``TIMEOUT`` cycles, *E* becomes unset, and the stream continues in order from the next head.
   * - ``crc_tag``
     - With *E* = 503, give every channel but channel 2 a later good tag at its front (505 to 511). Channel 2 receives tag
       503 with a CRC error whose corrupted tag reads 503, followed by a 1,500-byte frame of tag 504. The error head is
       discarded, 504 is sent when it arrives and 505 follows; nothing is dropped as late.
   * - ``reset_each``
     - Pulse ``rx_rst_n3`` for 8 cycles while the other channels hold tags 101 to 108 at their fronts and the far end
       sends tag 100 on channel 3 as soon as the reset ends. Tag 100 is sent first.
   * - ``backpressure``
     - Hold ``m_axis_tready`` low while three four-beat packets are issued, then release it. No beat is lost or repeated.
   * - ``backpressure``
     - On one channel, send a 64-beat packet followed by a one-line packet with a CRC error and a one-line good packet of
       the next tag, with ``m_axis_tready`` low during the long packet. Every beat of the long packet matches its written
       data.
   * - ``lost_late``
     - Deliver channel 0's head one cycle after a timeout expiry with channel 1's head waiting. The skip lands on the
       oldest of the two heads.

Sizes
-----

The counts below come from the first synthesis of each level (Yosys, mapped to ASAP7 at SS) and, for the partition, from
its first placement. The partition at ``DESC_DEPTH`` = 32 is the nearest that the accepted depths come to the planned
20,000 cells, since each descriptor entry costs about 143 cells and the line registers and receive FIFO set most of the
partition; with its scan flops and the final constraints it synthesizes to 17,862 cells and routes to 21,145 (run record
Partition third route), so the partition's estimate holds.

The top's first estimate of 14,000 cells, 21,000 with the egress FIFO, counted neither the read tree registered at every
level in eight 64-bit slices, nor the full egress FIFO with its replicated read side, nor the repeaters and hold buffers
of the eight 512-bit write buses that cross the die to the SRAM row. Its corrected plan is about 30,500 cells
synthesized and about 48,000 placed and repaired. In the top's fifth pass it synthesized to 30,551 cells: the egress
FIFO with its ``m_axis_tready`` select and egress registers 10,431, the read tree 8,168, and the units of the first
estimate 11,952 (head queues 3,738, merge 2,233, skip tree 1,976, read sequencer 1,040, line release 945, top registers
934, ring node 697, SRAM arbiters 329, clock multiplexers, resets and port gates 60). Placement added 4,183 repeaters on
the write buses, and the routed top held 46,210 cells and 47,958 after its ECO, 6,297 of them hold buffers (the document
Erdenet-BND plan as built, section Sizes, gives the breakdown by stage). The limits' ``cells`` entries, 40,000 for the
partition and 28,000 for the top, are ceilings set at twice each level's estimate, since synthesis settings alone move a
count by half.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - flops
     - placed cells
     - placed area and utilization
   * - ``bnd_channel`` at ``DESC_DEPTH`` 8
     - 10,416
     - 3,914
     - 13,847
     - 
   * - ``bnd_channel`` at ``DESC_DEPTH`` 16
     - 11,562
     - 4,237
     - 15,141
     - 
   * - ``bnd_channel`` at ``DESC_DEPTH`` 32
     - 13,852
     - 4,880
     - 17,627
     - 2,956 um2 in 46.9 x 117.2 um, 57.9%
   * - ``erdenet_bnd`` own logic
     - 30,462
     - 11,229
     - 37,971
     - 96,806 um2 with the SRAMs and partitions in 680.1 x 309.1 um, 47%

The partition figures come from the descriptor depth study and the first placement of the run records. The top's figures
come from its second placement (run record Top second placement), with the registered ``m_axis_tready`` selects and
expiry flag. Of its placed cells 9,948 are buffers, most of them on the read tree's and the write buses' long wires.

RTL freeze
----------

The RTL of both levels is frozen at the commit that registered the ``m_axis_tready`` selects and the expiry flag (the
README names it). The partition's RTL has not changed since its first placement. A later change needs a reason from a
report, a review finding or a failing test, and its commit says which.
