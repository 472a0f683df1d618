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

The partition laid out with all four mends
------------------------------------------

``make signoff`` from commit 7c96bff, on a build folder whose stage keys all changed with the RTL, so every stage of the
partition ran again from synthesis; this machine ran the stages about twice as fast as the clean-checkout build's. The
partition's views were done at 125 min. Its sign-off was then run by hand with the command of ``make signoff``'s branch
and ``--record`` (``signoff run signoff/bnd_channel.toml --out build/signoff/bnd_channel -j 3 --record``, at commit
7cbe1ad, which changed only records), since three bench figures were new and the others had moved, followed by the
branch's own steps (``make -k signoff-channel-steps OWN_THREADS=3 NUM_CORES=3``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup ``core_clk``
     - hold ``core_clk``
     - other
     - time
   * - tree
     - +51.8
     - +10.0
     - 21,220 cells, 65.4% with taps
     - 11 min from the start, synthesis and placement included
   * - global route
     - +33.7
     - +9.8
     - overflow 0
     - 267 s
   * - detailed route
     - +49.5
     - +7.9
     - 0 router markers
     - 51.6 min at 8 threads
   * - ECO
     - +49.9
     - +8.1
     - func: nothing to repair; shift: hold -4.6 ps repaired, then every signal wire routed again (41 min), 0
       markers; 21,316 cells, 65.6%
     - 48 min
   * - sign-off
     - +50.4 (SS)
     - +8.1 (FF)
     - **SIGNOFF PASS**, 27 checks passed, record not compared while it was written; shift hold +9.5 ps at FF
     - 58.5 min at ``-j 3``, the top's flow beside it

The project's own checks on the final database: flat timing setup +50.4 ps at SS and hold +8.1 ps at FF in ``func``,
hold +9.5 ps at FF in ``shift``; ``core_clk`` insertion 222.3 ps and skew 26.2 ps at SS (124.4 ps and 13.0 ps at FF);
``rx_fclk`` insertion 154.0 ps at SS; ingress data-to-clock skew -40.6 to +8.8 ps at SS and -26.4 to -3.0 ps at FF,
capture-clock spread 8.9 ps; SLVT 2.9% of cells and 2.1% of area; utilization 58.6% at the start and 65.6% final; 213
n-wells, all tapped; scan shift through the 4 chains with 4,859 of 4,859 scan flops read in place; the floorplan and
scan targets pass (27 rules). The ingress budget of max 350 ps is met: ``rx_fclk`` setup +204.4 ps at SS.
The layout picture is ``runs/pictures/bnd_channel-final-7.png``.

The top
-------

The top's flow started on the new views at 125 min (``make final-erdenet_bnd``): its synthesis and floorplan were
unchanged and kept, and placement, the tree and the global route ran again. Tree stage status: ``core_clk`` setup +0.9
ps, hold -8.5 ps. Global route (46 min): setup +1.9 ps, hold -21.1 ps (TNS -4,367.5 ps) before the ECO, ``ring_clk``
hold +1.5 ps, 0 overflow, 45,456 cells, against setup -26.8 ps on the sixth pass's global route. Its detailed route,
ECO, final database and sign-off had not ended when this was written, so the top of this pass is not signed off; its
last complete sign-off is the fifth pass's, on the RTL before these mends.

The pass again from a clean checkout
------------------------------------

``make signoff`` from a clean checkout of 73c6bea (records only changed since 7cbe1ad), on a machine with 15 cores (AMD
EPYC) and an empty build folder, with the thread counts that ``make signoff`` pins.

The partition. Its views were done at 61 min (tree at 5 min from the start, global route 124 s, detailed route 23 min
with 0 router markers, ECO with its full route 25 min, final database 1 min), against 125 min on the machine of the
first build of this pass. Every status line equals the first build's to the tenth of a picosecond (``core_clk`` setup
+49.9 ps, hold +8.1 ps, ``rx_fclk`` setup +204.4 ps, 21,316 cells, 3,354.5 um2), so the flow repeats exactly on this
machine too. Its sign-off ran without ``--record`` beside the top's flow (``-j 3``, 34 min) and gives **SIGNOFF PASS
bnd_channel: 28 passed**, the record compared this time (26 of 26 figures within 2% of ``runs/signoff.csv``): setup
+50.4 ps at SS, hold +8.1 ps at FF, IR 0.34%, 17,945 synthesized cells. Its own steps pass: scan shift (``SCAN SHIFT
PASS 4 chains, 1586 cycles``), the ingress report at SS and FF (0 failed), well taps (213 n-wells, all tapped) and the
floorplan and scan targets (27 rules, 0 failed).

The top. Tree stage: ``core_clk`` setup +0.9 ps, hold -8.5 ps, 44,005 cells (344 s). Global route (1,810 s): setup +1.9
ps, hold -21.1 ps (TNS -4,367.5 ps), ``ring_clk`` hold +1.5 ps, 0 overflow, 45,456 cells; both equal to the first
build's. Its repair again spent most of its time on one egress register (``u_egress.g_group[4].select[0]`` at -10.3 ps).
The detailed route ended with 0 violations after 70 min at 12 threads (19,011 violations after its first pass of about
40 min, then 2,465, 1,585, 36, 9, 9 and 0). Route status, extracted: ``core_clk`` setup -6.1 ps (TNS -106.1 ps), hold
-17.8 ps (TNS -307.4 ps), ``ring_clk`` hold -8.9 ps, ``rx_fclk`` setup +204.3 ps or more on all eight.

The ECO's rounds on that route:

- clock round: 3 min;
- shift round: 483 hold endpoints, from -17.8 ps to +10.0 ps, 0 delay cells from the fallback, 1,356 nets to route;
- func round: 41 slew and capacitance violations repaired (245 buffers); the setup repair against ``m_axis_tready``
  raised by 40 ps (the egress window step) ended at -16.8 ps against that raised budget and at +0.3 ps against the
  round's own; the hold repair stopped at -15.1 ps (RSZ-0064) at the egress registers that ``m_axis_tready`` reaches,
  and its fallback took none of the ten still under 0, since each had less setup slack (24 to 55 ps) than the HB1
  cell's 35 ps plus 20 that it asked for. The round ended at setup +0.3 ps and hold **-14.4 ps**
  (``u_egress.g_group[4].valid``), against the round's egress allowances (15 ps setup, 12 ps hold).

The fallback now tries three cells, HB1xp67, BUFx2 and BUFx2 in SLVT, longest delay first, each timed in place, and
keeps the first that leaves 5 ps of setup slack and more hold slack than before; it takes every other out again (commit
89dfa8c). Timed in place, HB1xp67 gave these registers 11.2 to 13.0 ps of hold and took 28.7 to 32.6 ps of setup, and
BUFx2 in SLVT gave 8.0 to 8.2 ps and took 15.5 to 16.5 ps. A trial of the func round with it, on this build's
shift-round database in a folder of its own (3 threads), put in 50 delay cells (36 HB1xp67 and 14 BUFx2 in SLVT) and
ended at setup +0.3 ps and hold **-2.2 ps**. Two registers fit no cell: ``u_egress.g_group[4].valid`` (hold -2.2 ps with
11.3 ps of setup) and ``u_egress.g_group[8].valid`` (-1.5 ps with 21.5 ps), where the SLVT buffer would leave less than
5 ps of setup.

A fault in the build's keys then cost the routed database. The make of the final database that was started to take the
new round deleted the top's tree, global route and detailed route and began the tree again, although none of their
inputs had changed: the tree stage's key had been taken on the clean build before make had built the placed database, so
it hashed a missing file and differed from every later key, and every later make would have run the top's back end again
from the tree. The key now waits for the placed database and the partition's views, and a key whose input is missing
stops (commit 1b0e20e). The tree and global route were run again on the same inputs and gave the same status lines
(setup +0.9 and +1.9 ps, hold -8.5 and -21.1 ps); their keys now equal the ones that a later make takes. The detailed
route, ECO, final database and sign-off of this top were not run again before this was written.

The ECO's detailed route of the trial's rounds (2,679 nets, in the trial's folder at 8 threads, beside the tree and
global route and a CI check) left 6,873 violations after a first pass of about 43 min, then 1,466 and 1,401 after passes
of about 17 min each, and was in its fourth pass when this was written, so the trial gives no routed figures. The route
of the old rounds (2,642 nets, 12 threads) had stood at half its first pass after 11 min when it was stopped for the new
fallback.

Report excerpts
---------------

Top status lines of the clean-checkout build of 73c6bea (STATUS.txt, ``core_clk`` and ``ring_clk`` only, setup and
hold WNS and TNS in ps):

::

    grt      setup core_clk 1.9 0.0 ... ring_clk 3988.5 0.0  hold core_clk -21.1 -4367.5 ... ring_clk 1.5 0.0  overflow 0  cells 45456  time 1810 s
    route    setup core_clk -6.1 -106.1 ... ring_clk 4081.2 0.0  hold core_clk -17.8 -307.4 ... ring_clk -8.9 -81.4  drc 0  cells 45456  time 4226 s

The func round of that build, and its trial with the new fallback (logs 5_3_eco_func.log, selected lines):

::

    eco func: worst setup 0.3 ps, worst hold -14.4 ps after repair
    eco: u_egress.g_group[4].valid$_DFF_P_/D HB1xp67_ASAP7_75t_R, hold -14.4 to -1.9 ps, setup 42.3 to 10.6 ps
    eco: u_egress.g_group[4].select[2]$_DFF_P_/D BUFx2_ASAP7_75t_SL, hold -2.8 to 5.4 ps, setup 24.6 to 8.1 ps
    eco: u_egress.g_group[4].valid$_DFF_P_/D hold -2.2 ps left, setup 11.3 ps: no delay cell fits
    eco func: 50 delay cells at endpoints that repair_timing left
    eco func: worst setup 0.3 ps, worst hold -2.2 ps after repair

The partition of this build is the seventh pass's layout again (every status line equal), so its picture is
``runs/pictures/bnd_channel-final-7.png``; the top reached no final database, so it has no new picture.

Sign-off of the partition (its log, selected lines):

::

    PASS  lvs          7 of 7 items passed, 130 s
    PASS  slack        39 of 39 items passed, 587 s
    PASS  ir           2 of 2 items passed, 1955 s
    PASS  drc          3 of 3 items passed, 2819 s
    SIGNOFF PASS bnd_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Own flat timing, SS and FF in func (flat_timing_*_func.txt):

::

    pass setup all        WNS     50.4 TNS        0.0 ps, limit 0.0
    pass hold  all        WNS     26.6 TNS        0.0 ps, limit 0.0
    pass setup all        WNS    233.9 TNS        0.0 ps, limit 0.0
    pass hold  all        WNS      8.1 TNS        0.0 ps, limit 0.0

Partition status lines (STATUS.txt of the build, setup and hold WNS and TNS in ps):

::

    cts      setup core_clk 51.8 0.0 rx_fclk 211.0 0.0 ring_clk 4431.9 0.0  hold core_clk 10.0 0.0 rx_fclk 10.1 0.0 ring_clk 10.4 0.0  overflow -  drc -  cells 21220  area 3346.8 um2 (65.4% with taps)  time 129 s  03:17
    grt      setup core_clk 33.7 0.0 rx_fclk 215.1 0.0 ring_clk 4413.8 0.0  hold core_clk 9.8 0.0 rx_fclk 10.4 0.0 ring_clk 10.1 0.0  overflow 0  drc -  cells 21265  area 3350.8 um2 (65.5% with taps)  time 267 s  03:23
    route    setup core_clk 49.5 0.0 rx_fclk 206.0 0.0 ring_clk 4399.2 0.0  hold core_clk 7.9 0.0 rx_fclk 8.2 0.0 ring_clk 10.3 0.0  overflow -  drc 0  cells 21265  area 3350.8 um2 (65.5% with taps)  time 3096 s  04:16
    eco      setup core_clk 49.9 0.0 rx_fclk 204.4 0.0 ring_clk 4407.3 0.0  hold core_clk 8.1 0.0 rx_fclk 10.6 0.0 ring_clk 10.0 0.0  overflow -  drc 0  cells 21316  area 3354.5 um2 (65.6% with taps)  time 0 s  05:04
    final    setup core_clk 49.9 0.0 rx_fclk 204.4 0.0 ring_clk 4407.3 0.0  hold core_clk 8.1 0.0 rx_fclk 10.6 0.0 ring_clk 10.0 0.0  overflow -  drc -  cells 21316  area 3354.5 um2 (100.0% with taps)  time 111 s  05:08
