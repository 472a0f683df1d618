Eighth pass: the top's ECO on the global routes
================================================

The seventh pass's RTL and partition, with the top's back end changed in two steps: threshold swaps on the routed
database after the ECO (commit 033b78d), and the ECO's clock, shift and func rounds moved ahead of the one detailed
route, onto the global routes' parasitics (commit 19a9eea). ``make signoff`` ran from a clean clone of 19a9eea with
an empty build folder, from 13:58, on a machine of 15 cores (Intel Xeon at 2.0 GHz under KVM, 47 GB). The partition
ran at 8 threads, the top's stages at 12, as ``make signoff`` pins them. Figures are in ps, at SS for setup and FF for
hold, in mode ``func`` unless named otherwise. This record was written while the top's detailed route ran; the
session ended with that route unfinished, so no figure of the routed top, the swaps, the final database or the top's
sign-off is given here.

Why the ECO moved
-----------------

A detailed route of the routed top passes over the whole die whatever the number of nets: on the fifth pass the ECO's
route took 1 h 32 min against the first route's 1 h 29 min, and on the sixth and seventh passes it did not end within
the session. The whole chain from a clean checkout (partition, top route, ECO rounds, ECO route, final database, top
sign-off) was over 7 hours on the fastest machine seen and over 10 on this one, so no session could reach the top's
sign-off from an empty build folder. With the rounds on the global routes the top is routed once; what the route
then leaves against the rounds' estimates is repaired by swapping cells between the kit's R, L and SL flavours, which
share one layout, so no wire changes (flow/erdenet_bnd/eco_vt.tcl). The rounds' code is the same; they now read a
SPEF of the global routes (flow/erdenet_bnd/grt_parasitics.tcl) and estimate from placement only the nets that an
earlier round changed, marked ``eco_changed``. The old ECO route (flow/erdenet_bnd/eco_route.tcl, eco_route.sh) stays
in the tree and no target runs it.

Partition
---------

Every status line of the partition equals the seventh pass's (route setup +49.5, hold +7.9; ECO +49.9 / +8.1; 21,316
cells, 3,354.5 um2). Its stages took: global route 6 min, detailed route 51 min (3,065 s for the router), ECO rounds
with their routes 50 min, views to 127 min from the start. The sign-off ran beside the top at ``-j 3``:

.. code-block:: text

   SIGNOFF PASS bnd_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check was among the 28 (26 of 26 items), so every recorded figure of the partition repeated. Its checks
in the same branch passed: flat timing, clock tree and ingress at SS and FF (0 failed each), cell mix, placement,
floorplan (27 rules, 0 failed), well taps (213 n-wells, all reach a tap) and the scan shift (``SCAN SHIFT PASS 4
chains, 1586 cycles``).

Top through its ECO rounds
--------------------------

Stage times (each stage's log): placement ended 16:17, the tree 12 min 10 s plus its shift repair 3 min, global route
44 min 4 s (ended 17:22). Each stage's status line and clock figures then took 7 to 24 min: the status of the global
route and of the ECO each run a full global route again in their own session.

The tree and global route repeat the seventh pass's lines exactly (tree setup +0.9, hold -8.5; global route setup
+1.9, hold -21.1 with TNS -4,367.5, ``ring_clk`` hold +1.5, 0 overflow).

ECO rounds on the global routes (17:46 to 17:59, 13 min with the SPEF):

- Clock round: the partitions' ``core_clk``, ``ring_clk`` and ``scan_clk`` trunks kept all their delay buffers (each
  count was timed; none came nearer zero). ``m_axis_tready`` reaches 86 registers on 4 taps; taps 2, 3 and 5 of the
  north strip gained 2, 1 and 1 delay buffers, which took their egress setup from -20.9, -15.2 and -11.5 to +5.7,
  +6.6 and +2.3, with hold +17.1, -1.0 and +3.8.
- Shift round: hold -15.1 before repair, +10.0 after; 350 nets changed.
- Func round, with ``ring_in``'s minimum delay at -116.6 for the partitions' lead and the egress maximum delays at
  627: setup -25.5 and hold -105.8 before repair; 21 slew and capacitance violations repaired; the widened egress
  repair reached setup +0.5; hold repair and 100 delay cells of the fallback left setup +0.5 and hold -4.2 at
  ``u_egress.g_group[4].select_low[2]``. Five egress select registers fit no delay cell (hold -4.2 to +4.8 against
  the floor of 6 with setup 7.3 to 21.3). 1,003 nets changed.

The rounds time each changed net on a placement estimate. The stage's status line, in a fresh session with every net
on a new global route and its estimate, reads:

.. code-block:: text

   eco      setup core_clk -18.1 -648.3 ... ring_clk 3694.2 0.0  hold core_clk -10.0 -99.2 ... ring_clk 16.5 0.0

so the status and the rounds differ by 18.6 ps of setup on the worst path. A probe in a session of its own (3
threads, beside the route) routed the rounds' database globally again as the status does and read its paths (below).

Detailed route
--------------

``flow/erdenet_bnd/route.tcl`` started on the rounds' database at 18:22 with 12 threads. It had not ended when the
session had to land; the swaps, fill, final database, GDS, the top's sign-off, hand-off, scan shift and own checks
did not run in this pass.

Probe of the rounds' worst paths
--------------------------------

Setup, ``core_clk``: the worst two endpoints are descriptor-queue heads fed from a partition's ``desc_len`` pins
(``g_head[5].u_queue.head[7]`` -18.1, ``g_head[7].u_queue.head[15]`` -15.5), then egress outputs
``m_axis_tdata[384..463]`` at -12.0 to -9.6 against the flat SDC's 612 ps. The worst path holds three HB4xp67 hold
buffers of earlier repairs, and the first of them drives 7.6 fF with a 144 ps slew at SS:

.. code-block:: text

   u_chan5/desc_len[4] (bnd_channel)     318.4  638.8
   hold33711/Y (HB4xp67_ASAP7_75t_R)     189.3  828.2
   _28180_/Y (OR3x1_ASAP7_75t_SL)         72.2  900.4
   hold33715/Y (HB4xp67_ASAP7_75t_R)     114.2 1014.6
   ...
   hold32373/Y (HB4xp67_ASAP7_75t_R)     116.6 1235.8
   ...
   g_head[5].u_queue.head[7]$_DFFE_PP_/D        1367.4   slack -18.1

Hold, ``core_clk`` at FF: SRAM write-data pins of ``u_buf5.u_hi`` and ``u_buf4.u_lo`` (``wd_in``) at -10.0 to -5.1,
then ``u_egress.g_group[4].select_low[2]`` at -4.8, the register that the round's fallback left at -4.2.

So the gap between the rounds and the status is on nets that the repairs changed: hold buffers whose new global routes
and loads the placement estimate took lighter. The swaps may give those hold buffers a faster flavour where the hold
slack through them allows; whether that covers 18 ps, and what the detailed route leaves there, was not measured in
this pass.

What this pass shows
--------------------

- The top's flow from a clean checkout reaches the start of the detailed route at 4 h 24 min on this machine (partition
  views 2 h 7 min, top placement 12 min, tree 16 min, global route 44 min, status lines 55 min in all, ECO rounds 13
  min). The first route on this machine took 1 h 29 min on the fifth pass, and the final database about 25 min.
- The threshold swaps have not run on the top. Whether they cover what the route leaves is open; on the rounds'
  status line the setup miss is 18.1 ps, more than the few ps that they were written for.
