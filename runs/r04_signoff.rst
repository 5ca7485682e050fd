.. ====================================================================
.. r04_signoff.rst   Routed layout with the grid and port fixes
.. ====================================================================

================================================
r04: routed layout and sign-off after the fixes
================================================

Commit db77e95 carries the two fixes that run r03 called for:
the power grid reaches M6 through 0.544 um M7 straps with a 0.114 um
cut pitch in both directions, and the buffers on ``rst_n`` and
``presetn`` are held through repair. The design was built from
synthesis to GDS and the whole sign-off run was made on it in both modes
at every corner, with ``--record`` (``make signoff
SIGNOFF_FLAGS=--record``), followed by the project's own checks and
their self-tests.

The table compares the two runs by the sign-off command's figures.

==============================  ==============  ==============
Figure                          r03             r04
==============================  ==============  ==============
Setup slack, func at SS         +247.1 ps       +242.3 ps
Hold slack, FF                  +6.2 ps         +4.7 ps
Router markers                  0               0
Deck markers judged             1,469           0
Ports without a buffer          2               0
Static drop                     0.83%           1.19%
Power on the workload           68.9 mW         68.9 mW
Cell area                       6,229.8 um2     6,219.2 um2
Utilization                     53.5%           53.4%
==============================  ==============  ==============

The sign-off report ends as below.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 288 s
   PASS  drc          3 of 3 items passed, 1456 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 32099 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1487 s
           note: survivor 91 (control): rtl/vrf_sync.sv:19: u_cfg.u_req_sync.stage1 is never reset
   PASS  clocks       16 of 16 items passed, 2186 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_read_rate=1 bench_cycles=2584 synth_cells=24709 die_area_um2=34528
     core_area_um2=32935 cell_area_um2=6219.2 wire_length_um=4.7946e+05 power_mw=68.876
     period_ns=1.25 setup_slack_ns=0.2423 hold_slack_ns=0.004672
   SIGNOFF PASS huchen_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

The project's own checks on the final layout gave the lines below.

.. code-block:: text

   PASS  utilization  53.4% (17596 of 32935 um2); limit 50%, accepted 49.5% to 55.0%
   PASS  aspect       1.198 (198.67 x 165.78 um); limit 1.2 +-2%
   PASS  slvt         2.6% (972 of 37751 cells); limit at most 28%
   PASS  hold         7.06% (6804 buffers, 439.3 of 6219 um2); limit under 8%
   PASS  cells        37751 cells, 1.30 of 29000; limit 0.50 to 1.50 of the planned size
   port_skew: PASS, 2716 port registers against 30 ps
   xprop: PASS, control outputs known at 412 clk and 52 pclk samples (RTL and final netlist)
   scan shift: 16 chains, 9474 flops, 10864 comparisons, 0 mismatches
   check_floorplan: 0 items failed (placed design)

The deck ran on 76 of the die's 378 windows, as the command draws them;
another draw is made with ``--seed``. The SRAM has only a typical view,
so its timing, power and the static drop are estimates. The hold slack
of a few ps is short of the ECO revision's 10 ps uncertainty, which the
ECO stage has to close.
