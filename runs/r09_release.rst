.. ====================================================================
.. r09_release.rst   Release run of release 1.0
.. ====================================================================

==================================
r09: release run of release 1.0
==================================

Run r09 built both revisions from a clean clone of commit eb7e0ce with
an empty ``build/`` and signed both off under the sign-off command's
release bars, in one call of ``make signoff SIGNOFF_FLAGS=--release``.
It took 87 minutes 44 seconds of wall time, with the four draws of
section 2 running beside it. ``make handoff`` and ``make handoff-eco``
followed on the same clone. A first call with ``--release --record`` was
refused by the command at once, since a release run compares its
figures with the record rather than writing them. The clone lies outside
the project's workspace, so the lock check had nothing to compare and
reads N/A; the same limits file was compared with the lock in runs r07
and r08.

1 Verdicts
==========

The table gives each revision's verdict and figures, beside runs r07
and r08 on commit 67d3702.

==============================  ==============  ==============  ==============  ==============
Figure                          r07 base        r09 base        r08 ECO         r09 ECO
==============================  ==============  ==============  ==============  ==============
Verdict                         SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup slack, SS                 +220.6 ps       +220.6 ps       +220.2 ps       +220.2 ps
Hold slack, FF                  +7.6 ps         +7.6 ps         +0.9 ps         +0.9 ps
Cell area                       6,073.6 um2     6,073.6 um2     6,128.9 um2     6,128.9 um2
Signal wire                     512.4 mm        512.4 mm        513.7 mm        513.7 mm
Power on the workload           68.754 mW       68.754 mW       68.835 mW       68.835 mW
Die area                        34,464 um2      34,464 um2      34,464 um2      34,464 um2
==============================  ==============  ==============  ==============  ==============

Under the release bars the command also compares every recorded
figure with ``runs/signoff.csv``, which held the figures of r07 and r08.
The base gave ``PASS record 17 of 17 items passed`` and the ECO
the same, 17 of 17. No figure moved, so the thread count pinned in every
layout stage and the content stamps give the same layout from the same
commit. The GDS differs from r07's and r08's by the two layers that
commit d9784ee left out of the stream; the deck judged it as before.

The base report ends as below.

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6073.6 wire_length_um=5.1242e+05 power_mw=68.754
     period_ns=1.25 setup_slack_ns=0.22064 hold_slack_ns=0.00757 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
     levels, faults

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6128.9 wire_length_um=5.1369e+05 power_mw=68.835
     period_ns=1.25 setup_slack_ns=0.22024 hold_slack_ns=0.000907 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
     faults

The project's own checks and the ECO checks passed in the same call,
with the figures of runs r07 and r08 (hold buffers 4.52% and 4.57%,
377 cells moved by the ECO, 1.06%, the ECO netlist proved equivalent
to the base netlist). Each self-test failed on its bad inputs.

2 Rule deck draws
=================

The deck judges a draw of 72 of the die's 357 windows in each run. Two
further draws (``--seed 1`` and ``--seed 2``, each with its own
``--out``) were run on each revision's layout of the release clone.

==========  ============  ============  ============  ================  =======
Revision    Run's draw    Seed 1        Seed 2        All draws         Markers
==========  ============  ============  ============  ================  =======
Base        72 windows    72 windows    72 windows    about 135 of 357  0
ECO         72 windows    72 windows    72 windows    about 136 of 357  0
==========  ============  ============  ============  ================  =======

Windows were told apart by the centre of their M2 wiring on a 5 um grid,
so the count of windows judged across the draws is an estimate within a
few windows. Every draw reported its markers only in the rules that
stock blocks break too, which the command does not judge.

3 Hand-off views
================

``make handoff`` and ``make handoff-eco`` built every view of both
revisions and loaded each set as a parent would (``make
handoff-check``). Both ended with exit code 2 on the timing part alone.
The views, the netlist and macro loads in both modes, the pins against
the DEF and the pin order, and the GDS passed, as the lines below show
for the base.

.. code-block:: text

   PASS  netlist  huchen_vrf_func.sdc at SS, TT, FF loaded without errors
   PASS  netlist  huchen_vrf_shift.sdc at SS, TT, FF loaded without errors
   PASS  macro  huchen_vrf_func.sdc at SS, TT, FF loaded without errors
   PASS  lef-def  2071 signal pins alike in name, direction, layer and shape (within 0 DBU)
   PASS  pin-order  2071 pins in the LEF's edge, layer, position and order (west 269, north 706, east 520, south 576)
   PASS  gds-layers  46 layers, each in the kit's layer map
   PASS  gds-signal  460594 routing shapes with net names, signals on M1 to M7 and V0 to V6 alone
   FAIL  timing  ex_rd2_ready setup at SS: Liberty 102.42 ps, block 118.74 ps, -16.32 ps (optimistic)
   FAIL  timing  apb_pslverr c2o_max at SS: Liberty 617.60 ps, block 412.67 ps, +204.93 ps

Each revision gave 22 timing lines over the 1 ps tolerance, the same
ports as on the views of runs r07 and r08 (finding C7). The differences
are given in the integration notes, section 10.

4 Not checked
=============

The SRAM has only a typical view, so its timing, power share and the
static drop are estimates. About 220 of the 357 windows were
judged by no draw of the base.
