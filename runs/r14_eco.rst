.. ====================================================================
.. r14_eco.rst   ECO revision on the base of run r13
.. ====================================================================

==========================================
r14: ECO revision on the base of run r13
==========================================

The ECO revision starts from the routed base database of run r13 and the
parasitics that the r13 sign-off extracted from it. The same call as
r13, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit
cdf3b86, built it after the base sign-off, made the whole sign-off run
with ``signoff/huchen_vrf_eco.toml`` and ran the project's ECO checks.
The whole call, base and ECO, took 73 minutes 36 seconds (4,416 s,
from the tree stage on; the floorplan and placement stages of the same
commit had run just before), beside rule deck draws at ``-j 3`` and
``-j 4``. The
ECO script and its margins are those of runs r08 and r12.

==============================  ==============  ==============  ==============
Figure                          r12 (on r11)    Before (r13     After (r14)
                                                base, ECO
                                                constraints)
==============================  ==============  ==============  ==============
Setup slack, func at SS         +219.0 ps       +233.9 ps       +234.2 ps
Hold slack, FF, 10 ps           +0.9 ps         -0.4 ps         +2.7 ps
Signal pins over 110 ps         0               291             0
Cells added / resized           643 / 488       --              629 / 444
  of them hold buffers added    25              --              17
Cells moved                     230 (0.69%)     --              199 (0.60%)
Hold buffers                    2.74% (1,961)   2.42% (1,710)   2.46% (1,727)
Cell area                       6,033.3 um2     5,965.4 um2     6,015.9 um2
Signal wire                     511.9 mm        510.6 mm        511.9 mm
Power on the workload           68.804 mW       68.715 mW       68.766 mW
==============================  ==============  ==============  ==============

The hold and setup figures before the ECO are the flow's timer on the
base sign-off's parasitics with the ECO constraints (one end under
0 ps at FF); the rest are sign-off's. To reach its 10 ps the ECO adds
17 hold buffers; its other 612 added cells are buffers for the 110 ps
transition limit (the routed rounds found 1,023 and 16 pins over the
slew target and changed 585 and 13 cells). The frozen check found no
change of ports, logic, clock tree, pins, pin order or outline; the ECO
netlist was proved equivalent to the base netlist (the equivalence checker, exit 0, and
exit 1 on the changed netlist of its self-test); the constraint-figure
and move checks passed with their self-tests.

The sign-off report ends as below.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 420 s
   PASS  drc          3 of 3 items passed, 1440 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6015.9 wire_length_um=5.1192e+05 power_mw=68.766
     period_ns=1.25 setup_slack_ns=0.23422 hold_slack_ns=0.00268 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf_eco: 29 passed; not applicable: antenna, rebuilt, levels,
     faults, record

The project's ECO checks on the same layout:

.. code-block:: text

   PASS  moved      199 cells, 0.60%; limit 2% of placed cells
   PASS  hold         2.46% (1727 buffers, 148.0 of 6016 um2); limit under 8%
   PASS  cells        33887 cells, 1.17 of 29000; limit 0.50 to 1.50 of the planned size
   port_skew: PASS, 2722 port registers against 30 ps

Runs r13 and r14 are the layouts of release 1.2; its release run is
r15.
