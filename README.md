# Fatsia-PTW

Fatsia-PTW is the positional timewarp engine of one eye of a VR headset's
display processor. For every output pixel it finds the source position in the
rendered eye buffer from a homography that is linear in inverse depth,
refines it in two iterations against an inverse-depth grid, fetches the 2x2
source texels through a texel cache on a 128-bit AXI4 read port and blends
them to RGB10. It is a flat ASAP7 block, `ptw`, closed at 1.08 GHz
(SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout](doc/images/ptw_layout.png)

The picture shows the routed layout of run route-2 (commit e549ab4), made by
`make picture`, with the chip grid on M8 and M9 hidden: texel banks in the
south-east corner, the lead FIFO above them, the two depth copies on the
north edge.

## Status

The block is **not signed off**. The whole sign-off run on the routed
layout (`make signoff` from a clean checkout of commit e549ab4, run
signoff-1) passed 28 checks and failed one: the run record, because
`runs/signoff.csv` had never been written. Every design check passed, among
them slack in both modes at every corner, clocks, IR drop, DRC, LVS,
routing, equivalence, the RTL check and the gate-level bench. The record
was then written by a `--record` run of the checks that give the main
figures, on the same checkout. A whole run with the record in place has not
been made yet, so no run has given `SIGNOFF PASS`. `signoff/pending` is
empty.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 888 pixels per 1,000 cycles | 888.9 | bench `workload`, commit e549ab4 |
| request latency | at most 48 cycles | 34 for every pixel | bench, every run, commit e549ab4 |
| output latency | at most 320 cycles, equal for every pixel | 300, spread 0 | bench, every run, commit e549ab4 |
| setup at SS with OCV, `func` | met | +24.6 ps | sign-off `slack`, run signoff-1 |
| hold at SS and FF | met | +19.1 ps and +6.9 ps | sign-off `slack`, run signoff-1 |
| port-register skew | within the budget window | 17.5 ps of 46.3 ps (core_clk), 7.6 of 92.6 ps (cfg_clk) | sign-off `clocks`, run signoff-1 |
| datapath register fan-out | at most 24 sinks | 24 | run route-2, `make targets` |
| stage use, evaluator and iterations | at least 55 % of the period | every one of 32 stages passes | run route-2, `make targets` |
| SLVT share | at most 25 % of cells | 4.11 % | run route-2, `make targets` |
| idle power | at most 15 % of full load | 10.50 % (4.78 of 45.53 mW, TT) | run signoff-1, `make gate-power` |
| scan | 16 chains, every flop | 16 chains of 1,493 to 1,494 flops, shifted without error | run signoff-1, `make gate-scan` |
| control outputs after reset | never unknown | never unknown in three four-state runs | run signoff-1, `make gate-unknown` |
| static IR drop | at most 2 % per rail | 1.01 % VDD, 0.81 % VSS | sign-off `ir`, run signoff-1 |
| size | about 50,000 placed cells | 120,981 placed standard cells, 6,247 of them taps | run route-2 |
| outline | near 1.6:1 at 53 % | 297.108 x 185.760 um core, 53.0 % | frozen with the RTL |
| coverage | 90 % of lines and branches | 99.31 % and 98.61 % | sign-off `coverage`, commit e549ab4 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff run --only lock,design,bench,coverage,mutants`, commit 2d8d312 |
| equivalence | placed netlist equal to the RTL | proved | `make equivalence`, commit a04b948 (RTL of e549ab4) |

## Sign-off run

`make signoff` was run from a clean checkout of commit e549ab4. It rebuilt
the block to GDS (the layout of run route-2), ran
`signoff run signoff/ptw.toml` and then the project's own checks. The
record of the run is `runs/signoff-1.rst`.

| check | result |
|---|---|
| lock, design, size, structure, placement, grid, crossings, lvs, coverage, equiv, bench, electrical, parasitics, slack, corners, macros, power, routing, ir, exceptions, constrained, clocks, sdc, gatesim, drc, mutants, rtl, goals | pass |
| record | **failed**: `runs/signoff.csv` did not exist; written since by `signoff run signoff/ptw.toml --only bench,size,placement,routing,power,slack,exceptions,constrained,goals,record --record` on the same checkout, whose 19 figures equal those of signoff-1; with that file, `--only size,record` passes `record` |
| frozen, antenna, rebuilt, levels, faults | not applicable: nothing is frozen, the kit has no antenna rules, no view is listed for rebuild, there is no hardened block and no planted fault is listed |
| own checks | pass: fan-out, stage use, SLVT share, the retimed list, the clock report (trees 4.3 ps apart at SS), scan shift, four-state runs and idle power |

The verdict was `SIGNOFF FAIL` on the record alone. Of the RTL check's
19,755 registers, 17,853 are proved and the rest, behind the copies that
synthesis makes, were compared in 64 random runs of 20,000 cycles with no
difference. The DRC deck ran on 114 of the die's 570 windows, as the
command samples them.

The size is well above the plan's estimate of 50,000 cells, which the
requirements give as an estimate, because the cache tag array, the double
line buffers and the two copies of the parameter set are registers, and
synthesis copies registers to keep fan-out within 24 sinks; the run records
in `runs/` give the breakdown.

## Changes since RTL freeze

A second review of the plan gave six cases (R18 to R23 in
`doc/design_review.rst`). Each was run as a directed test on the frozen RTL
first. Two failed and are fixed:

- R18: the d row's x and y coefficients now carry 32 fraction bits, because
  one LSB step of the x coefficient between two rows moved the source
  position of column 3,519 by 11.6 pixels. The largest move between rows in
  the same yaw is now 1.35 pixels (bench `slope`).
- R22: after a core reset alone, the block stays idle until a frame start
  finds `COMMIT` set, instead of running on the cleared parameter set.

The other four held on the frozen RTL: the clock gates close only after the
last pixel and marker have left (R19), reference tracking cannot alias
(R20), tags are invalidated at every frame marker (R21), and depth reloads
never hold up texel fills (R23). The specification now states each rule.

## Known weaknesses

- Three mutants survive the mutant check: `gate_open` stuck at 1
  (`rtl/ptw.sv`), the lead FIFO's write-busy stuck at 0
  (`rtl/ptw_cache.sv`) and bit 0 of the registered read response stuck at 1
  (`rtl/ptw_axi_read.sv`). The last two were shown equivalent by reasoning
  on the RTL. Bit 0 of the response is never read, because an error is bit 1
  alone, and the lead FIFO's busy always ends at least 8 cycles inside the
  300-cycle window that keeps the gates open.
- `gate_open` stuck at 1 shows at the ports only for a read beat with no
  burst outstanding, which the AXI4 rules forbid, because every gated event
  register keeps its unit busy until it clears. A directed test of the
  nearest legal case (the gates close one cycle after an error response)
  passes on the design and on that mutant alike. The clock gate check
  (`make gating`) watches `gate_open` inside the RTL and fails on a copy
  with it stuck at 1. The sign-off mutant check cannot run that check: the
  top-level bench may not reach inside the design, and the mutant check
  simulates a flattened copy without internal names. The check runs in CI
  instead, outside the sign-off figures.
- The unit clock gates are fixed at the root of `core_clk`, as the plan
  has them (run cts-gates-1). The enable from `core_rst_n` to the cache's
  gate is the path with the least margin into them.
- The `rounding` run can no longer reach a denominator above 2^12 within
  one full-width row, because the d row's x coefficient is now below 0.5;
  it reaches 4,096 at the end of a 4,096-pixel row instead.
- The SRAM macros have typical timing views only, derated by 10 %, and
  their power is the specification's assumption, so timing through them, the
  power and the IR drop are estimates.
- Synthesis copies registers to hold fan-out. The copies of registers
  without a reset are listed as retimed for the sign-off RTL check, so what
  they feed is compared over random runs, not proved there. The project's
  own equivalence proof covers the whole netlist.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration guide, design review |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the SRAM models for simulation |
| `model/` | the bit-exact reference model that the testbench uses as scoreboard |
| `tb/` | the self-checking top-level testbench, and a bench around it that checks the unit clock gates inside the RTL |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | the layout stages, floorplan to GDS, the hand-off views and the floorplan check |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/signoff.csv` | the main sign-off figures, written by the sign-off command with `--record` |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, the
`signoff` command, and the four tools named in `tools/README.rst`. Make
`build/` a link to a roomy folder if you like; the flow writes everything
there.

| command | what it does |
|---|---|
| `make gating` | the unit clock gate checks on the RTL, edge by edge, in the `idle`, `frame_edges` and `core_reset` runs |
| `make test` | the CI run: sign-off's lock, design, bench, coverage and mutant checks, the unit clock gate checks, synthesis through placement, the early sign-off run on the placed design, the equivalence proof, the floorplan check and the check of the retimed list |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/ptw` |
| `make final` | clock tree, routing, the ECO stage and the final database and GDS |
| `make views` | the hand-off views in `build/ptw/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode |
| `make signoff` | the whole flow, then the sign-off command beside the project's own checks: the retimed list, the floorplan and utilization check, fan-out, stage use, SLVT share, the clock report, the unit clock gate check, scan shift, four-state and idle power simulations (with the workload's latency and throughput) |

The ECO stage (`make eco`, `flow/eco.tcl`) stands between routing and the
final database. It times the extracted routes at SS and FF, and where setup,
hold with the margin of `flow/settings.tcl`, slew and capacitance are all met
it passes the routed database on unchanged. Otherwise it repairs on the
extracted parasitics, legalizes only the new, resized and moved cells, routes
again the nets whose pins changed or moved, and stops if the router leaves a
violation. To try the repair on a layout that meets timing, set
`ECO_HOLD_MARGIN` (ps) above the layout's hold slack for one build. This is a
test setting only. The stage's stamp follows its value, so the next build
without it runs the stage again.

`.ci/run` installs what it needs and runs `make test`. Only `SIGNOFF PASS`
from `signoff run signoff/ptw.toml` signs the block off.
