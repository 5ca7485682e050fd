.. ====================================================================
.. r11_signoff.rst   Base revision with the route stage's hold repair
..                   cut to the ends under its margin
.. ====================================================================

=============================================================
r11: base revision, route-stage hold padding cut to the need
=============================================================

Run r11 is the base revision built again from the frozen RTL (516f37a)
after the route stage's hold repair was cut to the ends under its margin
(commit bc35e3a), and signed off with ``make signoff
SIGNOFF_FLAGS=--record``, which went on to the ECO revision, run r12
(``runs/r12_eco.rst``). The hold margin (5 ps), the hold uncertainty,
the port budgets, the derates, the corners, the outline, the clock
tree's structure, the pins and the macros are those of release 1.1; the
tree stage is unchanged.

1 Cause
=======

Method
------

The route stage now writes, before and after each of its two hold
repairs and on its own extraction, the hold slack at FF of every input
port of the ``seq_``, ``ex_``, ``ld_wr_data`` and ``bus_in``
interfaces, with the hold cells on its worst path, the start arrival
(the clock arrival at the port budgets' reference register), the
capture clock delay and the endpoint (``flow/port_hold.tcl``,
``route_port_hold_*.txt`` among the route reports). To see what the
route stage of release 1.1 did, the flow of commit bc35e3a was run once
more with ``-hold_missed_only`` taken out of ``hook_repair_hold``: its
final DEF came out byte for byte that of run r10. ``make padded-ends``
lists every end that a hold cell pads, and
``scripts/port_hold_table.py`` sets the stages beside the sign-off
run's hold slack at the same endpoint (``timing/func/FF/sta.tsv`` of
r10 for the release layout, of r11 for the new one). The full tables
are ``runs/r11_port_hold_before.txt`` and ``runs/r11_port_hold_after.txt``
(generated).

What the repair sees
--------------------

Both repairs run on the route stage's global-route estimates, at FF
(scene ``fast``, with SS loaded beside it), in the func mode:
``scan_en`` and ``test_mode`` held at 0 by case analysis, clocks
propagated through the built tree, 5 ps of hold uncertainty and a 5 ps
margin. The port budgets count from the register nearest the mean clock
arrival, chosen when the constraints are read. The route stage read
them again after its first limit repair, on the global-route estimates,
and they chose ``u_queue_rd1.g_entry[10].value[123]$_DFF_P_/CLK``,
whose clock arrives at about 191 ps at FF there; the capture registers
of the class input ports are clocked at 215 to 236 ps.

What it did, release 1.1 layout
-------------------------------

Slack in ps at FF, min / median / max over the ports that the first
route-stage repair padded (``met``: those that already met the 5 ps
margin before it):

==========  =====  ======  ====  ==================  ==================  ==================  ==================
Kind        Ports  Padded  Met   Before 1st repair   After 2nd repair    Route extraction    Sign-off (r10)
==========  =====  ======  ====  ==================  ==================  ==================  ==================
seq\_       140    134     127   0.4 / 9.0 / 20.5    30.5 / 33.7 / 41.6  33.8 / 39.7 / 47.8  31.8 / 39.5 / 51.9
ex\_        132    128     123   0.5 / 8.6 / 18.8    30.3 / 33.9 / 41.0  31.9 / 40.1 / 50.3  28.0 / 35.2 / 45.6
ld_wr_data  128    127     103   3.4 / 6.2 / 18.7    30.4 / 34.2 / 40.8  35.5 / 41.1 / 49.2  31.3 / 37.4 / 45.3
bus_in      576    479     474   1.0 / 11.1 / 20.7   28.1 / 36.0 / 41.4  30.1 / 39.8 / 52.1  28.4 / 36.9 / 47.7
==========  =====  ======  ====  ==================  ==================  ==================  ==================

A sample (slack / hold cells on the worst path, at each stage; the full
sample of 20 padded ports of each kind is in the before file):

.. code-block:: text

   port                 pre1      post1     post2     routed  sign-off  start  capture
   seq_rd0_count[0]     8.2/1    31.1/3    31.1/3    39.1/3     37.2   190.9   230.9
   seq_rd1_reg[4]      13.5/1    28.2/1    28.2/1    35.2/1     34.0   190.9   228.8
   ex_wr_data[103]      7.5/1    33.9/2    33.9/2    40.1/2     34.1   190.9   234.6
   ld_wr_data[121]      3.7/1    38.1/4    38.1/4    45.8/4     42.1   191.0   230.4
   ld_wr_data[66]       4.3/1    35.6/3    35.6/3    44.5/3     40.8   191.2   230.7
   bus_in[150]          9.3/1    39.2/4    39.2/4    48.5/4     45.0   193.7   227.5
   bus_in[176]          8.3/1    37.3/4    37.3/4    52.1/4     47.7   193.4   231.3

The first hold repair found 57 ends under the margin (the worst at
+0.26 ps) and laid 1,793 buffers and resized 658 cells. It took 868 of
the 976 class input ports, 827 of which already met the margin (5.0 to
20.7 ps) and needed nothing, up to 28 to 41 ps. The second call, after
the limit repair, added 249 more and said why: "317 endpoints meet hold
too narrowly for coupling and variation. They are padded for up to
0.6 % of the area" (RSZ-9495). The layout tool's hold repair keeps slack
in hand at ends that meet the margin, unless told to pad only those
under it. No limit of this block asks for it, and sign-off times no
coupling.

Why 30 to 50 ps over the margin
-------------------------------

* About 25 ps is that padding: the medians of the padded ports rose
  from 6 to 11 ps before the first repair to 34 to 36 ps after it.
* About 6 ps more appears on the extraction. On the global-route
  estimates the clock arrives about 20 ps later at the reference
  register and about 30 ps later at the capture registers than on the
  extraction (seq_rd2_valid: 190.7 and 227.8 ps against 170.5 and
  197.6 ps), so the skew that the port paths pay for reads about 10 ps
  larger where the repairs work than where the layout ends.
* The route stage's own report had read the ports a median 5.8 ps
  above sign-off, since its constraints were last read on the
  global-route estimates and chose another reference register; read
  again with the extraction loaded, as the sign-off run reads them, the
  median gap is 3.4 ps. The route stage and its mode reports now do so.

2 Fix
=====

The route stage repairs hold through ``hook_repair_hold``
(``tools/pnr_hooks.tcl``), which pads only the ends under the margin
(the layout tool's ``-hold_missed_only``, which the ECO's patch already
used). The tree stage's repair, the margin, the uncertainty and every
constraint are as before.

3 Results
=========

The layout was built again from synthesis on (every stage, since the
hooks file is in each stage's stamp; the tree stage's result is that of
release 1.1, and the route stage alone differs). The base sign-off ends
in SIGNOFF PASS in both modes at every corner, with the lock compared
and passing, and ``--record`` wrote its figures to
``runs/signoff.csv``. The project's own checks passed on the same
layout (utilization 52.8%, aspect 1.200, SLVT 2.7%, hold buffers 2.68%,
33,481 cells at 1.15 of the planned size, port skew within 30 ps, scan
shift through all 16 chains).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2415 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=5981.7 wire_length_um=5.1064e+05 power_mw=68.757
     period_ns=1.25 setup_slack_ns=0.22011 hold_slack_ns=0.005366 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

Before (release 1.1, runs r07 and r10) and after (r11), base revision:

=======================================  ===================  ===================
Figure                                   Before (r10)         After (r11)
=======================================  ===================  ===================
Hold buffers, all                        3,904, 4.52%         1,936, 2.68%
  port paths                             3,175, 3.82%         1,685, 2.43%
  other register paths (func)            676, 0.65%           237, 0.23%
  scan shift links                       53, 0.05%            14, 0.01%
Hold buffers laid by the route stage     2,132                164 (90 in setup
                                                              repair, 74 in hold
                                                              repair)
Cell area                                6,073.6 um2          5,981.7 um2
Cells, routed                            35,449               33,481
Signal wire                              512.4 mm             510.6 mm
Power on the workload (TT)               68.754 mW            68.757 mW
  of it, the hold cells                  0.543 mW             0.333 mW
Setup slack, SS                          +220.6 ps            +220.1 ps
Hold slack, FF                           +7.6 ps              +5.4 ps
=======================================  ===================  ===================

The route stage laid 90 hold buffers inside its setup repair (ends
under 0 ps) and 72 and 2 in its two hold repairs, against 1,793 and 249
before. The tree stage's 1,772 hold buffers are as before. Power did not
fall: the hold cells' own share fell by 0.21 mW, and the rest of the
logic, sized again around them, took as much.

The worst setup path is still ``ld_wr_data[52]`` into
``u_wbuf_wl.g_entry[2].value[52]`` (+220.1 ps), and still carries four
hold cells of the tree stage, 210 ps at SS (a BUFx4, an HB4xp67, an
HB3xp67 and an HB2xp67 around the port buffer). The same end holds
64.6 ps of hold slack at FF in sign-off: its capture register sits
behind the clock gate of write-buffer entry 2, whose clock arrives 39 ps
before the port budgets' reference register at SS, so those pads serve
no hold need now. They were laid by the tree stage, which this fix does
not touch (section 4).

Hold slack of the padded class input ports (the 965 ports with a hold
cell on their worst path) on the route stage's extraction and in
sign-off:

.. code-block:: text

   before (r10)  extraction 20-25:4    25-30:13   30-35:83   35-40:412  40-45:312  45-50:141  50-55:9
                 sign-off   20-25:9    25-30:53   30-35:255  35-40:425  40-45:193  45-50:38   50-55:1
   after  (r11)  extraction  5-10:2    10-15:189  15-20:584  20-25:127  25-30:52   30-35:9    35-40:2
                 sign-off    5-10:13   10-15:333  15-20:440  20-25:109  25-30:63   30-35:6    35-40:1

(The before histogram covers the 974 ports then padded.)

4 Against the aim
=================

The aim was that each padded end come out over its margin by no more
than one step of the smallest hold cell at FF. One step is taken as the
median FF delay of the placed HB1xp67 cells of the r11 layout, 24.6 ps
(10.0 to 28.8 ps over 396 cells), so the bound is 29.6 ps of sign-off
hold slack. Every end that a hold cell pads (``make padded-ends``) was
held to it, in both layouts with that same step:

=============  =========================  =========================
Class          Before (r10): padded ends  After (r11): padded ends,
               over a step                over a step
=============  =========================  =========================
port path      1,354, 1,301 over          1,248, 53 over
register path  421, 366 over              237, 50 over
scan link      45, 2 over                 14, 0 over
=============  =========================  =========================

103 ends stay more than a step over the margin; each is listed with its
route-stage and sign-off slack in ``runs/r11_port_hold_after.txt``. They
fall into three groups, all padded by the tree stage, not by the route
stage:

* 50 SRAM inputs (``u_sram7.u_ram/wd_in`` 29, ``u_sram1`` 8,
  ``u_sram6`` 5 and others), 29.6 to 42.1 ps. The SRAM's hold rests on
  its typical-only view with the doubled derate of the constraints.
* 32 write-buffer and command-buffer inputs behind clock gates
  (``u_wbuf_wl.g_entry[2]`` 28 of them, up to 65.4 ps): the gated
  branch's clock arrives well before the port budgets' reference
  register in the routed tree.
* 21 other port paths (``u_cmd_rd0.head``, ``u_bus.stage1`` and
  others), up to 35.4 ps.

The tree stage pads these ends beyond their need itself. Read right
after the tree stage's repair (placement estimates, FF), the end
``u_wbuf_wl.g_entry[2].value[61]$_DFF_P_/D`` already held 55.5 ps of
hold slack behind three hold cells, while the same port's worst end,
``u_wbuf_wl.g_entry[0].value[61]$_DFF_P_/D``, held 13.1 ps; the SRAM
input ``u_sram7.u_ram/wd_in[70]`` held 37.6 ps behind one (an
exploratory session on the r11 build; 67.3 and 37.8 ps on the route
stage's extraction). The tree stage's repair still runs without
``-hold_missed_only``, so it keeps slack in hand as the route stage's
did. In a trial layout with the tree stage's repair going through the
same hook (not signed off), the tree stage laid 1,434 hold buffers in
place of 1,735, the layout held 1,878 in all, and the class input ports
read a median 17.5 to 18.7 ps on the route stage's extraction. Cutting
the tree stage's padding the same way is the next step; until then the
aim is met for 1,396 of the 1,499 padded ends and open for these 103.
