# Fatsia-PTW

Fatsia-PTW is the positional timewarp engine of one eye of a VR headset's
display processor. For every output pixel it finds the source position in the
rendered eye buffer from a homography that is linear in inverse depth,
refines it in two iterations against an inverse-depth grid, fetches the 2x2
source texels through a texel cache on a 128-bit AXI4 read port and blends
them to RGB10. It is a flat ASAP7 block, `ptw`, closed at 1.08 GHz
(SS, 0.63 V, 100 C), with eight SRAM macros.

![Placed layout](doc/images/ptw_place.png)

The picture shows the placement of run place-5 (commit a5aebea), drawn by
`flow/picture.tcl` and reduced to 640 pixels: texel banks in the south-east
corner, the lead FIFO above them, the two depth copies on the north edge.

## Status

The block is **not signed off**. The RTL, the testbench and the flow to a
routed layout and GDS are complete at full size. The first whole sign-off run
on that layout is recorded below; what it left open stands in
`signoff/pending`.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 888 pixels per 1,000 cycles | 888.9 | bench `workload`, commit 9b02eb3 |
| request latency | at most 48 cycles | 34 for every pixel | bench, every run, commit 9b02eb3 |
| output latency | at most 320 cycles, equal for every pixel | 300, spread 0 | bench, every run, commit 9b02eb3 |
| setup at SS with OCV, `func` | met | +18.4 ps, flow's extraction | run route-1 |
| hold at SS and FF | met | +21.8 ps and +8.8 ps, flow's extraction | run route-1 |
| datapath register fan-out | at most 24 sinks | 24 after routing | run route-1, `scripts/check_fanout.tcl` |
| stage use, evaluator and iterations | at least 55 % of the period | every stage passes after routing | run route-1, `scripts/check_stage_use.tcl` |
| SLVT share | at most 25 % of cells | 5.3 % | run route-1, `scripts/check_vt_share.tcl` |
| idle power | at most 15 % of full load | 10.8 % (4.95 of 46.05 mW, TT, placement wires) | run route-1 netlist before the scan rename, `make gate-power` |
| scan | 16 chains, every flop | 16 chains of 1,482 flops, shifted without error | run route-1 netlist before the scan rename, `make gate-scan` |
| control outputs after reset | never unknown | never unknown in three four-state runs | same, `make gate-unknown` |
| static IR drop | at most 2 % per rail | **5.30 % VDD, 4.34 % VSS (open)** | sign-off `ir`, run route-1 |
| size | about 50,000 placed cells | 114,439 placed standard cells | run place-5 |
| outline | near 1.6:1 at 53 % | 297.108 x 185.760 um core, 53.0 % | run place-5 |
| coverage | 90 % of lines and branches | 99.3 % and 98.6 % | sign-off `coverage`, commit ccb2187 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants`, commit ccb2187 |
| equivalence | placed netlist equal to the RTL | proved | `make equivalence`, commit 975ec64 |

## Sign-off run

One whole run of `signoff run signoff/ptw.toml` was started on the layout of
run route-1 (commit 7a40313, configuration of commit 8bb5a05). It had not
finished when these figures were taken, so its verdict is not known. Of its
checks:

| check | result |
|---|---|
| lock, design, size, placement, grid, lvs, bench, equiv, electrical, parasitics, slack, corners, power, macros, clocks, sdc, coverage | pass (slack 36 of 36 items, in both modes at every corner; clocks 16 of 16) |
| structure | failed on the lockup latch, `m_axi_araddr[6:0]` and four unread address bits; with the reasons listed (commit e6d00e5) it passes 7 of 7 on the same layout |
| crossings | failed on 3,029 paths between the two edge-aligned clocks; with `related_clocks` (commit 2957295) it passes 2 of 2 on the same layout |
| ir | **fails**: 5.30 % on VDD and 4.34 % on VSS, against 2 %, worst at the lead FIFO macros; listed in `signoff/pending` |
| rtl | **fails**: 14,678 of 18,529 registers and 965 macro inputs differ from the RTL; the project's own two-step proof passes, and the register copies without a reset are the likely cause; listed in `signoff/pending` |
| drc, routing, gatesim, constrained, exceptions, goals, record | still running when these figures were taken, not judged here |
| antenna, rebuilt, frozen | not applicable: the kit has no antenna rules, no view is listed for rebuild, nothing is frozen |

The slack, clocks and electrical checks had passed on the earlier trial
layout route-0 (port-register skew 10.9 ps against 46.3 ps).

The size misses the plan's estimate because the cache tag array, the double
line buffers and the two copies of the parameter set are registers; the run
records in `runs/` give the breakdown.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration guide, design review |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the SRAM models for simulation |
| `model/` | the bit-exact reference model that the testbench uses as scoreboard |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | the layout stages, floorplan to GDS, and the floorplan check |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, the
`signoff` command, and the four tools named in `tools/README.rst`. Make
`build/` a link to a roomy folder if you like; the flow writes everything
there.

| command | what it does |
|---|---|
| `make test` | the CI run: sign-off's lock, design, bench and mutant checks, synthesis through placement, the early sign-off run on the placed design, the equivalence proof and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/ptw` |
| `make final` | clock tree, routing and the final database and GDS |
| `make signoff` | the whole sign-off run on the final layout |

`.ci/run` installs what it needs and runs `make test`. Only `SIGNOFF PASS`
from `signoff run signoff/ptw.toml` signs the block off.
