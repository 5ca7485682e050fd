.. ====================================================================
.. r20_release.rst   Release run of release 1.3
.. ====================================================================

==================================
r20: release run of release 1.3
==================================

Run r20 built both revisions from a clean clone of commit d1114c0 with
an empty ``build/`` and signed both off under the sign-off command's
release bars, in one call of ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8``, then built and checked the hand-off views with
``make handoff handoff-eco`` on the same clone. Three rule deck draws at
``-j 2`` ran beside it on the layouts of runs r18 and r19 (section 3).

==================================================  ======================
Step                                                Wall time
==================================================  ======================
``make signoff SIGNOFF_FLAGS=--release              46 min 23 s (2,783 s)
SIGNOFF_JOBS=8``
``make handoff handoff-eco``                        2 min 23 s (143 s)
==================================================  ======================

1 Verdicts
==========

Both revisions end in SIGNOFF PASS, and the record check found each of
the 17 recorded figures of each within its bounds of runs r18 and r19
(``runs/signoff.csv``); every figure printed equals theirs. The final
DEF of each revision is byte for byte that of the r18 and r19 build
(sha256 of the base DEF
cb8916bafcc07e1c8399692f506331b3e5d7f65b648325266e21f32031c76688, of the
ECO DEF 20c03347e171a37c735e836892a3eaf9b0fcd6b67de3b16ed7b993af92d031e0),
and the GDS differs from it in its date fields. The closing lines of the
two reports:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1010 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24830 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6013.5 wire_length_um=5.1272e+05 power_mw=69.104
     period_ns=1.25 setup_slack_ns=0.27142 hold_slack_ns=0.00151 timed_endpoints=42428
     exceptions=15 excepted_endpoints=2416 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
     levels, faults

.. code-block:: text

   PASS  drc          3 of 3 items passed, 949 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24830 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6055.5 wire_length_um=5.1311e+05 power_mw=69.121
     period_ns=1.25 setup_slack_ns=0.27099 hold_slack_ns=0.000463 timed_endpoints=42428
     exceptions=15 excepted_endpoints=2416 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
     faults

The lock is not applicable in a clone outside the project's folder, as
in runs r09, r10 and r15; runs r18 and r19 compared it and passed. The
project's own checks and the ECO checks passed in the same call (size
targets, port skew within 30 ps over 2,723 port registers, the ECO's
constraint figures, 30 cells moved (0.09%), 2.06% hold buffers, and the
ECO netlist proved equivalent to the base netlist, with each self-test
failing on its bad case).

2 Hand-off views
================

``make handoff`` and ``make handoff-eco`` both ended with exit code 0;
each check closes with ``handoff-check build/handoff/base: PASS`` and
``handoff-check build/handoff/eco: PASS``. The correction stage shifted
105, 121 and 122 tables of the base views at SS, TT and FF, and 113, 122
and 116 of the ECO views. Every figure of the 2,033 class ports agrees
with the block within 1 ps, none optimistic; the largest remaining
difference of each class and corner is in the integration notes,
section 10 (at most +0.96 ps, the latest clock-to-output of the ``ex_``
class at SS in the ECO views).

3 Rule deck coverage of the release 1.3 layouts
===============================================

Each sign-off run judges 72 of the die's 357 windows. Further draws ran
on the layouts of runs r18 and r19, whose DEFs r20 gave again to the
byte, each as ``make deck-draw SEED=N DECK_JOBS=2`` or ``deck-draw-eco``,
three to seven at a time beside and after r20. The seeds were taken from
the screen of ``runs/deck_screen.txt``, first in the order of a greedy
cover of its lines and then as ``scripts/deck_plan.py`` chose them
against the windows already judged. Each deck took 745 to 1,175 s.
``scripts/deck_windows.py`` merged the draws of each revision and
``scripts/deck_windows_wrap.py`` wrapped its report
(``runs/r20_deck_windows.txt``, generated, with every draw's time and
every window never judged).

==========  ===============================  ==============  ==============
Revision    Draws                            Windows judged  Markers in
                                                             judged rules
==========  ===============================  ==============  ==============
Base        r18 and 33 seeds (34 draws)      316 of 357      0
                                             (88.5%)
ECO         r19 and 23 seeds (24 draws)      298 of 357      0
                                             (83.5%)
==========  ===============================  ==============  ==============

Up to 8 more windows of the base and 4 of the ECO revision may lie among
the window cuts that the merge could not place on the grid. Neither
revision reached nine in ten of the windows in this work: the draws were
stopped so that the release could land within its session, with the
deck plan asking about 7 more draws of the base and about 13 of the ECO
revision. No judged window of either revision holds a marker in a judged
rule.
