.. ====================================================================
.. r16_signoff.rst   Base revision on the mended bridge RTL
.. ====================================================================

=============================================
r16 to r18: base revision on the mended RTL
=============================================

The bridge mend of commit 7b0a474 (finding L4: STATUS.DROPPED for a
write that only the core holds) adds four flops to ``vrf_apb``. The base
revision was laid out again from synthesis with the flow of release 1.2,
and the layout of the changed netlist brought out three faults of the
flow that earlier layouts had missed by chance (findings C10 to C12).
Each was fixed in the flow, and the stages from the tree onward were run
again. The runs below are on this machine with ``PNR_THREADS`` 6 and the
sign-off command at ``-j 9``.

=====  =======  ==================================  =========================================
Run    Commit   Sign-off                            Outcome
=====  =======  ==================================  =========================================
r16    7b0a474  whole run, SIGNOFF FAIL             equivalence, RTL and netlist benches,
                                                    power and static drop fail (C10)
t17a   f0ed24c  stopped after the netlist checks    netlist unreadable; project checks fail
                                                    the scan enable tree and port skew (C11)
t17b   3a4d937  stopped after the slack check       one hold end at -1.7 ps at FF (C12)
r18    39cb8dd  whole run, see below
=====  =======  ==================================  =========================================

1 Run r16: chain ends moved with their logic
============================================

Sign-off failed the equivalence of the final netlist with the
synthesized one and with the RTL, and every bench run on the final
netlist that moves commands on ports rd1, wl or wx.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 123 s
           fail registers: 6 of 9498 registers' next states differ from the synthesised
           netlist: u_cmd_rd1.head[16], u_cmd_rd1.tail[16], u_cmd_wl.head[6],
           u_cmd_wl.tail[6], u_cmd_wx.head[6] and 1 more
   ERROR power        0 of 1 items passed, 798 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at
           481.875 ns, cycle 386: rd1 read 0000...0000 from bank 2 row 16, expected c073...a5a6
   FAIL  gatesim      12 of 24 items passed, 1074 s
   SIGNOFF FAIL huchen_vrf (not signed off): 22 passed; failed: gatesim, equiv, rtl, power,
     ir, goals, record

The fan-in of ``u_cmd_rd1.head[16]`` on the placed database reaches
``u_cmd_rd1.tail[16]``; on the database after the tree stage it no longer
does. ``u_cmd_rd1.tail[16]``, ``u_cmd_wl.tail[6]`` and
``u_cmd_wx.tail[6]`` were the last flops of chains 12, 11 and 0 after
placement, and each reached its ``scan_out`` port through a synthesis
inverter that also fed the flop's enable mux and the head register (chain
0: ``u_cmd_wx.tail[6]`` QN, ``_34515_`` INVx2 with four loads, then
``load_slew5579``, ``rebuffer5915`` and ``load_slew5580``). The tree
stage's new order hands the old tail path to the new last flop, and it
took that inverter, and with it the logic, along. The walk now stops
below a cell that also feeds logic and puts an inverter in place of any
inverting cell left behind (commits f0ed24c and 3a4d937).

2 Trial t17: the new chain ends and hold after routing
======================================================

Trial t17a named the new inverter's net as the inverter, which the
netlist reader refused (``Cannot add cell `\scan_out_inv_0' because a
signal with the same name was already created``), so sign-off was stopped.
Its project checks found two more faults:

.. code-block:: text

   FAIL  scan enable   9435 of 9482 SE pins reach scan_en through buffers; not
                       u_cmd_rd1.tail[5]$_DFFE_PP_ u_control.u_gen_rd1.words_left[1]$_DFFE_PP_ ...
   FAIL clk    9455 registers, mean arrival 315.1 ps, 2683 on port paths, worst 31.4 ps,
               2 beyond 30 ps
            +31.4 ps  in     u_issue2.issue_data[83]$_DFF_P_
            +31.4 ps  out    u_issue2.issue_data[103]$_DFF_P_

The scan enable of 47 flops passes ``rebuffer5942`` and ``rebuffer5944``
or ``rebuffer5945``, a pair of inverters that setup repair laid at
placement, so the enable arrives with its own polarity; the floorplan
check now follows buffers and inverters and passes an even count
(commit 7a7c338, with the bad case ``bad_scan_enable.def``). The two
``u_issue2`` registers are the first flop of one chain and the last of
another in the new order, on the subtree behind ``u_issue2``'s data clock
gate. The tree stage had brought the port registers to the mean arrival
before it ordered the chains, and found them at worst 17.8 ps then; the
chains are now ordered first (commit 3a4d937).

Trial t17b passed equivalence and every netlist check that ran, and
missed hold by 1.7 ps at one port end in both modes:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 104 s
           fail hold/func/FF: -0.001721 ns (at least 0), seq_rd2_count[3] to
           u_cmd_rd2.tail[3]$_DFFE_PP_/D; 1 of 20199 endpoints miss, by 0.001721 ns in all
           fail hold/shift/FF: -0.001721 ns (at least 0), seq_rd2_count[3] to
           u_cmd_rd2.tail[3]$_DFFE_PP_/D; 1 of 20198 endpoints miss, by 0.001721 ns in all

The route stage had padded that end on global routes to its 5 ps margin
and read it at -0.3 ps on its own extraction after detailed routing. The
route stage now pads, on that extraction and with the constraints read
again beside it, the ends still under 3 ps, keeps every routed cell in
place and routes the changed nets again (commit 39cb8dd).

3 Run r18: base revision
========================

Run r18 (commit 39cb8dd, ``make final``, ``make route-reports`` and
``make signoff-run SIGNOFF_FLAGS=--record``, then ``make
project-signoff``) ends in SIGNOFF PASS and renewed the base rows of
``runs/signoff.csv``. The tree stage cut three chain ends below a cell
that also feeds logic, found 2,723 port registers and moved two clock
pins (worst 17.8 ps from the mean on its estimate); the route stage's
patch found 4 ends under 3 ps on its extraction, added 3 hold cells,
routed 6 nets again and ended at +3.4 ps hold at FF with 0 routing
markers.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 141 s
   PASS  slack        42 of 42 items passed, 108 s
   PASS  gatesim      24 of 24 items passed, 718 s
   PASS  drc          3 of 3 items passed, 745 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 35541 markers lie in 17 rules that stock blocks break too, and are not judged
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24830 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=6013.5 wire_length_um=5.1272e+05 power_mw=69.104
     period_ns=1.25 setup_slack_ns=0.27142 hold_slack_ns=0.00151 timed_endpoints=42428
     exceptions=15 excepted_endpoints=2416 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

The project's checks on the same layout passed (``make project-signoff``,
every part with its self-test):

.. code-block:: text

   PASS  utilization  52.9% (17390 of 32872 um2); limit 50%, accepted 49.5% to 55.0%
   PASS  slvt         0.8% (262 of 32954 cells); limit at most 28%
   PASS  hold         1.96% (1366 buffers, 117.6 of 6013 um2); limit under 8%
   PASS  cells        32954 cells, 1.14 of 29000; limit 0.50 to 1.50 of the planned size
   port_skew: PASS, 2723 port registers against 30 ps
   xprop: PASS, control outputs known at 412 clk and 52 pclk samples, 26 read words, 7 done pulses
   scan shift: PASS
   bench probes: PASS, 12 runs
   check_floorplan: 0 items failed

The placed design holds 29,348 cells at 51.6% utilization; 262 cells
(0.8%) are SLVT.

====================================  ===============  ===============
Figure                                r13 (1.2)        r18
====================================  ===============  ===============
Setup slack, func, SS                 +233.8 ps        +271.4 ps
Hold slack, FF (5 ps uncertainty)     +4.6 ps          +1.5 ps
Worst transition, SS                  152.3 ps         127.5 ps
Port register skew (sign-off)         11.2 ps          18.1 ps
Cells placed / routed                 29,723 / 33,258  29,348 / 32,954
Cell area                             5,965.4 um2      6,013.5 um2
Hold buffers                          1,710 (2.42%)    1,366 (1.96%)
Padded ends over a step (24.6 ps)     38 of 1,390      9 of 1,137
Signal wire                           510.6 mm         512.7 mm
Power on the workload (TT)            68.715 mW        69.104 mW
Static drop                           1.15%            1.14%
====================================  ===============  ===============

Setup rose by 38 ps. The worst path is now ``ex_rd1_ready`` into
``u_queue_rd1.count[3]`` (+271.4 ps at SS), and the path of r13,
``ld_wr_valid`` into ``u_wbuf_wl.count[1]``, holds +272.5 ps; the cells
on these paths were not compared with r13's, so the gain is recorded,
not explained. Hold fell to +1.5 ps: the patch pads only to its
3 ps margin on the route stage's extraction, which sign-off reads
1.5 ps lower here. Of the 9 padded ends more than a step over the margin
(``runs/r18_port_hold.txt``), 8 lie within the step on the route stage's
extraction and read 0.4 to 7.0 ps more in sign-off (seven ``head``
inputs of the command queues and ``bus_in[505]``, on the bound); the
ninth, ``u_sram3.u_ram/addr_in[5]``, is over on both (34.6 and
31.1 ps), and its cells were not read.
