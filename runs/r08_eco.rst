.. ====================================================================
.. r08_eco.rst   ECO revision on the base of run r07
.. ====================================================================

==================================================
r08: ECO revision on the base of run r07
==================================================

The ECO revision starts from the routed base database of run r07 and
the parasitics that the r07 sign-off extracted from it. The same call,
``make signoff SIGNOFF_FLAGS=--record`` on commit 67d3702, built it after
the base sign-off, made the whole sign-off run with
``signoff/huchen_vrf_eco.toml`` and ran the project's ECO checks. The
whole call took 74 minutes.

The ECO itself is unchanged from run r06 but for its margins. Nets
that it routes again are now judged and repaired on the flow's own
extraction with a margin of 14% under 110 ps, set from the r07
comparison of that extraction with sign-off's (run r07, section 3),
where r06 used 10%. The base also changed under it: clock drivers are
now held under 99 ps at SS on the placement estimate, so that the
frozen tree meets 110 ps. A first trial on an earlier r07 layout, before
that change, left one clock net at 114 ps (finding C5).

The table gives the figures before and after the ECO. Before is the
flow's timer on sign-off's base parasitics with the ECO constraints,
and after is the ECO sign-off run.

==============================  ==============  ==============
Figure                          Before          After (r08)
==============================  ==============  ==============
Setup slack, func at SS         +220.6 ps       +220.2 ps
Hold slack, FF, 10 ps           +2.6 ps         +0.9 ps
Signal pins over 110 ps         318             0
Clock pins over 110 ps          0               0
Longest bus span at SS          122.2 ps        under 110 ps
Cells added / resized           --              626 / 820
Cells moved                     --              377 (1.06%)
Nets routed again               --              1,329, then 1,573
Router and deck markers         0 and 0         0 and 0
Hold-buffer area                4.52%           4.57%
SLVT share                      2.6%            2.4%
Static drop                     1.15%           1.15%
Power on the workload           68.8 mW         68.8 mW
==============================  ==============  ==============

The first repair left no slew or hold violator, and 22 bus spans were
routed again on M6 and M7. The two rounds on the routed wires found 1,162
and 11 pins over 94.6 ps on the flow's extraction and changed 803 and 9
cells. The frozen check found no change of ports, logic, clock tree,
pins, pin order or outline.

The sign-off report ends as below.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 193 s
   PASS  electrical   13 of 13 items passed, 249 s
   PASS  slack        42 of 42 items passed, 253 s
   PASS  drc          3 of 3 items passed, 1580 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6128.9 wire_length_um=5.1369e+05 power_mw=68.835
     period_ns=1.25 setup_slack_ns=0.22024 hold_slack_ns=0.000907 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf_eco: 29 passed; not applicable: antenna, rebuilt, levels,
     faults, record

The project's ECO checks gave the lines below.

.. code-block:: text

   eco_sdc: PASS constraints/eco/huchen_vrf_eco_func.sdc
   eco_sdc: PASS constraints/eco/huchen_vrf_eco_shift.sdc
   PASS  moved      377 cells, 1.06%; limit 2% of placed cells
   PASS  registers  0 moved, resized or removed; limit none
   PASS  hold         4.57% (3906 buffers, 280.4 of 6129 um2); limit under 8%
   PASS  cells        36075 cells, 1.24 of 29000; limit 0.50 to 1.50 of the planned size
   port_skew: PASS, 2722 port registers against 30 ps

The equivalence check proved the ECO netlist equal to the base netlist,
register by register (EQUIVALENT, exit 0). Each check's self-test
failed on its bad inputs in the same run.

Worst paths
===========

The worst setup path (+220.2 ps, SS) is that of the base: from
``ld_wr_data[52]`` to ``u_wbuf_wl.g_entry[2].value[52]``, with four hold
buffers on it that the 680 ps input budget and the minimum input delay
of 0 ask for (run r07, section 4). The ECO did not touch it.

The worst hold path (+0.9 ps, FF, with 10 ps of uncertainty) runs from
``bus_in[14]`` through its port buffer and one HB3xp67 to
``u_bus.stage1[14]``. The launch reference register sits 32 ps ahead of
the capture flop on the derated tree, and the ECO sized the port
buffer down to BUFx2 in its transition repair, which took hold slack
that the flow's extraction put at 3.3 ps. The next step would be a
hold margin of 4 to 5 ps in the ECO, or keeping the port buffers at
their size, at the cost of a few more delay cells.

Not checked
===========

The hold margin of 0.9 ps at FF rests on the flow's timer agreeing
with sign-off within 2.4 ps on the nets that the ECO changed, which
this run measured once. The deck ran on 72 of 357 windows. The SRAM
has only a typical view, so its timing, power share and the static
drop are estimates.
