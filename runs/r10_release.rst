.. ====================================================================
.. r10_release.rst   Release run of release 1.1
.. ====================================================================

==================================
r10: release run of release 1.1
==================================

Run r10 built both revisions from a clean clone of commit e55a759 with
an empty ``build/`` and signed both off under the sign-off command's
release bars, in one call of ``make signoff SIGNOFF_FLAGS=--release``,
then built and checked the hand-off views with ``make handoff
handoff-eco`` on the same clone. Deck draws of ``--seed`` ran beside it.

==========================================  ======================
Step                                        Wall time
==========================================  ======================
``make signoff SIGNOFF_FLAGS=--release``    88 min 11 s (5,291 s)
``make handoff handoff-eco``                4 min 5 s (245 s)
Total                                       92 min 16 s
==========================================  ======================

1 Verdicts
==========

Both revisions end in SIGNOFF PASS, and the record check found each of
the 17 recorded figures of each equal to runs r07 and r08
(``runs/signoff.csv``). The layout did not change from release 1.0: the
final DEF of r10 is byte for byte that of run r09, and the GDS differs
from r09's only in the date fields of its library and cell headers (894
bytes, same size). The closing lines of the two reports:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2351 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 36092 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6073.6 wire_length_um=5.1242e+05 power_mw=68.754
     period_ns=1.25 setup_slack_ns=0.22064 hold_slack_ns=0.00757 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
     levels, faults

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1875 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 36542 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6128.9 wire_length_um=5.1369e+05 power_mw=68.835
     period_ns=1.25 setup_slack_ns=0.22024 hold_slack_ns=0.000907 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
     faults

The project's own checks and the ECO checks passed in the same call
(size targets, port skew, the ECO's constraint figures, 377 cells moved
of 2% allowed, equivalence with the base netlist), each self-test
failing on its bad inputs. The clone lies outside the project's
workspace, so the lock check reads N/A, as in r09; ``signoff lock`` in
the workspace gave LOCK PASS on the same files.

2 Hand-off views
================

Both targets ended with exit code 0. The timing part of each check:

.. code-block:: text

   PASS  timing  11934 figures at SS, TT, FF within 1.0 ps
   handoff-check build/handoff/base: PASS
   PASS  timing  11934 figures at SS, TT, FF within 1.0 ps
   handoff-check build/handoff/eco: PASS

After the run, ``make handoff-check-selftest`` on the same clone and the
base views failed each of its seven bad cases on its own part; the
timing cases:

.. code-block:: text

   changed_arc: FAIL  timing  seq_rd2_count[4] setup at SS: Liberty -22.29 ps, block -34.88 ps, +12.59 ps
   optimistic_arc: FAIL  timing  seq_rd2_count[4] setup at SS: Liberty -37.88 ps, block -34.88 ps, -3.00 ps (optimistic)
   handoff-check-selftest: PASS

The correction stage shifted 123, 142 and 145 tables of the base views
at SS, TT and FF, and 127, 144 and 138 of the ECO views. The largest
remaining difference of each port class and corner is in the integration
notes, section 10; no figure is optimistic.

3 Rule deck draws
=================

Each sign-off run judges a draw of 72 of the die's 357 windows
(``--seed`` draws others). Further draws ran beside r10, item 1 of
the release work and the work after release 1.2, each as ``signoff run CONFIG --only drc --seed N -j J
--out FOLDER`` (``make deck-draw SEED=N``, ``deck-draw-eco``) on the
release layouts of the r09 build, which r10 gave again to the byte in
its DEF. ``scripts/deck_windows.py`` reads each draw's report and window
cuts, places every cut on the die's grid of 21 x 17 windows by the grid
cell that holds most of its small shapes (cell shapes, vias, short
wires), and merges the draws. Its output is ``runs/r10_deck_windows.txt``
(generated), with every draw's time and every window never judged.

==========  ===============================  ==============  ==============
Revision    Draws                            Windows judged  Markers in
                                                             judged rules
==========  ===============================  ==============  ==============
Base        r09 (the same 72 windows as      323 of 357      0
            r10), seeds 1 to 14, 19, 20,     (90.5%)
            33, 60, 62, 65, 74, 95, 100,
            103, 106 to 111, 113, 115, 121,
            124, 132, 135, 137, 151 (39)
ECO         r09, seeds 1 to 13, 19, 33,      322 of 357      0
            42, 48, 54, 60, 62, 65, 74, 90,  (90.2%)
            100, 103, 106, 108, 110, 111,
            115, 121, 124, 132, 136, 137,
            146, 150, 151 (39)
==========  ===============================  ==============  ==============

Nine in ten windows (322) is reached on both layouts, with no marker in
a judged rule of any draw. 34 windows of the base and 35 of the ECO
revision have never been judged; their places are in
``runs/r10_deck_windows.txt``, nearly all over the SRAM banks (rows 5
to 11) and in the sparse corners. The deck took 615 to 3,018 s a draw
(``-j 2`` to ``-j 8``, beside other runs; each draw's time is in that
file). The draws from seed 20 on ran with ``-j 2``, six or seven side
by side, at 2,520 to 3,020 s each.

Why the windows come slowly. The command does not draw the windows
evenly. ``runs/deck_screen.txt`` (generated) gives the windows that the
draw of each of 153 screened seeds cuts, and ``make deck-pick-map``
counts, for each window, the seeds whose draw picked it: the windows of
the dense bands north and south of the SRAM row were picked by 40 to
128 of the 153 draws, most of those over the eight SRAM banks and in the
sparse north-east and south-west corners by 0 to 5, and 13 windows by
none. A draw adds about 40 windows at first and 2 to 5 once the dense
bands are judged; the "about eight further draws per revision" first
estimated assumed an even draw.

Choosing the draws. From seed 14 on the draws were chosen: a draw
writes its 72 window cuts before its deck runs, so
``scripts/deck_screen.sh`` (``make deck-screen``) starts it with ``-j 1``,
places the cuts once the first deck job has begun and stops it (about
four minutes of one core, against about 45 minutes of two cores for a
whole draw). Of the 153 screened seeds, ``scripts/deck_plan.py`` (``make
deck-plan``) gave the fewest whose windows take a revision's union to
322, and the draws ran those seeds. Stopped screens count for nothing:
the counts above come from the finished draws alone. On the base, each
of the 38 seeds' finished draws was placed on the same 72 (or 71) grid
cells as its screen line; on the ECO layout, 20 of 38 were, and 18 had
one window (seed 3: two) on a neighbouring cell, the cut of a window
over a memory bank with few shapes of its own. Base and ECO draws of
the same seed share 69 to 72 places.

How far the count can be trusted: of the 5,616 window cuts read
(78 draws), all but 9 were placed, 15 of them on their second cell
because another window of the same draw held the first; the unplaced
ones (seeds 3, 74, 106 and 109) could add up to 5 windows to the base
and 4 to the ECO count, which are given without them. Placed windows
hold 25% to 91% (median 78%) of their small shapes in their grid cell.
A cut holds whole cells that touch its window and, over a memory bank,
few shapes of its own, which is where a stray cell can outweigh the
window's own shapes. The script was seen to fail on a missing or
cut-short window cut, a missing marker database and a report without
the windows note (``make deck-windows-selftest``).
