.. ====================================================================
.. r19_eco.rst   ECO revision on the base of run r18
.. ====================================================================

==========================================
r19: ECO revision on the base of run r18
==========================================

The ECO revision starts from the routed base database of run r18 and the
parasitics that the r18 sign-off extracted from it. ``make eco-signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=9`` on commit 39cb8dd built it, made
the whole sign-off run with ``signoff/huchen_vrf_eco.toml``, renewed the
ECO rows of ``runs/signoff.csv`` and ran the project's ECO checks, beside
three rule deck draws at ``-j 2``. The ECO script and its margins are
those of runs r08, r12 and r14.

==============================  ==============  ==============  ==============
Figure                          r14 (on r13)    Before (r18     After (r19)
                                                base)
==============================  ==============  ==============  ==============
Setup slack, func at SS         +234.2 ps       +271.4 ps       +271.0 ps
Hold slack, FF, 10 ps           +2.7 ps         --              +0.5 ps
Worst transition, SS            101.7 ps        127.5 ps        98.8 ps
Cells added / resized           629 / 444       --              570 / 164
Cells moved                     199 (0.60%)     --              30 (0.09%)
Hold buffers                    2.46% (1,727)   1.96% (1,366)   2.06% (1,457)
Cell area                       6,015.9 um2     6,013.5 um2     6,055.5 um2
Signal wire                     511.9 mm        512.7 mm        513.1 mm
Power on the workload           68.766 mW       69.104 mW       69.121 mW
==============================  ==============  ==============  ==============

The hold figure before the ECO was not read for this record; the base
sign-off times the 5 ps uncertainty only. The flow's timer ended the ECO
at +3.2 ps at FF under 10 ps on its extraction, and sign-off read
+0.5 ps at one SRAM data input (``u_issue1.issue_data[69]`` to
``u_sram1.u_ram/wd_in[69]``, a path through the SRAM's typical-only view,
so an estimate). The first repair round left no slew or hold violator;
the routed rounds found 895 and then 7 pins over the 14% slew target and
changed 433 and 4 cells, and 28 bus spans were routed again on M6 and M7.
The frozen check found no change of ports, logic, clock tree, pins, pin
order or outline. The ECO netlist was proved equivalent to the base
netlist (exit 0, and exit 1 on the changed netlist of its self-test).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 94 s
   PASS  slack        42 of 42 items passed, 116 s
   PASS  drc          3 of 3 items passed, 787 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24830 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6055.5 wire_length_um=5.1311e+05 power_mw=69.121
     period_ns=1.25 setup_slack_ns=0.27099 hold_slack_ns=0.000463 timed_endpoints=42428
     exceptions=15 excepted_endpoints=2416 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf_eco: 29 passed; not applicable: antenna, rebuilt, levels,
     faults, record

The project's ECO checks on the same layout:

.. code-block:: text

   eco   build/huchen_vrf/eco/huchen_vrf.def: 570 added, 164 resized
   PASS  moved      30 cells, 0.09%; limit 2% of placed cells
   PASS  registers  0 moved, resized or removed; limit none
   PASS  hold         2.06% (1457 buffers, 124.8 of 6055 um2); limit under 8%
   PASS  cells        33524 cells, 1.16 of 29000; limit 0.50 to 1.50 of the planned size
   port_skew: PASS, 2723 port registers against 30 ps

The hold margin is thin: the ECO pads to 3 ps on the flow's timer, and
sign-off read the worst end 2.7 ps lower than the flow's worst. No end is
under 0 ps.
