.. ====================================================================
.. runs.rst   Table of layout and sign-off runs
.. ====================================================================

==========
Run table
==========

Every run that decided something is listed below, with the commit it ran
on and a record of its cause and outcome. Slack is in ps at the slow
corner with 5% derates and the specification's uncertainties. Hold is
the worst hold slack at the fast corner. Area is the standard-cell area
without taps and macros. A dash means that the stage did not produce the
figure.

=====  =======  ===================  ========  ========  ========  ========  =====  ==========  ======================
Run    Commit   Stage reached        WNS       TNS       Hold      Overflow  DRC    Area (um2)  Record
=====  =======  ===================  ========  ========  ========  ========  =====  ==========  ======================
r01    d2ba949  synthesis, depth     +14 to    0         --        --        --     --          r01_synth_depth.rst
                6 to 12              +37 (1)
r02    e06a54f  detailed placement   +268.9    0         -- (2)    0 (3)     --     5,642       r02_place_depth12.rst
r03    107a6eb  GDS, sign-off        +247.1    0         +6.2      0         1,469  6,230       r03_first_signoff.rst
                                                                             (4)
r04    db77e95  GDS, sign-off        +242.3    0         +4.7      0         0      6,219       r04_signoff.rst
r05    0db8eb3  GDS, sign-off        +267.6    0         +5.3      0         0      6,268       r05_signoff.rst
r06    34fbbca  ECO, sign-off        +267.3    0         +2.1 (5)  0         0      6,306       r06_eco.rst
r07    67d3702  GDS, sign-off        +220.6    0         +7.6      0         0      6,074       r07_signoff.rst
r08    67d3702  ECO, sign-off        +220.2    0         +0.9 (5)  0         0      6,129       r08_eco.rst
r09    eb7e0ce  release, both        +220.6,   0         +7.6,     0         0      6,074,      r09_release.rst
                revisions            +220.2              +0.9 (5)                   6,129
r10    e55a759  release, both        +220.6,   0         +7.6,     0         0      6,074,      r10_release.rst
                revisions, views     +220.2              +0.9 (5)                   6,129
r11    bc35e3a  GDS, sign-off        +220.1    0         +5.4      0         0      5,982       r11_signoff.rst
r12    bc35e3a  ECO, sign-off        +219.0    0         +0.9 (5)  0         0      6,033       r12_eco.rst
t13    04a4e8f  GDS, sign-off,       +206.6    0         +4.1      0         0      5,981       r13_signoff.rst
                trial (6)                                                                  section 2
r13    cdf3b86  GDS, sign-off        +233.8    0         +4.6      0         0      5,965       r13_signoff.rst
r14    cdf3b86  ECO, sign-off        +234.2    0         +2.7 (5)  0         0      6,016       r14_eco.rst
r15    8d9d591  release, both        +233.8,   0         +4.6,     0         0      5,965,      r15_release.rst
                revisions, views     +234.2              +2.7 (5)                   6,016
r16    7b0a474  GDS, sign-off (7)    +272.1    0         +1.9      0         0      6,014       r16_signoff.rst
t17a   f0ed24c  GDS, project         --        --        --        0         --     6,012       r16_signoff.rst
                checks (8)                                                                 section 2
t17b   3a4d937  GDS, sign-off to     --        --        -1.7      0         --     6,013       r16_signoff.rst
                slack (9)                                                                  section 2
r18    39cb8dd  GDS, sign-off        +271.4    0         +1.5      0         0      6,014       r16_signoff.rst
                                                                                           section 3
r19    39cb8dd  ECO, sign-off        +271.0    0         +0.5 (5)  0         0      6,056       r19_eco.rst
r20    d1114c0  release, both        +271.4,   0         +1.5,     0         0      6,014,      r20_release.rst
                revisions, views     +271.0              +0.5 (5)                   6,056
=====  =======  ===================  ========  ========  ========  ========  =====  ==========  ======================

Notes on the table:

1. The synthesis estimate of the layout (wires, clock tree and port
   buffers), not a placed figure.
2. Clocks are ideal before the tree and hold is not repaired at this
   stage.
3. A trial global route at the end of placement, not a routing stage.
4. Markers of the rule deck in the sign-off run; the router's own check
   found none.
5. Hold slack with the ECO revision's 10 ps uncertainty.
6. A trial in a clone, base revision only, taken back (commit 18aa5d0).
7. SIGNOFF FAIL: the final netlist was not equivalent to the RTL
   (finding C10).
8. Sign-off stopped on an unreadable netlist; the project's scan enable
   and port skew checks failed (findings C11 and C12).
9. Sign-off stopped after the slack check, which failed one hold end
   (finding C12).

The areas of t17a and t17b are the route stage's own, since neither
sign-off run reached its figures.

Slack from r03 on is the sign-off command's, on its own extraction.
Area in r03 and r04 includes the clock tree and hold buffers.
