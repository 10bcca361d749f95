# Fatsia-PTW

Fatsia-PTW is the positional timewarp engine of one eye of a VR headset's
display processor. For every output pixel it finds the source position in the
rendered eye buffer from a homography that is linear in inverse depth,
refines it in two iterations against an inverse-depth grid, fetches the 2x2
source texels through a texel cache on a 128-bit AXI4 read port and blends
them to RGB10. It is a flat ASAP7 block, `ptw`, closed at 1.08 GHz
(SS, 0.63 V, 100 C), with eight SRAM macros.

![Routed layout](doc/images/ptw_layout.png)

The picture shows the routed layout of run route-3 (commit 78648cc), made
by `make picture`, with the chip grid on M8 and M9 hidden: texel banks in the
south-east corner, the lead FIFO above them, the two depth copies on the
north edge.

## Status

The block is **signed off**. `make signoff` from a clean checkout of commit
78648cc (run signoff-2, record `runs/signoff-2.rst`) rebuilt the block to
GDS and printed `SIGNOFF PASS` for `ptw`, and every own check passed beside
it. `signoff/pending` is empty. The figures below come from that run unless
the source says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 888 pixels per 1,000 cycles | 888.9 | sign-off `bench` (`workload`), run signoff-2 |
| request latency | at most 48 cycles | 34 for every pixel | sign-off `bench`, every run, signoff-2 |
| output latency | at most 320 cycles, equal for every pixel | 300, spread 0 | sign-off `bench`, every run, signoff-2 |
| setup at SS with OCV, `func` | met | +16.7 ps | sign-off `slack`, run signoff-2 |
| hold at SS and FF | met, and the block keeps 10 ps at FF | +26.6 ps and +12.3 ps | sign-off `slack`, run signoff-2 |
| port-register skew | within the budget window | 17.3 ps of 46.3 ps (core_clk), 4.6 of 92.6 ps (cfg_clk), at SS | sign-off `clocks`, run signoff-2 |
| clock slew | at most 60 ps | 52.8 ps at TT | sign-off `clocks`, run signoff-2 |
| datapath register fan-out | at most 24 sinks | 24 | `make targets`, run signoff-2 |
| stage use, evaluator and iterations | at least 55 % of the period | every one of 32 stages passes | `make targets`, run signoff-2 |
| SLVT share | at most 25 % of cells | 7.12 % | `make targets`, run signoff-2 |
| idle power | at most 15 % of full load | 10.40 % (4.78 of 45.98 mW, TT) | `make gate-power`, run signoff-2 |
| scan | 16 chains, every flop | 16 chains of 1,492 to 1,493 flops, shifted without error | `make gate-scan`, run signoff-2 |
| control outputs after reset | never unknown | never unknown in three four-state runs | `make gate-unknown`, run signoff-2 |
| unit clock gates | close and open as specified | every gated edge and `gate_open` as specified | `make gating`, run signoff-2 |
| static IR drop | at most 2 % per rail | 1.01 % VDD, 0.92 % VSS | sign-off `ir`, run signoff-2 |
| power, workload at TT | recorded | 91.0 mW, 45.3 mW of it in the SRAMs (estimate) | sign-off `power`, run signoff-2 |
| outline | at most 56,239 um2, fixed at RTL freeze | 299.268 x 187.920 um, 56,238 um2 | sign-off `goals`, run signoff-2 |
| size | about 50,000 placed cells | 132,728 placed standard cells, 6,247 of them taps | run route-3 |
| utilization | 53 % at the start, fixed at RTL freeze | 53.0 % at the start, 59.5 % of the core after routing | `make floorplan-check` and sign-off `size`, run signoff-2 |
| coverage | 90 % of lines and branches | 99.31 % and 98.61 % | sign-off `coverage`, run signoff-2 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants`, run signoff-2 |
| equivalence | placed netlist equal to the RTL | proved | `make equivalence`, commit 3893c4d (the netlist of 78648cc) |
| CI | under 20 minutes | 14 min 28 s, and 11 min 13 s in an earlier run | `.ci/run` from a clean clone with an empty HOME, commits 6065713 and 269a045 |

## Sign-off run

`make signoff` was run from a clean checkout of commit 78648cc, with
`build/` a link to an empty folder. It rebuilt the block to GDS (the layout
of run route-3), then ran `signoff run signoff/ptw.toml` beside the
project's own checks. The record of the run is `runs/signoff-2.rst`.

| check | result |
|---|---|
| lock, design, size, structure, placement, grid, crossings, lvs, coverage, equiv, bench, electrical, parasitics, slack, corners, macros, power, routing, ir, exceptions, constrained, clocks, sdc, gatesim, drc, mutants, rtl, goals, record | pass |
| frozen, antenna, rebuilt, levels, faults | not applicable: nothing is frozen, the kit has no antenna rules, no view is listed for rebuild, there is no hardened block and no planted fault is listed |
| own checks | pass: the retimed list, the floorplan and utilization check, fan-out, stage use, SLVT share, the clock report, the unit clock gate check, scan shift, four-state runs and idle power |

Of the RTL check's 24,247 registers, 22,645 are proved equal to the RTL,
and the 1,602 compare points behind the copies that synthesis makes were
compared in 64 random runs of 20,000 cycles with no difference. The DRC
deck ran on 114 of the die's 570 windows, as the command samples them.
`make views` then built the hand-off views in the same checkout.

The size is well above the plan's estimate of 50,000 cells, which the
requirements give as an estimate, because the cache tag array, the double
line buffers and the two copies of the parameter set are registers, and
synthesis copies registers to keep fan-out within 24 sinks; the run records
in `runs/` give the breakdown.

## Release 1.0

Release 1.0 of `ptw` is commit 78648cc. Two clean checkouts of it were
run, each with `build/` a link to an empty folder:

- `make signoff` printed `SIGNOFF PASS` for `ptw` with every own check
  passing, and `make views` then built the hand-off views (run signoff-2).
- `signoff run signoff/ptw.toml --release` passed with nothing open
  (run release-1).

The table of targets above and the layout picture come from that commit.
`signoff/pending` is empty. What stays listed is under Known weaknesses:
the three surviving mutants with their reasoning, the SRAM figures that rest
on typical-only views and are estimates, and the hold buffers that repair
adds.

To build the views that the integrator receives, run `make views` from a
clean checkout of the release commit. It runs the whole flow first and
writes the GDS, the abstract LEF, the Liberty models at SS and FF, the
netlist, the SPEF and the SDC of each mode into `build/ptw/views`.
`doc/integration.rst` describes them, with the figures read from them in
run views-2.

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
ECO stage after routing, which repairs hold on the extracted routes to a
10 ps margin at both corners (runs eco-1 and route-3).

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
  cycle. Placement times the gates 300 ps early so that the path is placed
  short. It met setup by 3.4 ps at the clock-tree stage of run cts-gates-1,
  and by 38.6 ps at SS on the extracted routes of route-3.
- Hold repair pads more endpoints than miss. The ECO stage added 2,276 hold
  buffers to lift FF hold from 3.1 to 12.7 ps (run route-3), on top of
  7,720 from the clock-tree and routing stages.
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
