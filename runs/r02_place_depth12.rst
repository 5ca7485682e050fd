.. ====================================================================
.. r02_place_depth12.rst   First placement at queue depth 12
.. ====================================================================

====================================
r02: first placement at depth 12
====================================

Commit e06a54f was taken from synthesis through scan swap, floorplan,
global placement with scan stitching, timing repair and detailed
placement (``make place``). Timing was read at the slow corner with ideal
clocks, 40 ps setup uncertainty and 5% derates (10% on the SRAM view).

Outline and content
-------------------

The outline follows the scan netlist's area at 50% utilization and an
aspect of 1.2. The table gives the placed figures.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Die                             202.93 x 169.83 um
Core                            198.61 x 165.51 um, aspect 1.200
Utilization                     51.3% (cells, taps and macros over the core)
Placed cells (without taps)     29,220, of which 9,484 flip-flops
Taps                            4,825
Timing repair buffers           2,889 buffers and 1,368 inverters
SLVT cells                      209 (0.7%)
Standard-cell area              5,642 um2
==============================  ===========================================

The cells fall short of the macro row's width floor of about 204 um at
50% utilization, so the bank channels were narrowed from 10 um to
7.6 um, as the specification allows, and the core holds 50%.

Timing
------

Setup is met with 268.9 ps to spare and no failing endpoint. The paths
nearest the limit come from three causes:

* input budget and fan-out: ``ex_rd*_ready`` into the queue counters,
  ``ld_wr_valid`` into the write buffer counter;
* logic depth: command buffer head through the table lookup to a
  generator's row, 17 to 20 gates;
* wire: the core reset synchronizer to the reset-gated handshake outputs
  on the west and east edges (``ex_rd1_valid`` 386 ps of the 750 ps
  bound).

A trial global route ended with no overflow; the tightest gcell lies
at (127.7, 43.3) um, at the foot of the macro row, with 1.8% of the die
above 100%.

Decisions
---------

* The planned size of 48,000 cells is out of reach with the full function
  at the deepest accepted queue, so the specification's planned size is
  corrected to the measured count and the requirement stays open in
  ``signoff/pending``.
* About 2,900 of the repair buffers sit on the refill bus between its two
  stages, which has over 800 ps of slack. Stage 1 drives the 90 um span
  across the macro row from a scan flop through an ``INVx1``, so slew
  repair buffers it. The driver is to be sized up in the flow before
  repair (the specification asks for one strong driver at the north band
  edge).

Not checked in this run: hold, the clock tree, routing, and the shift
mode timing.
