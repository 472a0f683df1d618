Seventh pass: four mends after the RTL freeze
==============================================

Four faults found in simulation after the RTL was frozen changed the RTL of both levels and the partition's
constraints (design review rows reset against ``desc_down``, jumbo frames at full rate, ingress budget of the
partition and dropped frame in the writer). This pass lays both levels out again from their synthesis on one commit of the flow and runs sign-off on
them. Figures are at SS in mode ``func`` unless named otherwise, in ps. The machine has 15 cores (2.0 GHz Xeon); the
partition ran at 8 threads, the top's tree and route stages at 12, as ``make signoff`` pins them.

Receive reset against ``desc_down``
-----------------------------------

Case. A receive reset that starts a few nanoseconds after a frame's terminate word clears the channel's reset-done
flag at once. ``desc_down`` was its inverse, registered, so it rose two ``core_clk`` edges before ``rst`` reached the
parser, packer and writer. In those two edges the writer wrote the frame's last line and pushed its descriptor, so the
top saw the channel down with every other head valid, skipped the tag, and discarded the packet as late when its
descriptor came. The register also sampled the asynchronously cleared flag as data, with no synchronizer of its own.

Mend (commits ca912c9 and ad20255). ``desc_down`` rises only from ``rst`` after the synchronizer's two plain stages,
with the descriptor FIFO empty and no push in that cycle. It falls from the synchronizer's first plain stage
(``rst_early`` of ``bnd_reset_sync``), one cycle before the core side leaves reset, so the top's registered copy is low
before the parser can take a word; ``desc_down`` is a second stage behind that flop, as ``rst`` is. A first version
that let it fall only with ``rst`` was replaced before any layout, because the top's copy would then fall in the cycle
in which the parser can take its first word (the specification's Murphi run bad_down is that ordering).

Test. ``reset_each`` ends with a sweep of ``rx_rst_n3`` over a frame's terminate word, with the expected tag on its way
in channel 3 and a later head on every other channel, and ``LATE`` must not move; the bench's own ``bnd_channel`` on
channel 3's bus fails any run in which it delivers a descriptor in the cycle after its ``desc_down`` was high. On the
RTL before the mend (6d4f86b) the run fails: the bench partition delivers tag 5185 after ``desc_down``, and ``LATE``
moves from 0 to 1 at +8 ns. Sign-off's mutants then left one survivor in the mend, the no-push term stuck at 1; with 2
ns steps no reset reached the core side in the cycle of the push. The sweep now steps 0.5 ns from 2 to 12 ns after the
terminate word, and that mutant, made by hand, fails ``reset_each`` (tag 8578 delivered after ``desc_down``).

Jumbo frames at full rate
-------------------------

Case. Eight channels of 9,600-byte frames (150 lines a packet) at full rate, starting together. ``free_ptr`` held a
packet's first line until its last read, so the eighth packet's 150 lines stayed held until its reads ended, and its
channel's next frame found the buffer full at about its 106th line and was dropped; each dropped tag then waited for the
skip, and most frames were dropped. The bench's case on the RTL before the mend (6d4f86b) dropped 67 frames, and
28.75% of the payload left.

Mend (commit ca912c9). Two changes, each on its own not enough by the analysis in the specification's Line release:

* ``bnd_release``: while a packet of the channel is read, ``free_ptr`` is the line whose read was issued last
  (``read_line`` of the read sequencer, which holds it between reads), so each line is released as the next read is
  issued.
* ``bnd_packer`` and ``bnd_line_writer``: a line takes its address when it is staged and waits in the writer until the
  top has released it (``wr_valid`` is registered from the head's address and the partition's copy of ``free_ptr``).
  A frame is dropped only when the writer's two entries and the staging register are all taken, three lines later
  than before. ``STATUS`` bits 7 to 0 now give the line after the last line written, since the packer's next address
  can run up to three lines past the released ones.

Test. ``mixed`` ends with the case at 9,600 bytes: no ``DROPS`` increase, at least 99% of the payload out, and the
model's order checks. On main it passes with ``jumbo_pace_pct`` 100.00 and ``jumbo_drops`` 0, and the standalone run
``+test=jumbo`` passes at 1,000, 2,000, 9,000, 9,100, 9,300, 9,500 and 9,600 bytes. A probe build of the bench (not
committed) that counted the cycles in which a writer's head line waited for its address read a longest wait of 7
cycles at 9,600 bytes, on one channel, and none at 9,000 and 9,500, against about 32 cycles before a drop.

Ingress budget of the partition
-------------------------------

The partition's ``func`` constraints and its sign-off configuration gave ``rx_data`` and ``rx_ctrl`` a maximum input
delay of 340 ps against the falling edge of ``rx_fclk``, where the specification's Port budgets give 350 ps for the
top's route of about 5 um. Both now use 350 ps, and the integration notes give the same.

A dropped frame left in the writer
----------------------------------

Case. With the line buffer nearly full and no line released, a frame whose line found the writer's two entries and the
staging register all taken was dropped, and the packer rewound its next line to the frame's first line. The frame's
lines already in the staging register and in the writer stayed there, waiting for the top to release their addresses,
so every later line found no room and later frames that fitted the returned lines were dropped too. At the partition's
ports, with six 2,560-byte frames held and 30 idle words between frames, the seventh frame was dropped at line 255 as
it should be, and then an eighth of 932 bytes and a ninth of 44 bytes were dropped as well (``DROPS`` 3 instead of 1).
No data was corrupted: the stale lines were written once their lines were released, to lines free by then.

Mend (commit a8350b0). The dropped frame's entries are those after the last entry that pushes a descriptor, since
frames enter the staging register and the writer in order and each finished frame ends with a pushing entry. At a drop
``bnd_packer`` clears its staging register unless its entry pushes, and ``bnd_line_writer`` discards its spare entry
unless it or the staged entry pushes, and its head entry too unless the head pushes or is written in that cycle.

Test. ``overflow`` gains a step on the bench's own partition, which takes descriptors but releases no line: it sends
the nine frames above and expects the tags of frames 1 to 6 and 8 at their lines, then, once the buffer's first line is
released, the ninth at the last line. On the RTL before the mend (the bench of a8350b0 on the RTL of 5bbc298) the run fails with
the eighth and ninth frames missing; after it, all twelve runs pass (47.0 s of CPU).
