Erdenet-BND interface
=====================

Erdenet-BND receives eight 50 Gb/s channels of a bonded 400G port and sends their packets in sequence-tag order on one 512-bit
AXI4-Stream egress. This document gives what is seen at the ports and at the ring registers of the top ``erdenet_bnd`` and of
the channel partition ``bnd_channel``, fully enough to verify the design from. Bit 0 is the least significant bit of every
vector, and byte lane *i* of a vector is bits ``8i+7`` down to ``8i``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1,062.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_fclk0`` to ``rx_fclk7``
     - in
     - 1
     - 
     - forwarded receive clock of channel *c*, 781.25 MHz
   * - ``rx_rst_n0`` to ``rx_rst_n7``
     - in
     - 1
     - async
     - receive reset of channel *c*, active low
   * - ``rx_data0`` to ``rx_data7``
     - in
     - 64
     - ``rx_fclk{c}``
     - receive data, byte lane 0 first on the wire
   * - ``rx_ctrl0`` to ``rx_ctrl7``
     - in
     - 8
     - ``rx_fclk{c}``
     - bit *i* set marks byte lane *i* as a control character
   * - ``m_axis_tdata``
     - out
     - 512
     - ``core_clk``
     - egress data, byte lane *i* is payload byte 64\ *k*\ +\ *i* of beat *k*
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``core_clk``
     - bit *i* set when byte lane *i* holds payload
   * - ``m_axis_tuser``
     - out
     - 16
     - ``core_clk``
     - sequence tag of the packet, on every beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of the packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - receiver accepts the beat
   * - ``ring_clk``
     - in
     - 1
     - 
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_done``
     - in
     - 1 each
     - ``ring_clk``
     - ring message in, see `Register ring`_
   * - ``ring_in_node``, ``ring_in_addr``
     - in
     - 4 each
     - ``ring_clk``
     - 
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - 
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_done``, ``ring_out_node``, ``ring_out_addr``, ``ring_out_data``
     - out
     - as in
     - ``ring_clk``
     - ring message out
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on every clock root and holds the reset synchronizers released
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - ``scan_clk``
     - chains, bits 4\ *c* to 4\ *c*\ +3 in partition *c*, bits 32 to 35 in the top

In mode ``func`` both ``scan_mode`` and ``scan_en`` are held at 0.

Partition ports
---------------

``bnd_channel`` has the ingress, clock, reset, ring and scan ports of one channel with the suffix removed (``rx_fclk``,
``rx_rst_n``, ``rx_data``, ``rx_ctrl``, ``scan_in[3:0]``, ``scan_out[3:0]``), and these ports towards the top. Every one is
registered on the side that drives it and is sampled on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``chan_id``
     - in
     - 3
     - channel number, tied at the top; also the ring node number
   * - ``wr_valid``
     - out
     - 1
     - a line is offered
   * - ``wr_ready``
     - in
     - 1
     - the channel's SRAM pair is free in this cycle
   * - ``wr_addr``
     - out
     - 8
     - line address
   * - ``wr_data``
     - out
     - 512
     - line data, byte lane *i* is byte *i* of the line
   * - ``wr_full``
     - out
     - 1
     - the writer holds two lines
   * - ``desc_valid``
     - out
     - 1
     - one descriptor is delivered in this cycle
   * - ``desc_credit``
     - in
     - 1
     - one head queue entry has been freed
   * - ``desc_tag``
     - out
     - 16
     - sequence tag from the header
   * - ``desc_line``
     - out
     - 8
     - first line of the packet
   * - ``desc_len``
     - out
     - 14
     - payload bytes stored
   * - ``desc_err``
     - out
     - 1
     - CRC error or malformed frame
   * - ``desc_down``
     - out
     - 1
     - the channel's core side is held in reset by its receive side, its descriptor FIFO is empty and no descriptor is
       left to push
   * - ``free_ptr``
     - in
     - 8
     - first line that the top has not released

The parameter ``DESC_DEPTH`` (default 32, accepted 8 to 32) is the depth of the descriptor FIFO.

Framing on the receive bus
--------------------------

A word is one ``rx_fclk`` cycle of ``rx_data`` and ``rx_ctrl``. The characters are those of the 10 Gb/s media-independent
interface.

.. list-table::
   :header-rows: 1

   * - word
     - ``rx_ctrl``
     - byte lanes
   * - idle
     - ``8'hFF``
     - ``8'h07`` in every lane
   * - data
     - ``8'h00``
     - eight frame bytes
   * - terminate in lane *k* (*k* = 0 to 7)
     - ``8'hFF << k``
     - frame bytes in lanes 0 to *k*-1, ``8'hFD`` in lane *k*, ``8'h07`` above

A frame starts at the first data word after a word that holds a control character, and ends at its terminate word. After
a receive reset, a frame starts only after such a word, so the tail of a frame cut by the reset is ignored. The sender
leaves at least one idle word after each terminate word. Outside a frame, every word that is not a data word is
ignored. Inside a frame, a word that is neither a data nor a terminate word (such as one that holds ``8'hFE``) ends the
frame as malformed.

A frame of *F* bytes is an 8-byte header, *L* = *F* - 12 payload bytes and a 4-byte frame check sequence. For a
malformed frame, *F* counts the bytes before the word that ends it. Header byte 0 is bits 15 to 8 of the sequence tag and
byte 1 bits 7 to 0. Header bytes 2 to 7 are not interpreted. The frame check sequence is the CRC-32 of IEEE 802.3
(reflected polynomial ``32'hEDB88320``, initial value all ones, result inverted) over the header and payload, sent
least significant byte first, so that the CRC-32 of a whole good frame leaves the residue ``32'hDEBB20E3`` in the register
before inversion. *L* may be 1 to 9,600.

A frame is stored with its error flag set when its check sequence is wrong, when it is malformed, or when *L* is outside 1
to 9,600. A stored packet's payload starts at byte 0 of a new line, so that it holds ceil(*L*/64) lines. The payload bytes
stored, given in ``desc_len``, are *L* clipped to 0 to 9,600, and a frame with error set holds ceil(``desc_len``/64) lines like
any other.

A frame is dropped, with no descriptor and with its drop counted, when at its first word the descriptor FIFO has no entry
that is not already reserved by an earlier frame, or when one of its lines finds the writer's two entries and the line
staging register all occupied, which happens while the line buffer stays full. Its tag is then left for the skip. A
dropped frame's lines are returned at once, and those of its lines that wait in the writer or the staging register are
discarded, so that only lines of earlier frames wait there.

Line write and release
----------------------

Each channel owns 256 lines of 512 bits in the top's SRAM pair. ``free_ptr`` is the first line that the top has not
released for the channel. Lines take their addresses in address order. The writer holds up to two lines and offers the
older one at address *a* (``wr_valid`` high) only when *a* + 1 differs from ``free_ptr`` modulo 256, so that at most 255
lines are in use; until then the line waits in the writer. A line is written in a cycle in which ``wr_valid`` and
``wr_ready`` are both high. A packet's descriptor enters the descriptor FIFO in the cycle in which its last line is
written, so ``desc_valid`` for it comes in a later cycle.

While the top reads a packet, ``free_ptr`` is the line whose SRAM read it issued last, so each line is released when the
read of the next one is issued, and the packet's last line in the cycle after its read is issued. A packet that the top
discards (error or late) is released at once if every packet popped before it from the same channel has been read, and
otherwise together with the last of those reads. ``free_ptr`` therefore moves in buffer order and never past a line whose
read has not been issued.

Descriptors
-----------

The partition holds up to four descriptor credits, restored to four by a core reset. It delivers a descriptor only while it
holds a credit and spends one with each. The top returns a credit with one ``desc_credit`` pulse for each head queue entry that
it pops. ``desc_down`` lets the top leave the channel out of the skip rule while the channel cannot deliver. It rises only
once the core side is in reset with its descriptor FIFO empty and no descriptor left to push, so no descriptor is delivered
after it has risen, and it falls one ``core_clk`` cycle before the core side leaves reset.

Egress
------

Packets leave in ``m_axis_tuser`` order as described in `Merge`_. A packet of *L* bytes leaves as ceil(*L*/64) beats in
consecutive cycles while ``m_axis_tready`` is high, except for cycles ceded to the channel's writer, at most one in eight
(see `SRAM port`_). Every beat but the last has ``m_axis_tkeep`` all ones. The last beat has
``m_axis_tlast`` set and the lowest ((*L* - 1) mod 64) + 1 bits of ``m_axis_tkeep`` set. ``m_axis_tdata`` lanes whose keep bit
is clear are undefined. Once ``m_axis_tvalid`` is high, it and the beat stay unchanged until ``m_axis_tready`` is high at a
rising edge of ``core_clk``. No packet with its error flag set is ever sent.

Merge
-----

The merge keeps the expected tag *E* and a flag that says whether *E* is set. Each channel has a head queue of four
descriptors at the top, and a channel's head is the oldest entry in its queue. Distances are taken modulo 2\ :sup:`16`: a
head's distance is (tag - *E*) mod 65,536, and it is late when its distance is 32,768 or more.

In every cycle in which the merge can issue:

1. A head with error set is popped and discarded. It never matches and never takes part in a skip.
2. When *E* is set, a head whose tag equals *E* is popped and sent, and *E* becomes *E* + 1. When several heads carry *E*,
   the lowest channel number is sent.
3. When *E* is set, a late head is popped and discarded in the cycle after it is seen late, if it is still late against
   that cycle's *E*. A head first seen at a distance of exactly 32,768 in a cycle in which *E* advances is therefore kept.
4. A skip loads *E* with the tag of the oldest head and sets it. A head is valid when its error flag is clear and it is
   not late. The oldest head is the valid head of least distance when *E* is set, and otherwise the one of least signed
   16-bit difference from the head of the lowest-numbered valid channel. A skip happens when no head matches and either
   every channel that is not down has a valid head, or the timeout has expired. A channel is down while ``desc_down`` is
   high and it has no descriptor in its head queue or on its way there.
5. The timeout counter counts the cycles in which a valid head waits and none matches, or in which an armed late drop is
   pending. A late drop is armed only when (dropped tag - last tag) mod 65,536 is 32,768 or more, where the last tag is
   the tag last popped from the same channel, which a channel delivering in tag order shows only after a loss of that
   many tags. A channel that has popped
   nothing since the core reset never arms one. The counter restarts on
   every match, skip and expiry, and whenever no valid head waits and no late drop is armed. At expiry a waiting head is
   skipped to, and otherwise *E* becomes unset.

The match, pop and increment of *E* take one cycle, so single-beat packets can leave on consecutive cycles. The first beat of
a packet leaves within 7 ``core_clk`` cycles of its tag becoming expected with its descriptor at a head, when the egress is
free. After a core reset *E* is unset, so nothing is late until the first skip.

SRAM port
---------

A channel's SRAM pair has one port. The merge's reads take it first. A waiting line write takes every cycle in which the
channel is not read. While the channel is being read, a cycle is ceded to the write only when ``wr_full`` is high, and never
more than one cycle in eight; the read then resumes in the next cycle.

Register ring
-------------

The ring carries one message at a time through the top's node (node 8) and then partitions 0 to 7. Each node registers the
message on ``ring_clk`` and passes it on in the next cycle, unless it is addressed to the node.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``valid``
     - 1
     - a message is present
   * - ``write``
     - 1
     - write ``data`` to the register, else read it
   * - ``done``
     - 1
     - set by the node that performed the access
   * - ``node``
     - 4
     - node number, 0 to 7 for partitions and 8 for the top
   * - ``addr``
     - 4
     - register number
   * - ``data``
     - 32
     - write data; on return, the register's value after the access

A node that receives a message with ``valid`` high, ``done`` low and its own number holds it, performs the access in the
register's clock domain, and then sends it on with ``done`` high and ``data`` set to the register's value. While a node holds a
message it sends nothing and discards every message that arrives. A message for a node whose register domain is in reset,
or enters reset during the access, is sent on with ``done`` low, and a write may or may not have taken effect. A message
that returns with ``done`` low reached no node. The host must wait for a message to return before it sends the next one. While ``valid`` is low the other fields are
undefined.
Writes to read-only registers are ignored. Registers not listed read as 0 and ignore writes. Counters wrap at
2\ :sup:`32`.

Top registers (node 8, ``core_clk`` domain, cleared by ``core_rst_n``):

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - description
   * - 0
     - ``TIMEOUT``
     - rw
     - 4,096
     - bits 15 to 0: skip timeout in ``core_clk`` cycles; 0 expires at once, so a waiting head is skipped to as soon as
       the tree result is current. Bits 31 to 16 read as 0 and ignore writes
   * - 1
     - ``SENT``
     - ro
     - 0
     - packets sent
   * - 2
     - ``LATE``
     - ro
     - 0
     - heads discarded as late
   * - 3
     - ``SKIPS``
     - ro
     - 0
     - skips of the expected tag
   * - 4
     - ``ERRORS``
     - ro
     - 0
     - heads discarded with error set
   * - 5
     - ``STATUS``
     - ro
     - 0
     - bits 15 to 0 the expected tag, bit 16 set when it is set; while it is unset, bits 15 to 0 keep the last expected
       tag (0 after a core reset)

Partition registers (node ``chan_id``, partition ``core_clk`` domain, cleared by ``core_rst_n`` only):

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - description
   * - 0
     - ``FRAMES``
     - ro
     - 0
     - descriptors delivered with error clear
   * - 1
     - ``BAD``
     - ro
     - 0
     - descriptors delivered with error set
   * - 2
     - ``DROPS``
     - ro
     - 0
     - frames dropped for lack of a descriptor entry or a line
   * - 3
     - ``STATUS``
     - ro
     - 0
     - bits 7 to 0 the line after the last line written; a receive reset returns it to the end of the last packet whose
       descriptor was pushed; bits 15 to 8 ``free_ptr``, bits 21 to 16 descriptors held

Resets
------

Every reset input is asynchronous and active low. Assertion takes effect at once at the reset synchronizer. Release is
synchronized to the domain's clock and passes through two more register stages before it reaches any register, so that
assertion and release are both seen by every register of the domain in one cycle.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``core_rst_n``
     - every ``core_clk`` register of both levels, and every channel's receive side
     - 20 ns
   * - ``rx_rst_n{c}``
     - channel *c*'s receive side, FIFO, parser, packer and writer; a frame in progress, or one whose last line is still
       in the writer, is lost, and the next line address returns to the end of the last packet whose descriptor was
       pushed
     - 8 ``rx_fclk{c}`` cycles
   * - ``ring_rst_n``
     - the ring transport of every node; a message in progress is lost
     - 40 ns

A channel's core side stays in reset until its receive side has left reset and that fact has crossed into ``core_clk``, so
a stopped ``rx_fclk{c}`` holds the channel in reset. Descriptors already delivered or waiting in the descriptor FIFO stay
valid through a receive reset. No port accepts a transfer while the logic behind it is in reset: ``m_axis_tvalid`` is low,
the ring discards what arrives, and a channel in reset ignores its bus.
