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

The picture shows the routed layout of `ptw` (run route-8, commit f2d9ed2,
signed off by run signoff-7), made by `make picture`, with the chip grid on
M8 and M9 hidden: texel banks in the south-east corner, the lead FIFO above
them, the two depth copies on the north edge. `doc/images/ptw3_layout.png`
shows `ptw3` (run route-8), with its three depth copies, and
`doc/images/ptw3_units.png` and `ptw_units.png` (`make unit-map`) show where
each unit's registers lie.

## Status

| level | state | figures from |
|---|---|---|
| `ptw` | **signed off** at commit a73d5ff, laid out again after the `ERR_INPUT` changes; released as 1.1 (d7f783f) and 1.2 (77802d1) with the earlier layout | runs signoff-7 and route-8 (a73d5ff) |
| `ptw3` | **signed off** at commit a73d5ff, laid out again after the `ERR_INPUT` changes; released as 1.2 (77802d1) with the earlier layout | runs signoff-7 and route-8 (a73d5ff) |

Since release 1.2, `ERR_INPUT` also counts a row that ends with fewer than
`OUT_WIDTH` pixels, a frame that ends with fewer than `OUT_HEIGHT` rows, a
pixel before its frame's first line start (run input-1), and a line start
without `tg_valid` in a frame start's cycle, and it counts a row or frame
past 8,191 pixels or rows as the interface states (run input-2). The error
counters add up to three events a cycle and saturate at 0xFFFF. Both levels
were laid out again for these changes (run route-8), with copies of the
sign bits that feed sign extensions, so that no datapath register drives
more than 24 sinks without an exemption for data bits. The `[[retimed]]`
list of the sign-off RTL check names every copied register and nothing
else, and the hand-off views are those of the new layouts (run views-7).

From one clean checkout of a73d5ff, `make signoff SIGNOFF_FLAGS=--record`
built both levels in 2 hours 2 minutes and printed `SIGNOFF PASS` for both,
with every own check passing at both levels (run signoff-7).
`signoff/pending` is empty. CI passed on a73d5ff in 642 s beside that run,
and alone on 3d08056, with the documents of this state, in 488 s.

## Targets

Both columns come from run signoff-7 (commit a73d5ff) and the layouts of
run route-8, unless the source names another run. "sign-off" means the
installed `signoff` command.

| target | limit | `ptw` | `ptw3` | source |
|---|---|---|---|---|
| throughput | at least 888 pixels per 1,000 cycles | 888.9 | 888.9 | sign-off `bench` (`workload`) |
| request latency | at most 48 cycles | 34 for every pixel | 40 for every pixel | sign-off `bench` |
| output latency | at most 320 cycles, equal for every pixel | 300, spread 0 | 300, spread 0 | sign-off `bench` and `goals` |
| setup at SS with OCV, `func` | met | +21.0 ps | +21.9 ps | sign-off `slack` |
| hold at SS and FF | met, and the block keeps 10 ps at FF | +35.7 and +12.0 ps | +37.3 and +11.1 ps | sign-off `slack` and `goals` |
| port-register skew, SS | within 5 % of the period | 20.1 of 46.3 ps (core_clk), 9.2 of 92.6 ps (cfg_clk) | 17.8 of 46.3 ps, 6.1 of 92.6 ps | sign-off `clocks` |
| clock slew at TT | at most 60 ps | 50.1 ps | 47.6 ps | sign-off `clocks` |
| datapath register fan-out | at most 24 sinks | 24; 28 exempt control outputs over 24, the worst 138 | 24; 28 exempt control outputs over 24, the worst 147 | `make targets` |
| stage use, evaluator and iterations | at least 55 % of the period | 32 of 32 stages pass | 39 of 39 stages pass | `make targets` |
| SLVT share | at most 25 % of cells | 2.03 % | 1.29 % | `make targets` |
| idle power | at most 15 % of full load, TT and SS | 6.25 % and 9.48 % | 5.89 % and 9.02 % | `make gate-power` on the extracted routes |
| scan | 16 chains, every flop | 16 chains of 1,500 to 1,501 flops | 16 chains of 1,569 to 1,570 flops | `make gate-scan` |
| control outputs after reset | never unknown | never unknown | never unknown | `make gate-unknown` |
| unit clock gates | close and open as specified | pass | pass | `make gating` |
| unit gate enables, SS, extracted | met | +43.4 ps | +36.5 ps | `make clock-report` |
| static IR drop | at most 2 % per rail | 1.00 % VDD, 1.26 % VSS | 1.07 % VDD, 0.77 % VSS | sign-off `ir` |
| power, workload at TT | `ptw`: at most 86.4 mW (release 1.1 goal) | 74.1 mW | 81.1 mW, no goal | sign-off `power` (estimate) |
| standard-cell area | `ptw`: at most 19,000 um2 (release 1.1 goal) | 17,817 um2 | 19,161 um2, no goal | sign-off `placement` |
| outline | 1.6:1 at 53 % starting utilization, frozen | die 299.268 x 187.920 um, 56,238 um2 (locked) | core 298.728 x 186.840 um, die 300.888 x 189.000 um, 56,867.8 um2 (locked goal at most 56,868.0) | sign-off `placement` and `goals`; frozen at ptw3-synth-1 |
| size | about 50,000 placed cells | 93,088 synthesized, 108,188 placed | 100,820 synthesized, 118,052 placed | sign-off `size` and report |
| utilization | 53 % at the start | 53.0 %, 56.4 % after routing | 53.0 %, 59.5 % after routing | `make floorplan-check`, sign-off figures |
| coverage | 90 % of lines and branches | 99.32 % and 98.43 % | 99.32 % and 98.42 % | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 26 of 30, 20 of 20 | sign-off `mutants` |
| timing models against the block | port timing within 1.5 ps at SS and FF | within 1.24 and 1.29 ps, **but two scan inputs up to 1.87 ps at FF** | within 1.11 and 1.50 ps, **but two register port inputs up to 2.30 ps at FF** | views-7, layouts of f2d9ed2 |
| hand-off views | abstract, Liberty at SS and FF, SDC of each mode, equal to a fresh build | 5 of 5 equal | 5 of 5 equal | sign-off `rebuilt` |
| equivalence | netlist equal to the RTL | proved | proved | sign-off `equiv`, and `make equivalence` in CI at a73d5ff |
| CI | under 20 minutes | 642 s for both levels side by side at a73d5ff, beside the first minutes of signoff-7 | | `.ci/run` from a clean clone with an empty HOME |

The SRAMs have typical timing views only, and their power is the
specification's assumption, so power, IR drop and timing through them are
estimates.

## Sign-off runs

`make signoff` builds every level from the committed files and runs
`signoff run signoff/LEVEL.toml` beside the project's own checks, one level
after the other. It passes only where the command prints `SIGNOFF PASS`.
`make signoff-ptw` and `make signoff-ptw3` take one level.

Run signoff-7 ran `make signoff SIGNOFF_FLAGS=--record` from one clean
checkout of a73d5ff, with `build/` a link to an empty folder, as one
command. It ended:

```
PASS  rtl          7 of 7 items passed, 2660 s
PASS  gatesim      24 of 24 items passed, 2790 s
PASS  drc          3 of 3 items passed, 3331 s
PASS  mutants      2 of 2 items passed, 3461 s
PASS  goals        8 of 8 items passed, 0 s
SIGNOFF PASS ptw: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
signoff ptw: passed
...
PASS  gatesim      24 of 24 items passed, 2604 s
PASS  drc          3 of 3 items passed, 3198 s
PASS  mutants      2 of 2 items passed, 3297 s
PASS  goals        6 of 6 items passed, 0 s
SIGNOFF PASS ptw3: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
signoff ptw3: passed
signoff: passed
```

`--record` renewed both levels' rows of `runs/signoff.csv`, because the new
layouts move the figures, so the record check is not applicable in this
run. The checkout did not lie beside the lock folder that the command
compares with, so its lock check was not applicable either. `signoff run
--only lock` of each level from a checkout of a73d5ff that lies there
passed, as did `signoff lock`. Both final DEFs equal those of run route-8,
every own check passed at both levels, and the machine's used memory read
at most 24.5 GB of 47 GB from the run's 23rd minute on. The record is
`runs/signoff-7.rst`, with the figures of both levels against signoff-6.

Release 1.2 (run release-4, commit 77802d1) and release 1.1 (runs
signoff-4 and release-3, commit d7f783f) were signed off on the earlier
layouts, with `SIGNOFF PASS` at both levels in release 1.2.

The sign-off RTL check proves 22,640 of 24,280 registers' next states in
`ptw` and 23,692 of 25,473 in `ptw3` equal to the RTL (run signoff-7, on the
layouts of run route-8). The others read a register that synthesis copied
to hold fan-out, directly or through other such registers, and are compared
over 64 random runs of 20,000 cycles, with no difference. The check pairs no
copy, whether its register has a reset or not, so the `[[retimed]]` list of
each level names every copied register and nothing else, in one entry for
those without a reset (82 in `ptw`, 100 in `ptw3`) and one for those with
one (24 and 27), and `make retimed-check` holds it to the synthesized
netlist. Both levels are well above the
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
release 1.2. The figures of both levels in release 1.2 are in
`runs/release-4.rst`.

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

After release 1.2 the RTL changed twice more. The frame unit counts in
`ERR_INPUT` a row or frame that ends short and a pixel before its frame's
first line start, which it had let pass, and the error counters add up to
three events a cycle (commit 3c73415, run input-1). The evaluator holds the
low half of each position product sign-extended to the width of the sum, so
that its sign bit drives single register bits instead of more than 24
gates (commit 43d10b6, run route-7); the value is the same. The frame unit
then also counts a line start without `tg_valid` in a frame start's cycle,
and a sticky bit beside its 13-bit column and row counts marks a row or
frame past 8,191, so that its later pixels count as beyond `OUT_WIDTH` or
`OUT_HEIGHT` and it never ends short. The error counters saturate from one
17-bit sum (commit f2d9ed2, run input-2).

## Known weaknesses

- The timing models of the route-8 layouts miss the 1.5 ps that the views
  are held to on four inputs, all at FF (run views-7). In `ptw`,
  `scan_in[1]` differs by up to 1.87 ps and `scan_in[7]` by 1.51 ps. In
  `ptw3`, `s_axil_wdata[24]` differs by up to 2.30 ps (1.49 ps at SS) and
  `s_axil_wdata[29]` by 1.65 ps. Each of these pins drives 47 to 78 um of
  wire to its first cell, and the model lumps that load at the pin, so it
  is pessimistic for setup and optimistic for hold there. Their hold slack
  beyond the budget is at least 27.9 ps at FF. The layout was not changed
  for it.
- `ptw3` has 11,010 hold buffers against `ptw`'s 9,145, 6,360 and 5,819
  of them on scan shift hops and 656 and 262 at SRAM inputs (run route-8).
  The layouts of release 1.2 had 11,227 and 7,822, with 751 and 137 at
  SRAM inputs. The depth copies hang on clock leaves over 20 um from their
  drivers, so their clocks arrive late. The cause of the rise from release
  1.2 was not traced further.
- The layouts of route-8 moved some figures against route-7 for causes
  that were not traced: both clock trees of `ptw` arrive about 10 ps later
  at SS (277.8 against 267.7 ps mean, run views-7), its port registers lie
  up to 20.1 ps from the mean (17.4 before), its VSS drop rose from 0.98 to
  1.26 % at a leaf clock buffer, and `ptw3` synthesized 892 more cells for
  46 more registers (runs route-8 and signoff-7). Each stays within its
  limit, and the layout was not changed for them.
- `ptw3`'s placement puts each iteration's registers south of the depth
  row but centred near its copy's west edge, not in its channel as in `ptw`
  (`make unit-map`, runs ptw3-route-1, route-7 and route-8). Placement regions meant
  to hold each iteration by its copy left their rows empty and were dropped
  (run ptw3-route-1).
- `ptw3`'s timing at the clock tree stage moves far with small changes: the
  0.096 um step of the two lead FIFO macros took it from +4.3 to -61.3 ps.
  Repair on the global routes closes it, and the extracted routes read
  +21.0 ps before the ECO stage, but a change upstream should be judged at
  the global routes.
- `make signoff` runs the levels one after the other, because each level's
  run holds up to about 26 GB of the machine's 47 GB (runs release-4 and
  signoff-7). It took 4 hours 24 minutes in release-4 and 2 hours 2 minutes
  in signoff-7 with the same steps and thread counts.
- `ptw` keeps 49 pins of the register port over the halo and west edge of
  its first depth copy, as released; the floorplan check lists them apart
  (`pins_over_macros_allowed`), and `ptw3` has none.
- Three mutants survive the mutant check at both levels, and a fourth at
  `ptw3` (run input-2): `gate_open` stuck at 1 (`rtl/ptw.sv`), the lead
  FIFO's write-busy without `pixel_valid` (`rtl/ptw_cache.sv`), bit 0 of
  the registered read response stuck at 1 (`rtl/ptw_axi_read.sv`) and, at
  `ptw3`, the third unit gate's test enable inverted, which shows only when
  the gate's clock stops. `make mutant-proofs` proves the read response
  mutant equal to the design from the reset at both levels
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
- Hold repair pads only the endpoints under the margin, but most hold
  buffers sit on scan shift paths between neighbouring flops at FF (run
  route-8, above).
- Pins keep their edges, layers and regions, but the pin placer moves them
  within their regions whenever the netlist changes: 312 of the 374 signal
  pins of `ptw` and 313 of `ptw3` moved from release 1.2 to the layouts of
  route-7 (run views-6), and 309 and 302 from those to the layouts of
  route-8, the farthest by 82.1 um and `ptw3`'s `cfg_clk` by 2.6 um (run
  views-7), so a chip that placed release 1.2 must route to the new
  points.
- The `rounding` run can no longer reach a denominator above 2^12 within
  one full-width row, because the d row's x coefficient is now below 0.5;
  it reaches 4,096 at the end of a 4,096-pixel row instead.
- The SRAM macros have typical timing views only, derated by 10 %, and
  their power is the specification's assumption, so timing through them, the
  power and the IR drop are estimates.
- Synthesis copies registers to hold fan-out, and the sign-off RTL check
  pairs none of the copies, those of registers with a synchronous reset
  included, although these leave reset equal to their originals. Every
  copied register is therefore listed as retimed, and what the copies feed,
  1,640 of 74,386 compare points in `ptw` and 1,781 of 77,998 in `ptw3`, is
  compared over random runs, not proved there (run signoff-7). The project's
  own equivalence proof covers the whole netlist, the gated registers
  included.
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
| `make test` | the CI run, for both levels side by side: sign-off's lock, design, bench, coverage and mutant checks, the unit clock gate checks, the frame unit bench, synthesis through placement, the early sign-off run on the placed design, the equivalence proof, the floorplan check and the check of the retimed list |
| `make frame-rows` | the unit bench of the frame unit, with a row of 8,200 pixels and a frame of 8,194 rows, too long for the top-level bench's netlist runs |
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
