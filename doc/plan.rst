.. ====================================================================
.. plan.rst   Specification, floorplan and clocking of huchen_vrf
.. ====================================================================

==========================
Huchen-VRF specification
==========================

1 Design
========

``huchen_vrf`` is the banked vector register file of one core of a
long-vector server processor, and each of the processor's 32 cores holds
one instance. It stores 32 KB of vector state in eight single-port SRAM
banks, serves three read ports and two write ports at up to five 128-bit
words per cycle, and carries a 576-bit refill bus from its north edge to
its south edge. What is seen at the ports and registers is specified in
the Huchen-VRF interface specification and is not repeated here.

The block is built in ASAP7 as one flat level at 800 MHz at the slow
corner (SS, 0.63 V, 100 C, 5% OCV), with hold also timed at the fast
corner. It holds eight ``fakeram_256x128`` macros (256 rows of 128
bits, 16.72 x 84.0 um each). The requirements ask for about 48,000
placed cells. The full function at the deepest accepted queue places
29,220 cells (run r02), so the planned size of this specification is
corrected to 29,000 placed cells, and the requirement stays open
(section 8.1).

1.1 Sizing parameter
--------------------

The operand queue depth ``QUEUE_DEPTH`` (entries per read port) moves the
size more than any other parameter. It is planned at 8 and accepted from
6 to 12. The customer's range starts at 4, but depths 4 and 5 are shorter
than the credit loop of section 4.5 and miss the sustained read rate.
``QUEUE_DEPTH`` was set once, at the first synthesis, to the value whose
placed count comes nearest 48,000. Every accepted depth falls short, so
it is 12 (run r01), and it is frozen with the RTL.

1.2 Why flat
------------

The grant loop must close in one cycle, and both crossbars touch every
bank. Any partition boundary would cut through these paths and put port
budgets on the most critical timing in the block. At 29,000 cells a flat
layout and a whole sign-off run fit one machine, and a hierarchy would buy
nothing.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, listed below with the domain that each one
serves.

=========  ===============  ===================================================
Clock      Period           Domain
=========  ===============  ===================================================
``clk``    1.25 ns          Datapath, partition table, arbiters, queues,
                            write buffers, core half of the bridge, bus
``pclk``   10 ns            APB interface and the ``pclk`` half of the bridge
=========  ===============  ===================================================

``pclk`` is asynchronous to ``clk``. Setup uncertainty is 40 ps and hold
uncertainty 5 ps on both clocks in every mode of the base revision. The
two domains meet only in the configuration bridge and in the core-reset
flag of section 2.3. Each crossing goes through a two-flop synchronizer
behind ``vrf_sync``. The delay of every crossing, and from every
asynchronous input, is bounded at one core period (1.25 ns), except from
``presetn`` to the APB outputs (section 8.2).

2.2 Modes
---------

Two modes are timed, each at the slow and the fast corner.

=========  ===========================  ==================  =========================
Mode       Clocks                       Static inputs       Timed as data paths
=========  ===========================  ==================  =========================
func       ``clk`` 1.25 ns, ``pclk``    ``scan_en`` = 0,    Every functional path
           10 ns                        ``test_mode`` = 0
shift      both 10 ns                   ``scan_en`` = 1,    Scan chains only
                                        ``test_mode`` = 1
=========  ===========================  ==================  =========================

2.3 Resets
----------

Each reset input is asserted asynchronously and released through a
two-flop synchronizer on its own clock, behind ``vrf_reset_sync``. The
synchronized reset is applied synchronously to the scan flops, because no
ASAP7 scan flop has an asynchronous reset. Each clock must therefore run
while its reset is asserted. The release holds the reset for at least two
edges of its clock, which is enough for every flop of the domain. Every
``ready``, ``valid`` and ``done`` output, and ``apb_pready``, is also
forced low combinationally by its domain's synchronized reset, which falls
as soon as the reset input falls. Without that gate a neighbour could
complete a handshake on the first edge after assertion while the block
discards it. In ``test_mode`` each reset input passes straight to its
domain.

The effect of each reset alone is given below. The view from the ports is
in the Huchen-VRF interface specification, section 6.

===================  =================================================  ===============================
Reset                Returned to its default                            Kept
===================  =================================================  ===============================
``rst_n`` alone      Command buffers, address generators, arbiter       SRAM contents, APB interface,
                     pointers, issue register enables, operand queues,  bus pipeline
                     write buffers, core half of the bridge, CTRL,
                     TABLE and ERROR
``presetn`` alone    APB interface, ``pclk`` half of the bridge,        Core traffic, CTRL, TABLE,
                     STATUS                                             ERROR, bus pipeline
===================  =================================================  ===============================

Configuration crosses from ``pclk`` to ``clk`` through a four-phase
request and acknowledge handshake. The core side copies the held address
and data into its own register when it sees the request, so that a reset
of either side in mid-transfer never gives a partial or repeated table
write. The held address and data are loaded one ``pclk`` cycle before the
request rises, in flops without reset, so an APB reset at the request edge
gives either the whole write or none. A ``pclk``-side flag is set
asynchronously by ``rst_n`` and cleared through a synchronizer after the
core leaves reset. The bridge loads its request from the raw flag, so that
a transfer whose core reset has already begun sends no request. Every
other decision of the APB logic reads the flag through a second two-flop
synchronizer and so sees one settled value. While the synchronized flag is
set, APB accesses to core registers complete with ``apb_pslverr``, and a
pending posted write is discarded and reported in STATUS. The core acts
only on a request that rises after its own reset has ended. The flag stays
set for at least two ``pclk`` edges, so a transfer that starts on a stale
view of it is either aborted before its request rises or sends a request
that the core ignores. A short ``rst_n`` pulse during an APB write
therefore cannot apply a write that the APB side has already reported as
discarded.

Only one write is outstanding. The core keeps a flag while it holds a
copied write, and the APB side reads it through a synchronizer into
STATUS.PENDING, so a write that survives an APB reset stays visible until
it has been applied. A core reset clears the flag. A fall of the
synchronized flag while the APB side sees the core in reset, or one
``pclk`` edge before it does, sets STATUS.DROPPED as a discard on the APB
side does. The core clears the flag within one ``clk`` cycle of the reset,
so this synchronizer falls at most one edge ahead of the core-reset
flag's. The value that the synchronizer reads out of an APB reset is not
counted as a held write. Further accesses to core registers while PENDING
is set are refused with ``apb_pslverr``, so the APB port never waits on
core traffic.

3 Storage and addressing
========================

The eight banks hold 8 x 256 x 128 bits, which is 32 KB or 4,096 elements
of 64 bits. The mapping of a register's element pairs onto banks and rows,
the partition table and the legality rules are given in the Huchen-VRF
interface specification, section 4. The skew places consecutive words of
one register in consecutive banks. A stream visits every bank in turn, and
streams of different skews stay in different banks once they run in step.

The paper "RELOCATE: Register File Local Access Pattern Redistribution
Mechanism for Power and Thermal Management in Out-of-Order Embedded
Processor" notes that a register file is accessed in nearly every cycle
and is among the most active units of a processor (section 2.2), and that
its accesses spread almost uniformly over the whole file over time
(section 3.2). Its mechanism (section 4) concentrates accesses in one
partition so that the others cool and can be power gated. This block does
the opposite, for bandwidth. Every register spans all eight banks, no
bank stays idle for long, and no bank is power gated. The power grid and
the drop analysis therefore take the eight macros at equal power
(section 5.8).

A table or CTRL write is posted and applied in the first cycle in which
every command buffer and address generator is idle (interface
specification, section 8). Acceptance is blocked in that cycle only.
Closing the ports as soon as a write is seen would deadlock, because an
operation whose first operands were accepted would wait for a last
operand that is refused while its queues fill.

4 Units and pipeline
====================

4.1 Units
---------

Every unit below is at full size from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 7 45 26

   * - Unit
     - Count
     - Function
     - Placed in
   * - Command buffer
     - 5
     - Two-entry skid buffer per sequencer channel
     - North band, west
   * - Partition table
     - 1
     - 64 x 11 flops in the core domain, five read ports
     - North band, west
   * - Address generator
     - 5
     - Element-pair counter, one-hot bank, row, credit or data check
     - Control cluster, north band
   * - Bank arbiter
     - 8
     - Five-way rotating priority, pointer moves past the winner
     - Control cluster, north band
   * - Bank issue register
     - 8
     - Row, chip enable, write enable, port tag and write data
     - Bank channels
   * - SRAM wrapper
     - 8
     - ``fakeram_256x128`` behind ``vrf_sram``
     - Macro row
   * - Read crossbar
     - 1
     - Per read port, AND-OR of the eight banks under the returning port
       tag, split into a west and an east half
     - South band
   * - Operand queue
     - 3
     - ``QUEUE_DEPTH`` x 128 bits, credit counted by its address generator
     - South band, east
   * - Output registers
     - 3
     - ``ex_rdN_valid`` and ``ex_rdN_data``
     - East strip
   * - Write buffer
     - 2
     - Three entries of 128 bits per write port
     - North band, east
   * - Write crossbar
     - 1
     - Per bank, selects the execution or the load write word
     - North band, channel tops
   * - APB registers and bridge
     - 1
     - Control, status and table access from ``pclk`` to ``clk``
     - South band, west
   * - Reset synchronizer
     - 2
     - ``vrf_reset_sync``, one per domain
     - West edge
   * - Bus pipeline
     - 1
     - Two stages of 576 flops, with no enable, reset or logic
     - Stage 1 north band, stage 2 south band

4.2 Read pipeline
-----------------

A read command passes the five stages below. Edge 0 is the edge at which
the command is accepted, and each stage ends at the edge given.

=====  ====  ================================================================
Stage  Edge  Work
=====  ====  ================================================================
C      1     The accepted command reads the partition table and loads its
             address generator
A      2     The generator's registered request meets the bank arbiter, and
             the winner's row and port tag are registered in the bank issue
             register
M      3     The SRAM samples row and enables, on its early clock (section 6)
R      4     The SRAM output passes the read crossbar and is written into the
             operand queue
O      5     The queue head is registered onto ``ex_rdN_data`` and
             ``ex_rdN_valid`` rises
=====  ====  ================================================================

Data is valid five cycles after the accepting edge, one cycle inside the
limit of the interface specification, section 4.5. The spare cycle is
kept for a repeater stage in the read crossbar, should placement need
one. Words of one command leave in element order because every bank
access has the same latency.

Write words wait in their port's write buffer until their command's
generator reaches them. A write generator requests a bank only while its
buffer holds the next word. The granted word passes the write crossbar
into the bank issue register and is written at the next edge, and the
``done`` pulse follows the last such write. A read command's ``done``
pulse follows the SRAM read of its last word in the same way, two cycles
after the last grant. A write accepted in that cycle reaches a bank no
earlier than three cycles later, so it never overtakes the read.

4.3 Grant loop
--------------

The loop from a generator's request through the bank arbiter and back to
the generator's next request must close in one cycle. The requirements
list bank decode, the five-way rotating arbiter, the grant return, the
element counter and the next-bank select. Three of these are taken out of
the loop. The request is a registered one-hot bank vector with its row.
The next request is computed before the grant arrives, and the grant
only selects between the current and the next request. The loop then holds
the request register, the arbiter, the grant wire and a two-way select.

The loop was budgeted at 700 ps of the 1.25 ns period. The remaining 550 ps
covers the 40 ps setup uncertainty, 5% OCV on the loop (35 ps) and skew
inside the cluster, and leaves about 450 ps for growth. The eight arbiters
sit beside the five generators in one control cluster in the north band,
and the loop holds no long wire. The long wire from the cluster down to a
bank issue register lies in the following path, which has a whole cycle
and no loop.

The first synthesis showed the budget missed. The generators' next-state
selects drive about 40 flops each, and the write-data select adds a
buffer tree, so the loop holds about 1.0 ns of logic. It still closes in
one cycle: at the first placement the worst path of the block has
268.9 ps of slack (run r02). The growth margin of the loop is therefore
about 250 ps, not 450 ps.

4.4 Bank issue register
-----------------------

The chip enable, write enable and tag valid bits of each bank issue
register are ungated flops that clear in every cycle without a grant.
Only the row, tag and write data are clock-gated. A gated enable would
hold its last value on an idle bank, and the SRAM would repeat its last
read into the queue in every idle cycle.

4.5 Credit loop
---------------

A read generator requests a bank only while its queue has a free entry
after counting the words in flight. An entry is reserved at the grant and
can be reserved again only after the word in it has left, which takes the
cycles below.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
1      Grant in stage A, entry reserved, issue register loaded
2      SRAM access (stage M)
3      Read crossbar, word written into the entry (stage R)
4      Head moved to the output register, entry freed (stage O)
5      Freed count reaches the generator, which registers a new request
6      Grant into the same entry
=====  ==================================================================

The loop is therefore five cycles from grant to grant. If the pop return
from the queues in the east to the generators in the west needs a
register, it is six. Each entry carries one word per loop. A depth D
therefore sustains at most D / L words per cycle for a loop of L cycles,
as below.

==========  =========  =========
Depth D     L = 5      L = 6
==========  =========  =========
4           0.80       0.67
5           1.00       0.83
6           1.00       1.00
==========  =========  =========

One word per cycle at either loop length needs ``QUEUE_DEPTH`` >= 6.
Entries beyond six absorb the stalls of bank contention, which is where
the sustained rate of 0.9 words per read port per cycle is actually
decided. That rate is measured by the testbench's workload run (section
9.2).

5 Floorplan
===========

5.1 Outline
-----------

The outline is sized so that cells, taps and macros fill 50% of the core,
with the core 1.2 times as wide as tall. It is derived below.

=====================================  ==============================  ==============
Quantity                               Derivation                      Value
=====================================  ==============================  ==============
Macro area                             8 x 16.72 x 84.0 um             11,236 um2
Macro row width, floor                 8 x 16.72 + 4 x 10 + 16 + 14    204 um
Core height at the floor               204 / 1.2                       170 um
Cells and taps needed at the floor     0.5 x 204 x 170 - 11,236        6,100 um2
Planned cells and taps                 48,000 cells, estimate          7,000 um2
Core at the planned size               (11,236 + 7,000) / 0.5 at 1.2   210 x 175 um
=====================================  ==============================  ==============

At the planned size cells fill only about 27% of the area left beside the
macros, so congestion, not density, decides the layout (sections 5.4 and
5.6). The outline is fixed at RTL freeze from the measured area (section
10). If the cells then fall short of the 6,100 um2 floor, the bank
channels are narrowed first, and any utilization still below 50% is
listed with its cause.

5.2 Macro row
-------------

The eight SRAMs form one row across the middle of the core, from y = 43
to y = 127 um, with B0 flush with the west edge. They are placed in
facing pairs, so that each pin wall shares a channel with another and
every other macro edge is a pinless back. The row is given below from
west to east, with x from the west edge of the core at the planned size.
The floorplan script rounds each x to the placement grid.

=================  ==========  ==========  ===========  ===========
Item               x from um   x to um     Orientation  Pins face
=================  ==========  ==========  ===========  ===========
B0                 0.00        16.72       MY           east
Channel 0/1        16.72       26.72
B1                 26.72       43.44       R0           west
B2                 43.44       60.16       MY           east
Channel 2/3        60.16       70.16
B3                 70.16       86.88       R0           west
Bus channel        86.88       102.88
B4                 102.88      119.60      MY           east
Channel 4/5        119.60      129.60
B5                 129.60      146.32      R0           west
B6                 146.32      163.04      MY           east
Channel 6/7        163.04      173.04
B7                 173.04      189.76      R0           west
East strip         189.76      core edge
=================  ==========  ==========  ===========  ===========

B1 and B2, and B5 and B6, stand back to back. The east strip is at
least 14 um wide and about 20 um at the planned size.

5.3 Bank channels
-----------------

Each bank channel is about 10 um wide and holds the issue registers of
both of its banks. On each pin wall the read outputs lie in the lower
37 um and the write data, address, enables and clock in the upper half,
so the read side of the channel faces the south band and the write side
the north band. The stock tap step places no taps in rows under 14 um
wide beside a macro. The floorplan script therefore places the taps in
the bank channels itself.

5.4 Bus channel and bus strip
-----------------------------

The refill bus runs north to south on M5 and M7, which are the vertical
signal layers above the macros' obstructions (M1 to M4). The track count
below shows why the bus channel alone is not enough.

=============================  ==========  ==========  ==========
Region                         M5 tracks   M7 tracks   Total
=============================  ==========  ==========  ==========
Bus channel, 16 um             333         250         583
Bus strip, 49.4 um             1,030       772         1,802
=============================  ==========  ==========  ==========

The strip spans B3, the bus channel and B4. The pitches are 48 nm on M5
and 64 nm on M7. Power straps take about one track in eight, which leaves
about 510 tracks in the channel for 576 bits. The bus therefore runs over
the channel and the pinless backs of B3 and B4, where about 1,580 tracks
remain after straps and the bus takes a little over a third of them. Both
crossbars cross the bus on M4 and M6.

Each bit crosses the macro row as one span of about 90 um with no
repeater. It is driven by a BUFx4 or stronger buffer at the south edge of
the north band and received at the north edge of the south band, which
keeps the span's transition near 50 ps at SS (estimate). Driven straight
from a flop, the same span reaches 160 to 180 ps. With bus stage 1 in the
north band and stage 2 in the south band, the flop-to-flop path holds over
80 um of wire and has no hold exposure, at 5 ps or at 10 ps.

5.5 North and south bands
-------------------------

The north band, about 48 um tall, holds the write side and control. From
west to east it holds the command buffers, the partition table, the
control cluster, bus stage 1 under ``bus_in``, and then the load and
execution write buffers. The write crossbar bus runs west along the band
into the tops of the channels.

The south band, about 43 um tall, holds the read side. From west to east
it holds the APB interface and bridge, the west half of the read crossbar
fed from the bottoms of channels 0/1 and 2/3, bus stage 2 above
``bus_out``, and the east half of the read crossbar with the operand
queues. The output registers stand in the east strip, just above the read
ports.

5.6 Read crossbar split
-----------------------

Each half of the read crossbar forms a partial AND-OR for each read port
from its own four banks. The final OR for each port sits beside its queue
in the east. Only the west half's partial results cross the bus, 3 x 128
= 384 wires, once. A crossbar placed wholly west of the bus would carry
the read data of B4 to B7 across the bus twice, about 900 wires through
the stage 2 flops.

5.7 Pin edges
-------------

Each interface has one edge, set out below. The pin order along each
edge is given in the Huchen-VRF integration notes, section 2.

=====  =======================================================================
Edge   Interfaces
=====  =======================================================================
West   Sequencer channels beside the north band. Clocks, resets, scan and APB
       beside the south band. No pins beside the macro row.
East   ``ex_wr`` beside the north band, ``ex_rd0`` to ``ex_rd2`` beside the
       south band
North  ``bus_in`` over the bus strip, ``ld_wr`` east of it
South  ``bus_out`` over the bus strip, at the same x as ``bus_in``
=====  =======================================================================

5.8 Layers and power grid
-------------------------

Signals use M1 to M7. M8 and M9 carry power only. The grid has M1 and M2
rails, M5 and M6 straps over the logic, M5 straps over each SRAM tied to
its M4 supply stripes, and an M8 and M9 mesh that forms the block's power
pins.

The static drop limit is 3% of the supply per rail, 21 mV at 0.7 V, with
4 mW in each SRAM (32 mW for the eight). The SRAMs are taken at equal
power because the skew spreads accesses over all banks (section 3).
Because the parent's drop adds to the block's, the grid is designed to
the block's share of that limit, which is set out with its reason in the
Huchen-VRF integration notes, section 7.

6 Clock plan
============

The ``clk`` pin is on the west edge. The tree starts there and is built
by the tree builder with M5 wire estimates and a non-default rule on the
trunk. Its slew at register clock pins is held to the sign-off limit.

The eight SRAM clock pins are taken off the register tree after it is
built, at a point about 50 ps earlier than the bank issue registers. The
SRAM's hold requirement is 50 ps at every corner, because it has only a
typical view. The early clock meets that hold without hold buffers and
gives the read crossbar the same 50 ps. The issue register to SRAM path
loses 50 ps of setup, which it can spare because it stays inside the
channel. At the fast corner the tree is faster and the offset smaller
while the SRAM's hold stays at 50 ps. The offset is therefore checked at
both corners, and hold buffers on SRAM inputs remain the fallback. Each
SRAM clock buffer is sized from BUFx4 up, because a BUFx2 drove 158 ps at
SS and the ECO revision, which keeps the tree, must hold 110 ps on every
pin. For the same reason every clock net over 99 ps at SS on the placement
estimate gets a stronger driver of its own kind before the SRAM clocks
are trimmed. In run r07 this took one clock gate from ICGx1 to ICGx2.

Operand queue entries, the row, tag and data of the bank issue
registers, write buffer entries and table entries are clock-gated through
``vrf_clock_gate``, an ICGx1 cell whose test enable is ``scan_en``. This
gives about 100 gates at ``QUEUE_DEPTH`` = 8. The bus flops and the
enables of section 4.4 are not gated.

Registers on port paths must lie within 30 ps of the mean ``clk``
arrival, because the port budgets count from that mean. The ``pclk`` tree
serves only the APB domain in the south-west corner.

7 Scan
======

The block has 16 scan chains. Chains 0 to 14 are on ``clk`` and chain 15
on ``pclk``, and no chain crosses a domain. The flops are swapped for scan
flops after the floorplan and stitched by location after global placement,
so that placement sees the chains. Once the clock tree is built, the
chains are made again in the order of a depth-first walk of each clock's
tree, nearest subtree first. Flops on one leaf net then follow each
other, and a step to the next leaf goes to a sibling whose clock path
parts from this one as late as the tree allows. A scan link between two
flops of one leaf has about 20 ps of hold slack at FF, because the common
clock path takes the derates out, while a link between leaves that part
near the root loses up to 20 ps to derates and skew. Stitched by location
alone, 6,809 of the 9,464 links crossed leaves and took 5,345 hold
buffers (run r05). In the tree's order 842 links cross leaves and 53
buffers remain (run r07), for about 13 mm more link wire. The ``clk``
chains hold 630 or 629 flops, which is 6.3 us per load at 100 MHz, and the
``pclk`` chain holds 37. Each chain keeps its scan ports, and no chain
ends on the first stage of a synchronizer. The path from the old last
flop to ``scan_out`` moves to the new last flop only as far as its cells
serve the port alone, and an inverter takes the place of any inverting
cell left behind. The chains are ordered before the port registers are
brought to the mean clock arrival, since each chain's first and last
flops sit on its scan ports' paths. Clock gates are held open in
shift by their test enable. ``scan_en`` is distributed by a buffer
tree.

8 Budgets
=========

8.1 Size
--------

The flops and cells of each unit were estimated as below before the
first synthesis. The measured figures follow the table.

==========================================  ========  ========
Unit                                        Flops     Cells
==========================================  ========  ========
Operand queues, ``QUEUE_DEPTH`` = 8         3,100     5,500
Read crossbar and output registers          780       3,000
Bank issue registers and write crossbar     1,100     2,300
Write buffers                               770       1,300
Command buffers, generators, arbiters       700       3,800
Partition table and lookup                  710       2,500
APB, bridge, resets                         250       800
Bus pipeline                                1,152     1,152
Clock gates, tree, repair and hold buffers            9,600
Total                                       8,560     30,000
==========================================  ========  ========

Each step of ``QUEUE_DEPTH`` adds 3 x 128 = 384 flops and about 690
cells. Across the accepted range of 6 to 12 the estimate moves from about
28,600 to 32,800 cells, less than a tenth of the planned size. The depth
is set within that range at the first synthesis to come nearest 48,000.
If the count is still short, the planned size in this specification is
corrected, and no logic is added to reach it.

The first synthesis (run r01) measured the netlist at each depth, as
below. Each step of depth adds 390 flops and about 600 cells.

=====  ========  ========
Depth  Flops     Cells
=====  ========  ========
6      7,144     20,981
8      7,924     22,519
10     8,704     23,474
12     9,484     24,705
=====  ========  ========

At depth 12 the first placement holds 29,220 cells without taps (run
r02), of which about 4,300 are repair buffers and inverters, most of
them on the refill bus. The planned size is therefore corrected to
29,000 placed cells. The requirements' figure of about 48,000 stays in
the sign-off open items with this cause.

The sign-off limits set the cell figure at 58,000, a ceiling at twice
this corrected planned size, because synthesis settings alone move the
count by half. (Until release 1.1 they set 96,000, twice the
requirements' figure.) The placed count is compared with the planned
size by the project's own report.

8.2 Port timing
---------------

The port budgets of the sign-off limits leave the internal time below
for the path between a port and its register. Internal time is the period
less the outside delay and the 40 ps setup uncertainty. Every port is
modelled with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load, and every
minimum delay is 0.

==============================  ===========  ===========  ===========  ===========
Ports                           Input delay  Internal in  Output       Internal out
                                ps           ps           delay ps     ps
==============================  ===========  ===========  ===========  ===========
``seq_*`` (``clk``)             500          710          500          710
``ex_*`` (``clk``)              500          710          500          710
``ld_*`` (``clk``)              680          530          500          710
``bus_*`` (``clk``)             625          585          625          585
``apb_*`` (``pclk``)            4,500        5,460        4,500        5,460
==============================  ===========  ===========  ===========  ===========

The tightest is ``ld_wr_data`` at 530 ps, which reaches its write buffer
in the north band within about 50 um of the north edge. The output budget
of ``ld_wr_ready`` is not set by the requirements and is held to the
500 ps of the other core-side ports.

The reset inputs have no budget. Paths from ``rst_n`` and ``presetn``
into registers are bounded to one ``clk`` period (1,250 ps). ``presetn``
also reaches ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` through
the clear arc of the APB reset synchronizer and the gates behind it.
These paths are bounded to one APB period (10,000 ps) with the 4,500 ps
output budget counted, so 5,500 ps are left inside the block, and the
timer is made to follow clear and preset arcs so that it sees them.

8.3 Read crossbar path
----------------------

The path from the SRAM clock to the operand queue entry is budgeted at
900 ps. The SRAM access of 218 ps, raised by the 10% derate for a
macro with only a typical view, takes 240 ps of it and leaves 660 ps for
the crossbar logic and about 200 um of wire. The cycle allows more, as
derived below.

==============================================  ==========
Item                                            ps
==============================================  ==========
Period                                          1,250
Early SRAM clock (section 6)                    +50
Setup uncertainty                               -40
Queue flop setup, estimate                      -30
5% OCV on the 900 ps path                       -45
Budget                                          -900
Margin for clock OCV and growth                 285
==============================================  ==========

If placement leaves the path short, the spare pipeline cycle of section
4.2 takes a repeater stage.

9 Sign-off
==========

9.1 Revisions
-------------

The base revision is signed off with ``signoff run
signoff/huchen_vrf.toml`` at the base targets. The ECO revision has its
own configuration, which includes the same locked limits and adds a
``[frozen]`` table. The RTL, netlist function, clock tree, macros and
pins stay frozen. The ECO is a script on the routed base database that
may add or resize buffers and move at most 2% of the placed cells (960
at the planned size), with setup WNS kept non-negative, and its netlist
is proved equivalent to the base netlist. Its own constraint files raise
the hold uncertainty to 10 ps and lower the maximum transition on signal
nets from 160 ps to 110 ps, and the slack and electrical checks apply
them. Both revisions are delivered.

The ECO repairs first on the base sign-off's extraction of the routed
layout, because the flow's own extraction puts single nets up to 30% off
it. The nets that the ECO routes again are then judged on their routed
wires and repaired once more, since the flow's extraction reads vias
lighter than sign-off's. The clock tree is frozen in the ECO, so the base
tree already holds 110 ps at every pin (section 6).

9.2 Project checks
------------------

The targets that the sign-off command does not measure are held by the
project's own scripts, listed below. Port-register skew (section 6) is
held by the sign-off command's clock check.

=====================================  ==========================  ===========================
Target                                 Limit                       Measured on
=====================================  ==========================  ===========================
Utilization                            50%, lower only with its    Placed design
                                       cause listed
Aspect ratio, width over height        1.2                         Floorplan
SLVT share                             at most 28% of cells        Final netlist
Hold-buffer area                       under 8% of cell area       Final netlist
ECO movement                           at most 2% of placed cells  ECO against base database
ECO constraint files                   10 ps hold uncertainty,     ECO constraint files
                                       110 ps max transition
Placed cell count                      29,000, within half         Placed design
Scan shift                             every chain shifts          Final netlist, simulation
Four-state reset                       no control output unknown   RTL, simulation
                                       after reset
=====================================  ==========================  ===========================

The workload run prints ``FIGURE read_rate R``, the lowest of the three
read ports' delivered words per cycle while three operand streams, one
result stream on ``ex_wr`` and one load stream on ``ld_wr`` run
together. It is held to its bound by the sign-off goal on
``bench_read_rate``.

9.3 Closure margins
-------------------

The route stage extracts its routed wires and reads them back for each
corner. Its report gives setup, hold and transition at SS and FF in both
modes, and sorts every hold buffer by the worst hold path through it.
The table below compares that report with the sign-off run on the same
layout (run r07). A positive difference means that the flow reads more
slack or more transition than sign-off.

======  ======  ===========  ==========  ==============  ==========
Mode    Corner  Figure       Flow (ps)   Sign-off (ps)   Difference
======  ======  ===========  ==========  ==============  ==========
func    SS      setup        212.5       220.6           -8.1
func    FF      setup        364.8       376.0           -11.2
func    SS      hold         25.8        24.8            +1.0
func    FF      hold         8.0         7.6             +0.4
func    SS      transition   138.8       134.4           +4.4
func    FF      transition   98.3        103.2           -4.9
shift   SS      setup        485.7       500.9           -15.2
shift   FF      setup        700.1       708.5           -8.4
shift   SS      hold         25.8        24.8            +1.0
shift   FF      hold         8.0         7.6             +0.4
======  ======  ===========  ==========  ==============  ==========

Setup is read 8 to 15 ps low by the flow, so it needs no setup margin.
FF hold is read 0.4 ps high, which the flow's 5 ps hold margin covers.
That margin is applied on global routes, and routed wires can read
several ps less: the end that trial t17 missed read -0.3 ps on the
extraction and -1.7 ps in sign-off. After detailed routing the route
stage therefore pads the ends still under 3 ps on its extraction, with
every routed cell kept in place. The
worst transitions fall on different pins. Pin by pin at SS, over the
7,549 pins above 80 ps outside the bus spans, sign-off reads a median 3%
less than the flow and at most 12.7% more. The bus spans read 16%
more at the median and up to 38% more, because each span climbs to M5
or M7 and back through via stacks, which the flow's extraction takes
lighter. The flow repairs transition to 20% under the limit, which
covers both. The ECO repairs first on sign-off's own parasitics with a
10% margin. The nets that it routes again are then judged on the flow's
extraction with a 14% margin, and its hold margin of 3 ps covers the
flow's timer, which read the base sign-off's FF hold within 0.1 ps on
sign-off's parasitics.

9.4 Estimates
-------------

The ``fakeram_256x128`` macro has only a typical view. Every figure that
rests on it is marked as an estimate in the run records: the SRAM access
and setup and hold times, the read crossbar slack, hold at SRAM inputs,
and the SRAM share of power and static drop.

10 Measured outline and RTL freeze
==================================

The RTL was frozen at commit d94ab62. A later change to it needs a
reason from a report, a review or a failing test, and its commit names
that reason. The second plan review (cases S1, S2, S4 and S5 of the
Huchen-VRF plan review) changed it at commit 516f37a, which is the
frozen RTL from then on. The outline follows the synthesized cell area,
which the constraints move a little: with the timer following clear
arcs (run r07) synthesis gave 24,811 cells, 60 more than before, and the
outline moved from 202.99 x 170.10 um to 202.93 x 169.83 um. The routed
layout of run r07 gives the outline below. The locked limits hold the
die to at most 35,400 um2.

============================  ===========================================
Figure                        Value
============================  ===========================================
Die                           202.93 x 169.83 um (34,464 um2)
Core                          198.61 x 165.51 um (32,872 um2), aspect 1.200
Utilization at placement      51.5% (cells, taps and macros)
Utilization routed            53.1%, with the clock tree and hold buffers
Bank channels                 8.6 um
Bus channel                   16.0 um
============================  ===========================================

The cells fall short of the 6,100 um2 floor of section 5.1, so the bank
channels were narrowed from 10 um to 8.6 um (7.6 um in run r04) and
utilization holds at 50% when the outline is set. The back-to-back pairs B1/B2 and B5/B6
stand apart by the M4 spacing, which the first routed layout broke where
their edges touched.
