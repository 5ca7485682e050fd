# Huchen-VRF

Huchen-VRF (`huchen_vrf`) is the banked vector register file of one core of a
long-vector server processor. It holds 32 KB of vector state in eight
single-port 256 x 128 SRAM banks, serves three read ports and two write ports
at up to five 128-bit words per cycle, maps registers onto the banks through a
64-entry partition table set over APB, and carries a 576-bit refill bus from
its north edge to its south edge with two cycles of latency. It is built flat
in ASAP7 at 800 MHz on the slow corner.

![Routed layout](doc/layout_routed.png)

The picture shows the routed base revision of run r18 (release 1.3):
the SRAM row across the middle, the write side and control in the north
band, the read side in the south band, and the refill bus over the
channel between banks 3 and 4. `doc/layout_placed.png` shows the placed
cells alone.

## Status

This is release 1.3, commit d1114c0. Both revisions were built from a
clean clone of that commit by one `make signoff` under the sign-off
command's release bars (run r20), with the figures of runs r18 and r19,
and `make handoff handoff-eco` built and checked their views. Release
1.3 delivers both revisions laid out again on the mended bridge RTL.
The release note is `doc/release.rst`; it keeps
releases 1.2 (commit 8d9d591, run r15), 1.1 (commit e55a759, run r10)
and 1.0 (commit eb7e0ce, run r09) as they were delivered.

The RTL is frozen at commit 7b0a474, where STATUS.DROPPED also reports a
posted write that only the core holds when a core reset discards it
(finding L4 in `doc/design_review.rst`). A later change needs a reason
from a report, a review or a failing test.

Closed:

* The base revision. Run r18 ends in SIGNOFF PASS in both modes at every
  corner, and the project's own checks pass on the same layout. The
  layout of the mended RTL brought out three faults of the flow, each
  fixed and recorded: the tree stage's chain order moved a cell shared
  with logic (C10), left the new chain ends unchecked against the mean
  clock arrival (C11), and the route stage missed one hold end after
  routing, which a hold patch on its extraction now pads (C12,
  `runs/r16_signoff.rst`).
* The ECO revision. The scripted ECO (`flow/eco.tcl`) on the routed base
  database closes 10 ps of hold uncertainty and 110 ps of transition.
  Run r19 ends in SIGNOFF PASS, and the project's ECO checks pass
  (constraint figures, 30 cells moved, equivalence with the base netlist,
  size targets and port skew; `runs/r19_eco.rst`).
* STATUS.DROPPED for a write held by the core (finding L4). The locked
  bench's `apb_then_core_reset` fails on the RTL of 516f37a and passes
  from 7b0a474, and `make bridge-reset` sweeps 1,680 phases of both
  resets with either synchronizer's first stage resolving late.
* Hand-off views (finding C7). `make handoff` and `make handoff-eco` end
  with exit code 0 on the r18 and r19 layouts, every class port figure
  within 1 ps of the block and none optimistic (`doc/integration.rst`
  section 10).
* Hold padding (finding C9). 1,366 hold buffers (1.96% of cell area) in
  the base; 1,128 of its 1,137 padded ends sit within one step of the
  smallest hold cell over the margin, and the other 9 are listed in
  `runs/r18_port_hold.txt` (`runs/r16_signoff.rst` section 3).
* Rule deck coverage of the release 1.2 layouts (finding C8): 322 (base)
  and 325 (ECO) of the 357 windows, 0 markers (`runs/r15_release.rst`).

Open:

* Rule deck coverage of the release 1.3 layouts (finding C8). 34 draws
  of the base judged 316 of the 357 windows (88.5%) and 24 of the ECO
  revision 298 (83.5%), with no marker in a judged rule, short of nine
  in ten (`runs/r20_release.rst` section 3, `runs/r20_deck_windows.txt`).
* The requirements ask for about 48,000 placed cells. The full function
  holds 29,348 at placement and 32,954 routed, and no logic is added to
  reach a size. This stands in `tb/pending`, the project's list of open
  items. The locked cell limit states the specification's corrected
  planned size of 29,000 placed cells (58,000, twice that).
* The SRAM model has a typical view only, so every figure that rests on it
  (its timing, power and the static drop) is an estimate.
* A request can be lost in test mode after a very short core reset (L2,
  the one surviving mutant, `doc/design_review.rst` section 4).
* The hold slack left is small: +1.5 ps in the base (5 ps uncertainty)
  and +0.5 ps in the ECO revision (10 ps), both met. The route stage's
  patch and the ECO pad to 3 ps on the flow's extraction, which sign-off
  reads up to 2.7 ps lower.
* The bridge reset sweep does not tell the held-write flag's sample of
  one edge before from that of two edges before: a variant with the
  second alone also passes (finding L4).

## Targets and results

Base and ECO figures come from runs r18 and r19 on commit 39cb8dd, which
the release run r20 on commit d1114c0 repeated (`runs/signoff.csv`). Run
records are in `runs/`.

| Target | Requirement | Base (r18) | ECO (r19) | State |
|---|---|---|---|---|
| Core clock at SS | 1.25 ns, 40 ps setup uncertainty, 5% OCV | setup slack +271.4 ps | setup slack +271.0 ps | met |
| Hold at FF | 5 ps uncertainty (ECO: 10 ps) | hold slack +1.5 ps | hold slack +0.5 ps | met |
| Max transition on signal nets | 160 ps (ECO: 110 ps) | 127.5 ps worst | 98.8 ps worst | met |
| ECO changes | buffers only, at most 2% of cells moved, equivalent | | 570 cells added, 164 resized, 30 moved (0.09%); proved equivalent to the base netlist | met |
| Port budgets | seq/ex 500 ps, ld 680 ps in, bus 625 ps, APB 4.5 ns | port registers within 18.1 ps of the mean | port registers within 18.1 ps of the mean | met |
| APB reset to APB outputs | within one APB period | 398 ps of 5,500 ps inside the block (route stage) | same | met |
| Sustained read rate | at least 0.9 word per read port per cycle | 1.000 (0.800 at depth 4) | same RTL | met |
| Read latency | at most 6 cycles | 5 cycles | same RTL | met |
| Bus latency | exactly 2 cycles | 2 cycles, checked every cycle | same RTL | met |
| Die area | at most 35,400 um2 | 34,464 um2 | same outline | met |
| Utilization | 50% | 51.6% placed, 52.9% routed | 53.0% routed | met |
| Aspect ratio | about 1.2 | 1.200 | same outline | met |
| SLVT share | at most 28% of cells | 0.8% | 0.8% | met |
| Hold buffers | under 8% of cell area | 1.96% | 2.06% | met |
| Static IR drop | 3% per rail (block share 2%), 4 mW per SRAM | 1.14% (estimate) | 1.14% (estimate) | met |
| Power | not specified | 69.1 mW on the workload (estimate) | 69.1 mW (estimate) | recorded |
| Placed cells | about 48,000 | 32,954 routed, 29,348 placed | 33,524 routed | open, see `tb/pending` |

## Building

All results are built by `make` from a clean checkout into `build/`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/huchen_vrf/synth/` |
| `make place` | floorplan, scan insertion, global and detailed placement, `build/huchen_vrf/pnr/` |
| `make final` | clock tree, routing, final DEF, netlist and GDS, `build/huchen_vrf/final/` |
| `make route-reports` | timing of both modes on the route stage's own extraction, and the hold buffers by the path that they pad, `build/huchen_vrf/pnr/reports/` |
| `make signoff` | the whole sign-off run on the final layout and the project's own checks, then the ECO and its sign-off and checks |
| `make eco` | the ECO revision from the routed base and the base sign-off's parasitics, `build/huchen_vrf/eco/` |
| `make eco-signoff` | the whole sign-off run on the ECO layout, then the project's ECO checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics, constraints and pin order, `build/handoff/base/`, then `make handoff-check` on them |
| `make handoff-eco` | the same views of the ECO revision, `build/handoff/eco/`, then the same check |
| `make handoff-check` | the views loaded as a parent loads them and held against the layout; `make handoff-check-selftest` shows each part failing on a bad view |
| `make handoff-paths` | the written and corrected view's clock arcs and the block's paths, cell by cell, at the ports of finding C7 |
| `make adder-arc-case` | a small netlist's setup and hold beside its written timing model, with and without the full adder's CON to SN arc |
| `make deck-draw SEED=N` | one more draw of the rule deck on the base layout (`deck-draw-eco` on the ECO layout), each into its own folder; `scripts/deck_seed_screen.py` counts the windows that a started draw adds |
| `make padded-ends` | every end that a hold cell pads, with its slack on the route stage's extraction; `scripts/port_hold_table.py` sets it beside a sign-off run's |
| `make deck-windows` | the windows that the deck's draws judged, merged per revision; `make deck-windows-selftest` shows it failing on damaged draws; `scripts/deck_windows_wrap.py` wraps a merge report for the run records (`make deck-windows-wrap-selftest`) |
| `make bridge-reset` | the bridge's STATUS.DROPPED and PENDING over 1,680 phases of the two resets, with either first synchronizer stage resolving late; `make bridge-reset-selftest` shows it failing on the RTL without the drop of a write that only the core holds |
| `make equivalence` | equivalence of the scan-stitched placed netlist with the RTL |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make project-checks` | the project's own target checks |
| `make ci` | the landing check (below) |

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, the bench again in the simulator with the
RTL probes of the configuration bridge, the flow through detailed placement (which stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), equivalence of the placed netlist with the
RTL, the early sign-off on the placed DEF, and the floorplan and scan target
check with its self-test, and the self-tests of the scripts that plan the
deck's draws and wrap their merge, and the bridge reset sweep with its
self-test. `.ci/run` calls it.

## Tools

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence run on the tools listed in `tools/README.rst`, which also says
which tool runs each step. Verilator, OpenROAD (pictures), KLayout (GDS),
Python 3 and GNU make are used as installed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model and the SRAM simulation model |
| `constraints/` | constraints of the `func` and `shift` modes, and in `eco/` those of the ECO revision |
| `flow/` | floorplan, pins, macros, grid, placement, scan and later stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off limits, configuration and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
