.. ====================================================================
.. interface.rst   Ports, registers and ordering rules of huchen_vrf
.. ====================================================================

=====================================
Huchen-VRF interface specification
=====================================

1 Overview
==========

``huchen_vrf`` is the banked vector register file of one core. It holds
4,096 elements of 64 bits in eight single-port banks of 256 words of
128 bits, and serves three read ports and two write ports. Software maps
registers onto the banks through a 64-entry partition table. A 576-bit
refill bus passes through the block with two cycles of latency.

Every port except the APB port and the resets is synchronous to the
rising edge of ``clk`` (800 MHz). The APB port is synchronous to ``pclk``
(100 MHz), which is asynchronous to ``clk``. This document gives what a
user of the block sees at its ports and registers. It is the reference for
the testbench and its model.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=============  =====  =====  ========================================================
Port           Dir    Width  Description
=============  =====  =====  ========================================================
clk            in     1      Core clock, 1.25 ns
rst_n          in     1      Core reset, active low, asynchronous assertion
pclk           in     1      APB clock, 10 ns, asynchronous to ``clk``
presetn        in     1      APB reset, active low, asynchronous assertion
scan_en        in     1      Scan shift enable, 0 in functional operation
test_mode      in     1      Test mode, 0 in functional operation
scan_in        in     16     Scan chain inputs, chain 15 on ``pclk``
scan_out       out    16     Scan chain outputs
=============  =====  =====  ========================================================

``pclk`` may stop between APB transfers. Core traffic does not need it,
but a posted write may wait for it.

2.2 Sequencer command channels
------------------------------

There are five command channels, one for each data port. The prefix
``seq_P_`` stands for ``seq_rd0_``, ``seq_rd1_``, ``seq_rd2_``,
``seq_wx_`` and ``seq_wl_``. Channel ``wx`` commands the execution write
port and channel ``wl`` the load write port.

=============  =====  =====  ========================================================
Port           Dir    Width  Description
=============  =====  =====  ========================================================
seq_P_valid    in     1      A command is offered
seq_P_ready    out    1      The block takes the command at this edge
seq_P_reg      in     5      Architectural register
seq_P_win      in     3      Register window
seq_P_start    in     9      First element, must be even
seq_P_count    in     10     Number of elements
seq_P_done     out    1      One-cycle pulse per completed command
=============  =====  =====  ========================================================

2.3 Execution and load data ports
---------------------------------

Each data port is a 128-bit valid/ready channel. ``N`` stands for 0, 1
and 2.

================  =====  =====  =====================================================
Port              Dir    Width  Description
================  =====  =====  =====================================================
ex_rdN_valid      out    1      A read word is offered
ex_rdN_ready      in     1      The consumer takes the word at this edge
ex_rdN_data       out    128    Read word
ex_wr_valid       in     1      A write word is offered for ``wx`` commands
ex_wr_ready       out    1      The block takes the word at this edge
ex_wr_data        in     128    Write word
ld_wr_valid       in     1      A write word is offered for ``wl`` commands
ld_wr_ready       out    1      The block takes the word at this edge
ld_wr_data        in     128    Write word
================  =====  =====  =====================================================

2.4 Refill bus
--------------

The refill bus carries 512 bits of data in bits 511:0 and a 64-bit tag in
bits 575:512. The block does not read it.

=============  =====  =====  ========================================================
Port           Dir    Width  Description
=============  =====  =====  ========================================================
bus_in         in     576    Refill bus from the north neighbour
bus_out        out    576    Refill bus to the south neighbour
=============  =====  =====  ========================================================

2.5 APB port
------------

The APB port follows the AMBA APB protocol with wait states and error
response, on ``pclk``.

=============  =====  =====  ========================================================
Port           Dir    Width  Description
=============  =====  =====  ========================================================
apb_psel       in     1      Select
apb_penable    in     1      Enable, high in the access phase
apb_pwrite     in     1      Write when high
apb_paddr      in     12     Byte address; bits 1:0 are ignored
apb_pwdata     in     32     Write data
apb_prdata     out    32     Read data, valid when ``apb_pready`` is high
apb_pready     out    1      The access phase ends at this edge
apb_pslverr    out    1      Error response, valid when ``apb_pready`` is high
=============  =====  =====  ========================================================

3 Handshakes
============

A transfer on a valid/ready channel takes place at a rising clock edge at
which both ``valid`` and ``ready`` are high. Once ``valid`` is high it
stays high, with its payload unchanged, until the transfer. The block
never makes ``valid`` depend on ``ready`` of the same channel. ``ready``
may change while ``valid`` is low, and the block may hold ``ready`` low
for any number of cycles.

4 Commands and addressing
=========================

4.1 Word count and legality
---------------------------

Elements are 64 bits wide and are moved in words of two elements. A
command with ``count`` elements moves W words, where W = (count + 1) / 2
rounded down, so an odd count is rounded up to a whole word. A command is
legal when all three conditions below hold. REGS and LEN are the register
count and register length set in the CTRL register (section 7).

* ``reg`` < REGS,
* ``start`` is even,
* ``start`` + 2W <= LEN.

The window is always legal. A legal command with W = 0 moves no data.

4.2 Address mapping
-------------------

A command uses table entry E = (``win`` x REGS + ``reg``) mod 64, and
TABLE[E] gives its base row B and skew S. Word i of the command, for i
from 0 to W - 1, is element pair k = ``start`` / 2 + i, which holds
elements 2k and 2k + 1. It is stored in

* bank (k + S) mod 8,
* row (B + k / 8) mod 256, with k / 8 rounded down.

Within a 128-bit word, bits 63:0 hold element 2k and bits 127:64 hold
element 2k + 1. Writes are whole words. A window switch changes only the
entry used and moves no data. The table entries are not checked against
each other, so software keeps the rows of different registers apart.

4.3 Read commands
-----------------

A legal read command delivers its W words on its own ``ex_rdN`` port, in
order of i. Commands on one read port are served in the order in which
they were accepted, and their words follow each other in that order. An
illegal read command makes no bank access, sets its port's bit in the
ERROR register and delivers W words of zero in its place in the order.

Every read command ends with exactly one pulse of ``seq_rdN_done``, one
cycle long, in the order of the commands. A legal command with W > 0
pulses once its last word has been read from its bank, which can be long
before the consumer takes that word. A legal command with W = 0 pulses
without a bank access, and an illegal one pulses once its last word of
zero has been issued to the queue. A write command on any port that is accepted in the
cycle of the pulse or later changes no word that the read command returns.
A sequencer that overwrites a register still being read waits for this
pulse.

4.4 Write commands
------------------

Write words arrive on ``ex_wr`` for ``wx`` commands and on ``ld_wr`` for
``wl`` commands. Each port has a write buffer of three words that takes
words before their command arrives, so the data may lead the command by
up to three words. Words are given to the port's commands in order, W
words to each command. A legal write command writes its words to the
rows of section 4.2. An illegal write command takes its W words and
discards them, and sets its port's bit in the ERROR register.

Every write command ends with exactly one pulse of ``seq_wx_done`` or
``seq_wl_done``, one cycle long, in the order of the commands. A legal
command with W > 0 pulses once its last word has been written into its
bank. A legal command with W = 0 pulses without a bank access, and an
illegal one pulses once its last word has been discarded. A read command
accepted in the cycle after the pulse, or later, returns the data that
the command wrote.

4.5 Latency
-----------

A read command accepted at a clock edge, on an otherwise idle block with
``ex_rdN_ready`` held high, raises ``ex_rdN_valid`` with its first word
no later than six cycles after the accepting edge, so that the consumer
takes the word at the seventh rising edge at the latest. The nominal
figure is five cycles, with the word taken at the sixth edge. Later words
of a command follow at one word per cycle when no other port contends
for their banks.

Commands on one port follow each other without a gap. When the next
command is already in its buffer, its first bank access takes place in
the cycle after the last access of the previous command, provided that
no other port contends for the bank and, on a write port, that the word
has been in the write buffer for a cycle. A stream of commands therefore
moves one word per cycle on each port, as a single long command would.

``bus_out`` equals ``bus_in`` of exactly two cycles earlier, at
every edge and in every reset state.

4.6 Throughput
--------------

Each bank serves one access per cycle, so the block moves up to five
words per cycle. When several ports request one bank in a cycle, the
bank's rotating-priority arbiter serves one and moves its priority past
the winner, so every requester is served within five cycles of
contention. With three read streams, an ``ex_wr`` stream and an
``ld_wr`` stream running together on registers of different skews, and
every consumer ready, each read port delivers at least 0.9 words per
cycle.

5 Requests that meet
====================

The outcome of each case in which requests can meet on one address or
resource is given below. "Free" means that either order can occur and
the testbench must accept both.

====================================================  ====================================================
Case                                                  Outcome
====================================================  ====================================================
Two commands on one port                              Served in the order of acceptance
Read and write to one row, from different ports,      Free: the read returns the old or the new word
before the write's ``done`` pulse
Read accepted after the write's ``done`` pulse        Returns the new word
Write accepted before a read's ``done`` pulse, to     Free for each word: the read returns the old or
a row that the read has not finished                  the new word
Write accepted after a read's ``done`` pulse          The read returns only old words
``wx`` and ``wl`` writes to one row, both in flight   Free: the row ends with one of the two words
Several ports requesting one bank in one cycle        One access per cycle, rotating priority; no word
                                                      is lost or repeated
Read data not taken (``ex_rdN_ready`` low)            The port stops fetching once its queue is full;
                                                      no word is lost
Write data ahead of its command                       Up to three words are buffered, then ``ready``
                                                      falls
Table or CTRL write while commands are in flight      Posted; applied in the first cycle in which every
                                                      command buffer and address generator is idle
Command offered in the cycle of application           Not accepted in that cycle; ``seq_P_ready`` is low
Command accepted before the application cycle         Uses the old table and CTRL
Command accepted after the application cycle          Uses the new table and CTRL
APB write to a core register while STATUS.PENDING     Completes at once with ``apb_pslverr``, no effect
is 1
APB read of a core register while STATUS.PENDING      Completes at once with ``apb_pslverr``
is 1
APB access to a core register during a core reset     Completes at once with ``apb_pslverr``, no effect
Illegal command                                       Moves W words of zero (read) or discards W words
                                                      (write), sets its ERROR bit
Zero-count command                                    No data; a write command still pulses ``done``
====================================================  ====================================================

6 Resets
========

6.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. While ``rst_n`` is low, and until the second
rising ``clk`` edge after it rises, every ``seq_P_ready``,
``seq_P_done``, ``ex_rdN_valid``, ``ex_wr_ready`` and ``ld_wr_ready`` is
low. These outputs fall as soon as ``rst_n`` falls,
without waiting for a clock edge, so no transfer completes at any edge
while the core is in reset.

A core reset alone empties every command buffer, address generator,
operand queue and write buffer, clears the ERROR register, and returns
CTRL and the partition table to their defaults. Commands and words in
flight are lost, and pending ``done`` pulses are not given. The contents
of the banks are kept. The APB port and the refill bus keep running. While
the core is in reset, APB accesses to core registers complete at once with
``apb_pslverr`` and have no effect. A posted write that has not been
applied is discarded, on whichever side of the bridge it is held, and
STATUS.DROPPED is set. The core acts only on APB requests made after its
reset ends.

The APB side sees the core reset through a two-stage synchronizer on
``pclk``, so STATUS.CORE_RESET and the error response follow the fall of
``rst_n`` by up to three ``pclk`` cycles, and its rise by up to six. An
access to a core register is decided on the flag as the APB side sees it
when the access is taken. One taken before the APB side sees the reset
completes as if the reset had not begun: a write is then posted and later
discarded, with STATUS.DROPPED set, and a read waits until the reset is
seen and completes with ``apb_pslverr``. A read that is waiting for the
core when ``rst_n`` falls returns the value read before the reset or
completes with ``apb_pslverr``. A write that is reported as discarded is
never applied after the reset. The core may have applied it just before
the reset, whose defaults then replace it, so software sees the same
result in both cases.

The ports may take a transfer from the third rising ``clk`` edge after
``rst_n`` rises. A command or word offered from the release onwards is
taken at the first edge at which ``ready`` is high, and is served as
after power-up.

6.2 APB reset
-------------

``presetn`` is asserted asynchronously and released through a two-stage
synchronizer on ``pclk``. While ``presetn`` is low, and until the second
rising ``pclk`` edge after it rises, ``apb_pready`` is low, so no APB
transfer completes. An APB reset alone returns the APB interface and its
half of the bridge to idle and clears STATUS.DROPPED. Core traffic keeps
running. A posted write that the core has already copied survives and is
applied exactly once, unless a core reset discards it first. One that the
core has not copied is lost, so software that posted a write just before
an APB reset reads the register back. STATUS.PENDING also shows a write
held by the core, so after an APB reset it stays 1 until a surviving write
has been applied.

The APB port may take a transfer from the third rising ``pclk`` edge
after ``presetn`` rises. A STATUS read that ends at the third or fourth
edge reads PENDING as 1, while the core's state crosses to ``pclk``, and
an access to a core register waits for those two cycles before it is
decided. If the core is in reset, such an access instead completes at
once with ``apb_pslverr``. A core reset that begins while ``presetn`` is
low, or before the third rising ``pclk`` edge after ``presetn`` rises,
may leave STATUS.DROPPED at 0 or 1.

6.3 Defaults
------------

After a core reset, CTRL selects 32 registers of 128 elements, and table
entry i holds base row 8 x (i mod 32) and skew i mod 8. ERROR is zero.
After an APB reset, STATUS.DROPPED is zero, and STATUS.PENDING reads 0 from
the fifth rising ``pclk`` edge once no write is held by the core.

7 Registers
===========

7.1 Register map
----------------

The registers are 32 bits wide. Bits not listed read as zero and are
ignored on writes. An access to an address not listed completes at once
with ``apb_pslverr`` and has no effect.

===========  ========  ======  ===========================================================
Address      Name      Access  Description
===========  ========  ======  ===========================================================
0x000        CTRL      RW      Register count and length
0x004        STATUS    RW      Bridge state, answered on the APB side at once
0x008        ERROR     RW1C    Sticky error bits, one per command channel
0x100-0x1FC  TABLE[i]  RW      Partition table entry i at 0x100 + 4 x i
===========  ========  ======  ===========================================================

7.2 CTRL
--------

CTRL sets REGS and LEN. A write whose product REGS x LEN exceeds 4,096
elements, or whose codes are reserved, completes at once with
``apb_pslverr`` and is not posted.

======  =====  =======  ===========================================================
Bits    Name   Default  Description
======  =====  =======  ===========================================================
1:0     REGS   2        Register count: 0 = 8, 1 = 16, 2 = 32, 3 reserved
6:4     LEN    2        Register length 32 x 2^LEN elements, 0 to 4; 5 to 7 reserved
======  =====  =======  ===========================================================

7.3 STATUS
----------

STATUS lives on the APB side. Reads and writes of it complete without a
wait state, in any core state.

======  ==========  ======  ==========================================================
Bits    Name        Access  Description
======  ==========  ======  ==========================================================
0       PENDING     RO      A posted write has not been applied yet, on either side
                            of the bridge
1       DROPPED     RW1C    A posted write was discarded by a core reset
2       CORE_RESET  RO      The core is in reset
======  ==========  ======  ==========================================================

7.4 ERROR
---------

A bit is set when its channel's generator takes an illegal command.
Writing 1 to a bit clears it. The write is posted like any other core
register write.

======  =====  ==========================================================
Bits    Name   Description
======  =====  ==========================================================
0       RD0    Illegal command on ``seq_rd0``
1       RD1    Illegal command on ``seq_rd1``
2       RD2    Illegal command on ``seq_rd2``
3       WX     Illegal command on ``seq_wx``
4       WL     Illegal command on ``seq_wl``
======  =====  ==========================================================

7.5 TABLE
---------

======  =====  ==========================================================
Bits    Name   Description
======  =====  ==========================================================
7:0     BASE   First row of the register
10:8    SKEW   Bank of the register's element pair 0
======  =====  ==========================================================

8 Configuration access
======================

Writes to CTRL, ERROR and TABLE are posted, one at a time. The access
phase ends with ``apb_pslverr`` low, after the wait states given at the
end of this section, and STATUS.PENDING rises. The write crosses to the
core through a four-phase request and acknowledge handshake. The core
applies it in the first cycle in which every command buffer and address
generator is idle, and blocks command acceptance in that cycle only.
STATUS.PENDING falls once the core has applied the write and the
acknowledge has crossed back. On an otherwise idle block STATUS.PENDING
falls within eight ``pclk`` cycles of the write. Ports keep taking
commands while a write is pending, and those commands use the old table.
Software that needs the new table at a known point stops issuing commands
and polls STATUS.PENDING.

While STATUS.PENDING is 1, every access to CTRL, ERROR or TABLE completes
at once with ``apb_pslverr`` and has no effect. A second write is
therefore refused rather than queued, and the APB port never waits on
core traffic. STATUS stays readable, so software can poll it and can
reach other slaves on the same bus to stop the traffic that holds the
write back.

Reads of CTRL, ERROR and TABLE cross the same handshake. The access
phase holds ``apb_pready`` low until the value returns, for at most
eight wait states. A read returns the applied value. An access that
follows a completed core-register transfer may take up to four more wait
states while the handshake returns to idle. A refused access ends
without a wait state, and a posted write does too unless it follows a
completed core-register transfer.

9 Test ports
============

In functional operation ``scan_en`` and ``test_mode`` are held low and
``scan_out`` is not used. In the shift mode ``scan_en`` and
``test_mode`` are high and every chain shifts by one bit at each rising
edge of its clock. Chains 0 to 14 are on ``clk`` and chain 15 on
``pclk``. Scan flip-flops have an inverting output, so a chain may invert
the shifted data. The reset synchronizers are not on any chain, and
``test_mode`` passes each reset input straight to its domain.
