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

The RTL, testbench, constraints and the whole flow from synthesis to GDS are
in place, and the whole sign-off run has been made on the routed design
(runs r03 and r04). The block is **not signed off** yet: the open items stand
in `signoff/pending`, and the ECO revision is not started. The RTL is not yet
frozen.

## Targets and results

Figures come from run r04 (commit given in `runs/runs.rst`) unless the row
says otherwise. Run records are in `runs/`.

| Target | Requirement | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS | 1.25 ns, 40 ps setup uncertainty, 5% OCV | WNS +218.1 ps, TNS 0 | r04, routed | met |
| Hold | 5 ps uncertainty, FF corner | WNS +6.3 ps, TNS 0 | r04, routed | met |
| Max transition | 160 ps on signal nets | bus spans 109.7 ps at most; no violation | r04, sign-off electrical | met |
| Port budgets | seq/ex 500 ps, ld 680 ps in, bus 625 ps, APB 4.5 ns | applied by the constraints; sign-off sdc and slack pass | r03 | met |
| Sustained read rate | at least 0.9 word per read port per cycle | 1.000 | bench `test=workload` | met |
| Read latency | at most 6 cycles | 5 cycles | bench `test=latency` | met |
| Bus latency | exactly 2 cycles | 2 cycles, checked every cycle | every bench run | met |
| Utilization | 50% | 51.3% at placement | r02 | met |
| Aspect ratio | about 1.2 | 1.200 | r02 | met |
| SLVT share | at most 28% of cells | 2.6% | r04 | met |
| Hold buffers | under 8% of cell area | 7.1% | r04 | met |
| Static IR drop | 3% per rail, 4 mW per SRAM | passes (estimate, typical-only SRAM view) | r03, sign-off ir | met |
| Placed cells | about 48,000 | 29,220 at placement | r02 | open, see `signoff/pending` |

## Building

All results are built by `make` from a clean checkout into `build/`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/huchen_vrf/synth/` |
| `make place` | floorplan, scan insertion, global and detailed placement, `build/huchen_vrf/pnr/` |
| `make final` | clock tree, routing, final DEF, netlist and GDS, `build/huchen_vrf/final/` |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks |
| `make eqcheck` | equivalence of the scan-stitched placed netlist with the RTL |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make project-checks` | the project's own target checks |
| `make ci` | the landing check (below) |

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks, the flow through detailed placement (which stops on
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
