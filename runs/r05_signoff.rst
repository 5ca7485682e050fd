.. ====================================================================
.. r05_signoff.rst   Base revision after the second plan review
.. ====================================================================

=================================================
r05: base revision after the second plan review
=================================================

The second plan review changed the RTL (cases S1, S2, S4 and S5 of the
Huchen-VRF plan review): read channels gained ``seq_rdN_done``, an
access to a core register while a write is pending is refused with
``apb_pslverr``, the core-reset flag reaches the APB logic through two
flops, and STATUS.PENDING follows the core's held write. A first build
of that RTL routed cleanly, but the ECO trial on it found one SRAM clock
pin (bank 2) driven by a BUFx2 trim buffer at 158 ps at SS. The ECO keeps
the clock tree, so the base now trims SRAM clocks with BUFx4 to BUFx12
only. Commit 0db8eb3 was then built from synthesis to GDS, and the whole
sign-off run was made with ``make signoff SIGNOFF_FLAGS=--record``,
followed by the project's own checks and their self-tests.

The table compares the run with r04 by the sign-off command's figures
and the project's checks.

==============================  ==============  ==============
Figure                          r04             r05
==============================  ==============  ==============
Setup slack, func at SS         +242.3 ps       +267.6 ps
Hold slack, FF                  +4.7 ps         +5.3 ps
Router and deck markers         0 and 0         0 and 0
Static drop                     1.19%           1.30%
Power on the workload           68.9 mW         68.8 mW
Cell area                       6,219.2 um2     6,268.5 um2
Utilization                     53.4%           53.6%
Routed cells                    37,751          38,776
SLVT share                      2.6%            0.2%
Hold-buffer area                7.06%           7.24%
Port-register skew              18.1 ps         19.1 ps
Mutants caught, all / control   30/30, 19/20    30/30, 19/20
==============================  ==============  ==============

The sign-off report ends as below.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 297 s
   PASS  crossings    9 of 9 items passed, 390 s
   PASS  bench        16 of 16 items passed, 1480 s
   PASS  drc          3 of 3 items passed, 2110 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2172 s
           note: survivor 92 (control): rtl/vrf_sync.sv:19: u_cfg.u_req_sync.stage1 is never reset
   PASS  clocks       16 of 16 items passed, 2703 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24751 die_area_um2=34528
     core_area_um2=32935 cell_area_um2=6268.5 wire_length_um=4.9512e+05 power_mw=68.759
     period_ns=1.25 setup_slack_ns=0.26759 hold_slack_ns=0.005339
   SIGNOFF PASS huchen_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

The project's own checks on the final layout gave the lines below.

.. code-block:: text

   PASS  utilization  53.6% (17645 of 32935 um2); limit 50%, accepted 49.5% to 55.0%
   PASS  aspect       1.198 (198.67 x 165.78 um); limit 1.2 +-2%
   PASS  slvt         0.2% (71 of 38776 cells); limit at most 28%
   PASS  hold         7.24% (7108 buffers, 454.1 of 6268 um2); limit under 8%
   PASS  cells        38776 cells, 1.34 of 29000; limit 0.50 to 1.50 of the planned size
   port_skew: PASS, 2718 port registers against 30 ps
   xprop: PASS, control outputs known at 412 clk and 52 pclk samples, 26 read words, 7 done pulses
   scan shift: 16 chains, 9480 flops, 10864 comparisons, 0 mismatches
   bench probes: PASS, 12 runs
   check_floorplan: 0 items failed

The route stage's report gives the bus spans 44.4 to 88.6 ps at SS, but
that report still reads the global-route estimates: the tool's timer
takes an extraction only through a written and read SPEF, which
``flow/route.tcl`` does not do. The ECO trial read the same spans at up
to 111 ps on sign-off's extraction (run r06). Only sign-off's figures are
recorded. The deck ran on 76 of 378 windows, as the command draws
them. The SRAM has only a typical view, so its timing, power and the
static drop are estimates. The mutant that survives (the first stage of
the request synchronizer left without reset) is seen only in test mode
(finding L2).
