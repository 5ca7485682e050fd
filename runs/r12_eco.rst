.. ====================================================================
.. r12_eco.rst   ECO revision on the base of run r11
.. ====================================================================

==========================================
r12: ECO revision on the base of run r11
==========================================

The ECO revision starts from the routed base database of run r11 and the
parasitics that the r11 sign-off extracted from it. The same call as
r11, ``make signoff SIGNOFF_FLAGS=--record`` on commit bc35e3a, built it
after the base sign-off, made the whole sign-off run with
``signoff/huchen_vrf_eco.toml`` and ran the project's ECO checks. The
whole call, base and ECO, took 107 minutes 54 seconds (6,474 s) beside
two rule deck draws. The ECO script and its margins are those of run
r08.

The base now carries far fewer surplus hold pads, so the ECO starts
closer to its 10 ps of hold uncertainty: +0.3 ps at FF on the base
sign-off's parasitics, against +2.6 ps on the base of r07.

==============================  ==============  ==============  ==============
Figure                          r08 (on r07)    Before (r11     After (r12)
                                                base, ECO
                                                constraints)
==============================  ==============  ==============  ==============
Setup slack, func at SS         +220.2 ps       +219.2 ps       +219.0 ps
Hold slack, FF, 10 ps           +0.9 ps         +0.3 ps         +0.9 ps
Signal pins over 110 ps         0               187             0
Cells added / resized           626 / 820       --              643 / 488
  of them hold buffers added    --              --              25
Cells moved                     377 (1.06%)     --              230 (0.69%)
Hold buffers                    4.57%           2.68% (1,936)   2.74% (1,961)
Cell area                       6,128.9 um2     5,981.7 um2     6,033.3 um2
Signal wire                     513.7 mm        510.6 mm        511.9 mm
Power on the workload           68.835 mW       68.757 mW       68.804 mW
==============================  ==============  ==============  ==============

The hold and setup figures before the ECO are the flow's timer on the
base sign-off's parasitics with the ECO constraints; the rest are
sign-off's. To reach its 10 ps the ECO now adds 25 hold buffers; its
other 618 added cells are buffers for the 110 ps transition limit (305
in the first round, then 303 and 10 on the routed wires, which found
1,055 and 21 pins over the slew target and changed 668 and 25 cells).
The frozen check found no change of ports, logic, clock tree, pins, pin
order or outline; the ECO netlist was proved equivalent to the base
netlist (the equivalence checker, exit 0, and exit 1 on the changed netlist of its
self-test); the constraint-figure and move checks passed with their
self-tests.

The sign-off report ends as below.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 465 s
   PASS  drc          3 of 3 items passed, 2484 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6033.3 wire_length_um=5.1186e+05 power_mw=68.804
     period_ns=1.25 setup_slack_ns=0.21896 hold_slack_ns=0.00093 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf_eco: 29 passed; not applicable: antenna, rebuilt, levels,
     faults, record

The project's ECO checks on the same layout:

.. code-block:: text

   PASS  moved      230 cells, 0.69%; limit 2% of placed cells
   PASS  hold         2.74% (1961 buffers, 165.3 of 6033 um2); limit under 8%
   PASS  cells        34124 cells, 1.18 of 29000; limit 0.50 to 1.50 of the planned size
   port_skew: PASS, 2722 port registers against 30 ps

The ECO revision's rule deck coverage on this layout, its hand-off views
and the release run (r13) are still to come.
