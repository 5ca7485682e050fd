.. ====================================================================
.. c7_timing_views.rst   Finding C7: causes of the timing views' errors
.. ====================================================================

===========================================
Finding C7: why the timing views misstated
===========================================

Release 1.0 (commit eb7e0ce, run r09) failed its hand-off check on 22
port figures of each revision: the Liberty views, read as a parent reads
them, differed from the block's own timing of the same ports by more
than the check's 1 ps. This record gives the cause of each, as found on
the release 1.0 layouts (the r09 build), and the test of the cause on a
small netlist. The fix is in the integration notes, section 10.

Every figure below was made by the commands named with it, on the r09
build of commit eb7e0ce, with the project at commit e55a759 or later.
Figures are at SS unless a corner is given.

1 The 22 figures
================

Each corner's session of ``make handoff`` now writes, beside the view as
written (``build/handoff/base/work/raw/``), the block's own figure of
every class port for each edge of its signal, and the same again with
the full adders' CON to SN arcs disabled (``set_disable_timing -from CON
-to SN`` on each ``FA*`` library cell). The table holds the 22 figures
of the base revision beyond 1 ps. The ECO revision has 22 as well, at
the same ports, with the same causes.

===================  =======  ======  =========  =========  ===========
Port                 Figure   Corner  View (ps)  Block      Block, no
                                                 (ps)       CON->SN
===================  =======  ======  =========  =========  ===========
``ex_rd2_ready``     setup    SS      102.42     118.74     102.42
``ex_rd2_ready``     setup    TT      57.21      68.23      57.21
``ex_rd2_ready``     setup    FF      34.50      42.92      34.50
``seq_rd1_reg[4]``   setup    SS      25.04      27.52      25.04
``seq_rd1_reg[4]``   setup    TT      -1.72      1.46       -1.72
``seq_rd1_reg[4]``   setup    FF      -12.79     -10.48     -12.79
``seq_rd1_reg[3]``   setup    SS      70.61      72.02      70.61
``seq_rd1_win[0]``   setup    SS      75.99      77.92      75.99
``seq_rd1_win[0]``   setup    TT      34.66      36.33      34.66
``seq_rd1_win[0]``   setup    FF      14.14      15.21      14.14
``seq_rd1_win[1]``   setup    SS      7.38       9.31       7.38
``seq_rd1_win[1]``   setup    TT      -12.57     -10.90     -12.57
``seq_rd1_win[1]``   setup    FF      -20.75     -19.67     -20.75
``seq_rd0_reg[4]``   setup    FF      -22.09     -20.66     -22.13
``seq_wl_reg[4]``    setup    FF      -32.67     -31.65     -32.67
``seq_wx_reg[4]``    setup    FF      -31.45     -30.18     -31.49
``seq_rd2_valid``    hold     SS      174.56     169.01     169.01
``seq_rd2_valid``    hold     TT      141.43     139.32     139.32
``seq_rd2_valid``    hold     FF      121.76     120.44     120.44
``apb_pslverr``      c2o max  SS      617.60     412.67     412.67
``apb_pslverr``      c2o max  TT      423.21     290.18     290.18
``apb_pslverr``      c2o max  FF      311.14     221.43     221.43
===================  =======  ======  =========  =========  ===========

All 16 setup figures equal the block's with the CON to SN arcs disabled,
to 0.04 ps: the view leaves those arcs out of the latest paths, and is
optimistic by the arc's share of the path. The three hold figures and
the three clock-to-output figures have other causes (sections 3 and 4).
Taken per edge of the port's signal, 13 more input ports at SS alone
had a setup table optimistic by 1.7 to 6.6 ps with the same cause
(``seq_rd0_reg[3]``, ``seq_rd2_win[1]``, ``seq_wx_reg[4]`` and others,
rising), hidden in the port figure behind the other edge. The
correction therefore takes every edge.

2 ``ex_rd2_ready`` and ``seq_rd1_reg[4]``: setup
================================================

The view's clock arcs at the check's point (zero slews; ``make
handoff-paths``, ``scripts/view_arcs.py``):

.. code-block:: text

   ex_rd2_ready    clk  setup_rising   rise_constraint 102.42, fall_constraint 100.35
   ex_rd2_ready    clk  hold_rising    rise_constraint 196.12, fall_constraint 187.13
   seq_rd1_reg[4]  clk  setup_rising   rise_constraint 17.04, fall_constraint 25.04
   seq_rd1_reg[4]  clk  hold_rising    rise_constraint 176.69, fall_constraint 167.56

The block's latest path from ``ex_rd2_ready`` (``make handoff-paths``,
``paths_SS.rpt``; launch clock lines left out):

.. code-block:: text

    Cap    Slew   Delay    Time   Description
                 500.00  803.55 ^ input external delay
   3.50   68.03   42.30  845.87 ^ port_buffer7599/Y (HB1xp67_ASAP7_75t_L)
   1.14   27.40   17.15  864.43 v _28256_/Y (NOR2x1_ASAP7_75t_SL)
   8.83   40.99   40.22  904.72 v _28258_/Y (OR2x2_ASAP7_75t_SL)
          41.06    1.00  905.73 v _38508_/CI (FAx1_ASAP7_75t_L)
   1.88   72.27   44.77  950.50 ^ _38508_/CON (FAx1_ASAP7_75t_L)
   0.54   34.90   20.06  970.56 v _38508_/SN (FAx1_ASAP7_75t_L)
   2.08   15.85   32.77 1003.38 v rebuffer3296/Y (BUFx2_ASAP7_75t_L)
   1.81   72.79   37.09 1040.60 ^ _38511_/CON (FAx1_ASAP7_75t_L)
   1.51   50.89   33.67 1074.35 v _38513_/CON (FAx1_ASAP7_75t_L)
   1.02   48.36   61.82 1136.26 v _38515_/SN (FAx1_ASAP7_75t_L)
   0.55   22.64   15.19 1151.52 ^ _38516_/Y (NOR2x1_ASAP7_75t_L)
                        1151.56   data arrival time
                 -24.54 1439.27   library setup time   (capture clock 1503.81)

The adder ``_38508_`` is passed CI to CON (44.77 ps) and then CON to SN
(20.06 ps), the sum output's arc from the carry output. With the CON to
SN arcs disabled the same path takes CI to SN directly:

.. code-block:: text

   0.54   34.90   48.52  954.25 v _38508_/SN (FAx1_ASAP7_75t_L)
                        1135.24   data arrival time

16.32 ps earlier, which is the view's setup of 102.42 ps against the
block's 118.74 ps. The view leaves out the CON to SN arc of ``_38508_``.
``seq_rd1_reg[4]`` (setup 27.52 ps by the block, falling) is the same
case on its own counter: its latest path passes ``_34707_`` B to CON
(38.09 ps) and CON to SN (19.44 ps), and without that arc the block's
figure is the view's 25.04 ps.

3 ``seq_rd2_valid``: hold
=========================

The view asks 174.56 ps of hold for a falling ``seq_rd2_valid``; the
block needs 169.01 ps. The block's earliest falling path:

.. code-block:: text

                   0.00  257.91 v input external delay
   2.89   42.09   31.94  289.89 v port_buffer8293/Y (HB1xp67_ASAP7_75t_L)
   0.42   12.87   27.85  318.65 v hold11652/Y (HB1xp67_ASAP7_75t_L)
   2.42   24.70   25.41  344.08 v _34542_/Y (AND3x1_ASAP7_75t_L)
   0.42    9.47   23.13  367.48 v _40004_/Y (AO21x1_ASAP7_75t_L)
   0.33    7.15   15.28  382.77 v _40005_/Y (AND3x1_ASAP7_75t_L)
   0.51   12.27   19.85  402.65 v hold11143/Y (HB1xp67_ASAP7_75t_L)
                         402.67   data arrival time
                   6.46  318.77   library hold time   (capture clock 307.30, 5 ps uncertainty)

The hold figure is 307.30 + 6.46 - 144.76 = 169.01 ps. The view's figure
implies an earliest path 5.55 ps shorter, which the block does not have
(the CON to SN arcs play no part: the figure is the same with them
disabled). The layout tool times the inputs of a gate that carry one
signal as switching together unless told otherwise; a view written at
SS with that timing turned off (an exploratory session, not part of the
flow) asked 169.01 ps, the block's figure. The view's earliest path
therefore rests on that timing of joined inputs, which the block's own
path timing does not apply here. The same session made
``ex_rd2_ready``'s hold 5.2 ps optimistic (190.96 against 196.12 ps), so
turning it off is no fix. The figure is pessimistic.

4 ``apb_pslverr``: clock-to-output
==================================

The view's clock arcs of ``apb_pslverr`` at zero slew and 10 fF:

.. code-block:: text

   apb_pslverr  pclk  rising_edge  early  cell_rise 221.98, cell_fall 221.85
   apb_pslverr  pclk  rising_edge  late   cell_rise 587.83, cell_fall 587.77

A parent applies its 5% derates on top (0.95 x 221.98 and 1.05 x 587.83,
the check's 211.08 and 617.60 ps). The block's latest path launched by a
register is 412.67 ps:

.. code-block:: text

   0.61   22.00   60.91  109.15 ^ u_apb_reset.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
   0.63   11.72   10.23  119.40 v _25013_/Y (INVx1_ASAP7_75t_L)
   3.83   25.19   38.31  157.77 v u_apb_reset.u_bypass/Y (AO22x2_ASAP7_75t_L)
   1.96   40.38   57.99  216.32 v u_apb.u_ack_sync.stage2$_DFF_PN1_/QN (DFFASRHQNx1_ASAP7_75t_L)
   2.94   19.40   36.63  253.05 v rebuffer5121/Y (BUFx2_ASAP7_75t_L)
   1.16   24.93   17.41  270.75 ^ _25018_/Y (OAI21x1_ASAP7_75t_L)
   2.21   24.51   17.45  288.31 v _25019_/Y (NOR2x1_ASAP7_75t_SL)
  11.83   37.38   48.36  336.80 v rebuffer3338/Y (BUFx4_ASAP7_75t_L)
   1.16   10.41   30.77  368.06 v _26002_/Y (AND2x4_ASAP7_75t_L)
  10.25   33.97   42.75  411.05 v port_buffer6480/Y (BUFx4_ASAP7_75t_L)
                         412.67   data arrival time

It runs through the APB reset's set arc (the constraints time clear and
preset arcs, finding L3). All 229 paths into ``apb_pslverr`` were listed
by start point; the latest from a register is this one, and the latest
from ``presetn`` takes 410.21 ps. None comes near 588 ps. The view's
late arcs from the 19 APB inputs into ``apb_pslverr`` are 130 to 175 ps
over the block's paths as well. ``apb_pslverr`` is the AND of
``apb_pready``'s own net, which the block reads back, and the error
flag, and the view marks it as lying behind joined inputs. Written with
clear and preset arcs off, with joined-input timing off, or with 0 or
100 fF on ``apb_pready``, the late arc stayed at 565 to 588 ps. The view
adds a delay that no path of the block has; its source inside the
writer was not found. The figure is pessimistic by 205 ps at SS.

5 The stated cause on a small netlist
=====================================

``make adder-arc-case`` (``tests/cases/adder_arc``) times a ripple of
three full adders between ports and registers at SS, with and without
the CON to SN arc, writes its timing model and reads that model as one
cell of a parent. Output of commit e55a759 or later:

.. code-block:: text

   adder_arc: setup: the CON->SN arc sets 1 of the block's figures; the model is below the block in 1 of them (by up to 0.46 ps, against the arc's 1.57 ps)
   adder_arc: setup: elsewhere the model differs from the block by +1.00 to +23.57 ps
   adder_arc: hold: the CON->SN arc sets 7 of the block's figures; the model is below the block in 0 of them
   adder_arc: hold: elsewhere the model differs from the block by +0.00 to +0.00 ps

The small netlist does not reproduce the block's case cleanly. In the
one setup figure that the arc sets (``b[2]`` rising, 57.74 ps with the
arc and 56.17 ps without), the model gives 57.28 ps: below the block, as
in the block, but by 0.46 ps, since every setup figure of this model
carries 1.0 to 1.1 ps more than the block's. On the ripple paths from
``a[0]``, ``b[0]`` and ``ci`` the model asks 9 to 24 ps more setup than
the block. The hold figures, where the arc shortens the earliest path,
equal the block's with the arc. So the writer keeps the arc for early
paths and does not carry it in full on the latest ones; the block's
16 setup figures, each equal to the block without the arc to 0.04 ps,
are the firmer evidence.
