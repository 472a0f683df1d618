Sixth pass: the closure classes
===============================

The fifth pass's top missed by a few picoseconds in several places (record Top fifth pass from a clean checkout on a
new machine). This pass takes the misses by class, fixes each at its cause where one was found, and rebuilds the
partition from its floorplan and the top from its placement on one commit of the flow. Figures are at SS in mode
``func`` unless named otherwise, in ps. The machine has 15 cores; the partition ran at 8 threads, the top's tree and
route stages at 12.

Class 1: hold on the scan flops' D pins in shift
------------------------------------------------

Cause. The kit's Liberty gives SDFHx1's D pin three hold checks against CLK, two with ``when`` on ``!SE`` and one with
none (read in asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib). Case analysis holds ``scan_en`` at 1 in ``shift``, which
turns off the two conditioned checks and leaves the third, so every flow session in ``shift`` asked for hold on paths
into D pins that are not selected. In the fifth pass the top ECO's shift round put buffers into the receive data paths
for it, and in ``func`` those buffers delayed the data against its forwarded clock: the ingress skew at SS reached
+186.3 ps on all eight channels. Flat timing at FF in ``shift`` missed by 21.1 ps at 33 such D pins inside the
partitions (``u_chan0/u_ring_node.reg_addr[0]``, SDFHx1).

Fix. Both levels' ``shift`` constraints no longer time hold to the D pins of SDFH cells (paragraph "scan flops' D
pins"), with the reason written beside the exception. The ECO's shift round no longer lowers the receive ports'
minimum delay by 20 ps. The partition's ``shift`` timing views, written from its constraints, then carry no hold arc at
``rx_data`` (slow and fast views: setup arcs only, to ``core_clk``, ``ring_clk`` and ``scan_clk``), so the top does not
repair one.

Assertion. The gate-level shift simulation (``tests/scan_shift.sh``) now drives a new random value on every functional
input twice a cycle throughout shift, the functional clocks included (129 bits at the partition, 630 at the top), and
still reads every chain and every scan flop of the level in place. ``SCAN_MUTATION=select`` ties one scan flop's SE to
0, so that it takes D, and the simulation then fails (590 flops out of place at the partition, 1,083 at the top, on the
fifth pass's netlists). On this pass's partition: ``SCAN SHIFT PASS 4 chains, 1585 cycles``, 4,858 of 4,858 scan flops
read in place, ``random inputs: 129 bits, drawn 3170 times in 1585 cycles``.

What the repair had hidden. Without the shift round's buffers the partition alone read -130.4 to -85.5 ps of
data-to-clock skew at SS against +-100 ps: the ``rx_fclk`` path through the partition's mux and spine takes 120 to 140
ps, and a bit's wire from its pin to the flop behind it 10 to 55 ps. The tree stage now puts a delay cell (HB4xp67, 84
ps at SS) ahead of each capture flop's D pin where that brings the bit nearer -20 ps (``flow/bnd_channel/
ingress_delay.tcl``); the top's route adds about 20 ps more to the data than to the clock.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - this pass
   * - partition ingress skew alone, SS (own ingress report)
     - -16.9 to +53.9 (with the shift repair's buffers); -130.4 to -85.5 without them
     - -63.7 to -0.9, spread 3.7
   * - partition ingress skew alone, FF
     - 
     - -41.5 to -10.7, spread 3.2
   * - partition ``rx_fclk`` setup after route (status line)
     - +159.7
     - +223.8
   * - flat top, FF ``shift`` hold (fifth pass's final top, this pass's top constraints)
     - -21.1 at 33 endpoints
     - -17.5 at 8 synchronizer endpoints (class 2)

Class 2: a partition's clock pins in shift
------------------------------------------

Cause. The top's root multiplexers bring ``scan_clk`` to a partition's ``core_clk`` pin through the H-tree, to its
``ring_clk`` pin through the repeated wire along the north strip, and to its ``scan_clk`` pin through a trunk of its
own; the tree stage tunes their means to one another at SS. The partition's ``shift`` constraints took all three as one
edge. On the fifth pass's final top, early against late with the top's derate, ``u_chan0``'s ``ring_clk`` edge came
61.9 ps before its ``core_clk`` edge at SS and 48.1 ps at FF, and with class 1 set aside, flat timing at FF in ``shift``
still missed by 17.6 ps at the synchronizers from ring registers to core registers
(``u_chan0/u_ring_node.u_request_sync.stage[0][0]``, DFFHQNx1, not on a chain) and by 4.8 ps at those from the
receive registers, which hang on the ``scan_clk`` pin in shift.

Fix. The partition's ``shift`` constraints take its ``ring_clk`` and ``scan_clk`` pins' edges up to 80 ps before or
after its ``core_clk`` pin's (``set_clock_latency -source -early -80 -late 80``), and its shift hold is closed against
that window; the timing views leave it out, since the top times its own arrivals. The whole-hierarchy clock check
(``scripts/clock_tree.tcl`` in mode ``shift``) holds each partition's two pins within +-80 ps of ``core_clk``'s, early
against late. On the fifth pass's final top it reads ``u_chan0`` at -61.9 to +18.9 ps at SS and -48.1 to +6.5 ps at FF;
``make own-checks-fail-top`` fails it with a window of 0.1 ps.

Found on the way. With ``scan_en`` held at 1 at a clock gate's SE, OpenSTA passes no edge through the gate: flat
timing of the fifth pass's top at FF in ``shift`` timed 24,874 hold endpoints so, and 55,566 with ``scan_en`` free,
as the flow's own shift sessions already leave it. The own flat timing and the hand-off check now leave it free in
``shift`` too. With it free, the fifth pass's top also reads -1.7 ps of shift hold at three SRAM write-data pins.

Sign-off on the shift constraints. A first sign-off run of the partition with the window written into its ``shift``
constraints as ``set_clock_latency -source`` on the ``ring_clk`` and ``scan_clk`` ports failed two items: ``sdc``
("set a source latency on the clock, not on a pin or port") and ``constrained`` ("127 ports are timed against a clock
for setup, with hold cut"): the D-pin exception had cut the hold of every functional input, whose paths end only at
scan flops' D pins, while a clocked port must keep its hold check. The constraints now take the three clock pins as
one edge and describe the window; the partition's tree-stage shift repair and the ECO's shift round apply it
(``SHIFT_PIN_WINDOW`` = 80). In ``shift`` the functional inputs of both levels are bounded by one ``scan_clk``
period as asynchronous inputs, with no hold check, as the resets already were. Sign-off's ``sdc``, ``constrained`` and
``exceptions`` then pass on the partition and on the fifth pass's top (``--only``, commit 192ad85), and the
exceptions check notes that the false paths inside one clock rest on the project's assertion, which is the shift
simulation above.

Class 3: egress port timing
---------------------------

Cause, read on the fifth pass's final top (flat timing and top-only sessions on its routed parasitics). The 421 and
590 ps clock arrivals of the earlier reading were derated ones: without derate the reference register stands at
459.3 ps at SS and the 86 registers that ``m_axis_tready`` reaches at 447 to 461 ps. The reference shares only the
``core_clk`` pin and the root multiplexer with them, so the 5% derate takes about 63 ps of the port's window at SS. The
setup miss of -2.9 ps at ``u_egress.g_group[6].select[3]`` came from a 20.2 ps hold buffer on the ``m_axis_tready``
stem that the shift round had put there (class 1), 16 ps lost between the func round's placement estimates and the
route on the nets it repaired, 3.2 ps between the round's own reference and the flat one, and the register's tap 6 ps
before the reference. The tree stage tunes its taps on estimated wires, and the north strip's H-tree (M4) extracts at
about half the estimated capacitance: routed, its taps came 23 to 33 ps earlier than tuned, the south's 5 to 22 ps.
The hold miss of -4.0 ps at ``u_egress.consumed`` at FF reads +6.9 ps in the top's own sessions: at FF the flat
reference, a partition register, is clocked 9 ps before the top's own mean.

Fix. The ECO's clock round gives each tap that ``m_axis_tready`` reaches the count of delay buffers, added or taken out,
that leaves its egress paths no negative setup and the hold margin, on the routed parasitics. A trial on the fifth
pass's routed database took the worst setup from ``m_axis_tready`` from +19.9 to +27.0 ps at SS after the rounds,
with 0 failing endpoints at either corner in the top's sessions, and five registers on ``tap_3`` 3 to 8 ps short of the
10 ps hold margin at FF. The func round now repairs ``m_axis_tready``'s hold against a minimum delay lowered by 12 ps
(``ECO_EGRESS_HOLD_ALLOWANCE``), the 9 to 11 ps by which flat timing read it worse.

Class 4: the ECO's detailed route
---------------------------------

Read on the fifth pass's databases (the rounds' ``5_3_eco_rounds.odb`` and the routed ``5_2_route.odb``), the
router's logs and its source.

- The rounds' database holds 56,538 routable signal nets: 47,622 with their wires, bit for bit those of the routed
  database, and 8,916 without: 3,460 changed, 5,453 neighbours within 2 um of a changed cell whose pins had not
  changed, and 3 clock nets that the clock round joined. Every net has a global route but two one-pin nets; no fill is
  in it (fill comes after the ECO); ``VDD`` and ``VSS`` are special nets.
- With wires in the database, the router's first three passes route only the nets without wires and rip up none of
  the others (its incremental mode); kept wires came through those passes unchanged in both tests. But its first
  pass works every 7 x 7 gcell box of the die, and each box first lays the costs of every kept wire in and around it
  into its grid, which takes most of the pass (22.5% of a sample in one spacing lookup, 0.4% in the maze search). The
  number of nets therefore barely moves the time: 4:11 for the first tenth of the die with 8,916 nets and 3:56 with
  3,598, at 4 threads; the whole first pass took 47 min for 3,598 nets and left 10,535 violations (21,077 with the
  neighbours). The router of this OpenROAD has no option to start at a later pass.
- Every DRT-1231 stop was at a pin where a kept M2 wire ended truncated on a gcell line inside the pin, 3 to 21 nm
  short of the access point, on the lines where the third pass ends its boxes: a box ending there finds the pin by the
  cut end and none of its access points. The rounds' database holds 134 such cuts on 126 nets. On the routed database
  with boxes of 17 gcells the router stopped so at ``g_head[2].u_queue.head[30]/D``, and with the 140 cut nets routed
  again the same pass finished.

Fix. ``flow/erdenet_bnd/eco_route.tcl`` routes the cut nets again before the router starts (about 4 s), and a retry
routes only the named pins' nets instead of every signal net. The rounds no longer send the neighbours' nets back.
Not done: the route of the rounds' nets with these fixes has not been run to its end, so whether it converges and how
long it takes are open; the first pass alone projects to about 30 minutes at 8 threads, and the later passes to as
much again. Boxes of 17 gcells halved the first pass's time and violations, but need the router's single-step mode,
which is meant for its development, and were not taken. ``drt::check_drc`` on the routed database itself finds 618
violations (413 end-of-line keep-outs on M2 and M3) that its own last pass reported as 0, and 1,018 of the 1,480
violations after a first pass on 152 nets involved clock nets, so the later passes will route some kept nets again,
clock nets among them.

Class 5: lvs wells at the top
-----------------------------

The partition took the platform's tap cell for its first threshold, TAPCELL_ASAP7_75t_L, and the top
TAPCELL_ASAP7_75t_R. The top's sign-off layout export lists only the top database's masters (``MASTER
TAPCELL_ASAP7_75t_R CORE_WELLTAP``), and its wells item counted 1,576 n-wells without a tap, 197 a partition, every one
inside a partition. The partition now uses TAPCELL_ASAP7_75t_R too (``flow/bnd_channel/config.mk``), so both levels'
GDS hold one tap master.

Stage wall times
----------------

Partition, this pass at 8 threads (each stage's log): floorplan 13 s, global placement 1 min 14 s, tree 55 s, global
route 1 min 42 s, detailed route 16 min 15 s, ECO and final about 17 min with its route of 1,198 nets, timing views 2
min; from floorplan to views 48 min. Its hand-off, scan shift and own checks took 2 min 20 s, and its sign-off run 14
min at ``-j 5``.

Top, this pass (logs of each stage; the tree and route stages at 12 threads): synthesis 34 s, floorplan 18 s, global
placement 3 min 11 s, tree 4 min 12 s plus its shift repair, global route 29 min 7 s (the fifth pass's 39 min 53 s, of
which 34 min were hold repair at 2,244 endpoints; here 24 min at 2,165), detailed route 1 h 0 min 24 s (the fifth
pass's 1 h 28 min 41 s). The fifth pass's later stages: detailed route 1 h 29 min, ECO rounds 16 min, ECO route 1 h 32 min with every
signal net, final 23 min (13 min of it the flow's report), sign-off 1 h 36 min at ``-j 10`` (72 min of it lvs).
Together more than 6 hours from a clean checkout; the ECO route (class 4) and the top's sign-off, which the partition's
runs can go beside, are the places left to look.

Partition sign-off
------------------

``signoff run signoff/bnd_channel.toml`` on this pass's partition (commit 192ad85, records 93f411e): **SIGNOFF PASS
bnd_channel: 28 passed**; not applicable: frozen, macros, antenna, rebuilt, levels, faults. Worst setup +28.5 ps (SS),
hold +6.5 ps (FF), 17,862 synthesized cells, 3,332.3 um2 of cells, 8.40 mW. The record check passed against
runs/signoff.csv after its exception figures had been renewed (5,870 excepted endpoints and 11 exceptions, against 412
and 8). The own checks of the partition all pass: flat timing (setup +28.5 ps SS, hold +6.5 ps FF, shift hold +6.5
ps FF), clock tree (``core_clk`` skew 14.2 ps, insertion 127.3 ps at SS; ``rx_fclk`` insertion 96.1 ps), ingress
(above), cell mix (SLVT 3.0% of cells, 2.2% of area; 58.0% starting utilization), well taps (213 n-wells, all
tapped), and the scan shift simulation.

Class 7: IR drop
----------------

Sign-off's ir group passes both levels (top 1.01% on ``VDD``, 0.37% on ``VSS``, fifth pass). The flow's own final
report reads 2.63% on ``VDD`` at the top and 1.43% at the partition. Both take the supplies at the level's own
top-metal pins (195 ``VDD`` and 197 ``VSS`` shapes on M7 at the top); the flow analyses SS at 0.63 V with default
activity, 48.2 mW, in which the partitions draw nothing since their timing views carry no power (each SRAM 1.37 mW),
and sign-off TT at 0.70 V with the workload's activity, 183.3 mW.

Cause, read on the fifth pass's final top with the flow's own analysis (``analyze_power_grid``) and variants of it:

- Both readings take the same grid, the same 195 source shapes and find the same worst cell, ``place21533`` at
  (361.773, 161.19) um. With each instance's current taken from sign-off's power report in place of the flow's own, the
  flow's model reads 7.05 mV, which is sign-off's figure to the tenth of a millivolt. The two models therefore differ
  in current and voltage only, not in the grid.
- The worst cell sits on a ``VDD`` rail segment at y = 161.19 um, under the south edge of the read-tree buffer
  ``u_buf4.u_lo``, that is fed only from its two ends: the core's M5 straps end at y = 160.67 um and the SRAM row's
  straps start at 162.62 um, so the rail runs about 40 um without a strap above it. The 15 cells on that segment draw
  71 uA in the flow's model and 31 uA in sign-off's: the flow's default activity gives these clock-tree and read-tree
  cells more current than the workload does.
- Sensitivity of the flow's reading (one change at a time): via resistance x0.1, 1.55%; wire resistance x0.1, 0.43%;
  M1 and M2 rails x0.1, 0.76%; 0.70 V in place of 0.63 V, 2.13%; a source every 40 um in place of the pins, 2.89%.
  Sign-off's per-instance current at 0.63 V reads 1.12%.

Which reading the chip will see: the workload's current (sign-off's) is the nearer to the chip, since the flow's
default activity is not a workload; the slow corner's voltage (the flow's) is the nearer to the worst case. Together
they read 1.12%, under the top's 2% share, so the flow's 2.63% is not taken as the chip's figure. Neither model holds
the chip's grid or bumps. Not done: M5 straps over the rail gap under ``u_buf4.u_lo``, which would shorten the
segment; the grid has not been changed in this pass. Sign-off's power report also counts each SRAM's power twice, from
its Liberty view and again from the configuration's 3 mW per macro.

Top sixth pass so far
---------------------

The top was rebuilt on this pass's partition at commit 93f411e through placement, tree stage, global route and
detailed route (45,909 cells, 47.0% of the core with taps); its ECO started at fe1df6f and was running when this
record was written. The status lines (own status session at SS,
``core_clk``, ps) read:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS / TNS
     - fifth pass, setup / hold
   * - tree
     - -0.2 / -0.2
     - -5.6 / -5.6
     - +1.0 / -13.9
   * - global route
     - -26.8 / -1,086.2
     - -15.7 / -429.7
     - -12.1 / -22.2
   * - detailed route (0 router markers, 1 h 0 min 24 s at 12 threads)
     - -1.8 / -1.8
     - -16.4 / -681.4 (``ring_clk`` -14.7 / -35.1)
     - -20.5 / -17.2

.. image:: pictures/erdenet_bnd-route-6.png
   :width: 700
   :alt: the top's sixth pass after its detailed route

The picture is the routed database of the sixth pass (``5_2_route.odb``, 680.1 x 309.1 um), written as DEF and drawn
with ``flow/common/layout_image.py`` as the final stage draws its picture: the eight partitions along the south edge,
the SRAM row above them and the write buses across it.

At global route the stage's own repair ended at +1.3 ps of setup and -12.6 ps of hold (``u_egress.g_group[3].select[2]``
short of its 10 ps margin, RSZ-0064); its status session, which routes global routing again, reads the setup miss above.
The paths behind it were not read in this pass. The ECO's changes of this pass (the egress-tap step of its clock round,
the egress hold allowance, the route of cut nets) run after the detailed route and have not run on this top.

The ECO's first run on this top stopped in its clock round's egress-tap step with "no min path from m_axis_tready to
22 registers at slow" (FLW-9283): the round times the egress ports in shift, whose constraints now give the
functional inputs no input delay, and it set only the maximum one. With func's minimum delay set too (commit d61e798)
the step times all four taps; before any change it read, at worst over each tap's egress paths, ``tap_4_north_free``
setup +9.0 and hold -7.2 ps, ``tap_2_north_free`` +0.9 and +31.1 ps, ``tap_3_north_free`` +0.3 and +3.0 ps and
``tap_5_north_free`` +7.3 and +8.0 ps (the round's own reckoning, in shift with func's period, against the 10 ps hold
margin). The ECO was running again when this record was written.

The ECO's rounds then ran to their end (database ``5_3_eco_rounds.odb``; their own sessions, with the changed nets
estimated from placement, ps at the worse corner):

- Clock round: the partitions' ``core_clk`` trunk lost delay buffers (the pins' mean in shift at SS from 336.8 to 315.7
  ps) and the ``scan_clk`` trunk 2 (355.5 to 313.5 ps), with ``ring_clk`` at 322.2 ps; 3 delay buffers came out of
  the egress taps and none went in.
- Shift round: hold -5.7 ps before repair and +10.0 ps after; 556 nets to route again.
- Func round, with ``ring_in``'s minimum delay at -79.4 ps for the partitions' lead, the egress maximum delays at 627
  ps and ``m_axis_tready``'s minimum delay at -12 ps: setup -4.1 ps and hold -94.3 ps before repair, setup +1.8 ps and
  hold -16.8 ps after, 55 slew and capacitance violations repaired; 2,955 nets to route again, against 8,916 in the
  fifth pass. The paths behind the hold left were not read.

The ECO's detailed route on these rounds (2,955 nets, 12 threads) was read on its log while it ran: the router's
first pass took 14 min and left 11,098 violations (against 47 min at 4 threads and 10,535 on the fifth pass's rounds),
the first optimization pass 17 min and left 1,790, the second 1,702, and the third stood at 834 halfway through its
boxes when the machine was shut down and every run ended. Its log went with the machine, and with it every database
of the pass.

Clean-checkout build at c18f269
-------------------------------

``make signoff`` ran from a clean clone of commit c18f269 with an empty build folder on a new machine (15 cores of an
Intel Xeon at 2.0 GHz under KVM, 47 GB), from 03:21. The project's CI ran beside the partition from 03:34 to 04:02 (its
placement, tree, global route and the first passes of its detailed route), and the egress-window probes below ran
beside the top's global route at 2 threads. Stage times on this machine, from each stage's log:

.. list-table::
   :header-rows: 1

   * - stage
     - this machine
     - the sixth pass before
   * - partition synthesis to floorplan
     - 2 min 35 s
     - 
   * - partition global placement
     - 2 min 40 s
     - 1 min 14 s
   * - partition tree
     - 2 min 46 s (CI beside it)
     - 55 s
   * - partition global route
     - 5 min 14 s (CI beside it)
     - 1 min 42 s
   * - partition detailed route
     - 41 min 21 s (8 threads)
     - 16 min 15 s
   * - partition ECO with its route, fill, final report
     - 47 min (its detailed route of 1,198 nets 42 min, against 41 min for the first route), 3 min, 2 min
     - about 17 min together
   * - partition to its views
     - 2 h 0 min
     - 48 min
   * - partition sign-off run (``-j 3``, beside the top's flow)
     - 1 h 7 min 31 s
     - 14 min at ``-j 5``
   * - top floorplan, placement
     - 3 min, 14 min
     - 18 s, about 4 min
   * - top tree and its shift repair
     - 18 min, then 7 min of status sessions
     - 4 min 12 s and its shift repair
   * - top global route
     - 1 h 1 min 22 s
     - 29 min 7 s
   * - top detailed route
     - not ended: its first pass stood at 90% with 12,337 violations after 61 min (12 threads)
     - 1 h 0 min 24 s

The machine runs every stage 2.2 to 3 times as long as the one before, which makes the projection of ``make signoff``
on it about 13 hours: about 2 hours to the partition's views, 7 to 8 for the top's flow and 4 for the top's sign-off
run. Every figure of the build that is read so far equals the sixth pass's: the partition's final status (setup
+25.1 ps, ``rx_fclk`` +224.4 ps, hold +6.5 ps, 21,294 cells, 3,332.3 um2) and the top's tree status (setup -0.2 ps,
hold -5.6 ps on ``core_clk``, 43,907 cells), so the flow repeats exactly at these thread counts on the new machine.

The partition's sign-off on this build: **SIGNOFF PASS bnd_channel: 28 passed**; not applicable: frozen, macros,
antenna, rebuilt, levels, faults. Setup +28.5 ps, hold +6.5 ps, 8.40 mW, 17,862 synthesized cells, as in the sixth
pass. Its hand-off views, scan shift (``SCAN SHIFT PASS 4 chains, 1585 cycles``), own checks (well taps: 213 n-wells,
all tapped) and floorplan checks (27 rules, 0 failed) pass.

The top's stages on this build equal the sixth pass's to the tenth of a picosecond: the tree stage reads setup -0.2 ps
and hold -5.6 ps on ``core_clk``, the global route setup -26.8 ps (TNS -1,086.2 ps) and hold -15.7 ps (TNS -429.7
ps) with 0 overflow. The global route's hold repair found 2,165 endpoints under its 10 ps margin and ended at -12.6 ps
at ``u_egress.g_group[3].select[2]`` (RSZ-0064), with one hold buffer inserted and 39 cells resized, after its
iterations from about the 1,270th to the end had all named that endpoint. The detailed route started at 07:20; its first pass stood at 90% of its boxes with 12,337 violations at 08:21,
when this record was written, and the run ends with the session, so the ECO, final database, hand-off, own checks and
sign-off of the top have not run on this build.

Class 3 again: the egress window
--------------------------------

``flow/erdenet_bnd/egress_window.tcl`` (``make egress-window``) reads, for each of the 86 registers that
``m_axis_tready`` reaches, its setup slack at SS and hold slack at FF from the port in ``func``, and their sum: the
window within which a delay on the register's data path can move the two. On the tree stage's database of this build
(``4_1_cts.odb``, wires estimated from placement, the constraints read after the wires as in the ECO) the windows run
from 18.9 to 53.8 ps; the worst setup and hold of the whole stage (-0.2 and -5.6 ps) are among them. The narrowest is
``u_egress.g_group[8].select[2]`` (setup +18.0, hold +0.8 ps), whose paths, read in full, show where its window goes
(ps):

.. list-table::
   :header-rows: 1

   * - term
     - ps
   * - period less the port's 612 ps, uncertainty (30 and 10) and the flop's setup and hold (31.8 and 6.2)
     - 251.2
   * - data path from the port: 179.7 at SS, late, less 63.7 at FF, early
     - -116.0
   * - the register's clock against the reference's (``u_egress.g_group[4].select[0]``): 69.6 earlier at SS, early
       against late, and 46.7 later at FF, late against early
     - -116.3
   * - window
     - 18.9

- At SS the data path runs through ``place28672``, a BUFx2 that drives 17 loads at a slew of 128.5 ps and takes
  84.3 ps alone; at FF the shortest path takes another branch of the same fanout tree. The port's fanout tree spreads
  between the corners by 116 ps.
- The register (on ``tap_3_north_free``) and the reference (on ``tap_4_north_free``) share the clock path only to the
  H-tree's first buffer (90.8 ps at SS), and both stand behind seven BUFx4 delay buffers. Of the clock term, about 81 ps
  is the 5% derate on the two paths below that buffer at both corners, for which the timer credits no common path
  (``clock reconvergence pessimism 0.0`` against a reference pin), and 35 ps the two branches' own skew (21 ps at SS,
  14 ps at FF, without derate).

Trials on the same database, in the same probe (``WINDOW_TRIAL_MASTERS``, ``WINDOW_TRIAL_READY``):

.. list-table::
   :header-rows: 1

   * - trial
     - windows
     - worst setup / hold
   * - as built
     - 18.9 to 53.8
     - -0.2 / -5.6
   * - the 23 delay buffers above the registers and off the reference's path as HB1xp67
     - 23.6 to 68.8
     - -8.0 / -5.6
   * - the same as HB2xp67, HB4xp67
     - 23.6 to 91.9, 23.6 to 141.6
     - +4.2 / -31.6, +4.2 / -155.7
   * - the same as BUFx2
     - 12.7 to 49.0
     - -35.2 / -5.6
   * - setup repaired with ``m_axis_tready``'s maximum delay at 652 ps, windows read at 612 ps
     - **38.3 to 82.6**
     - +31.4 / -7.1 (no cell added: the repair resized the fanout tree)

HB delay cells in place of the BUFx4 chains, which slow the clock more at SS than at FF, widen the broad windows but
the narrowest by 4.7 ps only, since its window goes mostly to the data path and the derate. Resizing the port's fanout
tree for setup against a tighter budget widens the narrowest by 19.4 ps. The ECO's func round now does that ahead of
its hold repair (``ECO_EGRESS_WIDEN`` = 40 ps, reason in ``flow/erdenet_bnd/eco.tcl``). Not done: it has not run on a
routed database, and the flat check's allowances (15 ps of setup and 12 of hold) still ask for 27 ps of each window
beyond sign-off's, so the narrowest registers may close at sign-off and not in flat timing. The tree stage's repair,
where the global route's hold repair also stalls on ``u_egress.g_group[3].select[2]`` (-12.6 ps through 1,550 of its
iterations on this build), would be the earlier place for the same step; it was not moved there, since that would
rebuild the top from its tree.

A trial of that step in the tree stage, ahead of its repair (the same four lines as the ECO's, with 40 ps, put into
``flow/erdenet_bnd/post_cts.tcl`` of a scratch clone that was not committed, in a build folder of its own on this
build's placed top, 12 threads), took the tree stage's status from setup -0.2 and hold -5.6 ps to setup +1.1 and hold
-2.0 ps. Its global route's setup repair then ended at +0.1 ps at ``u_sequencer.packet_left[2]``, no longer at an
egress register, but its hold repair stalled as before, now on ``u_egress.g_group[4].select_low[2]`` at -10.1 ps
(against -12.6 ps at ``g_group[3].select[2]`` without the step), its iterations from about the 800th to the 2,000th
all naming that endpoint; the trial was stopped there. The step alone does not open enough window for the global
route's 10 ps hold margin. A clock for the egress registers that shares more of its path with the reference, or a
reference that the timer credits as common, would give back up to 81 ps of derate.
