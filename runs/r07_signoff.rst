.. ====================================================================
.. r07_signoff.rst   Base revision after the closure fixes
.. ====================================================================

=============================================
r07: base revision after the closure fixes
=============================================

Run r07 rebuilt the base revision from the frozen RTL (516f37a) with the
closure fixes of findings C1 to C6 and L3 of the Huchen-VRF plan
review: scan chains made again in the order of the clock tree, a bound
on ``presetn`` to the APB outputs with clear arcs followed, the route
stage timed on its own extraction, clock drivers held under the ECO's
transition, and transition repaired again behind setup and hold
repair. ``make signoff SIGNOFF_FLAGS=--record`` on commit 67d3702 built
the layout, made the whole sign-off run, ran the project's checks, and
then built and signed off the ECO revision (run r08). The locked limits
are those copied at commit d8dd2c3.

1 Hold buffers by class
=======================

The route stage now sorts every hold buffer by the worst hold path
through it. The table gives the breakdown of r05 and of r07, each on
its own routed layout. Every class binds at FF, in the ``func``
constraints, which the flow repairs with ``scan_en`` held at 0. The
scan inputs are timed in that mode too, so the shift links are padded
there.

==========================  ==================  ==================
Class                       r05 buffers (area)  r07 buffers (area)
==========================  ==================  ==================
Scan shift link             5,345 (5.02%)       53 (0.05%)
Bus stage 1 to stage 2      0                   0
SRAM input                  0                   0
Input or output port path   1,640 (2.11%)       3,175 (3.82%)
Other register path         123 (0.11%)         676 (0.65%)
Total                       7,108 (7.24%)       3,904 (4.52%)
==========================  ==================  ==================

A path from an input port into an SRAM counts as a port path. Of the
r07 port paths, 1,453 start at ``bus_in``, 670 at ``ld_``, 563 at
``ex_``, 400 at ``seq_`` and 12 at ``scan_in``, and 27 end at ``ex_``
outputs.

Scan links were the largest class because the chains were stitched by
place after global placement, before any leaf existed: 6,809 of the
9,464 links joined flops on different leaf nets, mostly behind
different clock gates, whose clock paths part near the root. Such a link
loses up to 20 ps at FF to derates and skew that no common path takes
back, while a link within one leaf keeps about 20 ps. The tree stage now
walks each clock's tree depth first and makes the chains in that order,
so 842 links join two leaves and most of those are siblings. The cost
is 13.4 mm more link wire (13.6 to 26.9 mm; signal wire 495.1 to
512.4 mm), shift timing unchanged in effect (shift setup +500.9 ps at SS,
hold +7.6 ps at FF), and no change of chain balance (630 or 629 flops,
37 on ``pclk``).

Port paths and other register paths took more buffers than in r05.
Their need before repair did not change: two trial layouts with and
without the new order, built from the same placement, gave
``bus_in[100]`` -2.5 and -3.2 ps of hold slack at the tree stage, and
the tree stage padded 1,288 and 1,295 port-path buffers. The difference
is made by the route stage's last hold repair, which laid 1,780 to
1,970 buffers in every layout of this work (1,793 in r07, when it found
57 ends under 0 ps), also at ends that already met its 5 ps margin.
With the scan links cured, these went to the port and register paths
nearest the margin. On the route stage's extraction the 976 ``seq_``,
``ex_``, ``ld_wr_data`` and ``bus_in`` inputs end with 31 to 59 ps of
hold slack at FF
(median 46 ps), against the 5 ps aimed for. That padding beyond the
margin is the next thing to cut. No margin or uncertainty was changed to
lower the count.

2 Results
=========

The table compares the run with r05 by the sign-off command's figures
and the project's checks.

==============================  ==============  ==============
Figure                          r05             r07
==============================  ==============  ==============
Setup slack, func at SS         +267.6 ps       +220.6 ps
Hold slack, FF                  +5.3 ps         +7.6 ps
Router and deck markers         0 and 0         0 and 0
Static drop                     1.30%           1.15%
Power on the workload           68.8 mW         68.8 mW
Die area                        34,528 um2      34,464 um2
Cell area                       6,268.5 um2     6,073.6 um2
Utilization                     53.6%           53.1%
Routed cells                    38,776          35,449
Signal wire                     495.1 mm        512.4 mm
SLVT share                      0.2%            2.6%
Hold-buffer area                7.24%           4.52%
Port-register skew              19.1 ps         13.7 ps
Mutants caught, all / control   30/30, 19/20    30/30, 19/20
==============================  ==============  ==============

The sign-off report ends as below.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 312 s
   PASS  drc          3 of 3 items passed, 1764 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1858 s
           note: survivor 92 (control): rtl/vrf_sync.sv:19: u_cfg.u_req_sync.stage1 is never reset
   PASS  constrained  19 of 19 items passed, 2346 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6073.6 wire_length_um=5.1242e+05 power_mw=68.754
     period_ns=1.25 setup_slack_ns=0.22064 hold_slack_ns=0.00757 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

The goals item gives ``die_area_um2`` 34,464 against at most 35,400.
Synthesis reads the constraints, and with clear arcs followed it gave
24,811 cells, 60 more than in r05, so the outline moved a little with
the cell area. The clear arcs also bring 2,410 endpoints under the
reset bounds, against 154 in r05. The
sign-off timing of ``func`` at SS holds 13 paths from ``presetn`` to the
APB outputs under the new bound, the worst at 424 ps against 5,500 ps
(``apb_prdata[6]``, slack 5,076 ps). The project's own checks on the
final layout gave the lines below.

.. code-block:: text

   PASS  utilization  53.1% (17450 of 32872 um2); limit 50%, accepted 49.5% to 55.0%
   PASS  aspect       1.200 (198.61 x 165.51 um); limit 1.2 +-2%
   PASS  slvt         2.6% (917 of 35449 cells); limit at most 28%
   PASS  hold         4.52% (3904 buffers, 274.6 of 6074 um2); limit under 8%
   PASS  cells        35449 cells, 1.22 of 29000; limit 0.50 to 1.50 of the planned size
   port_skew: PASS, 2722 port registers against 30 ps
   xprop: PASS, control outputs known at 412 clk and 52 pclk samples, 26 read words, 7 done pulses
   scan shift: 16 chains, 9480 flops, 10864 comparisons, 0 mismatches
   bench probes: PASS, 12 runs
   check_floorplan: 0 items failed

Each check's self-test failed on its bad inputs in the same run.

3 Route stage against sign-off
==============================

``scripts/timing_correlation.py`` compared the route stage's report
with a sign-off run on the same layout (``--only
parasitics,slack,electrical``, whose figures equal the whole run's).

.. code-block:: text

   mode   corner figure        flow ps  sign-off ps  diff ps
   func   FF     hold              8.0          7.6      0.4  same endpoint
   func   FF     setup           364.8        376.0    -11.2  same endpoint
   func   FF     transition       98.3        103.2     -4.9  other pins
   func   SS     hold             25.8         24.8      1.0  other endpoints
   func   SS     setup           212.5        220.6     -8.1  same endpoint
   func   SS     transition      138.8        134.4      4.4  other pins
   shift  FF     setup           700.1        708.5     -8.4  same endpoint
   shift  SS     setup           485.7        500.9    -15.2  same endpoint

The shift rows of hold and transition equal the func rows. Setup differs
by 8 to 15 ps, always low in the flow. Hold at FF is within 0.4 ps,
under the flow's 5 ps margin. The worst transitions fall on different
pins, so they were also compared pin by pin at SS: over the 7,549 pins
above 80 ps outside the bus spans, sign-off reads a median 3% less than
the flow and at most 12.7% more. On the 400 bus-span pins it reads 16%
more at the median and up to 38% more. Each span climbs to M5 or M7 and
back through stacks of vias, which the flow's extraction takes lighter;
this is the effect that run r06 met on one scan input (108.6 against
128.3 ps). The ECO's margin for the nets that it routes again was set
to 14% from these figures (``flow/eco.tcl``).

4 Worst paths
=============

The worst setup path (+220.6 ps, SS) runs from ``ld_wr_data[52]``
through its port buffer to ``u_wbuf_wl.g_entry[2].value[52]``, six
stages. The 680 ps input budget leaves 530 ps, and four hold buffers
(BUFx4, HB4, HB3 and HB2, 218 ps together) sit on the path, because
its minimum input delay of 0 at FF asks for padding. Without that
padding the path would have over 400 ps of slack. Fewer pads on port
paths (section 1) would give it back.

The worst hold path (+7.6 ps, FF) runs from ``scan_in[15]`` through its
port buffer, which hold repair sized to HB2xp67, to the scan input of
``u_apb.pending``, the first flop of the ``pclk`` chain. Its launch is the
``pclk`` reference register 5 ps ahead of the capture flop, and the
port's minimum input delay is 0. The flow aims for 5 ps; one more delay
cell at the port would add about 20 ps.

5 Not checked
=============

The deck ran on 72 of 357 windows, as the command draws them. The SRAM
has only a typical view, so its timing, its power share and the static
drop are estimates. The surviving mutant is finding L2, seen only in
test mode.
