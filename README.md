# Fatsia-PTW

Fatsia-PTW is the positional timewarp engine of one eye of a VR headset's
display processor. For every output pixel it finds the source position in the
rendered eye buffer from a homography that is linear in inverse depth,
refines it against an inverse-depth grid, fetches the 2x2 source texels
through a texel cache on a 128-bit AXI4 read port and blends them to RGB10.
It is a flat ASAP7 block, top module `ptw`, closed at 1.08 GHz (SS, 0.63 V,
100 C). The project builds it at two levels from the same RTL:

- `ptw`, release 1.1, with two refinement iterations and eight SRAM macros;
- `ptw3`, release 1.2, the derivative with the three iterations and nine
  macros that the requirements plan.

![Routed layout of ptw](doc/images/ptw_layout.png)

The picture shows the routed layout of `ptw` (run route-6, commit d36fc9f,
release 1.1), made by `make picture`, with the chip grid on M8 and M9
hidden: texel banks in the south-east corner, the lead FIFO above them, the
two depth copies on the north edge. `doc/images/ptw3_layout.png` shows
`ptw3` (run ptw3-route-1), with its three depth copies, and
`doc/images/ptw3_units.png` and `ptw_units.png` (`make unit-map`) show where
each unit's registers lie.

## Status

| level | state | figures from |
|---|---|---|
| `ptw` | **signed off**, release 1.1 (commit d7f783f), and again in release 1.2 (commit 77802d1) with the same layout and figures | runs signoff-4 and release-3 (d7f783f), release-4 (77802d1) |
| `ptw3` | **signed off**, release 1.2 (commit 77802d1) | run release-4 (77802d1) |

Release 1.2 is commit 77802d1. From one clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` built both levels and printed `SIGNOFF PASS` for
`ptw` and then for `ptw3`, with every own check passing, in 4 hours 24
minutes (run release-4). `ptw`'s final DEF is that of release 1.1 byte for
byte, `ptw3`'s that of run ptw3-route-1, the committed hand-off views of
both levels equal the ones the run built, and every figure equals that of
run signoff-4 (`ptw`) and run ptw3-signoff-1 (`ptw3`). CI passed on the
release commit in 18 min 55 s.

After the release commit, the bench gained one check, that the read port
keeps `m_axi_rready` high from the second to the seventh beat of a texel
line, which catches the one
survivor of `ptw3`'s control draw (run ptw3-bench-3, commit 5a1c5f8). The
bench, coverage, mutant and netlist simulation checks pass with it at both
levels; a whole sign-off run has not been made with it.

## Targets

Both columns come from run release-4 (release commit 77802d1), whose
figures equal those of runs signoff-4 (`ptw`, commit d7f783f) and
ptw3-signoff-1 (`ptw3`, commit 6c03ec8), unless the source names another
run. The layout of each level is unchanged since those runs. "sign-off" means the installed `signoff` command.

| target | limit | `ptw` | `ptw3` | source |
|---|---|---|---|---|
| throughput | at least 888 pixels per 1,000 cycles | 888.9 | 888.9 | sign-off `bench` (`workload`), release-4 |
| request latency | at most 48 cycles | 34 for every pixel | 40 for every pixel | sign-off `bench`, every run |
| output latency | at most 320 cycles, equal for every pixel | 300, spread 0 | 300, spread 0 | sign-off `bench` and `goals` |
| setup at SS with OCV, `func` | met | +18.2 ps | +20.3 ps | sign-off `slack` |
| hold at SS and FF | met, and the block keeps 10 ps at FF | +32.7 and +12.0 ps | +29.4 and +11.1 ps | sign-off `slack` and `goals` |
| port-register skew, SS | within 5 % of the period | 17.8 of 46.3 ps (core_clk), 4.5 of 92.6 ps (cfg_clk) | 19.3 of 46.3 ps, 5.9 of 92.6 ps | sign-off `clocks` |
| clock slew at TT | at most 60 ps | 47.9 ps | 46.8 ps | sign-off `clocks` |
| datapath register fan-out | at most 24 sinks | 24 | 24 | `make targets` |
| stage use, evaluator and iterations | at least 55 % of the period | 32 of 32 stages pass | 39 of 39 stages pass | `make targets` |
| SLVT share | at most 25 % of cells | 1.51 % | 1.36 % | `make targets` |
| idle power | at most 15 % of full load, TT and SS | 6.29 % and 9.28 % | 5.99 % and 9.03 % | `make gate-power` on the extracted routes, release-4 |
| scan | 16 chains, every flop | 16 chains of 1,499 flops | 16 chains of 1,565 to 1,566 flops | `make gate-scan` |
| control outputs after reset | never unknown | never unknown | never unknown | `make gate-unknown` |
| unit clock gates | close and open as specified | pass | pass | `make gating` |
| unit gate enables, SS, extracted | met | +42.2 ps | +49.0 ps | `make clock-report`, release-4 |
| static IR drop | at most 2 % per rail | 1.00 % VDD, 0.85 % VSS | 1.07 % VDD, 0.83 % VSS | sign-off `ir` |
| power, workload at TT | `ptw`: at most 86.4 mW (release 1.1 goal) | 73.6 mW | 81.1 mW, no goal | sign-off `power` (estimate) |
| standard-cell area | `ptw`: at most 19,000 um2 (release 1.1 goal) | 17,659 um2 | 19,059 um2, no goal | sign-off `placement` |
| outline | 1.6:1 at 53 % starting utilization, frozen | die 299.268 x 187.920 um, 56,238 um2 (locked) | core 298.728 x 186.840 um, die 300.888 x 189.000 um, 56,867.8 um2 (locked goal at most 56,868.0) | sign-off `placement` and `goals`, release-4; frozen at ptw3-synth-1 |
| size | about 50,000 placed cells | 92,948 synthesized, 113,024 placed with taps | 99,883 synthesized, 123,831 placed with taps | sign-off `size`, route-6, ptw3-route-1 |
| utilization | 53 % at the start | 53.0 %, 56.1 % after routing | 53.0 %, 59.3 % after routing | `make floorplan-check` |
| coverage | 90 % of lines and branches | 99.31 % and 98.42 % | 99.31 % and 98.41 % | sign-off `coverage`, release-4 and ptw3-bench-3 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 26 of 30, 19 of 20 at the release commit; 26 of 30, 20 of 20 with the bench of 5a1c5f8 | sign-off `mutants`, release-4 and ptw3-bench-3 |
| timing models against the block | port timing within 1.5 ps at SS and FF | within 1.1 and 1.4 ps, **but three inputs up to 1.71 and 2.08 ps** | within 1.2 and 1.5 ps, **but four register port inputs up to 1.73 and 2.32 ps** | views-6, layouts of 76eb69e |
| hand-off views | abstract, Liberty at SS and FF, SDC of each mode, equal to a fresh build | 5 of 5 equal | 5 of 5 equal | sign-off `rebuilt`, release-4 |
| equivalence | netlist equal to the RTL | proved | proved | `make equivalence`, route-5 for `ptw`, and for both levels in CI at 77802d1 |
| CI | under 20 minutes | 18 min 55 s for both levels side by side at the release commit, beside the release run; 17 min 18 s at 421fcb3 with the bench of 5a1c5f8, alone (at most 18.0 GB of memory at f316b82) | | `.ci/run` from clean clones of 77802d1 and 421fcb3 with an empty HOME |

The SRAMs have typical timing views only, and their power is the
specification's assumption, so power, IR drop and timing through them are
estimates.

## Sign-off runs

`make signoff` builds every level from the committed files and runs
`signoff run signoff/LEVEL.toml` beside the project's own checks, one level
after the other. It passes only where the command prints `SIGNOFF PASS`.
`make signoff-ptw` and `make signoff-ptw3` take one level.

Run release-4 is release 1.2: `make signoff SIGNOFF_FLAGS=--release` from
one clean checkout of 77802d1, with `build/` a link to an empty folder, as
one command. It ended:

```
PASS  gatesim      24 of 24 items passed, 5115 s
PASS  drc          3 of 3 items passed, 6221 s
PASS  mutants      2 of 2 items passed, 6377 s
PASS  rtl          7 of 7 items passed, 7164 s
PASS  goals        8 of 8 items passed, 0 s
PASS  record       21 of 21 items passed, 0 s
SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults
signoff ptw: passed
...
PASS  gatesim      24 of 24 items passed, 5385 s
PASS  drc          3 of 3 items passed, 7156 s
PASS  mutants      2 of 2 items passed, 7241 s
PASS  rtl          7 of 7 items passed, 7603 s
PASS  goals        6 of 6 items passed, 0 s
PASS  record       21 of 21 items passed, 0 s
SIGNOFF PASS ptw3: 30 passed; not applicable: frozen, antenna, levels, faults
signoff ptw3: passed
signoff: passed
```

`ptw` took about 2 hours 10 minutes and `ptw3` about 2 hours 14 minutes,
4:23:52 in all. The run's own processes held at most 25.8 GB of the
machine's 47 GB (in `ptw3`'s part; other jobs shared the machine in
`ptw`'s, see the record), so two levels do not fit side by side but run in
turn. Every own check passed at both levels, the record check of each
level found its figures within the bounds of `runs/signoff.csv`, and
`rebuilt` compared the committed views with the run's own for the first
time, 5 of 5 at each level. The record is `runs/release-4.rst`, with the
figures of both levels against signoff-4 and ptw3-signoff-1.

Earlier, `ptw` was signed off as release 1.1 by runs signoff-4 and
release-3 (d7f783f) and again by signoff-5 (5cd5257), and `ptw3`'s first
whole run, ptw3-signoff-1 (6c03ec8), ended `SIGNOFF OPEN` on the mutant
check alone, which the bench of run ptw3-bench-2 fixed.

Of the RTL check's registers, 22,179 of 23,811 in `ptw` and 22,971 of
24,805 in `ptw3` are proved equal to the RTL. The rest are the copies that
synthesis makes to hold fan-out, and what they feed showed no difference in
64 random runs of 20,000 cycles. Both levels are well above the
requirements' estimate of 50,000 cells, which the requirements give as an
estimate, because the cache tag array, the double line buffers and the two
copies of the parameter set are registers, and synthesis copies registers to
keep fan-out within 24 sinks.

## The derivative ptw3

`ptw3` is the same RTL with `PTW_ITERATIONS=3`, defined for the RTL and the
bench in `designs/ptw3.json`. It is signed off with `signoff/ptw3.toml`,
which includes the locked `signoff/ptw3.limits.toml` and adds the goal of 10
ps of hold at FF, and its layout settings are `flow/ptw3_settings.tcl`, read
after the shared `flow/settings.tcl`. Every make target takes the level,
for example `make LEVEL=ptw3 final`. Both levels keep the cell name `ptw`,
so a chip uses one or the other. `doc/plan.rst` (Three-iteration derivative)
gives its size, outline, floorplan, latency, lead FIFO and the read latency
that each level tolerates. What differs from `ptw`:

- the outline, frozen from `ptw3`'s first synthesis (run ptw3-synth-1);
- the depth row, laid out from the copy count, starts 36 um from the west
  edge instead of 30, so that no pin of the register port lies over the
  first copy;
- placement times the unit clock gates 290 ps ahead instead of 240, after
  the deeper tree (run ptw3-route-1);
- the floorplan steps each lead FIFO macro onto an M3 track at its pin edge
  in both levels, which moved `ptw3`'s by 0.096 um and left `ptw`'s in
  place.

Review findings D1 to D5 of the derivative's plan are in
`doc/design_review.rst`, each with what covers it.

## Release 1.2

Release 1.2 adds `ptw3` beside `ptw` and leaves `ptw`'s layout as it was in
release 1.1. Its release commit is 77802d1, and its release run is
release-4: one `make signoff` of both levels with the release bars
(`SIGNOFF_FLAGS=--release`) from a clean checkout, which printed `SIGNOFF
PASS` for both levels with every own check passing. Since release 1.1:

- the top takes its refinement iteration count from `PTW_ITERATIONS`
  (2 where the build does not define it), and `ptw3` defines 3;
- `ptw3` has its own design file, sign-off configuration, locked limits
  with its outline as a goal, and layout settings (runs ptw3-synth-1 and
  ptw3-route-1);
- the bench reads a depth slot while the loader refills it and samples a
  rough depth grid in which every iteration's estimate reaches the output,
  at both iteration counts (run ptw3-bench-2); no earlier run, check or
  tolerance was removed;
- `make mutant-proofs` proves a surviving mutant equal to the design, and
  `make signoff` runs it among each level's own checks;
- the abstract, both timing models and both SDC files of each level are
  committed in `views/ptw` and `views/ptw3`, and every whole sign-off run
  compares them with those that `make views` has just built (runs views-5
  and release-4);
- the clock report fails on a missed or untimed unit gate enable, and the
  floorplan check on a pin over a macro or a depth channel.

| level | state | run |
|---|---|---|
| `ptw` | signed off at 77802d1; final DEF equal byte for byte to release 1.1's (sha256 f4ed2bd7) | release-4 |
| `ptw3` | signed off at 77802d1; final DEF that of ptw3-route-1 (sha256 e413efc0) | release-4 |

After the release commit, commit 5a1c5f8 adds a bench check that
`m_axi_rready` stays high from the second to the seventh beat of a texel
line (run ptw3-bench-3); it is not part of
release 1.2. The Targets table gives every target of both levels with its
source run, and Known weaknesses what is still missed.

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

- `ptw3`'s mutant check catches 26 of 30 of the whole draw, exactly its
  bar (runs ptw3-bench-2 and release-4). Its four survivors are those of
  `ptw` below and a unit gate's test enable inverted, which shows only when
  the gate's clock stops and so at no port. In release 1.2 the control
  draw's one survivor is the inverted last-beat condition of
  `u_cache.u_axi_read.block_later`, which lowers `m_axi_rready` between
  the second and seventh beats of a texel line; the bench of the release
  commit allowed that, and the check
  that catches it came after the release (commit 5a1c5f8, run
  ptw3-bench-3, 20 of 20 in control at `ptw3`).
- The timing models of the route-7 layouts miss the 1.5 ps that the views
  are held to on seven inputs (run views-6). In `ptw`, `s_axil_wdata[23]`
  differs by up to 1.71 ps at SS and 2.08 ps at FF, `s_axil_wdata[21]` by
  1.53 ps and `scan_in[11]` by 1.58 ps at FF. In `ptw3`,
  `s_axil_wdata[22]` differs by up to 1.73 ps at SS and 2.32 ps at FF, and
  `s_axil_awaddr[7]`, `s_axil_wdata[20]` and `s_axil_awaddr[4]` by 1.96,
  1.65 and 1.57 ps at FF. Each of these pins drives 45 to 73 um of wire to
  its first cell, and the model lumps that load at the pin, so it is
  pessimistic for setup and optimistic for hold there. Their hold slack
  beyond the budget is at least 36.4 ps at FF. `ptw3`'s three scan inputs
  of run views-5 now agree within 1.1 ps. The layout was not changed for
  it.
- `ptw3` has 11,227 hold buffers against `ptw`'s 7,822, 6,407 of them on
  scan shift hops and 751 at SRAM inputs against 137 (run ptw3-route-1). The depth copies hang on clock
  leaves 28 to 38 um from their drivers, so their clocks arrive late. The
  cause of the rise on scan shift and functional paths was not traced.
- `ptw3`'s placement puts each iteration's registers south of the depth
  row but centred near its copy's west edge, not in its channel as in `ptw`
  (`make unit-map`). Placement regions meant to hold each iteration by its
  copy left their rows empty and were dropped (run ptw3-route-1).
- `ptw3`'s timing at the clock tree stage moves far with small changes: the
  0.096 um step of the two lead FIFO macros took it from +4.3 to -61.3 ps.
  Repair on the global routes closes it, and the extracted routes read
  +21.0 ps before the ECO stage, but a change upstream should be judged at
  the global routes.
- `make signoff` of both levels takes 4 hours 24 minutes, the levels one
  after the other, because each level's run holds up to about 26 GB of the
  machine's 47 GB (run release-4). The changed bench of commit 5a1c5f8 has
  run through the bench, coverage, mutant and netlist simulation checks of
  both levels, not through a whole sign-off run.
- `ptw` keeps 49 pins of the register port over the halo and west edge of
  its first depth copy, as released; the floorplan check lists them apart
  (`pins_over_macros_allowed`), and `ptw3` has none.
- Three mutants survive the mutant check at both levels: `gate_open` stuck
  at 1 (`rtl/ptw.sv`), the lead FIFO's write-busy without `pixel_valid`
  (`rtl/ptw_cache.sv`) and bit 0 of the registered read response stuck at 1
  (`rtl/ptw_axi_read.sv`). `make mutant-proofs` proves the last one equal
  to the design from the reset at both levels, in about 3 minutes a level
  (`tools/README.rst`). The lead FIFO's mutant is argued by reasoning
  alone: its busy always ends at least 8 cycles inside the 300-cycle window
  that keeps the gates open. The equivalence checker gave no answer on it
  within 600 s at either level, because the argument rests on a sum of two
  counters that its search does not find, so its case stays apart in
  `tests/cases/mutants/undecided`.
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
| `design.json`, `designs/` | the design file of each level: `ptw` and `ptw3` |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration guide, design review, pictures |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the SRAM models for simulation |
| `model/` | the bit-exact reference model that the testbench uses as scoreboard |
| `tb/` | the self-checking top-level testbench, and a bench around it that checks the unit clock gates inside the RTL |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | the layout stages, floorplan to GDS, the hand-off views and the floorplan check, with the shared settings and `ptw3`'s own |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration and locked limits of each level, and the pending list |
| `runs/signoff.csv` | the main sign-off figures, written by the sign-off command with `--record` |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on, and the mutants that `make mutant-proofs` proves |
| `views/` | the committed hand-off views of each level, generated by `make views` and `make views-commit` |

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, the
`signoff` command, and the four tools named in `tools/README.rst`. Make
`build/` a link to a roomy folder if you like; the flow writes everything
there. Every target builds the level that `LEVEL` names, `ptw` by default,
into `build/LEVEL`: `make LEVEL=ptw3 final` builds the derivative.

| command | what it does |
|---|---|
| `make gating` | the unit clock gate checks on the RTL, edge by edge, in the `idle`, `frame_edges` and `core_reset` runs |
| `make test` | the CI run, for both levels side by side: sign-off's lock, design, bench, coverage and mutant checks, the unit clock gate checks, synthesis through placement, the early sign-off run on the placed design, the equivalence proof, the floorplan check and the check of the retimed list |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/LEVEL` |
| `make final` | clock tree, routing, the ECO stage and the final database and GDS |
| `make views` | the hand-off views in `build/LEVEL/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode, the small ones headed with the commit of their layout sources |
| `make views-commit` | copies the abstract, both models and both SDC files of `build/LEVEL/views` into `views/LEVEL`, which sign-off's `rebuilt` check compares with each fresh build |
| `make mutant-proofs` | proves each mutant in `tests/cases/mutants` equal to the design from the reset (`MUTANT_BAD=1` adds the cases that must fail) |
| `make gate-power` | the workload and idle runs on the final netlist, and the idle-to-full power ratio at TT and SS on the final stage's extracted routes |
| `make power-split` | the power of the last `make gate-power` run by kind of cell, threshold voltage and register |
| `make load-fraction` | a netlist with a gate on every enable, and the share of workload cycles in which each register loads |
| `make repair-count` | repair buffers of the layout by stage and by cause |
| `make unit-map` | a picture of each unit's registers on the final layout, in `doc/images/LEVEL_units.png` |
| `make signoff` | for each level in turn (`make signoff-LEVEL` for one), the whole flow, then the sign-off command beside the project's own checks: the retimed list, the floorplan and utilization check, fan-out, stage use, SLVT share, the clock report, the unit clock gate check, scan shift, four-state and idle power simulations (with the workload's latency and throughput), and the mutant proofs; the views are built before the sign-off command runs |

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
from `signoff run signoff/LEVEL.toml` signs a level off.
