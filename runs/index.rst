Runs
====

One row for each run that decided something. Timing is at SS in mode ``func`` with 5% derates and the specification's
uncertainty, in ps. Hold before a clock tree is not meaningful and is left out.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS core / rx
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - descriptor depth 8, 16, 32
     - partition
     - a4ca06c
     - placement
     - 
     - 
     - 
     - 
     - 
     - 13,847 to 17,627 cells
     - Partition size against descriptor depth
   * - first placement
     - partition
     - 0aa2d86
     - detailed placement
     - +94.7 / +204.4
     - 0
     - 
     - 0.37 in 8 tiles (placement), 0 (global route)
     - not run
     - 2,956 um2, 57.9%
     - Partition first placement
   * - first route to GDS
     - partition
     - 432ed0d
     - routed, filled, GDS
     - +27.0 / not read after route
     - 0
     - +8.2 func, -11.6 shift (FF)
     - 0 (global route)
     - 0 router markers; 37 DRC markers in 6 of 36 windows
     - 3,274 um2, 64.0%
     - Partition first route to GDS
   * - first placement
     - top
     - 59e2d95 (RTL)
     - detailed placement
     - -47.9 / met (first try -258.2)
     - -2,137.3
     - 
     - 0 (global route)
     - not run
     - 47% with macros, 37,147 cells
     - Top first placement
   * - second placement
     - top
     - 00d6b5e
     - detailed placement
     - +5.4 / met (intermediate -35.2)
     - 0
     - 
     - 1 on M6 (global route)
     - not run
     - 47% with macros, 37,971 cells
     - Top second placement
   * - second route to GDS
     - partition
     - 14484aa
     - routed, ECO, filled, GDS, sign-off run (rtl open)
     - +36.8 / +150.0 (own flat check)
     - 0
     - +6.2 func and shift (FF)
     - 0 (global route)
     - 0 router markers; none beyond stock rules
     - 3,314 um2, 64.8%, 21,090 cells
     - Partition second route to GDS
   * - clock tree and global route
     - top
     - 14484aa
     - global route (detailed route unfinished)
     - -4.4 / +147.0
     - -10.1
     - -18.8 (SS)
     - 0
     - not run
     - 46.9% with macros, 44,066 cells
     - Top clock tree and global route
   * - third route to GDS
     - partition
     - 35eeb55, ECO 97a11a0
     - routed, ECO, filled, GDS, sign-off run
     - +34.2 / not read after route (ECO's reading)
     - 0
     - +6.6 func, +5.1 shift
     - 0 (global route)
     - 0 router markers
     - 3,318 um2, 64.9%, 21,140 cells
     - Partition third route to GDS
   * - third route, ECO on the constant nets
     - partition
     - 35eeb55, ECO 3280183, sign-off 47e4e9c
     - routed, ECO, filled, GDS, SIGNOFF PASS
     - +34.1 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0 (global route)
     - 0 router markers, drc passes
     - 3,319 um2, 64.9%, 21,145 cells
     - Partition third route to GDS, section ECO on the constant nets
   * - route to GDS
     - top
     - 4ec906c
     - routed, filled, GDS (ECO stopped), sign-off run without drc
     - +2.6 (extracted, trunk wires missing)
     - 
     - -9.3 func, -67.8 shift (extracted, trunk wires missing)
     - 0 (global route)
     - 0 router markers
     - 46.9% with macros, 44,017 cells
     - Top route to GDS
   * - second route
     - top
     - 802194a, ECO 6ef380a
     - routed (ECO's route killed for memory), filled copy read by sign-off without drc
     - -49.9 (flat, without ECO)
     - -2,187.3
     - +27.0 SS, -7.1 FF on ``core_clk``; -18.4 on ``ring_clk`` (flat, without ECO)
     - 0 (global route)
     - 0 router markers; drc not run
     - 96,847 um2 with macros, 47.0%, 44,443 cells
     - Top second route
   * - ECO and final database
     - top
     - fafc122
     - ECO (clock, shift and func rounds), routed, filled, GDS, sign-off run
     - -81.6 (flat)
     - -528.6
     - +18.1 SS, -9.4 FF on ``core_clk``; -65.2 SS on ``ring_clk`` (flat)
     - 0 (global route)
     - 0 router markers
     - 97,089 um2 with macros, 47.1%, 46,912 cells
     - Top ECO and final database
   * - third route, ECO rounds
     - top
     - b631f3a (tree), 3efa380 (ECO rounds)
     - routed; ECO rounds saved, ECO's detailed route not run
     - -59.4 (status, routed); +3.5 (ECO's own reading)
     - -977.1 (status, routed)
     - -18.8 on ``core_clk`` (status, routed); +10.0 (ECO's own reading)
     - 0 (global route)
     - 0 router markers
     - 96,965 um2 with macros, 47.0%, 45,598 cells (routed)
     - Top third route on the partition's final views
   * - third pass, ECO route and final
     - top
     - a3e1dbb (tree b631f3a, ECO 3efa380)
     - ECO detailed route, fill, GDS, own checks, scan shift, hand-off, sign-off
     - +0.1 (status); -12.0 (flat)
     - 0 (status); -124.6 (flat)
     - +4.1 on ``core_clk`` (status); flat +27.0 func, -38.4 FF shift
     - 
     - 0 router markers
     - 97,104 um2 with macros, 47.1%, 46,750 cells
     - Top third pass: ECO route, final database and sign-off
   * - fourth pass from a clean checkout
     - top
     - 060c245 (tree), e56ee03 (ECO)
     - tree, global and detailed route, ECO rounds
     - -20.5 / +155.9 (status, routed); +0.9 (ECO rounds)
     - -421.3
     - -17.2 on ``core_clk``, -13.9 on ``ring_clk`` (status, routed); +7.1 func, +10.0 shift (ECO rounds)
     - 0 (global route)
     - 0 router markers
     - 97,033 um2 with macros, 47.0%, 46,234 cells
     - Top fourth pass from a clean checkout
   * - fifth pass, clean checkout on a new machine
     - both
     - 997febf (flow), 14ba6d1 (ECO route)
     - partition to sign-off; top through ECO rounds, ECO route (three incremental tries stopped on DRT-1231, then every signal net afresh), final database, own checks, scan shift, hand-off, sign-off to its end (SIGNOFF FAIL: slack -3.9 ps, lvs open on the tool's wells item)
     - partition +34.1 (sign-off); top -3.1 / +48.3 (status), -3.1 / +31.0 (flat)
     - top -18.9 (flat, 7 endpoints)
     - partition +6.5 FF; top +2.7 on ``core_clk`` (status), flat -4.0 FF func, -21.1 FF shift
     - 0 (global route)
     - 0 router markers (route and ECO route)
     - partition 21,145 cells; top 97,232 um2 with macros, 47.1%, 47,982 cells
     - Top fifth pass from a clean checkout on a new machine
   * - make signoff from a clean checkout, partition steps
     - partition
     - d2f8eee (flow), 20880d7 (sign-off steps)
     - synthesis to GDS and views, sign-off, hand-off, own checks
     - +34.1 / met (sign-off)
     - 0
     - +6.5 FF (sign-off)
     - 0 (global route)
     - sign-off drc passes
     - identical to the build that the top reads
     - Partition through make signoff from a clean checkout
   * - sixth pass, partition from its floorplan
     - partition
     - 192ad85 (records 93f411e)
     - floorplan to GDS, views, hand-off, own checks, scan shift, sign-off
     - +25.1 / +224.4 (status); +28.5 (sign-off)
     - 0
     - +6.5 FF (sign-off), shift +6.5 FF (flat)
     - 0 (global route)
     - 0 router markers; sign-off drc passes
     - 21,294 cells, 3,332.3 um2, 58.0% starting
     - Sixth pass: the closure classes
   * - sixth pass, top
     - top
     - 93f411e
     - placement, tree, global and detailed route; ECO running when the record was written
     - -1.8 / +214 (route status)
     - -1.8
     - -16.4 ``core_clk``, -14.7 ``ring_clk`` (route status)
     - 0 (global route)
     - 0 router markers
     - 45,909 cells, 96,998.9 um2 with macros, 47.0%
     - Sixth pass: the closure classes
   * - clean-checkout build, sixth pass again
     - both
     - c18f269
     - partition to sign-off, hand-off and own checks; top through global route, its detailed route running when the
       record was written (the machine 2.2 to 3 times slower)
     - partition +28.5 (sign-off); top -26.8 / +214.0 (global route status), equal to the sixth pass
     - top -1,086.2 (global route)
     - partition +6.5 FF (sign-off); top -15.7 ``core_clk`` (global route status)
     - 0 (global route)
     - partition sign-off drc passes
     - partition 21,294 cells; top 43,907 cells at the tree
     - Sixth pass: the closure classes, section Clean-checkout build at c18f269
   * - seventh pass, four mends
     - both
     - 7c96bff (sign-off at 7cbe1ad)
     - partition to sign-off, hand-off and own checks; top through global route, its detailed route running when the
       record was written
     - partition +50.4 (sign-off); top +1.9 / +203.8 (global route status)
     - 0
     - partition +8.1 FF (sign-off), shift +9.5 FF (flat); top -21.1 ``core_clk`` (global route status)
     - 0 (global route, both levels)
     - partition 0 router markers; sign-off drc passes
     - partition 21,316 cells, 3,354.5 um2, 58.6% starting; top 45,456 cells at global route
     - Seventh pass: four mends after the RTL freeze
   * - seventh pass from a clean checkout
     - both
     - 73c6bea; ECO trial 89dfa8c
     - partition to sign-off (record compared) and own checks; top through detailed route and ECO rounds, its routed
       database then lost to the key fault mended at 1b0e20e
     - partition +50.4 (sign-off); top -6.1 / +204.3 (route status)
     - top -106.1 (route status)
     - partition +8.1 FF (sign-off); top -17.8 (route status), -14.4 after the ECO's func round, -2.2 in its trial
       with the new fallback
     - 0 (global route, both levels)
     - partition sign-off drc passes; top 0 router markers
     - partition 21,316 cells; top 45,456 cells at detailed route
     - Seventh pass: four mends after the RTL freeze, section The pass again from a clean checkout
   * - eighth pass, the top's ECO on the global routes
     - both
     - 19a9eea
     - partition to sign-off (record compared); top through its ECO rounds on the global routes; its detailed route
       started and not ended
     - partition +49.9 (status), sign-off passes; top +0.5 after the rounds, -18.1 on the rounds' status line
     - top -648.3 (rounds' status line)
     - partition +8.1 (status); top -4.2 after the rounds, -10.0 on their status line
     - 0 (global route, both levels)
     - partition sign-off drc passes
     - partition 21,316 cells
     - Eighth pass: the top's ECO on the global routes
   * - ninth pass, the ECO's rounds twice on the global routes
     - both
     - 91f6124, 89737c7
     - partition to sign-off (record compared); top from synthesis to GDS, hand-off, scan shift, own checks and
       sign-off
     - partition +49.9 (status), sign-off passes; top +2.1 after the swaps (flat-reference budgets), -13.7 on the
       final status line (flow SDC), -12.4 flat
     - top -897.4 (final status line)
     - partition +8.1 (status); top -15.3 (final status and flat, a scan input)
     - 0 (global route, both levels)
     - top 0 router markers
     - partition 21,316 cells; top 46,193 cells
     - Ninth pass: the ECO's rounds twice on the global routes
   * - tenth pass
     - both
     - the ninth pass's flow with the repairs of the record: 6509d55 to the ECO rounds, ea4521e for the detailed
       route, 2009026 for the threshold swaps and the final database
     - partition to its views; top from synthesis to GDS and its own checks; sign-off of its slack, clocks and
       electrical groups only
     - top -3.1 (global route), +1.7 after the rounds (their estimates), -5.0 on the final status line (flow SDC), -5.9
       after the swaps (flat-reference budgets), -2.7 flat
     - top -10.0 (final status line)
     - top -2.9 (global route), +4.7 (final status line), +1.6 flat
     - 0 (global route)
     - top 0 router markers
     - top 45,815 cells
     - Tenth pass: repairs for the ninth pass's sign-off misses
   * - mutants
     - both
     - 5ce3537
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - Mutants at both levels
