.. ====================================================================
.. r13_signoff.rst   Base revision with the tree stage's surplus hold
..                   cells taken out again
.. ====================================================================

=================================================================
r13: base revision, surplus tree-stage hold cells taken out again
=================================================================

Run r13 is the base revision built again from the frozen RTL (516f37a)
with the tree stage's surplus hold cells taken out after its repair
(commit 5760182), and signed off with ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit cdf3b86, which went
on to the ECO revision, run r14 (``runs/r14_eco.rst``). The hold margin
(5 ps), the hold uncertainty, the port budgets, the derates, the
corners, the outline, the clock tree's structure, the pins and the
macros are those of runs r11 and release 1.1, and so is the route
stage (commit bc35e3a, run r11).

1 Where run r11 left the aim
============================

Run r11 cut the route stage's padding to the ends under its margin, and
103 of its 1,499 padded ends stayed more than one step of the smallest
hold cell (24.6 ps, so 29.6 ps of sign-off slack) over the 5 ps margin,
all padded by the tree stage (``runs/r11_signoff.rst``, section 4). The
worst of them, ``u_wbuf_wl.g_entry[2].value[61]$_DFF_P_/D``, held
55.5 ps right after the tree stage's repair and 65.4 ps in sign-off.

2 Cause
=======

A first guess was that the tree stage's repair keeps slack in hand as
the route stage's did. A layout with the tree stage's repair also
limited to the missed ends (commit 04a4e8f, its base signed off with
SIGNOFF PASS in a clone, the ECO not run) disproved it: it laid 1,878
hold cells in place of 1,936, but 175 padded ends came out more than a
step over the margin in sign-off (103 in r11), the write-buffer entry 2
ends stayed at up to 65.9 ps, setup fell from +220.1 to +206.6 ps, and
cell area (5,981.4 um2) and power (68.771 mW) did not fall. Commit
18aa5d0 took it back.

The path of the worst end shows the cause (the flow's timer on the tree
stage's database, placement estimates, FF, and on the r11 route stage's
extraction). The port ``ld_wr_data[61]`` feeds the three entries of the
load write buffer. After the tree stage's repair, all three paths run
through ``hold10519`` (an HB4xp67 on the shared stem, 35 ps), and the
path to entry 2 runs on through ``hold9074`` (HB4xp67, 31.6 ps) and
``hold9075`` on its own branch. The capture clocks of the three entries
arrive within 2.5 ps of each other (210.6 and 213.1 ps), so the branch
cells serve no need of entry 2 that entries 0 and 1 lack: entries 0 and
1 held 13.1 ps behind the stem cell alone, entry 2 55.5 ps.

The cells' numbers give the order. The repair pads the worst end first:
before it, the worst hold end of the whole design was an entry 2 end
(``u_wbuf_wl.g_entry[2].value[26]``, -39.8 ps in the tree stage's log),
so the repair first laid cells on entry 2's branch (hold9074, lower
numbers), and later, for entries 0 and 1, a cell on the stem
(hold10519), which delays entry 2 as well. The repair never takes a
cell out again, and limiting it to the missed ends does not change that
order. The same happens wherever ends that share a start are padded one
after another.

3 Fix
=====

After the tree stage's repair, ``flow/hold_trim.tcl`` takes out each
hold cell that no end needs any more: from the cells with the most slack
down, it reads the worst hold path through the cell at every corner and
the cell's delay on it, and removes the cell when that path would still
hold the margin and a 2 ps guard (``hold_trim_guard``) without it.
Timing is updated after each removal. The route stage then repairs, on
its own extraction, whatever comes out under the margin. The margin,
the uncertainty, the port budgets and every check are as before. The
tree stage lists the cells it removed, with their slack, delay and end,
in ``cts_hold_trim.txt`` among the flow's reports.

4 Results
=========

The tree stage removed 165 of its 1,772 hold cells (84 HB1xp67, 30
HB2xp67, 21 HB3xp67, 3 HB4xp67 and 27 BUFx2; 51 of them on the load
write buffer's entries, 30 on the execute write buffer's, 24 on read
port 0's command queue, 40 at SRAM data inputs). The route stage laid
103 (164 in r11). The layout was built from the floorplan on; synthesis
was that of r11.

The base sign-off ends in SIGNOFF PASS in both modes at every corner,
with the lock compared and passing, and ``--record`` wrote its figures
to ``runs/signoff.csv``. The project's own checks passed on the same
layout (utilization 52.8%, aspect 1.200, SLVT 2.8%, hold buffers 2.42%,
33,258 cells at 1.15 of the planned size, port skew within 30 ps over
2,722 port registers, scan shift through all 16 chains).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1303 s
   figures: bench_read_rate=1 bench_cycles=2588 synth_cells=24811 die_area_um2=34464
     core_area_um2=32872 cell_area_um2=5965.4 wire_length_um=5.1061e+05 power_mw=68.715
     period_ns=1.25 setup_slack_ns=0.23381 hold_slack_ns=0.0046 timed_endpoints=42416
     exceptions=15 excepted_endpoints=2410 max_delays_ns=11.25
   SIGNOFF PASS huchen_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

Release 1.1 (r10), run r11 and run r13, base revision:

=======================================  ===============  ===============  ===============
Figure                                   r10 (release     r11              r13
                                         1.1)
=======================================  ===============  ===============  ===============
Hold buffers, all                        3,904, 4.52%     1,936, 2.68%     1,710, 2.42%
  port paths                             3,175            1,685            1,497
  other register paths (func)            676              237              199
  scan shift links                       53               14               14
Padded ends                              1,820            1,499            1,390
  more than a step over the margin       1,669            103              38
Cell area                                6,073.6 um2      5,981.7 um2      5,965.4 um2
Cells, routed                            35,449           33,481           33,258
Signal wire                              512.4 mm         510.6 mm         510.6 mm
Power on the workload (TT)               68.754 mW        68.757 mW        68.715 mW
Setup slack, SS                          +220.6 ps        +220.1 ps        +233.8 ps
Hold slack, FF                           +7.6 ps          +5.4 ps          +4.6 ps
=======================================  ===============  ===============  ===============

(Hold buffers by class are the route stage's ``hold_classes.rpt``;
padded ends and their count over a step are ``make padded-ends`` and
``scripts/port_hold_table.py`` with the sign-off run's FF table. The
r10 padded-end figures are those of ``runs/r11_signoff.rst``.)

The worst setup path is now ``ld_wr_valid`` into
``u_wbuf_wl.count[1]`` (+233.8 ps at SS), with one hold cell on it (an
HB1xp67, 56.8 ps at SS). The path of r10 and r11,
``ld_wr_data[52]`` into ``u_wbuf_wl.g_entry[2].value[52]``, which
carried four tree-stage hold cells, now holds +323.8 ps.

Hold slack of the padded class input ports (956 ports with a hold cell
on their worst path) on the route stage's extraction and in sign-off:

.. code-block:: text

   r11  extraction  5-10:2    10-15:189  15-20:584  20-25:127  25-30:52   30-35:9    35-40:2
        sign-off    5-10:13   10-15:333  15-20:440  20-25:109  25-30:63   30-35:6    35-40:1
   r13  extraction 10-15:188  15-20:528  20-25:210  25-30:21   30-35:7    35-40:1    40-45:1
        sign-off    5-10:6    10-15:269  15-20:484  20-25:144  25-30:45   30-35:6    35-40:2

(r11 counts 965 padded ports.) The full table, each padded end with
its slack on the extraction and in sign-off, is
``runs/r13_port_hold_after.txt`` (generated).

5 Against the aim
=================

The aim was that each padded end come out over its margin by no more
than one step of the smallest hold cell at FF, unless the record gives
the end and its reason. 1,352 of the 1,390 padded ends meet it; 38 do
not (24 port paths, 14 register paths, none in scan), at 29.6 to
38.5 ps of sign-off slack. They are listed in
``runs/r13_port_hold_after.txt`` under "Padded ends". Their reasons,
read from the hold cells on each end's worst path at FF (an exploratory
timing session on the r13 database with the sign-off run's parasitics,
not a committed script):

* 20 ends meet the bound on the route stage's extraction, which the
  repairs work from, and read 1 to 10 ps more in sign-off: the 13
  ``u_cmd_rd0.head`` inputs from ``seq_rd0_count`` and
  ``seq_rd0_start`` (two or three small cells each, 21 to 28 ps on the
  extraction, 31 to 35 ps in sign-off), the ``head_valid`` inputs of
  three command queues, ``u_cmd_wx.head[17]`` and three SRAM data
  inputs.
* 10 ends carry tree-stage cells that the trim kept, since on the tree
  stage's placement estimate the worst path through each would have
  held less than the margin and the 2 ps guard without it; the routed
  layout reads these ends a few picoseconds later: 9 SRAM data inputs
  (``u_sram7`` 5, ``u_sram1`` 2, ``u_sram0`` 1,
  ``u_sram6.u_ram/wd_in[119]``; 30.4 to 35.7 ps), each behind a single
  HB1xp67, the smallest cell, of 25.3 to 26.2 ps at that load, and
  ``u_wbuf_wx.g_entry[0].value[20]`` (36.7 ps, an HB3xp67 and an
  HB1xp67).
* 3 bus inputs (``u_bus.stage1[549]``, ``[214]``, ``[559]``; 30.3 to
  38.5 ps) carry one HB3xp67 of about 37 ps, or an HB3xp67 and an
  HB2xp67, where the need was a few picoseconds: the repair chose a
  larger cell than the need.
* 3 execute write-buffer inputs (``u_wbuf_wx.g_entry[1].value[115]``,
  ``[87]``, ``[26]``; 30.2 to 34.0 ps) carry an HB3xp67 of the tree
  stage and one or two HB1xp67 that the route stage's repair laid later
  beside it. The route stage's repair pads in the same order as the
  tree stage's, and no trim follows it.
* 2 SRAM inputs of ``u_sram6`` (``wd_in[49]``, ``[109]``) sit on the
  bound itself (29.6 ps).

The port and register classes came down from 3,175 and 676 (release
1.1) to 1,497 and 199. Before the trim, the tree stage of run r07's
trial layouts padded 1,288 and 1,295 port-path buffers
(``runs/r07_signoff.rst``); r13's tree stage keeps 1,607 cells of all
classes after the trim, and the route stage adds 103.
