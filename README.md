# Fatsia-PTW

Fatsia-PTW is the positional timewarp engine of one eye of a VR headset's
display processor. For every output pixel it finds the source position in the
rendered eye buffer from a homography that is linear in inverse depth,
refines it in two iterations against an inverse-depth grid, fetches the 2x2
source texels through a texel cache on a 128-bit AXI4 read port and blends
them to RGB10. It is a flat ASAP7 block, `ptw`, closed at 1.08 GHz
(SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout](doc/images/ptw_layout.png)

The picture shows the routed layout of run route-6 (commit d36fc9f, the
layout of release 1.1), made by `make picture`, with the chip grid on M8 and
M9 hidden: texel banks in the south-east corner, the lead FIFO above them,
the two depth copies on the north edge.

## Status

Release 1.1 (commit d7f783f) is **signed off**, and lowers the block's
power and standard-cell area in the outline of release 1.0. `make signoff`
from a clean checkout (run signoff-4, record `runs/signoff-4.rst`) and
`signoff run signoff/ptw.toml --release` from a second one (run release-3)
both printed `SIGNOFF PASS` for `ptw`, and every own check passed. Its
layout is that of run route-6 (commit d36fc9f). Release 1.0 is commit
78648cc (runs signoff-2 and release-1). The commits after d7f783f change
the run records, the documents and the power scripts, not the design, and
the own checks ran again at commit ac297c2, the last that changes a script
(run signoff-4).
`signoff/pending` is empty. The figures below come from signoff-4 unless
the source says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 888 pixels per 1,000 cycles | 888.9 | sign-off `bench` (`workload`), run signoff-4 |
| request latency | at most 48 cycles | 34 for every pixel | sign-off `bench`, every run, signoff-4 |
| output latency | at most 320 cycles, equal for every pixel | 300, spread 0 | sign-off `bench`, every run, signoff-4 |
| setup at SS with OCV, `func` | met | +18.2 ps | sign-off `slack`, run signoff-4 |
| hold at SS and FF | met, and the block keeps 10 ps at FF | +32.7 ps and +12.0 ps | sign-off `slack` and `goals`, run signoff-4 |
| port-register skew | within the budget window | 17.8 ps of 46.3 ps (core_clk), 4.5 of 92.6 ps (cfg_clk), at SS | sign-off `clocks`, run signoff-4 |
| clock slew | at most 60 ps | 47.9 ps at TT (61.4 ps in signoff-3, before the repair of route-6) | sign-off `clocks`, run signoff-4 |
| datapath register fan-out | at most 24 sinks | 24 | `make targets`, run signoff-4 |
| stage use, evaluator and iterations | at least 55 % of the period | every one of 32 stages passes | `make targets`, run signoff-4 |
| SLVT share | at most 25 % of cells | 1.51 % | `make targets`, run signoff-4 |
| idle power | at most 15 % of full load, at TT and SS | 6.29 % (1.86 of 29.66 mW, TT), 9.28 % (2.31 of 24.90 mW, SS), on the extracted routes | `make gate-power`, runs power-2 and signoff-4 |
| scan | 16 chains, every flop | 16 chains of 1,499 flops, shifted without error | `make gate-scan`, run signoff-4 |
| control outputs after reset | never unknown | never unknown in three four-state runs | `make gate-unknown`, run signoff-4 |
| unit clock gates | close and open as specified | every gated edge and `gate_open` as specified | `make gating`, run signoff-4 |
| static IR drop | at most 2 % per rail | 1.00 % VDD, 0.85 % VSS | sign-off `ir`, run signoff-4 |
| power, workload at TT | at most 86.4 mW (release 1.1 goal) | 73.6 mW, 45.3 mW of it in the SRAMs (estimate) | sign-off `power` and `goals`, run signoff-4 |
| standard-cell area | at most 19,000 um2 (release 1.1 goal) | 17,659 um2 | sign-off `placement` and `goals`, run signoff-4 |
| outline | at most 56,239 um2, fixed at RTL freeze | 299.268 x 187.920 um, 56,238 um2 | sign-off `goals`, run signoff-4 |
| size | about 50,000 placed cells | 113,024 placed standard cells and taps | run route-6 |
| utilization | 53 % at the start, fixed at RTL freeze | 53.0 % at the start, 56.1 % of the core after routing | `make floorplan-check` and sign-off `size`, run signoff-4 |
| coverage | 90 % of lines and branches | 99.31 % and 98.42 % | sign-off `coverage`, run signoff-4 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants`, run signoff-4 |
| equivalence | placed netlist equal to the RTL | proved | `make equivalence`, run route-5 and CI at 94e196f |
| CI | under 20 minutes | 10 min 20 s, and 11 min 36 s in an earlier run | `.ci/run` from a clean clone with an empty HOME, commits 94e196f and d8a3a98 |

## Sign-off run

`make signoff` was run from a clean checkout of commit d7f783f, with
`build/` a link to an empty folder. It rebuilt the block to GDS (the layout
of run route-6), then ran `signoff run signoff/ptw.toml` beside the
project's own checks, and printed `SIGNOFF PASS`. The record of the run is
`runs/signoff-4.rst`.

| check | result |
|---|---|
| lock, design, size, structure, placement, grid, crossings, lvs, coverage, equiv, bench, electrical, parasitics, slack, corners, macros, power, routing, ir, exceptions, constrained, clocks, sdc, gatesim, drc, mutants, rtl, goals, record | pass |
| frozen, antenna, rebuilt, levels, faults | not applicable: nothing is frozen, the kit has no antenna rules, no view is listed for rebuild, there is no hardened block and no planted fault is listed |
| own checks | pass: the retimed list, the floorplan and utilization check, fan-out, stage use, SLVT share, the clock report, the unit clock gate check, scan shift, four-state runs and idle power at TT and SS |

Of the RTL check's 23,811 registers, 22,179 are proved equal to the RTL,
and the 1,632 compare points behind the copies that synthesis makes were
compared in 64 random runs of 20,000 cycles with no difference. The DRC
deck ran on 114 of the die's 570 windows, as the command samples them.

The size is well above the plan's estimate of 50,000 cells, which the
requirements give as an estimate, because the cache tag array, the double
line buffers and the two copies of the parameter set are registers, and
synthesis copies registers to keep fan-out within 24 sinks; the run records
in `runs/` give the breakdown.

## Release 1.1

Release 1.1 of `ptw` lowers the block's power and standard-cell area in
the same outline, at the same clock, with the same pins on the same edges.
Its layout is that of run route-5 with the ECO repair of run route-6, at
commit d36fc9f, and the release commit is d7f783f. Two clean checkouts of
that commit, each with `build/` a link to an empty folder, ran `make
signoff` (run signoff-4) and `signoff run signoff/ptw.toml --release` (run
release-3), and both passed. The first pair of runs, of commit 12052ec
(runs signoff-3 and release-2), failed on the clock slew at TT alone, 61.4
ps on 4 register clock pins of one BUFx8 leaf, and the ECO stage of route-6
now gives such a leaf a larger buffer. Release 1.0 is commit 78648cc, which
still builds from its own checkout: built again on this machine for run
power-1, it gave release 1.0's final netlist byte for byte.

| figure | release 1.0 (signoff-2) | release 1.1 (signoff-4) |
|---|---|---|
| power, workload at TT (sign-off) | 91.02 mW | 73.6 mW |
| standard cells at full load, TT, placement estimate | 45.98 mW | 28.21 mW |
| standard cells idle, TT and SS, placement estimate | 4.78 and 4.83 mW | 1.70 and 2.18 mW |
| idle to full load, TT and SS, placement estimate | 10.40 % and 12.86 % | 6.03 % and 9.18 % |
| standard-cell area (sign-off) | 19,505 um2 | 17,659 um2 |
| placed standard cells and taps | 132,728 | 113,024 |
| hold buffers | 9,996 | 7,822 |
| SLVT share | 7.12 % | 1.51 % |
| setup at SS (sign-off) | +16.7 ps | +18.2 ps |
| hold at FF (sign-off) | +12.3 ps | +12.0 ps |
| mean insertion delay of core_clk, SS | 287.2 ps | 263.4 ps |

The cell and hold buffer counts come from runs route-3 and route-6, the
insertion delays from `make clock-report` (runs views-2 and views-4), and the
standard-cell power of both releases from runs power-1 and power-2 with the
wires estimated from the placement, as the power check read them until run
power-2. On the extracted routes, which the check now reads,
release 1.1 takes 29.66 mW at full load and 1.86 mW idle at TT (6.29 %),
and 24.90 and 2.31 mW at SS (9.28 %). The clock nets carry about 36 % more
capacitance on the extracted routes than in the estimate.

The power split of release 1.0 (run power-1, `make power-split` and
`make load-fraction`) found the registers at two thirds of the
standard-cell power, much of it in banks that load in under 2 % of the
workload's cycles, and the active parameter set at 40 % of the idle power.
Release 1.1 therefore:

- gates the banks that load in few cycles (the cache's tags and line
  buffers, the read queue, the depth loader's beats and window, the
  coefficients of each tile and row) by synthesis, with gates that drive
  their banks without a tree buffer;
- gates the active parameter set in the RTL, which synthesis cannot do
  because its enable comes from the register file's clock;
- builds the clock tree of SLVT buffers, and makes the six unit gates SLVT,
  so that the enable of the unit gates from `core_rst_n` still meets
  (+42.2 ps on the extracted routes);
- repairs hold only at the endpoints under the margin, to 16 ps in the
  clock tree and routing stages and to 13 ps in the ECO stage, so that
  sign-off reads the 10 ps that the block keeps for the chip;
- gives SLVT back on the global routes where setup keeps 20 ps, which
  traced and reversed the rise from 4.11 % to 7.12 % of release 1.0.

Runs power-1, route-4 and route-5 record the choices and the trials that
failed, and `doc/design_review.rst` gives the five review findings on this
plan (P1 to P5) with what covers each. `make views` built the hand-off views
again and run views-4 read them on the release layout. The outline, the
supply pins and each pin's edge, layer and region are unchanged, but the pin
placer moved 310 of the 374 signal pins within their regions, and
`doc/integration.rst` gives the new spans.

To build the views that the integrator receives, run `make views` from a
clean checkout of the release commit. It runs the whole flow first and
writes the GDS, the abstract LEF, the Liberty models at SS and FF, the
netlist, the SPEF and the SDC of each mode into `build/ptw/views`.
`doc/integration.rst` describes them, with the figures read from them in
run views-4.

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

Two more findings compare the layout with the plan, and neither changes the
RTL. The unit clock gates now sit at the root of `core_clk`, as the plan
has them (R24, run cts-gates-1), and the plan now gives one depth copy for
each refinement iteration, two as built (R25). The layout also gained an
ECO stage after routing, which repairs hold on the extracted routes at both
corners (runs eco-1 and route-3).

Release 1.1 changed the RTL once more, for a reason from a report: the
active parameter set has its own clock gate (`u_frame.u_active_gate`), open
at the edge that copies a committed set and during `core_rst_n`, because the
power split of release 1.0 found it 40 % of the idle power (run power-1).
The bench, the gate checks and the equivalence proof pass on it unchanged.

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
- The enable from `core_rst_n` to the cache's unit clock gate, which sits
  at the root of `core_clk`, loses most of the insertion delay from its
  cycle, and every gate below the unit gates deepens the tree that the
  reset's budget counts from. The tree is therefore built of SLVT buffers,
  and placement times the unit gates 240 ps early. The enable met setup by
  8.6 ps at the clock-tree stage and by 42.2 ps on the extracted routes
  (run route-5). An LVT tree missed it by 48.5 ps (run route-4).
- Hold repair now pads only the endpoints under the margin, but 7,822 hold
  buffers remain, 4,988 of them on scan shift paths between neighbouring
  flops at FF (run route-6).
- Pins keep their edges, layers and regions, but 310 of the 374 signal pins
  moved within their regions from release 1.0, so a chip that placed
  release 1.0 must route to the new points.
- The `rounding` run can no longer reach a denominator above 2^12 within
  one full-width row, because the d row's x coefficient is now below 0.5;
  it reaches 4,096 at the end of a 4,096-pixel row instead.
- The SRAM macros have typical timing views only, derated by 10 %, and
  their power is the specification's assumption, so timing through them, the
  power and the IR drop are estimates.
- Synthesis copies registers to hold fan-out. The copies of registers
  without a reset are listed as retimed for the sign-off RTL check, so what
  they feed is compared over random runs, not proved there. The project's
  own equivalence proof covers the whole netlist, the gated registers
  included. The list grew by six registers that the release 1.1 netlist
  copies, and no entry was taken out.
- The power check annotates activity from simulations without cell
  delays, so glitch power is left out, and it leaves the SRAMs out.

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
| `make gate-power` | the workload and idle runs on the final netlist, and the idle-to-full power ratio at TT and SS on the final stage's extracted routes |
| `make power-split` | the power of the last `make gate-power` run by kind of cell, threshold voltage and register |
| `make load-fraction` | a netlist with a gate on every enable, and the share of workload cycles in which each register loads |
| `make repair-count` | repair buffers of the layout by stage and by cause |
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
