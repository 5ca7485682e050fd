.. ====================================================================
.. r01_synth_depth.rst   Synthesis at queue depths 6 to 12
.. ====================================================================

======================================
r01: synthesis at queue depths 6 to 12
======================================

The RTL of commit d2ba949 was synthesized at the slow corner with LVT
cells, registers kept and clock gates kept, once for each queue depth
that the specification accepts (``make BUILD=build/qsweep/qN
SYNTH_QUEUE_DEPTH=N synth``). The aim was to choose the depth whose
placed count comes nearest the planned 48,000 cells.

The synthesis summaries give the figures below.

=====  ======  =========  ===========  ===================
Depth  Cells   Registers  Area (um2)   Estimated WNS (ps)
=====  ======  =========  ===========  ===================
6      20,981  7,144      14,519.9     +37
8      22,519  7,924      14,815.6     +34
10     23,474  8,704      15,093.7     +14
12     24,705  9,484      15,367.4     +32
=====  ======  =========  ===========  ===================

Area includes the eight SRAMs (11,007 um2 of it). Each step of depth
adds 390 flip-flops and about 600 cells. No accepted depth comes near
48,000 cells, so depth 12 was chosen (commit e06a54f) and the planned
size is to be corrected from the first placement (r02).

The latest path in every estimate runs from the core reset synchronizer
to the reset-gated handshake outputs, with 14 to 37 ps to spare. The
grant loop from a generator's request register through the arbiters to
another generator's row register is the worst register-to-register path,
at +101 ps at depth 8 with the synthesis estimate.

Not checked in this run: placement, hold, and the shift mode.
