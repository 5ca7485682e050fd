.. ====================================================================
.. r15_release.rst   Release run of release 1.2
.. ====================================================================

==================================
r15: release run of release 1.2
==================================

Run r15 built both revisions from a clean clone of commit 8d9d591 with
an empty ``build/`` and signed both off under the sign-off command's
release bars, in one call of ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=10``, then built and checked the hand-off views with
``make handoff handoff-eco`` on the same clone. Rule deck draws on the
layouts of runs r13 and r14 ran beside it (section 3).

==================================================  ======================
Step                                                Wall time
==================================================  ======================
``make signoff SIGNOFF_FLAGS=--release              70 min 59 s (4,259 s)
SIGNOFF_JOBS=10``
``make handoff handoff-eco``                        5 min 17 s (317 s)
Total                                               76 min 16 s (4,576 s)
==================================================  ======================

1 Verdicts
==========

Both revisions end in SIGNOFF PASS, and the record check found each of
the 17 recorded figures of each within its bounds of runs r13 and r14
(``runs/signoff.csv``); every figure printed is equal to theirs. The
layouts are those of r13 and r14: the final DEF of each revision is
byte for byte that of the r13 and r14 build, and each GDS differs from
it only in the date fields of its library and cell header records (906
bytes, same size). The closing lines of the two reports:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1541 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 35630 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=5965.4 wire_length_um=5.1061e+05 power_mw=68.715
     period_ns=1.25 setup_slack_ns=0.23381 hold_slack_ns=0.0046 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
     levels, faults

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1573 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 35925 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6015.9 wire_length_um=5.1192e+05 power_mw=68.766
     period_ns=1.25 setup_slack_ns=0.23422 hold_slack_ns=0.00268 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
     faults

The lock is not applicable in a clone outside the project's folder, as
in runs r09 and r10; runs r13 and r14 compared it and passed. The
project's own checks and the ECO checks passed in the same call (size
targets, port skew within 30 ps over 2,722 port registers, the ECO's
constraint figures, 199 cells moved (0.60%), 2.46% hold buffers, and
the ECO netlist proved equivalent to the base netlist, with each
self-test failing on its bad case).

2 Hand-off views
================

``make handoff`` and ``make handoff-eco`` both ended with exit code 0;
each check closes with ``handoff-check build/handoff/base: PASS`` and
``handoff-check build/handoff/eco: PASS``. The correction stage
shifted 113, 125 and 132 tables of the base views at SS, TT and FF, and
113, 121 and 133 of the ECO views, each listed in
``huchen_vrf_<corner>.corrections`` beside the views. Every figure of
the 2,033 class ports agrees with the block within 1 ps, none
optimistic; the largest remaining difference of each class and corner
is in the integration notes, section 10 (at most +0.88 ps, the earliest
clock-to-output of ``ex_rd1_data[4]`` at SS).

3 Rule deck coverage of the release 1.2 layouts
===============================================

Each sign-off run judges 72 of the die's 357 windows, and every sign-off
run of these layouts (r13, r14, r15) draws the same default windows.
Further draws ran beside r15 on the r13 and r14 build, whose DEF r15
gave again to the byte, and whose GDS differs from r15's only in date
fields (section 1), each as ``signoff run CONFIG --only drc --seed N
-j J --out FOLDER``. The seeds were chosen from the 37 screened for the
release 1.1 layouts (``runs/r10_release.rst``, section 3): a seed draws
the same windows on every layout of this die, so each next draw was the
screened seed that added most to the revision's union.
``scripts/deck_windows.py`` merged the draws (``runs/r15_deck_windows.txt``,
generated, with every draw's time and every window never judged).

==========  ===============================  ==============  ==============
Revision    Draws                            Windows judged  Markers in
                                                             judged rules
==========  ===============================  ==============  ==============
Base        r13 (the same 72 windows as      206 of 357      0
            r15), seeds 6, 110, 112, 115,    (57.7%)
            14 and 113
ECO         r14, seeds 6 and 110             150 of 357      0
                                             (42.0%)
==========  ===============================  ==============  ==============

The draws took 1,303 to 2,241 s each (``-j 2`` to ``-j 12``, beside
other runs). Each of the 1,008 window cuts was placed on its grid
cell's first choice (52% to 91% of its small shapes, median 78%). The
seeds added 48, 31, 18, 15, 11 and 8 windows to the base in turn; the
coverage of release 1.1 (72.5% and 64.7% of its two layouts) is not
reached on these layouts, and nine in ten windows is reached on none.
151 windows of the base and 207 of the ECO revision have never been
judged, and further draws of these layouts are still to be run.

No further draw of these layouts ran in the work after release 1.2,
which took the release 1.1 layouts to nine in ten first
(``runs/r10_release.rst``, section 3). With the 153 seeds screened there
(``runs/deck_screen.txt``), ``make deck-plan`` on these layouts' lists
gives 27 draws of the base (seeds 137, 134, 121, 93, 60, 54, 33, 100,
124, 74, 20, 132, 111, 118, 106, 19, 80, 108, 65, 64, 150, 13, 88,
148, 46, 8, 135) and 30 of the ECO revision to 322 windows.
