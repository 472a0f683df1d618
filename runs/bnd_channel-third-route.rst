Partition third route to GDS
============================

The third pass of ``bnd_channel`` from synthesis to GDS, with the partition RTL of commit 0aa2d86 and the flow of commit
97a11a0, at 6 threads (``make abstract-bnd_channel`` in a clean build folder). Synthesis now keeps the ring node's state
register in the RTL's binary code, and the ECO repairs slew and capacitance on the routed wires. The run was started at
commit 35eeb55 and taken up again from its ECO twice, at 715c010 and at 97a11a0; the stages before the ECO are the same
at all three.

.. image:: pictures/bnd_channel-routed-3.png
   :width: 130

The picture is the final DEF drawn by ``flow/common/layout_image.py`` at 700 x 1,700 pixels.

Why the synthesis changed
-------------------------

The second route's sign-off failed only in rtl: 83 registers of the ring node differed from the RTL, and the ring
node's ``state[2]`` had no partner. Runs of ``signoff run --only rtl`` on copies of the second route's databases showed
that the synthesized netlist and the floorplan (scan flops swapped, chains not yet stitched) both pass, and that the
placed database, with its chains stitched, fails. Synthesis had recoded the three-state register into three bits, and
the comparison could not pair those bits once their scan inputs were tied into a chain. ``flow/bnd_channel/
synth_canonicalize.tcl`` sets ``fsm_encoding`` to ``none`` on that register alone. No other register of the partition
is recoded, and the synthesized netlist has 17,862 cells against 17,817.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS core / rx (ps)
     - hold WNS (ps)
     - overflow, markers
     - cells
     - area
   * - clock tree
     - +26.1 / +158.2
     - +10.0
     - 
     - 21,080
     - 3,313 um2, 64.8%
   * - global route
     - +11.9 / +160.0
     - +9.6
     - 0
     - 21,140
     - 3,318 um2, 64.9%
   * - detailed route, extracted (ECO's reading)
     - +34.2 (core)
     - +6.6 func, +5.1 shift
     - 0 markers
     - 21,140
     - 3,318 um2, 64.9%
   * - ECO, extracted (shift round's reading)
     - 
     - +5.0 shift
     - 0 markers
     - 21,144
     - 3,319 um2, 64.9%

Detailed routing took 45 minutes over five passes (6,652, 709, 372, 5 and 0 markers).

Sign-off
--------

The first sign-off run on this pass, before the ECO repaired slew, failed two checks. rtl passed every item but the
pending row of the register correspondence, which it asked to remove, since nothing failed under it. electrical found
68 pins over the 320 ps slew limit at SS (worst 415 ps), all loads of one 104-load net (BUFx10 ``place1804``) that the
repair at global route, 20% inside the limits, had left. Every other check passed. The ECO's func round now counts slew
and capacitance violations on the extracted wires and runs repair_design with the same margins: it found 69 and
inserted 4 buffers on 4 nets. Its detailed route then stopped with DRT-1231 on the scan enable pin of a flop beside
one of them, on a net that the repair had not touched. The ECO now routes again, on their global routes, the nets of
every cell within 2 um of a new or resized cell: 833 nets, 823 of them beside the changed cells. That route took 30
minutes over seven passes (2,509, 403, 353, 8, 2, 2 and 0 markers), and the shift round found nothing to repair.

``signoff run signoff/bnd_channel.toml --record`` on the database after that ECO (4 cores, 34 minutes) gave SIGNOFF FAIL with 25 checks passed and one failed. Slew
is still over the limit at 6 pins at SS (worst 372 ps against 320 ps, ``_28841_/A1``), though no longer at TT or FF:
the ECO's repair_design, timed on the extracted wires with estimated wires for what it changed, buffered 4 nets and
left these, and the routed buffers came out slower. The next step is a second ECO round on the rerouted database, with
the repair judged again on its own extraction.

That reading of the cause was wrong, as the next section shows.

Every other check passed, rtl among them (every register's next state matches the RTL; 24 of 15,297 compare points, CRC
bits of the parser, rest on 20,000 random cycles), with drc, lvs, equiv, gatesim, crossings, slack, power, ir, bench,
coverage and mutants. Its figures replace the second route's in ``runs/signoff.csv``.

ECO on the constant nets
------------------------

The 6 pins lie on one net, driven by an INVx1 from the ``scan_mode`` port. The flow's extraction of the routed
database reads the same slews as sign-off (372.3 ps at ``_28841_/A1``), and the net was already over the limit before
the ECO (357.7 ps at its driver). The func SDC holds ``scan_mode`` and ``scan_en`` at 0 by case analysis, and
repair_design passes over a net that case analysis holds constant, while sign-off still judges its slew. The ECO's
func round now frees the ports that the func SDC holds at 0 (``ECO_FUNC_ZERO_PORTS``) while it counts and repairs slew
and capacitance, and holds them again for timing repair. A trial on the routed database buffered 5 nets, resized one
cell and left no violation.

The ECO stage ran again on the same routed database with the flow of commit 3280183 (6 threads): repair_design
inserted 5 buffers and resized one cell, 1,146 nets were routed again, 1,133 of them beside the changed cells, and the
detailed route took 29 minutes over five passes (3,080, 392, 354, 12 and 0 markers). The shift round found nothing to
repair (worst hold 6.5 ps). The partition now has 21,145 cells.

``signoff run signoff/bnd_channel.toml -j 6 --record`` on that database, at commit 47e4e9c with the pending rows of the
slew removed, gave **SIGNOFF PASS**: 26 checks passed, and frozen, macros, antenna, rebuilt, levels, goals, faults and
record had nothing to judge. It took 23 minutes. Excerpts:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 140 s
   PASS  slack        39 of 39 items passed, 141 s
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1137 s
   PASS  rtl          6 of 6 items passed, 1135 s
   PASS  gatesim      24 of 24 items passed, 1228 s
   PASS  mutants      2 of 2 items passed, 1386 s
   figures: ... cell_area_um2=3319.3 wire_length_um=1.0901e+05 power_mw=8.4391 period_ns=0.94118
            setup_slack_ns=0.034102 hold_slack_ns=0.006527 timed_endpoints=20766 ...
   SIGNOFF PASS bnd_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures replace the earlier ones in ``runs/signoff.csv``. Setup slack at sign-off is +34.1 ps and hold +6.5 ps.
The timing views for the top were written from this database, each corner in a session of its own. They differ from
the views of the first ECO by under 1 ps in the arcs read (for example 152.79 against 152.95 ps).
