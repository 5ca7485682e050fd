.. ====================================================================
.. r03_first_signoff.rst   First routed layout and whole sign-off
.. ====================================================================

=========================================
r03: first routed layout and sign-off run
=========================================

Commit 107a6eb was built from synthesis to GDS (``make final``) and the
whole sign-off run was made on it in both modes at every corner
(``make signoff``). The layout stages reported the figures below (the
flow's own extraction, ``route_summary.rpt``).

==================================  ===================================
Figure                              Value
==================================  ===================================
Setup WNS, TNS at SS                +219.8 ps, 0
Hold WNS, TNS at FF                 +7.2 ps, 0
Global route overflow               0
Router rule markers                 0
Signal wire                         479,853 um
Cells, area                         37,851 with taps, 6,229.6 um2
SLVT cells                          925 (2.4%)
Hold buffers                        6,772, 439.4 um2 (7.1%)
Bus span transition at SS           40.2 to 100.4 ps, median 67.0
clk latency at SS                   308 to 453 ps, mean 369
SRAM clock lead over issue regs     46 to 63 ps at SS, 28 to 40 at FF
==================================  ===================================

Sign-off report
---------------

The sign-off command's own extraction gave 247.1 ps of setup slack (func,
SS) and 6.2 ps of hold slack (FF), 75 ps of clock skew, port registers
within 15.6 ps of the mean arrival, 35.8 ps of clock slew at the typical
corner, 68.9 mW on the workload (51.3 mW of it in the SRAMs, an
estimate) and 0.83% of static drop. Most checks passed: lock, design, bench, coverage (100% of lines and
branches), mutants (30 of 30 and 19 of 20), gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, lvs,
parasitics, corners and slack. Two failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1052 s
           fail port_buffers: 2 ports meet logic with no buffer or pad
           between: presetn, rst_n
   FAIL  drc          3 of 5 items passed, 1698 s
           fail rule/M7.W.2: 130 of 'Max. horizontal width of M7 : 640nm'
           fail rule/V6.S.1-2-3: 1339 of 'Min. spacing between V6 : 45nm'

Causes and fixes
----------------

* The clock tree stage puts a buffer on every switching port, but the
  later repair removed the buffers of ``rst_n`` and ``presetn``, which
  only a maximum delay times. These two buffers are now held.
* The power grid joined the M6 straps straight to the M9 mesh. The stack
  left an M7 pad as wide as an M9 strap (1.6 um) at every crossing, over
  the deck's 640 nm limit, and pdngen's cut pitch in the second direction
  put V6 cuts 34 nm apart. The mesh now reaches M6 through 0.544 um M7
  straps under the M9 straps, and every upper connection takes a cut
  pitch of 0.114 um in both directions.

Both fixes are in the next run (r04). The bus span transition of 100 ps
at most against the 160 ps limit, and a global route with no overflow
over the bus strip, close review finding R5. The hold slack of 7.2 ps is
thin and is expected to be short of the ECO's 10 ps uncertainty.
