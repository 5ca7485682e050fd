# Huchen-VRF

Huchen-VRF (`huchen_vrf`) is the banked vector register file of one core of a
long-vector server processor. It holds 32 KB of vector state in eight
single-port 256 x 128 SRAM banks, serves three read ports and two write ports
at up to five 128-bit words per cycle, maps registers onto the banks through a
64-entry partition table set over APB, and carries a 576-bit refill bus from
its north edge to its south edge with two cycles of latency. It is built flat
in ASAP7 at 800 MHz on the slow corner.

![Routed layout](doc/layout_routed.png)

The picture shows the routed design of run r04: the SRAM row across the
middle, the write side and control in the north band, the read side in the
south band, and the refill bus on M5 and M7 over the channel between banks 3
and 4. `doc/layout_placed.png` shows the placed cells alone.

## Status

The RTL is frozen at commit d94ab62; a later change to it needs a reason
from a report, a review or a failing test. The testbench, constraints and the
whole flow from synthesis to GDS and the hand-off views are in place.

Closed: the base revision. The whole sign-off run on its routed layout (run
r04, commit db77e95) ends in SIGNOFF PASS in both modes at every corner, and
the project's own checks pass on the same layout.

Open:

* The requirements ask for about 48,000 placed cells. The full function holds
  28,991 at placement and 37,751 routed, and no logic is added to reach a
  size. This and the locked cell limit, which states 96,000 as the planned
  size, stand in `signoff/pending`.
* The ECO revision (10 ps hold uncertainty, 110 ps transition) is not
  started. The base hold slack of 4.7 ps is short of the ECO's margin.
* The SRAM model has a typical view only, so every figure that rests on it
  (its timing, power and the static drop) is an estimate.

## Targets and results

Figures come from run r04 on commit db77e95 unless the row says
otherwise. Run records are in `runs/`, and `runs/signoff.csv` holds the
figures of that run.

| Target | Requirement | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS | 1.25 ns, 40 ps setup uncertainty, 5% OCV | setup slack +242.3 ps | r04, sign-off slack | met |
| Hold | 5 ps uncertainty, FF corner | hold slack +4.7 ps | r04, sign-off slack | met |
| Max transition | 160 ps on signal nets | no violation; bus spans 109.7 ps at most | r04, sign-off electrical | met |
| Port budgets | seq/ex 500 ps, ld 680 ps in, bus 625 ps, APB 4.5 ns | applied; port registers within 18.1 ps of the mean | r04, sign-off sdc and clocks | met |
| Sustained read rate | at least 0.9 word per read port per cycle | 1.000 (0.800 at depth 4) | bench `test=workload` | met |
| Read latency | at most 6 cycles | 5 cycles | bench `test=latency` | met |
| Bus latency | exactly 2 cycles | 2 cycles, checked every cycle | every bench run | met |
| Utilization | 50% | 51.3% placed, 53.4% routed | r04 | met |
| Aspect ratio | about 1.2 | 1.198 | r04 | met |
| SLVT share | at most 28% of cells | 2.6% | r04, own check | met |
| Hold buffers | under 8% of cell area | 7.1% | r04, own check | met |
| Static IR drop | 3% per rail (block share 2%), 4 mW per SRAM | 1.19% (estimate, typical-only SRAM view) | r04, sign-off ir | met |
| Power | not specified | 68.9 mW on the workload (estimate) | r04, sign-off power | recorded |
| Placed cells | about 48,000 | 37,751 routed, 28,991 placed | r04 | open, see `signoff/pending` |

## Building

All results are built by `make` from a clean checkout into `build/`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/huchen_vrf/synth/` |
| `make place` | floorplan, scan insertion, global and detailed placement, `build/huchen_vrf/pnr/` |
| `make final` | clock tree, routing, final DEF, netlist and GDS, `build/huchen_vrf/final/` |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics, constraints and pin order, `build/handoff/base/` |
| `make equivalence` | equivalence of the scan-stitched placed netlist with the RTL |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make project-checks` | the project's own target checks |
| `make ci` | the landing check (below) |

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, the flow through detailed placement (which stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), equivalence of the placed netlist with the
RTL, the early sign-off on the placed DEF, and the floorplan and scan target
check with its self-test. `.ci/run` calls it.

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
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, grid, placement, scan and later stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off limits, configuration and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
