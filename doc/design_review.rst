.. ====================================================================
.. design_review.rst   Findings of the plan review and their coverage
.. ====================================================================

========================
Huchen-VRF plan review
========================

1 Method
========

The plan was reviewed before any design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step: ordinary traffic, limits, errors,
resets and mode changes, area and pin counts against the floorplan, and
timing budgets across boundaries and corners. Only faults that could be
shown with a failing case were reported, and findings reported twice were
merged. Every fix below is part of the Huchen-VRF specification. A later
change to the architecture is reviewed in the same way.

2 Findings
==========

Each finding is listed below by its failing case, with its severity, the
fix or the reason for none, the test or run that covers it, and whether
that test or run has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 26 24 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Run
   * - R1
     - Deadlock on a table write. With the ports closed from the moment a
       table write is seen, an operation's ``rd0`` and ``rd1`` commands
       are accepted and its ``rd2`` and ``wx`` commands refused. The pipe
       waits for its third operand, the queues fill and the ports never
       drain.
     - high
     - APB writes are posted with a pending status bit. The ports stay
       open, and the write is applied in the first cycle in which every
       command buffer and generator is idle, blocking acceptance in that
       cycle only.
     - Testbench run ``test=table_write``. A table write lands between an
       operation's ``rd0`` and ``rd1`` commands and its ``rd2`` and ``wx``
       commands, and ``ready`` and the new table must follow within a
       bound.
     - passes, bench at 2ad6aa5
   * - R2
     - Write data out of step after an illegal or zero-count command. Such
       a command made no access and moved no words, so a ``wx`` command
       with an odd count left its words in the buffer, every later write
       landed one command late, and ``done`` never pulsed.
     - high
     - Every accepted command moves exactly its word count. An illegal
       read returns words of zero, an illegal write takes and discards its
       words, and every write command pulses ``done``.
     - Testbench run ``test=illegal``. Illegal and zero-count commands are
       interleaved with legal ones on every port, and the next command's
       data and every ``done`` are checked.
     - passes, bench at 2ad6aa5
   * - R3
     - Handshake completed at the reset edge. With a purely synchronous
       reset, ``ready`` and ``valid`` stayed high until the first edge
       after ``rst_n`` fell, and a neighbour completed a transfer at the
       edge at which the block discarded it.
     - high
     - Every ``ready``, ``valid`` and ``done`` output and ``apb_pready``
       is forced low by the asynchronously asserted synchronized reset of
       its domain.
     - Testbench runs ``test=core_reset`` and ``test=apb_reset``. Each
       reset is asserted at several points within a cycle during traffic,
       an assertion checks that no handshake completes in reset, and an
       access follows in the first cycle after each reset ends.
     - passes, bench at 2ad6aa5
   * - R4
     - Short core reset during an APB write. The core applied the write
       after its reset, while the ``pclk`` side, seeing the reset late,
       ended the transfer with ``apb_pslverr``.
     - medium
     - A ``pclk``-side flag set asynchronously by ``rst_n`` aborts the
       transfer at once. A pending posted write is discarded and reported,
       and the core acts only on a request that rises after its reset
       ends.
     - Testbench run ``test=reset_pulse``. Pulses of ``rst_n`` from 8 to
       20 ns are swept across an APB write, and the entry read back is
       compared with ``apb_pslverr``.
     - passes, bench at 2ad6aa5
   * - R5
     - Bus bits spilled over a macro with a slow edge. The 16 um bus
       channel has 583 M5 and M7 tracks, about 510 after straps, for 576
       bits. Spilled bits crossed 84 um of macro driven by a flop, with
       160 to 180 ps of transition at SS.
     - high
     - The bus uses the channel and the pinless backs of B3 and B4 on M5
       and M7, about 50 um, with a BUFx4 or stronger driver at the north
       band's edge and a receiver at the south band's edge.
     - First full routing pass: global-route congestion over the bus strip
       and the bus nets' transition at SS.
     - passes, r03 and r04
   * - R6
     - Macro row wider than the core. The row needs about 204 um, wider
       than the 200 um core that a 30,000-cell estimate gives at 50% and
       1.2, which leaves a 10 um east strip without taps.
     - medium
     - The row width is a floor. The outline follows the measured area at
       RTL freeze, the bank channels narrow first, and utilization below
       50% is listed with its cause.
     - Floorplan check in CI (``scripts/check_floorplan.py``) on the east
       strip, taps and utilization, and the outline set at RTL freeze.
     - passes on r02
   * - R7
     - Read crossbar crossing the bus twice. With the whole read crossbar
       west of the bus, read data from B4 to B7 crossed the bus westward
       and back, about 900 wires through the stage 2 flops.
     - medium
     - The read crossbar is split in halves with the final OR beside each
       queue, so 384 wires cross the bus once.
     - First full routing pass: global-route congestion over the bus strip
       in the south band. Placement: read crossbar slack.
     - passes, r02 to r04
   * - R8
     - Read rate below 0.9 at a shallow queue. The credit loop is five or
       six cycles, so at a depth of 4 the read rate is 0.67 to 0.80.
     - medium
     - ``QUEUE_DEPTH`` is chosen between 6 and 12.
     - Testbench run ``test=workload`` at the chosen depth, and
       ``scripts/bench_depth.sh`` recording a lower depth to show the rate
       falling with depth.
     - run, see r01 and the bench
   * - R9
     - Idle bank repeating its last read. A clock-gated issue register
       held chip enable high on an idle bank. The SRAM read again in
       every idle cycle and pushed duplicate words into the queue.
     - medium
     - Chip enable, write enable and tag valid are ungated flops cleared
       in any cycle without a grant. Only row, tag and data are gated.
     - Testbench run ``test=one_word``. A one-word read is followed by
       idle cycles, and assertions check that one word is delivered and
       that queue occupancy stays within ``QUEUE_DEPTH``.
     - passes, bench at 2ad6aa5
   * - R10
     - ECO figures that cannot be stated. The ECO's 10 ps hold
       uncertainty and 110 ps transition could not be set in a
       configuration that includes the base limits, since an included
       value cannot be overridden.
     - high
     - The ECO has its own configuration, with the same limits and a
       ``[frozen]`` table. Its own constraint files set 10 ps and 110 ps,
       which the slack and electrical checks apply, and a project check
       holds those files to the figures.
     - ECO sign-off configuration, and the project check on the ECO
       constraint files (``make eco-sdc``), seen to fail on a file left
       at the base figures and on one that raises one clock only.
     - passes, run r06
   * - R11
     - Cell limit passing three times the planned size. The cell limit of
       96,000 lets the size check pass up to 144,000 cells, against about
       48,000 planned.
     - medium
     - None. The limit is a ceiling at twice the planned size because
       synthesis settings alone move the count by half. The placed count
       is compared with the planned size by the project's own report.
     - Cell count at the first synthesis and the first placement.
     - run, r01 and r02

3 Results
=========

The runs that cover the findings gave the figures below.

=======  ==============================================================
Finding  Result
=======  ==============================================================
R1-R4    Every bench run passes, with the checks of each finding in
         force at every edge (bench at commit 2ad6aa5 and later).
R5       The routed bus spans have 41.6 to 109.7 ps of transition at SS,
         under the 160 ps limit, and global routing ends with no
         overflow anywhere, the bus strip included (run r04).
R6       The floorplan check passes on the placed design of run r02:
         utilization 51.3%, aspect 1.200, macro row, keep-outs, pin
         edges, 16 chains and layers.
R7       At the first placement no path of the read crossbar is among
         the worst; the worst path of the block has 268.9 ps of slack
         (run r02). After routing, global routing ends with no overflow
         and the worst setup slack of the block is 247 ps at SS by the
         sign-off extraction (run r03).
R8       The workload run gives 1.000 words per read port per cycle at
         depth 12, and ``scripts/bench_depth.sh 4`` gives 0.800, under
         the 0.9 goal, as the credit loop predicts.
R9       ``test=one_word`` passes: one word and no second ``valid``.
R11      The netlist holds 24,705 cells at depth 12 (run r01) and the
         placed design 29,220 (run r02), against about 48,000 in the
         requirements. The planned size is corrected to 29,000.
=======  ==============================================================

4 Later findings
================

The findings below came from reports and from analysis after the
review. They are listed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Run
   * - L1
     - Raw core reset reaching 1,079 registers. Synthesis built the
       ``test_mode`` reset bypass as a mux with a redundant
       ``rst_n`` AND ``stage2`` term, which case analysis on
       ``test_mode`` does not block, so ``rst_n`` reached every
       register with a synchronous reset.
     - medium
     - The bypass is built from an INV and an AO22 cell in
       ``vrf_reset_sync``, held through synthesis.
     - The crossing check of the sign-off command.
     - passes on the placed design
   * - L2
     - Request lost in test mode. With ``test_mode`` high the reset
       bypass removes the synchronizer delay. A ``rst_n`` pulse that
       covers one ``clk`` edge and ends just before a ``pclk`` edge,
       with a posted write between its hold and its request, leaves the
       request untaken, and STATUS.PENDING stays high.
     - low
     - None. Test mode is no functional mode, and the shift mode holds
       ``rst_n`` high. Found by analysis of a surviving mutant (the
       first stage of the request synchronizer left without reset).
     - A simulation outside the bench, with ``test_mode`` high and
       ``rst_n`` pulses of about 1.5 ns 8.6 to 18 ns after a posted
       write, left PENDING set in 28 of 60 trials. No bench run holds
       it, because the specification defines no APB traffic in test
       mode.
     - reproduced, not in the bench
   * - L3
     - ``presetn`` to the APB outputs without a bound. The path through
       the synchronizer's clear arc and the ``pready`` gate cannot take
       a 1,250 ps bound under the 4,500 ps output budget of ``pclk``,
       so it is left untimed. The timer also followed no clear arc, so
       the path did not exist for it at all.
     - low
     - The constraints have the timer follow clear and preset arcs, and
       bound every path from ``presetn`` to the ``apb_`` outputs to one
       APB period (10,000 ps) with the 4,500 ps output budget counted,
       which leaves 5,500 ps inside the block.
     - The slack check of the sign-off command, which times 13 paths
       from ``presetn`` to ``apb_prdata``, ``apb_pready`` and
       ``apb_pslverr`` under the bound, and the route stage's report
       ``route_func_presetn_apb.rpt``. Bench run ``test=apb_reset``.
     - passes, r07 (worst 424 ps against 5,500 ps at SS,
       ``apb_prdata[6]``)
   * - L4
     - Held write discarded without a report. A write posted while the
       core is busy is copied by the core, an APB reset alone follows,
       and a core reset then discards the write. STATUS read 100 in the
       core reset and 000 after it, so software that polled PENDING and
       then read DROPPED took the write for applied. DROPPED was set
       only when the ``pclk`` side still held the write itself.
     - medium
     - The ``pclk`` side also sets DROPPED when the synchronized
       held-write flag falls while it sees the core in reset, or one
       ``pclk`` edge before it does. Two flops released with the APB
       reset mark when that synchronizer stops reading its reset value,
       so no drop is reported without a held write.
     - Bench run ``test=apb_then_core_reset`` (four rounds at different
       phases of both resets) and ``make bridge-reset`` (1,680 rounds
       over the phases of ``rst_n``, with either first synchronizer
       stage resolving one edge late). A variant that keeps only the
       flag's value of two edges before also passes the sweep, so the
       sweep does not tell the two samples apart. The sweep runs
       ``pclk`` at exactly eight ``clk`` periods at three phase offsets.
       The window of interface section 6.2 in which DROPPED is free
       counts edges as the APB reset's own synchronizer releases on
       time; where it resolves one edge late, the window is one edge
       longer (found by analysis, not simulated).
     - passes, bench at 7b0a474; fails at 516f37a

5 Second review of the plan
===========================

A second reading of the plan and the requirements gave the cases below.
Each was worked through the design as built and given a directed run or
an assertion in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Run
   * - S1
     - Overwrite of a register still being read. ``rd0`` accepts a
       64-word read, the consumer stalls and the port stops fetching
       with most words unread. The sequencer, which sees only the
       accepted command, issues a load into the same register, and the
       read returns old and new words mixed. Read channels had no
       ``done`` output to wait for.
     - high
     - Every read channel gets ``seq_rdN_done``, pulsed two cycles
       after the grant of its last word, once the bank has been read.
       A write accepted in that cycle or later changes no word of the
       read.
     - Bench run ``test=read_done``.
     - passes, bench at 738a921
   * - S2
     - Second APB write while one is pending. The plan let it wait in
       its access phase until the core was idle, which holds the APB
       bus for as long as traffic runs. Software then cannot poll
       STATUS or stop a sequencer controlled over the same bus.
     - high
     - One write is outstanding. While STATUS.PENDING is 1, an access to
       a core register completes at once with ``apb_pslverr`` and has
       no effect.
     - Bench run ``test=apb_pending`` and an assertion on the length of
       every APB access phase.
     - passes, bench at 738a921
   * - S3
     - APB reset at the edge where the request rises. With the held
       address and data loaded at that edge, a reset arriving through
       the flops' D inputs could leave the request set and some data
       bits at their reset value.
     - medium
     - Already handled. The held flag, address and data are loaded one
       ``pclk`` cycle before the request rises, in flops without reset.
     - Assertion that the bridge's held values are stable from the
       edge before the request rises until it falls, and bench run
       ``test=apb_reset_edge``.
     - passes, bench at 738a921
   * - S4
     - Core-reset flag read straight by APB logic. The flag is set
       asynchronously by ``rst_n``, and it reached the APB state machine
       and ``apb_pready`` through a single ``pclk`` flop, which can
       resolve late.
     - medium
     - The flag passes through a two-flop synchronizer before any APB
       logic reads it. A transfer that starts on a stale view is either
       aborted before its request rises or sends a request that the
       core ignores, because the flag stays set for at least two
       ``pclk`` edges.
     - Bench run ``test=core_reset_apb`` with short ``rst_n`` pulses
       swept across ``pclk`` edges during APB transfers.
     - passes, bench at 738a921
   * - S5
     - Pending write after an APB reset alone. The core had copied a
       posted write and waited for an idle cycle when ``presetn`` was
       pulsed. STATUS.PENDING was cleared with the APB side, so software
       read 0 while the write was still to be applied.
     - medium
     - A write copied by the core survives and is applied once.
       STATUS.PENDING also reads the core's held-write flag through a
       synchronizer, and core-register accesses wait until that
       synchronizer has settled after the reset.
     - Bench run ``test=apb_reset_held``.
     - passes, bench at 738a921

The bench runs of commit 738a921 gave the figures below, with the RTL
probes compiled in (``make bench-probes``).

=======  ==============================================================
Finding  Result
=======  ==============================================================
S1       A load offered in the cycle of ``seq_rd0_done`` was taken at
         the pulse's own edge, and all 64 words of the stalled read came
         back old. A load taken before the pulse gave 13 old and 51 new
         words. Mixed commands gave one pulse per command on each port,
         in order, and none during a core reset.
S2       With the core busy, 24 accesses to core registers behind a
         pending write ended with ``apb_pslverr`` and no wait state. The
         longest core-register access in any run took 5 wait states,
         against a bound of 14.
S3       ``presetn`` at 12 offsets around the request edge left every
         entry whole (5 old, 7 new), and the held transfer never changed
         while the request was high.
S4       Over 120 ``rst_n`` pulses of 1.25 to 20 ns across APB transfers,
         no write came back applied with DROPPED set, and every read
         ended with ``apb_pslverr`` or the right value.
S5       STATUS read PENDING as 1 from the third edge after the APB reset
         until the held write was applied, which happened exactly once.
=======  ==============================================================

6 Closure of both revisions
===========================

Reading the signed-off layouts of runs r05 and r06 as a hand-off gave
the cases below. They were fixed in the flow and the constraints, with
the RTL unchanged at 516f37a, and both revisions were built and signed
off again as runs r07 and r08.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Run
   * - C1
     - Hold buffers near their limit. Run r05 held 7,108 hold buffers,
       7.24% of cell area against a limit of 8%, and no record said
       what they served. Sorted by the worst hold path through each,
       5,345 padded scan links (5.02%), 1,640 port paths (2.11%) and
       123 other register paths. The chains had been stitched by
       place before the tree existed, so 6,809 of 9,464 links joined
       flops on different leaf nets, whose clock paths part near the
       root and lose up to 20 ps to derates and skew at FF.
     - medium
     - After the tree is built, each clock's scan flops are taken in a
       depth-first walk of its tree, and the walk is cut into the
       chains. Chain lengths stay at 630 or 629 (``pclk``: 37). 842
       links still join two leaves, most of them siblings. The link
       wire grows from 13.6 mm to 26.9 mm.
     - Route-stage report ``hold_classes.rpt``, the project's hold
       check, the scan shift simulation of the routed netlist.
     - passes, r07 (scan links 53, all hold buffers 3,904, 4.52%)
   * - C2
     - ``presetn`` to the APB outputs without a bound (finding L3).
     - low
     - See L3.
     - The slack check of the sign-off command.
     - passes, r07
   * - C3
     - Route-stage timing on estimates. The route stage extracted its
       wires but never read them back, so its final report priced
       global routes, and the flow's and the ECO's margins had no
       measured basis. Run r06 had found one net at 108.6 ps by the
       flow and 128.3 ps by sign-off.
     - medium
     - The route stage writes its extraction and reads it back for
       each corner, and reports setup, hold and transition at SS and
       FF for both modes. The ECO judges nets that it routes again on
       that extraction with a 14% margin, the largest gap measured on
       pins over 80 ps outside the bus spans.
     - ``scripts/timing_correlation.py`` against the sign-off report.
     - passes, r07 (FF hold 0.4 ps above sign-off, setup 8 to 15 ps
       below, transition within 5 ps)
   * - C4
     - Both revisions to be signed off again on the changed layout,
       with the changed locked limits (die area goal of 35,400 um2,
       bounds up to 10 ns).
     - high
     - Base and ECO rebuilt by one ``make signoff`` from the frozen
       RTL.
     - The whole sign-off runs of both configurations and the
       project's checks.
     - r07 and r08
   * - C5
     - Gated clock over the ECO's transition. In the first ECO trial an
       ICGx1 drove the root buffer of its gated subtree at 114 ps at
       SS, over 110 ps, and the ECO keeps the tree.
     - medium
     - The tree stage gives any clock net over 99 ps on the placement
       estimate a stronger driver of its own kind, ahead of the SRAM
       clock trim (that ICG became an ICGx2, 61.5 ps).
     - The electrical check of the ECO sign-off.
     - passes, r08
   * - C6
     - Transition after repair. Setup repair left a BUFx3 on 95 um of
       wire (167 ps at SS), and hold repair drove an SRAM data pin
       with an HB1xp67 (175 ps at SS), both over 160 ps on the
       extraction.
     - medium
     - The route stage repairs transition again behind setup repair
       and behind hold repair, and hold once more after that.
     - The route stage's report and the electrical check of the
       sign-off command.
     - passes, r07 (139 ps worst at SS by the route stage)
   * - C7
     - Timing views optimistic at a few ports. Loaded as a parent loads
       them, the Liberty views of both revisions asked 16.3 ps less
       setup at ``ex_rd2_ready`` at SS than the block's own timing of
       the same port, and 1 to 3.2 ps less at 15 more setup figures of
       ``seq_`` ports; the hold of ``seq_rd2_valid`` (5.6 ps) and the
       late clock-to-output of ``apb_pslverr`` (205 ps) were
       pessimistic beyond the check's 1 ps.
     - medium
     - Cause: the layout tool's model writer leaves the full adders'
       CON to SN arc out of the latest paths (every setup figure equals
       the block's with that arc disabled, to 0.04 ps); the other two
       are the writer's own, with no path of the block behind them
       (``runs/c7_timing_views.rst``). Fix: ``make handoff`` corrects
       each written view, edge by edge at every class port, from the
       block's own timing, and lists each shifted table with its size
       beside the views (``scripts/correct_views.py``).
     - ``make handoff-check``, timing part (1 ps tolerance, no figure
       optimistic), with the bad case ``optimistic_arc``.
     - passes, r10 (both revisions)
   * - C8
     - Rule deck coverage. Each sign-off run judges 72 of the die's 357
       windows, and the three draws of release 1.0 judged about 135 of
       each revision. The rest of each GDS had never been checked.
     - medium
     - Further draws (``make deck-draw SEED=N``) on the release layout,
       counted by ``scripts/deck_windows.py``, which places each judged
       window by its small shapes. The command draws dense windows far
       more often than those over the SRAM row, so new windows come
       slowly (``runs/r10_release.rst``).
     - The drc check of each draw, 0 markers in judged rules.
     - release 1.1 layouts closed: 323 (base, 39 draws) and 322 (ECO,
       39 draws) of 357 windows, 0 markers (``runs/r10_release.rst``);
       release 1.2 layouts closed after the release: 322 (base, 34
       draws) and 325 (ECO, 35 draws), 0 markers (``runs/r15_release.rst``);
       draws chosen by a screen of their window cuts since seed 14, and
       on the release 1.2 layouts by their own cuts as written; release
       1.3 layouts open: 316 (base, 34 draws) and 298 (ECO, 24 draws),
       0 markers (``runs/r20_release.rst``)
   * - C9
     - Hold padding beyond the need. The route stage laid 1,780 to 1,970
       hold buffers in every layout since r07, also at ends that met
       its 5 ps margin, and left the padded class input ports at 28 to
       52 ps of hold slack at FF in sign-off (r10), with 3,904 hold
       buffers in all (4.52% of cell area).
     - medium
     - Cause, in two parts. The layout tool's hold repair keeps slack in
       hand at ends that already meet the margin (827 of the 868 ports
       that the route stage's first call padded met it before;
       ``runs/r11_signoff.rst``). And it pads the worst end first, never
       taking a cell out again: where ends share a start, it padded one
       end's branch and later the shared stem for the others, leaving
       the branch cells surplus (``u_wbuf_wl.g_entry[2]`` at 65 ps;
       ``runs/r13_signoff.rst``). Fix: the route stage pads only the
       ends under the margin (``hook_repair_hold``, r11), and the tree
       stage takes out each hold cell whose worst path would still hold
       the margin and 2 ps without it (``flow/hold_trim.tcl``, r13).
       Limiting the tree stage's repair to the missed ends instead was
       tried and taken back (175 ends over a step, setup -13.5 ps).
     - The route stage's port hold reports, ``make padded-ends``,
       ``scripts/port_hold_table.py``, the sign-off runs of both
       revisions.
     - passes, r13 to r15 (1,710 hold buffers, 2.42%); 38 of 1,390
       padded ends stay more than one step of the smallest hold cell
       over the margin, each listed with its reason
   * - C10
     - Chain end moved with its logic. The tree stage stitches the
       chains again and hands each chain's old ``scan_out`` path to the
       new last flop. In the layout of the mended RTL (run r16) three
       chains left placement through a synthesis inverter on the last
       flop's output that also fed the flop's own enable mux and its
       command buffer's head register, and the stage moved that
       inverter. Six registers of ``u_cmd_rd1``, ``u_cmd_wl`` and
       ``u_cmd_wx`` then differed from the RTL, and the workload failed
       on the final netlist.
     - high
     - ``flow/scan_order.tcl`` moves only cells that serve the path to
       the port alone and cuts the path below a cell that also feeds
       logic. Where the cells left behind invert, an inverter takes
       their place, so ``scan_out`` keeps the last flop's polarity.
     - The equivalence, RTL and netlist bench checks of the sign-off
       command, and the scan shift simulation of the routed netlist.
     - passes, r18 (3 chain ends cut)
   * - C11
     - New chain ends off the mean clock arrival. The tree stage pulled
       the port registers to the mean arrival before it ordered the
       chains again, so the first and last flops of each new chain,
       which sit on the scan ports' paths, went unchecked. In trial
       t17 two registers of ``u_issue2`` on a gated subtree ended
       31.4 ps from the mean against 30 ps.
     - medium
     - The chains are ordered first and the port registers after them.
     - The project's port skew check on the final layout.
     - passes, r18 (worst 17.2 ps)
   * - C12
     - Hold missed after routing. The route stage repairs hold on
       global routes, and in trial t17 the port end
       ``u_cmd_rd2.tail[3]`` read -0.3 ps on the route stage's own
       extraction and -1.7 ps in sign-off at FF. The placement stage
       had also rebuffered part of the scan enable tree with a pair of
       inverters, which the project's floorplan check, following
       buffers only, failed.
     - medium
     - After detailed routing the route stage pads the ends under
       3 ps on its extraction with pads alone, legalized around the
       routed cells, and routes the changed nets again
       (``flow/hold_patch.tcl``). The floorplan check follows buffers
       and inverters and passes an SE pin reached through an even
       number of inverters, with a bad case of one inverter.
     - The slack check of the sign-off command, and
       ``make check-floorplan-selftest``.
     - passes, r18 (4 ends padded with 3 cells)
