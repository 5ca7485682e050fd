.. ====================================================================
.. r06_eco.rst   ECO revision at the raised hold and slew figures
.. ====================================================================

====================================================
r06: ECO revision at 10 ps hold and 110 ps slew
====================================================

The ECO revision starts from the routed base database of run r05 and the
parasitics that the base sign-off extracted from it. ``flow/eco.tcl``
reads both with the ECO constraint files (10 ps hold uncertainty on both
clocks, 110 ps max transition), repairs transition and hold with the
clock tree, registers and macros held and unchanged cells locked, routes
the bus spans that were left on M5 again on M6 and M7, and routes only
the nets that it touched. ``make eco-signoff SIGNOFF_FLAGS=--record`` on
commit 34fbbca built the ECO, made the whole sign-off run with
``signoff/huchen_vrf_eco.toml`` and ran the project's ECO checks.

A first ECO sign-off on the same base, before commit 34fbbca, failed
the electrical check on one pin.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 313 s
           fail slew/func/SS: 1 pins over; worst hold8362/A 0.1279 ns (at most 0.11)

The net is a scan input that a port buffer drives to the chain's first
hold buffer. The ECO had resized that buffer and routed the net again,
and it had judged the new wire on an estimate. On the routed wire the
flow's extraction reads 108.6 ps and sign-off's 128.3 ps, because the
flow's extraction takes vias lighter. The ECO now extracts its routed
wires after the detailed route, repairs every pin over the slew target
(110 ps less 10%) again, and routes the nets of the changed cells again,
for at most two rounds. The first round found 370 pins and the second 6.

The table gives the figures before and after the ECO. Before is the
flow's timer on sign-off's base parasitics with the ECO constraints, and
after is the ECO sign-off run.

==============================  ==============  ==============
Figure                          Before          After (r06)
==============================  ==============  ==============
Setup slack, func at SS         +266.7 ps       +267.3 ps
Hold slack, FF, 10 ps           +0.4 ps         +2.1 ps
Signal pins over 110 ps         253             0
Clock pins over 110 ps          0               0
Longest bus span at SS          111.2 ps        under 110 ps
Cells added / resized           --              520 / 282
Cells moved                     --              94 (0.24%)
Nets routed again               --              1,719
Router and deck markers         0 and 0         0 and 0
Hold-buffer area                7.24%           7.38%
SLVT share                      0.2%            0.2%
Static drop                     1.30%           1.26%
==============================  ==============  ==============

The sign-off report ends as below.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 305 s
   PASS  electrical   13 of 13 items passed, 311 s
   PASS  slack        42 of 42 items passed, 320 s
   PASS  drc          3 of 3 items passed, 2202 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24751 die_area_um2=34528
     core_area_um2=32935 cell_area_um2=6306.1 wire_length_um=4.9635e+05 power_mw=68.833
     period_ns=1.25 setup_slack_ns=0.26727 hold_slack_ns=0.0021
   SIGNOFF PASS huchen_vrf_eco: 29 passed; not applicable: antenna, rebuilt, levels,
     faults, record

The project's ECO checks gave the lines below.

.. code-block:: text

   eco_sdc: PASS constraints/eco/huchen_vrf_eco_func.sdc
   eco_sdc: PASS constraints/eco/huchen_vrf_eco_shift.sdc
   PASS  moved      94 cells, 0.24%; limit 2% of placed cells
   PASS  registers  0 moved, resized or removed; limit none
   PASS  hold         7.38% (7295 buffers, 465.3 of 6306 um2); limit under 8%
   port_skew: PASS, 2718 port registers against 30 ps

The equivalence check proved the ECO netlist equal to the base netlist,
register by register. Each check's self-test failed on its bad inputs in
the same run (a
constraint file at the base figures, one that raises one clock only, a
layout with 3% of cells moved, a removed cell, a moved macro and a moved
register, and a netlist that differs from the base).

The hold margin of 2.1 ps at FF is what the ECO aims for (3 ps on the
flow's view), and it rests on the SRAM's typical-only view at the SRAM
inputs. The deck ran on 76 of 378 windows.
