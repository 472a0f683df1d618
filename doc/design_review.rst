Erdenet-BND design review
=========================

The plan was reviewed from the requirements and the plan alone, and each fault below was shown with a concrete case. A
second reading of the corrected plan added six cases on the merge, release and reset rules. Every fault is fixed in the
plan, and the specification and the interface document carry the fixes. Test names are runs of the top-level testbench,
named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With only the two egress registers as credits, a credit returns seven or eight cycles after its read, so the merge
       sends 2/7 of a beat per cycle against the 0.77 needed at 160 bytes.
     - serious
     - egress FIFO of 8 x 593 bits after the read tree, reads issued against its free space, ``m_axis_tready`` moving only
       the read side
     - ``workload``, ``backpressure``, Murphi run bad_credits
   * - R2
     - A one-line packet on a channel that is being read pushes its descriptor at once, and its read reaches the SRAM
       before the deferred line write, so old data leaves without an error.
     - serious
     - the descriptor is pushed in the cycle that the packet's last line is written
     - ``backpressure``, ``rx_stop``
   * - R3
     - A CRC error in the tag makes an error head read as the expected tag and win the match, or read as a far tag and
       hold its channel for about 16,000 tags.
     - serious
     - an error head is popped unsent as soon as it is at the front and never takes part in a match or skip
     - ``crc_tag``
   * - R4
     - With every channel showing a later tag, a lost tag still waits the full ``TIMEOUT`` (above 1,570 cycles), while the
       descriptor FIFOs fill in about 626 cycles.
     - serious
     - with every channel that is not down holding a valid head and none matching, skip at once to the oldest head
     - ``lost_late``, Murphi runs messages and bad_heads
   * - R5
     - A core reset alone sets the expected tag to 0 while the far end is at 40,000, so every head looks late, and
       ``TIMEOUT`` resetting to 0 skips over long frames.
     - serious
     - the expected tag is unset after a core reset until the first skip; ``TIMEOUT`` resets to 4,096
     - ``reset_each``, ``wrap``, Murphi run messages_core
   * - R6
     - A reset pulse with ``rx_fclk`` stopped clears the read pointer but not the write pointer, so stale words are read
       again and the returning clock moves the Gray pointer by several steps.
     - serious
     - the rx reset is asserted by ``rx_rst_n`` or ``core_rst_n`` and released on ``rx_fclk``; the core side waits for the
       reset-done crossing
     - ``rx_stop``, four-state reset simulation (``make xcheck``)
   * - R7
     - In ``shift`` the SRAMs were clocked one trunk later than the partitions, so hold at 4,096 SRAM pins needed about
       175 ps of delay at FF.
     - serious
     - clock muxes at the top's ``core_clk`` and ``ring_clk`` roots feed the partitions, so every level shares one trunk
     - signoff timing in mode ``shift`` at FF at both levels, flat timing script
   * - R8
     - The SRAMs' M5 straps never meet the top's M7 straps, since both layers are vertical, so all 16 macros are off the
       grid.
     - serious
     - horizontal M6 straps across the SRAM row join M5 to M7
     - signoff grid, macros and ir at the top; CI check for unconnected supplies
   * - R9
     - At 193 bytes eight channels need 926 M beats/s, 99.6% of the cycles with one cede in eight, so one idle cycle
       between packets breaks the pace.
     - serious
     - no idle cycle between packets, and a cede only while the writer is full
     - ``pace193``
   * - R10
     - A 9,000-byte frame takes about 1,534 cycles to arrive, while each other channel receives 49 frames of 160 bytes
       with room for 20 descriptors.
     - minor
     - the specification states the limit and the drop behaviour
     - ``mixed``
   * - R11
     - 72 capture flops of 1.35 um need 97 um of row against a 48 um edge.
     - minor
     - three capture rows behind the pins with the ``rx_fclk`` spine along the middle one
     - CI floorplan check, per-channel ingress report
   * - R12
     - The vertical stack is 307 of 309 um, and ``DESC_DEPTH`` of 32 makes it 312 um.
     - minor
     - the 40 um gap absorbs the taller partition, and the outline is fixed at RTL freeze
     - CI floorplan check
   * - R13
     - The installed SRAM model ORs each write into an unknown old word, so the first packet reads back unknown bits and
       rewritten lines read wrong.
     - minor
     - the project's own overwrite model behind the SRAM wrapper
     - four-state reset simulation (``make xcheck``), ``workload``
   * - case 1
     - The skip timer counts while the port is idle, so the next packet to be overtaken is dropped as late at once.
     - serious
     - the timer counts only while a valid head waits or an armed late drop is pending; fixed in the plan
     - ``lost_late``
   * - case 2
     - Discarding an error or late head moves ``free_ptr`` past lines of the packet before it that are not yet read.
     - serious
     - ``free_ptr`` moves in buffer order and only past lines already read; fixed in the plan
     - ``crc_tag``, ``backpressure``, Murphi run bad_release
   * - case 3
     - After an outage of every link, up to 32,768 good packets look late and are dropped.
     - serious
     - after an armed late drop and ``TIMEOUT`` cycles without a match the expected tag becomes unset; fixed in the plan
     - ``lost_late``, Murphi runs messages_outage and bad_stale
   * - case 4
     - The first skip after a core reset picks the wrong head when the heads straddle the wrap.
     - serious
     - while the expected tag is unset, heads are ordered by signed difference from one valid head; fixed in the plan
     - ``wrap``, Murphi run messages_core
   * - case 5
     - One channel in reset stalls the merge for a full ``TIMEOUT`` at each of its tags, and the other channels overflow.
     - serious
     - ``desc_down`` leaves the channel out of the skip condition once its descriptors are drained; fixed in the plan
     - ``reset_each``, Murphi runs messages and bad_down
   * - case 6
     - A reset's assertion reaches synchronous-reset flops unsynchronized and can send a corrupt beat.
     - serious
     - two plain register stages behind each reset synchronizer, counted in the minimum reset lengths; fixed in the plan
     - ``reset_each``, ``reset_all``, four-state reset simulation (``make xcheck``)
   * - writer
     - Found in simulation of the partition after the plan was fixed. While the top reads a channel and cedes one cycle in
       eight only while ``wr_full`` is high, a short frame's last line can follow the previous line within two cycles.
       The writer then holds two lines and the last line finds no room, so 300-byte frames were dropped.
     - serious
     - a one-line staging register between the packer and the writer, 512 flops and one cycle of latency; a frame is
       dropped only when a line finds both the writer and the staging register full
     - ``backpressure``, ``workload``, ``pace193``
   * - reset against ``desc_down``
     - Found in simulation after the RTL was frozen. A receive reset that begins about 5 ns after a frame's terminate
       word clears the reset-done flag, from which ``desc_down`` was taken, two cycles before the writer enters reset, so
       the writer still writes the frame's last line and pushes its descriptor after ``desc_down`` has risen. The merge
       sees the channel down with every other head valid, skips the tag, and discards the frame as late when it comes.
     - serious
     - ``desc_down`` rises only from the channel's ``rst`` with an empty FIFO and no push, and falls from the first plain
       stage of the same synchronizer
     - ``reset_each`` (the sweep over the frame's end), the bench partition's check in every run
   * - jumbo frames at full rate
     - Found in simulation after the RTL was frozen. Eight channels of 9,600-byte frames at full rate, starting
       together: the eighth packet's lines stay held until its last read, which begins after the seven packets ahead,
       when the next frame on its channel needs its 106th line, so the frame is dropped, and so on; most frames were
       dropped.
     - serious
     - ``free_ptr`` follows the line whose read was issued last, and a line waits in the writer until its address is
       released, so a frame is dropped only when the writer and the staging register are all taken
     - ``mixed`` (the 9,600-byte step), ``overflow``
   * - ingress budget of the partition
     - The partition's constraints and sign-off configuration gave ``rx_data`` and ``rx_ctrl`` an input delay of at most
       340 ps, 10 ps looser than the specification's Port budgets, which add the top's route.
     - eased
     - max 350 ps in the partition's constraints and sign-off configuration
     - sign-off of the partition, own ingress check
   * - dropped frame in the writer
     - Found in simulation after the RTL was frozen. A frame dropped at a full line buffer rewound the packer's next
       line, but its lines already in the staging register and in the writer's two entries stayed there, waiting for
       the top to release their addresses. Until it did, every later line found no room, so a later frame that fitted
       the returned lines was dropped too.
     - serious
     - at a drop, the staging register and the writer discard their entries after the last one that pushes a
       descriptor, which are the dropped frame's, and keep those of earlier frames
     - ``overflow`` (the bench partition's step with no line released)
