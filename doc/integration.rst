.. ====================================================================
.. integration.rst   Notes for placing huchen_vrf in the chip
.. ====================================================================

=============================
Huchen-VRF integration notes
=============================

1 Block
=======

``huchen_vrf`` is a flat ASAP7 hard block, one per core, with eight
``fakeram_256x128`` macros inside. Its die is 202.93 x 169.83 um and its
core 198.61 x 165.51 um (Huchen-VRF specification, section 10). Two
revisions are delivered. The ECO revision has the same
outline, pins, macros and clock tree as the base revision and differs only
in added or resized buffers. The parent can place either one in the same
site.

Signals use M1 to M7 inside the block, and M8 and M9 carry its power. The
parent therefore routes no signal across the block. The one signal that
has to cross it, the refill bus, passes through inside (section 5).

2 Pins
======

The block has 2,071 signal pins. Their groups are listed below by edge.
Each edge is split into stretches beside the north band, the macro row
and the south band, and the groups of a stretch share it. The pin placer
orders the pins within a stretch, so groups can interleave there. The
pin order file (section 8) gives every pin's edge, layer and position.

.. list-table::
   :header-rows: 1
   :widths: 8 62 10 20

   * - Edge
     - Order
     - Pins
     - Layers
   * - West
     - Beside the north band: ``seq_rd0_*``, ``seq_rd1_*``, ``seq_rd2_*``,
       ``seq_wx_*`` and ``seq_wl_*``, each channel with its ``done``.
       No pins beside the macro row. Beside the south band: ``clk``,
       ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``scan_en``,
       ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``.
     - 269
     - M4, M6
   * - East
     - Beside the north band: ``ex_wr_valid``, ``ex_wr_ready``,
       ``ex_wr_data``. Beside the south band: ``ex_rd0_*``,
       ``ex_rd1_*``, ``ex_rd2_*``, each as ``valid``, ``ready``,
       ``data``.
     - 520
     - M4, M6
   * - North
     - ``bus_in[575:0]`` over the bus strip (about 70 to 120 um from the
       west edge of the core at the planned outline), then
       ``ld_wr_valid``, ``ld_wr_ready``, ``ld_wr_data`` east of it.
     - 706
     - M5, M7
   * - South
     - ``bus_out[575:0]``, each bit at the x of the same bit of
       ``bus_in``.
     - 576
     - M5, M7

The exact pin positions are in the LEF view and the pin order file
(section 8). Ports, widths and functions are given in the Huchen-VRF
interface specification, section 2.

3 Clocks and port budgets
=========================

``clk`` runs at 800 MHz and ``pclk`` at 100 MHz, asynchronous to each
other. In the shift mode both run at 100 MHz with ``scan_en`` and
``test_mode`` high. The outside delays of each port group, which are the
parent's share of each port path, are given in the Huchen-VRF
specification, section 8.2. An input delay is the time that the parent may
spend before the pin, and an output delay the time that it has after the
pin, both counted from the mean ``clk`` (or ``pclk``) arrival at the
block's registers. The block's budgets hold only for a driver at least as
strong as ``BUFx4_ASAP7_75t_L`` and a load of at most 10 fF on each pin.

The clock figures of the base revision at each corner are given below,
from the sign-off run r18 on its own extraction. The ECO revision keeps
the tree, and its figures differ by under 0.5 ps (run r19).

=========================================  ========  ========  ========
Figure                                     SS        TT        FF
=========================================  ========  ========  ========
``clk`` mean insertion delay (ps)          299       223       180
``pclk`` mean insertion delay (ps)         56        42        34
Port registers, worst from the mean (ps)   18.1      13.9      11.7
=========================================  ========  ========  ========

The clock pins of the registers see at most 25 ps of slew at TT. Each
SRAM clock is taken off the tree ahead of its bank's issue registers, by
48 to 54 ps at SS and 28 to 34 ps at FF (route stage, run r18), so that
the SRAM's 50 ps hold is met without padding. The parent sees none of
this at the pins. Its tree must deliver ``clk`` to the block's pin the
insertion delay of the table earlier than to its own registers on the
same paths, at each corner, and likewise ``pclk``. The timing views hold
these latencies. The parent should deliver ``clk`` at the block's pin
that much earlier than at its own registers on the same paths. The refill
bus and the load write port, which have the longest outside delays, count
on this most.

4 Reset behaviour
=================

The port view of both resets is in the Huchen-VRF interface specification,
section 6. The points below matter to the parent.

* Each reset is applied inside the block at edges of its own clock, so
  ``clk`` must run while ``rst_n`` is low and ``pclk`` while ``presetn``
  is low.
* The handshake outputs fall without a clock once their reset falls.
  They fall less than one core period after the reset pin (Huchen-VRF
  specification, section 2.1).
* Either reset alone leaves the other domain running. A core reset keeps
  the register contents in the banks.
* In ``test_mode`` each reset input drives its domain directly, without
  its synchronizer.
* The refill bus has no reset (section 5).
* ``presetn`` reaches ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``
  without a register. The block takes at most 5,500 ps of that path, so
  the parent has the 4,500 ps of the APB output budget after the pin,
  and the outputs settle within one ``pclk`` period of ``presetn``
  falling. The worst such path took 424 ps at SS in run r07.

5 Refill bus
============

``bus_out`` equals ``bus_in`` of exactly two ``clk`` cycles earlier. The
two stages of 576 flops have no enable, no reset and no logic, and keep
passing data while either reset is asserted. After power-up ``bus_out`` is
unknown until two ``clk`` edges have passed, and the parent must not use
it before then.

Inside the block the bus runs on M5 and M7 over the bus channel and the
backs of the two macros beside it, a strip about 50 um wide. Each
``bus_out`` bit leaves the south edge at the x at which its ``bus_in`` bit
enters the north edge, so blocks stacked north to south connect with
straight wires.

6 Power pins
============

``VDD`` and ``VSS`` are the block's only supply nets. Their pins are the
block's M8 and M9 mesh, and the parent connects to them on M9 over the
whole block. The mesh pitch and offset are in the LEF view, and the
parent's M9 straps must land on the block's.

7 Static drop budget
====================

The static drop limit of the Huchen-VRF specification, section 5.8, is
taken here as counted from the chip's supply to a cell's rail. The
parent's drop from the supply to the block's M9 pins and the block's drop
from its pins to its rails add, and the limit is shared out between them.
The split assumed is below.

=============================================  ==========  ==========
Level                                          Share       Drop
=============================================  ==========  ==========
Block, from its M9 pins to the cell rails      2%          14 mV
Parent, from the supply to the block's pins    1%          7 mV
Total                                          3%          21 mV
=============================================  ==========  ==========

The block takes the larger share because its path holds most of the
resistance. Its current passes down the via stacks from M9 to M1 and along
the thin M1 and M2 rails, and the eight SRAMs put 32 mW into one 84 um row
across the middle. The parent's path runs on its top layers, and the
block's pins cover its whole area. The parent reaches them with short M9
spans. The block is held to its 2% by a goal on the drop figure in its
own sign-off configuration, since the locked 3% limit cannot be
tightened there. A parent whose grid cannot hold 7 mV over the
block has to be agreed before the block's grid is frozen.

8 Views
=======

``make handoff`` builds the views below under ``build/handoff/base/``,
and ``make handoff-eco`` builds the same views of the ECO revision under
``build/handoff/eco/``. The ECO revision's constraint files are those of
``constraints/eco/``, which raise the hold uncertainty to 10 ps and set
110 ps of max transition.

==============================  ==============================================
File                            Content
==============================  ==============================================
``huchen_vrf.gds``              Layout; the kit has no SRAM layout, so each
                                SRAM is an empty cell of its LEF outline
``huchen_vrf.lef``              Abstract: outline, signal pins, M1 to M7
                                blocked, ``VDD`` and ``VSS`` pins on M8 and M9
``huchen_vrf_SS.lib``           Timing at SS, 0.63 V, 100 C
``huchen_vrf_TT.lib``           Timing at the typical corner
``huchen_vrf_FF.lib``           Timing at FF, for hold
``huchen_vrf.v``                Final netlist with scan
``huchen_vrf_SS.spef``          Parasitics of the routed block, one file per
                                corner (SS, TT, FF)
``huchen_vrf_func.sdc``         Constraints of the functional mode
``huchen_vrf_shift.sdc``        Constraints of the shift mode
``huchen_vrf.pins``             Pin order: name, edge, layer and position
``huchen_vrf_SS.corrections``   Each table of the SS view that was
                                corrected from the block's own timing, with
                                its shift and cause (TT and FF alike;
                                section 10)
==============================  ==============================================

No port path passes an SRAM. The Liberty views therefore do not rest on
the SRAM's typical-only view. Figures inside the block that do rest on it
are marked as estimates in the run records.

9 ECO revision
==============

The ECO revision is the base revision with added and resized buffers,
made by a script on the routed base database. Its outline, pins, macros,
registers, logic and clock tree are those of the base, which the sign-off
command's frozen check confirms, and its netlist is proved equivalent to
the base netlist. It closes a hold uncertainty of 10 ps in place of 5 ps
and a maximum transition of 110 ps in place of 160 ps. The table gives
the figures of the layouts of the mended RTL (runs r18 and r19) beside
those of release 1.2 (runs r13 and r14, which run r15 repeated under the
release bars).

====================================  ==============  ==============  ==============  ==============
Figure                                Base, 1.2       ECO, 1.2        Base, 1.3       ECO, 1.3
                                      (r13)           (r14)           (r18)           (r19)
====================================  ==============  ==============  ==============  ==============
Hold uncertainty                      5 ps            10 ps           5 ps            10 ps
Hold slack, FF                        +4.6 ps         +2.7 ps         +1.5 ps         +0.5 ps
Max transition limit                  160 ps          110 ps          160 ps          110 ps
Worst transition, SS                  152.3 ps        101.7 ps        127.5 ps        98.8 ps
Setup slack, SS                       +233.8 ps       +234.2 ps       +271.4 ps       +271.0 ps
Cells added / resized / moved         --              629 / 444 /     --              570 / 164 /
                                                      199                             30
Cells moved, share of placed cells    --              0.60%           --              0.09%
Hold-buffer area                      2.42%           2.46%           1.96%           2.06%
Static drop                           1.15%           1.15%           1.14%           1.14%
====================================  ==============  ==============  ==============  ==============

Most of the ECO's added cells are buffers for the 110 ps transition
limit. Its hold margin is thin in release 1.3: sign-off reads +0.5 ps at
one SRAM data input, a path through the SRAM's typical-only view.

Its views are built and checked the same way (section 8), under
``build/handoff/eco/``. Its constraint files are
``huchen_vrf_eco_func.sdc`` and ``huchen_vrf_eco_shift.sdc``, which read
the base files and raise the two figures.

10 Views as a parent loads them
===============================

``make handoff`` and ``make handoff-eco`` end in ``make handoff-check``,
which loads each set once as a parent would and fails on a failed load or
a mismatch. The netlist links with its SPEF at each corner in both modes,
and a parent that holds the block as one cell of its Liberty and LEF views
links and times without errors. The LEF pins equal the DEF pins to the
nanometre and follow the pin order file, and the GDS has one top cell,
only layers of the kit's map, supply on M8 and M9 alone and signals on
M1 to M7 alone. Each part was seen to fail on a bad view of its own
(``make handoff-check-selftest``).

The Liberty views are held against the block's own timing of the same
ports at each corner, with a tolerance of 1 ps. Release 1.0 failed there
on 22 port figures of each revision (finding C7). Their causes are
recorded in ``runs/c7_timing_views.rst``, with each view arc and block
path cell by cell (``make handoff-paths``):

* The layout tool's model writer leaves the full adders' CON to SN arc
  out of the latest paths. Sixteen setup figures (``ex_rd2_ready`` up to
  16.3 ps, ``seq_rd*_reg`` and ``seq_rd*_win`` 1 to 3 ps) equalled the
  block's own figure with those arcs disabled, to 0.04 ps: the views
  were optimistic by the arc's share of the path.
* The hold of ``seq_rd2_valid`` came out 5.6 ps above the block's
  (pessimistic): the writer timed its earliest path with the gates'
  joined inputs switching together.
* The late clock-to-output of ``apb_pslverr`` came out up to 205 ps above
  every path of the block (pessimistic), with no path to explain it.

Since release 1.1 the views are corrected at that cause by a scripted
stage of ``make handoff`` (``scripts/correct_views.py``). Each corner's
view is written as before into ``work/raw/``, with the block's own
figure of every class port for each edge of its signal. The view is then
read as a parent reads it, and each table whose figure is optimistic,
or off by more than 1 ps, is shifted by the difference, in two passes
since a parent reads delay tables through its derates. A shift moves
every entry of one table, so the slopes in input slew and load remain the
writer's, and the figures are exact at the check's point (no driving
cell, 10 fF). ``huchen_vrf_<corner>.corrections`` beside the views lists
every shifted table, its size and the cause that the figures show.
In run r10 the stage shifted 123, 142 and 145 tables of the base views
at SS, TT and FF, and 127, 144 and 138 of the ECO views. At SS in the
base these were 23 setup tables for the left-out CON to SN arcs (the
largest 16.32 ps, ``ex_rd2_ready`` rising), 68 clock-to-output tables
read between load points (under 1 ps each), 29 figures 0.01 ps
optimistic by rounding, and 3 tables pessimistic beyond every block path
(``apb_pslverr`` by 195 and 209 ps, the hold of ``seq_rd2_valid`` by
5.55 ps). On the layouts of release 1.2 (run r15) it shifted 113, 125
and 132 tables of the base views and 113, 121 and 133 of the ECO views,
and on those of runs r18 and r19 105, 121 and 122, and 113, 122 and 116.

After the correction, every figure of the 2,033 class ports (seq_, ex_,
ld_, bus_, apb_) at SS, TT and FF agrees with the block within 1 ps in
both revisions, and none is optimistic. The largest remaining
differences, view less block, from the checks of ``make handoff`` and
``make handoff-eco`` on the layouts of runs r18 and r19 (positive is
pessimistic for setup, hold and the latest clock-to-output; the earliest
clock-to-output is listed as the block less the view):

======  ==========================  ==========================  ==========================
Class   SS (base / ECO)             TT (base / ECO)             FF (base / ECO)
======  ==========================  ==========================  ==========================
seq\_   +0.84 / +0.84, c2o max      +0.51 / +0.52, c2o max      +0.87 / +0.94, hold
ex\_    +0.95 / +0.96, c2o max      +0.50 / +0.51, c2o max      +0.57 / +0.55, c2o max
ld\_    +0.84 / +0.84, c2o max      +0.21 / +0.21, c2o max      +0.34 / +0.34, c2o max
bus\_   +0.86 / +0.87, c2o max      +0.43 / +0.42, c2o max      +0.46 / +0.46, c2o max
apb\_   +0.35 / +0.36, c2o max      +0.38 / +0.37, c2o max      +0.25 / +0.25, c2o max
======  ==========================  ==========================  ==========================

Every figure is in ps and on the pessimistic side, and the check, which
fails on any optimistic figure, passed for both revisions. Hold figures
agree within 0.01 ps except the ``seq_`` valid inputs at FF (up to
+0.94 ps, ``seq_rd1_valid``); setup figures within 0.01 ps except the
``seq_`` valid inputs (up to +0.43 ps, ``seq_wx_valid`` at SS) and
``apb_pwdata`` (up to +0.30 ps at SS), and the clock-to-output figures
differ by what the tables give between their load points at 10 fF.

``make handoff`` and ``make handoff-eco`` end with exit code 0, and the
parent needs to add nothing to the views' setup. Not corrected, since
the check holds no feedthrough: the views' late arcs from the 19 APB
inputs to ``apb_pslverr`` stay 130 to 175 ps above the block's paths at
SS, which is pessimistic against the 4.5 ns APB budget.

At a parent, the constraint files' port budgets count from the block's
clock pin, because the port-budget helper (``sdc.tcl``) finds no
register inside a Liberty cell.
With them the parent reads about -256 ps of hold at ``scan_in[1]`` at SS,
which is the insertion delay of section 3 that its tree must supply.

11 Known weaknesses
===================

The open items of both revisions are listed below with their state.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Effect
     - State
   * - Size
     - The requirements ask for about 48,000 placed cells. The block
       holds 29,348 placed and 32,954 routed, and no logic is added.
     - open, in ``tb/pending``
   * - Timing views
     - Corrected from the block's own timing since release 1.1; every
       class port figure within 1 ps and none optimistic (section 10).
       The feedthrough arcs into ``apb_pslverr`` stay 130 to 175 ps
       pessimistic.
     - closed (C7), r10
   * - SRAM model
     - Typical view only, so the SRAM's timing, its power share and the
       static drop are estimates.
     - estimate
   * - Rule deck
     - Each sign-off run judges 72 of the die's 357 windows, as the
       command draws them. On the layouts of release 1.2, 34 draws of
       the base judged 322 windows (90.2%) and 35 of the ECO revision
       325 (91.0%); on those of release 1.1, 39 draws of each judged 323
       (90.5%) and 322 (90.2%). No judged rule has a marker
       (``runs/r15_release.rst``, ``runs/r10_release.rst``). The
       command draws dense windows far more often than those over the
       SRAM row, and a tenth of each die is still unjudged. On the
       layouts of release 1.3, 34 draws of the base judged 316 windows
       (88.5%) and 24 of the ECO revision 298 (83.5%), with no marker
       (``runs/r20_release.rst``).
     - closed (C8) at nine in ten for releases 1.1 and 1.2; open for
       1.3
   * - Test-mode reset (L2)
     - A very short ``rst_n`` pulse in test mode can leave
       STATUS.PENDING set.
     - reproduced, not in the bench
   * - Port-path padding
     - Since release 1.2 the route stage pads only the ends under its
       margin and the tree stage takes out the hold cells that no end
       needs: 1,366 hold buffers (1.96% of cell area) in the base and
       1,457 (2.06%) in the ECO revision of release 1.3, against 3,904
       and 3,906 in release 1.1. 9 of the base's 1,137 padded ends stay
       more than one step of the smallest hold cell (24.6 ps) over the
       5 ps margin, at up to 33.2 ps of hold slack at FF
       (``runs/r18_port_hold.txt``).
     - closed (C9), r13 to r18; 9 ends listed
   * - Hold margin
     - The hold slack left is +1.5 ps in the base and +0.5 ps in the ECO
       revision at FF. Both meet their uncertainty, and neither leaves
       room for a parent's own hold derate beyond it.
     - met, thin

12 Delivery notes
=================

``make handoff`` and ``make handoff-eco`` build every view of section 8
for the two revisions. Their parasitics come from each revision's
sign-off run when that run has been made, and from the flow's own
extraction otherwise, so the views are built after ``make signoff``.
The timing views hold the clock tree without its 5% derate, and are
exact only with propagated clocks at the parent. The pin order of
section 2 and the drop split of section 7 hold until the parent asks for
a change. The block's measured static drop is 1.14% of the supply in
both revisions (runs r18 and r19), within its 2% share. Release 1.3
(``doc/release.rst``) delivers both revisions laid out again on the
mended bridge RTL (STATUS.DROPPED, finding L4); release 1.2 (commit
8d9d591) delivered them with the hold padding cut to the need
(section 11); release 1.1 (commit
e55a759) delivered the layouts of release 1.0 (commit eb7e0ce) with the
timing views corrected (section 10).
