Partition through make signoff from a clean checkout
====================================================

The partition's part of ``make signoff``, from a fresh clone of the repository with an empty build folder, at 6
threads for the flow as the Makefile sets. ``make abstract-bnd_channel`` built the partition from synthesis to its
timing views at commit d2f8eee, and the partition's steps of ``make signoff`` ran at commit 20880d7 (``make -k
signoff-run-bnd_channel handoff-bnd_channel scan-shift-bnd_channel own-checks-bnd_channel check-bnd_channel`` with
``SIGNOFF_THREADS=3``). The partition's flow, constraints and RTL are the same at both commits, so no stage ran again
at the second; the scan shift simulation is the later one, with every scan flop read in place. The top's steps of
``make signoff`` were not run from this checkout.

Reproduction
------------

The flow ran from 12:43 to 14:21 (98 minutes, beside a top route at 12 threads). Its results were compared with the
build folder whose partition the top's back end reads:

.. list-table::
   :header-rows: 1

   * - result
     - comparison
   * - timing views at three corners and LEF
     - identical files
   * - final netlist and DEF
     - identical files
   * - final GDS
     - identical layout (KLayout's layout comparison); the files differ in their time stamps
   * - final SPEF
     - identical but for the date in its header

Every stage of the partition thus repeats exactly at 6 threads, and the top's back end reads the same partition that
a clean checkout builds.

Sign-off and own checks
-----------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 965 s
   PASS  drc          3 of 3 items passed, 2209 s
   PASS  gatesim      24 of 24 items passed, 2411 s
   PASS  mutants      2 of 2 items passed, 2664 s
   SIGNOFF PASS bnd_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The sign-off's slack figures are those of the run recorded in ``runs/signoff.csv`` (setup +34.1 ps at SS, hold +6.5 ps
at FF). The run took 44 minutes at ``-j 3``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - hand-off views
     - GDS, LEF, netlist, SPEF, both SDCs and Liberty at three corners written
   * - scan shift simulation
     - pass, 4 chains in 1,585 cycles, 4,858 of 4,858 scan flops read in place
   * - flat timing, SS and FF, func and shift
     - 0 failed in each of the four sessions
   * - clock tree and ingress report, SS and FF
     - 0 failed
   * - threshold mix, well taps
     - 0 failed; 213 n-wells, all reach a tap
   * - placed checks, func and shift; floorplan targets
     - 0 failed; 27 rules, 0 failed
