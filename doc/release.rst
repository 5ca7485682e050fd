.. ====================================================================
.. release.rst   Releases of huchen_vrf
.. ====================================================================

=====================
Huchen-VRF releases
=====================

Release 1.3 is the current release. Releases 1.2, 1.1 and 1.0 follow
it below as they were delivered.

Release 1.3
===========

Contents
--------

Release 1.3 is commit d1114c0. It delivers both revisions laid out again
on the mended bridge RTL, frozen at 7b0a474, with the same views as
release 1.2 (integration notes, section 8). The constraints, the
outline, the pins and the macros are those of release 1.2; the tree
and route stages changed as listed below. Its figures come from runs
r18 and r19 (``runs/r16_signoff.rst``, ``runs/r19_eco.rst``), and its
release run r20, one ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8`` on a clean clone of that commit with an empty
``build/`` followed by ``make handoff handoff-eco``, gave them again
(``runs/r20_release.rst``).

What changed
------------

* STATUS.DROPPED (finding L4). A posted write that the core had copied
  survived an APB reset, and a later core reset discarded it without
  setting DROPPED. The APB side now also sets DROPPED when the core's
  held-write flag falls as it sees the core in reset, or one ``pclk``
  edge before. Software that polls PENDING and then reads DROPPED learns
  of every discarded write.
* Interface specification, sections 2.1, 6.1, 6.2 and 8: the release of
  a core reset as the APB side sees it (up to six ``pclk`` cycles), when
  an access near a core reset is decided, a read waiting as ``rst_n``
  falls, both resets at once, the wait states of a posted write, how
  soon PENDING falls, and stopping ``pclk``.
* Tree stage (findings C10 and C11). A chain end is cut below a cell
  that also feeds logic, with an inverter where the cells left behind
  invert, and the chains are ordered before the port registers are
  brought to the mean clock arrival.
* Route stage (finding C12). After detailed routing it pads, on its own
  extraction, the ends still under 3 ps, keeping every routed cell in
  place.
* The floorplan check passes an SE pin reached through an even number of
  inverters.

Verdicts
--------

============  ======================  ==================================
Revision      Configuration           Verdict of run r20
============  ======================  ==================================
Base          ``huchen_vrf``          SIGNOFF PASS
ECO           ``huchen_vrf_eco``      SIGNOFF PASS
============  ======================  ==================================

Both runs passed the release bars with nothing open, the record check
found every recorded figure of each within its bounds of runs r18 and
r19, and each final DEF equals theirs byte for byte. Both hand-off
targets ended with exit code 0. The call of ``make signoff`` took 46
minutes 23 seconds and ``make handoff handoff-eco`` 2 minutes 23
seconds.

==============================  ==============  ==============  ==============  ==============
Figure                          Base, 1.2       Base, 1.3       ECO, 1.2        ECO, 1.3
                                (r15)           (r18)           (r15)           (r19)
==============================  ==============  ==============  ==============  ==============
Setup slack, SS                 +233.8 ps       +271.4 ps       +234.2 ps       +271.0 ps
Hold slack, FF                  +4.6 ps         +1.5 ps         +2.7 ps         +0.5 ps
                                (5 ps)          (5 ps)          (10 ps)         (10 ps)
Worst transition, SS            152.3 ps        127.5 ps        101.7 ps        98.8 ps
Hold buffers                    2.42%           1.96%           2.46%           2.06%
Cell area                       5,965.4 um2     6,013.5 um2     6,015.9 um2     6,055.5 um2
Signal wire                     510.6 mm        512.7 mm        511.9 mm        513.1 mm
Power on the workload (TT)      68.715 mW       69.104 mW       68.766 mW       69.121 mW
Cells moved by the ECO          --              --              199 (0.60%)     30 (0.09%)
Static drop                     1.15%           1.14%           1.15%           1.14%
==============================  ==============  ==============  ==============  ==============

Open
----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Reason
     - Where
   * - ``planned_size``
     - The requirements ask for about 48,000 placed cells. The full
       function holds 29,348 at placement and 32,954 routed, and no
       logic is added to reach a size. The locked limit states the
       corrected planned size.
     - ``tb/pending``
   * - Rule deck coverage
     - Each sign-off run judges 72 of the die's 357 windows. 34 draws of
       the base judged 316 (88.5%) and 24 of the ECO revision 298
       (83.5%), with no marker in a judged rule; nine in ten is not yet
       reached on either.
     - ``runs/r20_release.rst``
   * - Hold margin
     - +1.5 ps in the base and +0.5 ps in the ECO revision, both met;
       the route stage's patch and the ECO pad to 3 ps on the flow's
       extraction.
     - ``runs/r16_signoff.rst``, ``runs/r19_eco.rst``
   * - Bridge reset sweep
     - A variant that keeps only the held-write flag's sample of two
       edges before also passes the sweep.
     - ``doc/design_review.rst`` (L4)
   * - Test-mode reset (L2)
     - In test mode a very short ``rst_n`` pulse can leave
       STATUS.PENDING set; the one surviving mutant.
     - ``doc/design_review.rst``
   * - SRAM model
     - The SRAM has a typical view only, so its timing, its power share
       and the static drop are estimates.
     - run records
   * - Hold padding, remainder
     - 9 padded ends of the base stay more than a step over the margin;
       8 lie within it on the route stage's extraction.
     - ``runs/r18_port_hold.txt``
   * - Timing views, feedthroughs
     - The late arcs from the APB inputs to ``apb_pslverr`` are
       pessimistic at SS; the check holds no feedthrough.
     - integration notes, section 10

Release 1.2
===========

Contents
--------

Release 1.2 is commit 8d9d591. It delivers new layouts of both
revisions, built with the hold padding cut to what the ends need, with
the same views as release 1.1 (integration notes, section 8). The RTL
(frozen at 516f37a), the constraints, the outline, the pins, the macros
and the clock tree's structure are those of release 1.1. All its
figures come from run r15, one ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=10`` on a clean clone of that commit with an empty
``build/``, followed by ``make handoff handoff-eco``
(``runs/r15_release.rst``). The layouts are those of runs r13 and r14.

What changed
------------

* Hold padding (finding C9). The route stage's hold repairs pad only the
  ends under the 5 ps margin (run r11); before, the layout tool's
  repair also padded ends that met it. The tree stage takes out, after
  its repair, each hold cell whose worst path would still hold the
  margin and 2 ps without it (``flow/hold_trim.tcl``, run r13): the
  repair pads the worst end first, so that where ends share a start it
  padded one end's branch and later the shared stem for the others.
  Hold buffers fell from 3,904 to 1,710 in the base (4.52% to 2.42% of
  cell area) and from 3,906 to 1,727 in the ECO revision, and setup
  rose by 13 and 14 ps. The hold margin, the uncertainty, the port
  budgets, the derates and every check are as before.
* The sign-off runs' cores are one setting, ``SIGNOFF_JOBS``; the
  figures do not depend on it.
* A screen of a rule deck draw in progress (``scripts/deck_seed_screen.py``)
  counts the windows it adds, so that draws are chosen for coverage.

Verdicts
--------

============  ======================  ==================================
Revision      Configuration           Verdict of run r15
============  ======================  ==================================
Base          ``huchen_vrf``          SIGNOFF PASS
ECO           ``huchen_vrf_eco``      SIGNOFF PASS
============  ======================  ==================================

Both runs passed the release bars with nothing open, and the record
check found the recorded figures of each within its bounds of runs r13
and r14 (``runs/signoff.csv``), and every figure printed equals theirs.
Both hand-off targets ended with exit code 0. The call of ``make
signoff`` took 70 minutes 59 seconds and ``make handoff handoff-eco`` 5
minutes 17 seconds.

==============================  ==============  ==============  ==============  ==============
Figure                          Base, 1.1       Base, 1.2       ECO, 1.1        ECO, 1.2
                                (r10)           (r15)           (r10)           (r15)
==============================  ==============  ==============  ==============  ==============
Setup slack, SS                 +220.6 ps       +233.8 ps       +220.2 ps       +234.2 ps
Hold slack, FF                  +7.6 ps         +4.6 ps         +0.9 ps         +2.7 ps
                                (5 ps)          (5 ps)          (10 ps)         (10 ps)
Worst transition, SS            134.4 ps        152.3 ps        98.9 ps         101.7 ps
Hold buffers                    4.52%           2.42%           4.57%           2.46%
Cell area                       6,073.6 um2     5,965.4 um2     6,128.9 um2     6,015.9 um2
Signal wire                     512.4 mm        510.6 mm        513.7 mm        511.9 mm
Power on the workload (TT)      68.754 mW       68.715 mW       68.835 mW       68.766 mW
Cells moved by the ECO          --              --              377 (1.06%)     199 (0.60%)
Static drop                     1.15%           1.15%           1.15%           1.15%
==============================  ==============  ==============  ==============  ==============

Closed
------

* C9, hold padding: the aim, each padded end over its margin by no more
  than one step of the smallest hold cell at FF (24.6 ps) unless the
  record gives the end and its reason, is met for 1,352 of the 1,390
  padded ends of the base; the other 38 are given with their reasons
  in ``runs/r13_signoff.rst``.
* Every check of the sign-off command, the project's own checks and the
  ECO checks pass on both revisions, and the timing views of both
  revisions pass the hand-off check (C7) as in release 1.1.

Open
----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Reason
     - Where
   * - ``planned_size``
     - The requirements ask for about 48,000 placed cells. The full
       function at queue depth 12 holds 29,723 at placement and 33,258
       routed, and no logic is added to reach a size. The locked limit
       states the corrected planned size.
     - ``tb/pending``
   * - Rule deck coverage
     - Each sign-off run judges 72 of the die's 357 windows. At the
       release, 7 draws of the base (r13, the same as r15's, and six
       seeds chosen by a screen) judged 206 windows (57.7%) and 3 of
       the ECO revision 150 (42.0%), with no marker in a judged rule.
       Draws after the release took the base to 322 (90.2%, 34 draws,
       on the r13 build) and the ECO revision to 325 (91.0%, 35 draws,
       on the same layouts built again from commit 65df083), still with
       no marker: nine in ten is reached on both since. The command
       draws dense windows far more often than those over the SRAM row.
     - ``runs/r15_release.rst``
   * - Test-mode reset (L2)
     - In test mode a very short ``rst_n`` pulse can leave
       STATUS.PENDING set; the one surviving mutant.
     - ``doc/design_review.rst``
   * - SRAM model
     - The SRAM has a typical view only, so its timing, its power share
       and the static drop are estimates.
     - run records
   * - Hold padding, remainder
     - 38 padded ends stay more than a step over the margin: 20 meet it
       on the route stage's extraction and read more in sign-off, 10
       carry cells that the tree stage's estimate needed, 3 carry a
       larger cell than their need, 3 carry route-stage cells laid
       beside tree-stage ones (the route stage has no trim yet), and 2
       sit on the bound.
     - ``runs/r13_signoff.rst``
   * - Timing views, feedthroughs
     - The late arcs from the APB inputs to ``apb_pslverr`` are 130 to
       175 ps pessimistic at SS; the check holds no feedthrough.
     - integration notes, section 10

Release 1.1
===========

Contents
--------

Release 1.1 is commit e55a759. It delivers the same two layouts as
release 1.0, bit for bit in their DEF, with timing views that never ask
less of a parent than the block needs. The RTL (frozen at 516f37a), the
constraints and the layout scripts are those of release 1.0. All its
figures come from run r10, one ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of that commit with an empty ``build/``, followed by
``make handoff handoff-eco`` (``runs/r10_release.rst``).

What changed
------------

* Timing views (finding C7). The layout tool's model writer left the
  full adders' CON to SN arcs out of the latest paths, which made setup
  figures up to 16.3 ps optimistic, and misstated the hold of
  ``seq_rd2_valid`` and the late clock-to-output of ``apb_pslverr`` on
  the pessimistic side. ``make handoff`` now corrects each view from
  the block's own timing of every class port, edge by edge, and writes
  a report of each corrected table beside the views (integration notes,
  section 10; ``runs/c7_timing_views.rst``).
* The hand-off check has a seventh bad case, a view 3 ps optimistic at
  one port, on which its timing part fails.
* The locked limits now set ``cells = 58000``, twice the specification's
  corrected planned size of 29,000 placed cells, and the bench is
  locked. The project's open items stand in ``tb/pending``, the one list
  that the sign-off command allows beside a locked bench.
* The windows of the die that the rule deck judged are counted over all
  draws (``scripts/deck_windows.py``, ``make deck-windows``).

Verdicts
--------

============  ======================  ==================================
Revision      Configuration           Verdict of run r10
============  ======================  ==================================
Base          ``huchen_vrf``          SIGNOFF PASS
ECO           ``huchen_vrf_eco``      SIGNOFF PASS
============  ======================  ==================================

Both runs passed the release bars with nothing open, and the record
check found all 17 recorded figures of each equal to runs r07 and r08
(``runs/signoff.csv``), so every figure of release 1.0's table below
holds for release 1.1: setup +220.6 and +220.2 ps, hold +7.6 ps (5 ps
uncertainty) and +0.9 ps (10 ps), 4.52% and 4.57% hold buffers, 377
cells moved by the ECO (1.06%), 1.15% static drop, 68.8 mW. Both
hand-off targets ended with exit code 0. The call of ``make signoff``
took 88 minutes 11 seconds and ``make handoff handoff-eco`` 4 minutes
5 seconds.

Closed
------

* C7, timing views: ``make handoff`` and ``make handoff-eco`` end with
  exit code 0. Every figure of the 2,033 class ports at SS, TT and FF
  agrees with the block within 1 ps in both revisions, none optimistic.
  The largest remaining difference of each class is in the integration
  notes, section 10.
* Every check of the sign-off command, the project's own checks and the
  ECO checks pass on both revisions, as in release 1.0.

Open
----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Reason
     - Where
   * - ``planned_size``
     - The requirements ask for about 48,000 placed cells. The full
       function at queue depth 12 holds 29,723 at placement and 35,449
       routed, and no logic is added to reach a size. The locked limit
       now states the corrected planned size.
     - ``tb/pending``
   * - Rule deck coverage
     - Each sign-off run judges 72 of the die's 357 windows. Eleven
       draws of each revision (the release run's, the same in r09 and
       r10, and seeds 1 to 9) judged 212 windows of each (59.4%), with
       no marker in a judged rule. The command draws dense windows far
       more often than those over the SRAM row: the last draws added 5
       to 10 new windows each, so nine in ten needs several dozen more
       draws of each revision. 145 windows of each are never judged.
     - ``runs/r10_release.rst``
   * - Test-mode reset (L2)
     - In test mode a very short ``rst_n`` pulse can leave
       STATUS.PENDING set; the one surviving mutant.
     - ``doc/design_review.rst``
   * - SRAM model
     - The SRAM has a typical view only, so its timing, its power share
       and the static drop are estimates.
     - run records
   * - Hold padding
     - The route stage leaves the padded class input ports at 28 to
       52 ps of hold slack at FF in sign-off, against its 5 ps margin,
       and 3,904 hold buffers (4.52% of cell area). Both revisions meet
       every limit with them. Worked on for release 1.2.
     - ``doc/design_review.rst``
   * - Timing views, feedthroughs
     - The late arcs from the APB inputs to ``apb_pslverr`` are 130 to
       175 ps pessimistic at SS; the check holds no feedthrough.
     - integration notes, section 10

Release 1.0
===========

1 Contents
----------

Release 1.0 is the ``huchen_vrf`` hard block as chip integration
receives it, in two revisions built from one commit. The base revision
is signed off at the targets of the Huchen-VRF specification. The ECO
revision is the same layout after a scripted ECO that closes a hold
uncertainty of 10 ps and a maximum transition of 110 ps. Each revision
comes with the views listed in the integration notes, section 8: GDS,
LEF abstract, Liberty at SS, TT and FF, the netlist, SPEF at each
corner, the constraints of both modes with the port-budget helper, and
the pin order.

The RTL is frozen at commit 516f37a. Release 1.0 is commit
eb7e0ce, and all its figures come from run r09, one ``make
signoff`` on a clean clone of that commit under the sign-off command's
release bars, followed by ``make handoff handoff-eco``. Run r09 is
recorded in ``runs/r09_release.rst``.

2 Verdicts
----------

The table gives the verdict of each revision in run r09.

============  ======================  ==================================
Revision      Configuration           Verdict of run r09
============  ======================  ==================================
Base          ``huchen_vrf``          SIGNOFF PASS
ECO           ``huchen_vrf_eco``      SIGNOFF PASS
============  ======================  ==================================

Both runs passed the release bars with nothing open, and compared
every recorded figure with runs r07 and r08 without a difference. The
main figures are below.

==============================  ==============  ==============
Figure                          Base            ECO
==============================  ==============  ==============
Setup slack, SS                 +220.6 ps       +220.2 ps
Hold slack, FF                  +7.6 ps (5 ps   +0.9 ps (10 ps
                                uncertainty)    uncertainty)
Worst transition, SS            134.4 ps        98.9 ps
                                (limit 160)     (limit 110)
Hold-buffer area                4.52%           4.57%
Cells moved by the ECO          --              377 (1.06%)
Static drop                     1.15%           1.15%
Power on the workload           68.8 mW         68.8 mW
Die area                        34,464 um2      34,464 um2
==============================  ==============  ==============

The call took 87 minutes 44 seconds. The two verdicts
above do not cover the hand-off views, whose check fails on the timing
part (section 4).

3 Closed
--------

Every check of the sign-off command passes on both revisions in both
modes at every corner, with the project's own checks (utilization,
aspect, SLVT share, hold-buffer area, placed cell count, port-register
skew, four-state reset, scan shift through all 16 chains, the bench
with the bridge probes, the floorplan and scan targets) and the ECO
checks (constraint figures, cell moves, equivalence with the base
netlist). The review findings R1 to R11, S1 to S5, L1, L3 and C1 to C6
are closed (``doc/design_review.rst``).

4 Open
------

The items below stay open in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Reason
     - Where
   * - ``planned_size``
     - The requirements ask for about 48,000 placed cells. The full
       function at queue depth 12 holds 29,723 at placement and 35,449
       routed, and no logic is added to reach a size.
     - ``signoff/pending``
   * - ``cells_limit``
     - The locked limit states 96,000 cells as the planned size, twice
       the requirements' figure. The placed count is held to the
       specification by the project's target check instead.
     - ``signoff/pending``
   * - Timing views
     - The Liberty views ask up to 16 ps less setup at ``ex_rd2_ready``
       than the block needs, and up to 3 ps less at some ``seq_rd1_``
       ports. ``make handoff`` fails on that part of its check.
     - integration notes, section 10
   * - Test-mode reset (L2)
     - In test mode a very short ``rst_n`` pulse can leave
       STATUS.PENDING set; the one surviving mutant.
     - ``doc/design_review.rst``
   * - SRAM model
     - The SRAM has a typical view only, so its timing, its power share
       and the static drop are estimates.
     - run records
   * - Rule deck coverage
     - Each run judges 72 of the die's 357 windows. With two further
       draws of each revision, about 135 windows were judged, all
       without a marker in a judged rule.
     - ``runs/r09_release.rst``

5 Rebuilding
------------

Every view is rebuilt from a clean checkout of the release commit by
the commands below, with ``build/`` empty. The layout steps run at a
fixed thread count, so the same commit gives the same layout.

=============================  ==========================================
Command                        Result
=============================  ==========================================
``make signoff``               Synthesis, layout and the whole sign-off
                               run of the base revision, the project's
                               checks, then the ECO revision, its
                               sign-off run and the ECO checks
``make handoff``               The base views in ``build/handoff/base/``,
                               then the check that loads them
``make handoff-eco``           The ECO views in ``build/handoff/eco/``,
                               then the same check
``make ci``                    The landing check of the README
=============================  ==========================================

The sign-off command (``signoff``) and the tools listed in
``tools/README.rst`` must be installed.
