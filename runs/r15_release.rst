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
layouts of runs r13 and r14 ran beside it and after the release
(section 3).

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
Further draws ran each as ``signoff run CONFIG --only drc --seed N -j J
--out FOLDER`` (``make deck-draw SEED=N``, ``deck-draw-eco``), in two
parts:

* On the r13 and r14 build, whose DEF r15 gave again to the byte and
  whose GDS differs from r15's only in date fields (section 1): seven
  draws of the base and three of the ECO revision beside r15, and the
  base's other 27 and the ECO revision's next six in the work after
  release 1.2. That machine was then replaced, and its build folder,
  with every draw folder in it, went with it. The base's count below is
  the merge made there (its report is kept in
  ``runs/r15_deck_windows.txt``); the ECO revision's nine draws there
  (r14's default draw and seeds 6, 110, 83, 76, 19, 79, 100 and 60)
  had judged 230 windows (64.4%), with no marker.
* On a build of both revisions made again on the new machine from
  commit 65df083, with the same flow and thread counts: ``make final``,
  a timing-only sign-off run of the base for the parasitics that the ECO
  starts from (``signoff run signoff/huchen_vrf.toml --only timing -j 12
  --out build/huchen_vrf/signoff_timing``, whose figures equal r13's:
  setup +233.81 ps, hold +4.6 ps, 42,416 timed ends, 15 exceptions over
  2,410 ends), and ``make eco SIGNOFF_DIR=build/huchen_vrf/signoff_timing``.
  Every ECO draw counted here ran on this build: the default draw
  (``signoff run signoff/huchen_vrf_eco.toml --only drc -j 2`` with no
  seed, folder ``eco/drc_default``), the eight seeds drawn before, drawn
  again, and 26 further seeds. On this build the ECO check of cell
  moves gives the figures of r14 (629 cells added, 444 resized, 199
  moved, 0.60%; ``make eco-moves``), and the nine draws made again
  judged the same 230 windows as the nine before, no more and no fewer.
  For comparing later builds, the sha256 of the final base DEF is
  0b2721d37a110fbf7ec8640055598df68e0c990cb2f2fc2cf1db7a810db2c590 and
  that of the ECO DEF
  d8d5010dbb82b075f036e0ccbe301bbafd9b6bd86500b13be5d107452fb3d7e1.

``scripts/deck_windows.py`` merged the draws of each revision and
``scripts/deck_windows_wrap.py`` wrapped its report
(``runs/r15_deck_windows.txt``, generated, with every draw's time and
every window never judged).

==========  ===============================  ==============  ==============
Revision    Draws                            Windows judged  Markers in
                                                             judged rules
==========  ===============================  ==============  ==============
Base        r13 (the same 72 windows as      322 of 357      0
            r15), seeds 6, 14, 30, 33, 46,   (90.2%)
            54, 60, 64, 65, 71, 74, 80, 81,
            83, 88, 93, 100, 106, 109, 110,
            112, 113, 115, 118, 121, 124,
            130, 132, 134, 137, 144, 148,
            151 (34 draws)
ECO         default draw (no seed, as in     325 of 357      0
            every sign-off run), seeds 6,    (91.0%)
            8, 13, 19, 33, 36, 40, 42, 45,
            47, 48, 49, 54, 57, 60, 76, 79,
            80, 83, 85, 97, 100, 103, 110,
            111, 118, 121, 124, 131, 132,
            134, 146, 150, 154 (35 draws)
==========  ===============================  ==============  ==============

Nine in ten windows (322) is reached on both revisions, with no marker
in a judged rule of any draw: 322 on the base and 325 on the ECO
revision.
35 windows of the base and 32 of the ECO revision have never been
judged (``runs/r15_deck_windows.txt``). Of the base's 35, 22 lie in the
rows of the SRAM banks (rows 5 to 11), 6 in the sparse south-west corner
and 5 in the top three rows, as on the release 1.1 layouts; of the ECO
revision's 32, 24 lie in rows 5 to 11, 4 in the top three rows and 4 in
the south-west corner (columns 0 to 6, rows 0 to 4). The 27 base draws
of the work after release 1.2 ran with ``-j 2``, five to seven side by
side, at 2,563 to 2,971 s each, and the ECO draws on the new build with
``-j 2``, seven side by side, at 2,331 to 2,897 s each.

How far the counts can be trusted: of the 2,448 window cuts of the base
(34 draws), all but 4 were placed, 4 of them on their second cell; the
unplaced ones (seeds 74, 106 and 109) could add up to 4 windows to the
base's count, which is given without them. Of the ECO revision's 2,520
window cuts (35 draws), all but 2 were placed, 4 of them on their second
cell; the unplaced ones (seeds 13 and 97) could add up to 2 windows to
its count, which is given without them.

Choosing the draws. The seeds came from the 153 screened on the release
1.1 base layout (``runs/deck_screen.txt``), by the method of ``make
deck-plan``: before each draw, the fewest screened seeds that take the
revision's union to 322 were planned again, counting the draws done and
those running, and the lane drew the plan's seed with the largest gain.
The screen lines belong to the release 1.1 layout, and on this one they
are not exact: on the release 1.2 base, the cuts of 24 of the 27 seeds
drawn after the release stood on one to four grid cells other than
their screen line (3 equal, 13 one cell off, 7 two, 3 three, 1 four),
and the six drawn beside r15 were one or two off; on the release 1.2 ECO
revision, 18 of the 23 seeds planned from the screen lines stood one to
three cells off (5 equal, 8 one cell off, 8 two, 2 three). The last
three (45, 57 and 132) were chosen by a screen on the ECO layout itself
(``scripts/deck_screen.sh`` with ``signoff/huchen_vrf_eco.toml``, 18
seeds screened in all), and their draws cut exactly the windows that the
screen had given. The sentence here before, that a seed draws the same
windows on every layout of this die, was wrong: the command's choice
follows the layout's shapes, and the hold padding of release 1.2 changed
them. Each draw's own cuts were therefore placed as soon as they were written
(``scripts/deck_seed_screen.py``) and taken into the next plans in place
of the screen line. On the base, a draw whose cuts added more than one
window less than planned was stopped, unless the plan still chose it
(seed 134 was stopped once and drawn again); no ECO draw was stopped.
The ECO draws on the new build were planned against the union of the
nine earlier ECO draws, from the never-judged list of their merge, and
the eight earlier seeds and the default draw were drawn again last, so that the
count comes from draws of one build alone. The loops that ran the lanes
and planned them are not part of the repository; every draw is
repeatable from its seed, and the counts above come from the finished
draws alone.
