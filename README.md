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

The block is **not signed off**. The RTL, the testbench and the flow through
placement are complete at full size; clock tree, routing and the whole
sign-off run are in progress. What is open stands in `signoff/pending` and in
the table below.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 888 pixels per 1,000 cycles | 888.9 | bench `workload`, commit a5aebea |
| request latency | at most 48 cycles | 34 for every pixel | bench, every run |
| output latency | at most 320 cycles, equal for every pixel | 300, spread 0 | bench, every run |
| setup at SS with OCV, `func` | WNS at least 0 | -5.3 ps at placement, ideal clocks | run place-5 |
| setup and hold in every mode, SS and FF | met | not measured on a routed layout | open |
| datapath register fan-out | at most 24 sinks | 23 at placement | run place-5, `scripts/check_fanout.tcl` |
| stage use, evaluator and iterations | at least 55 % of the period | lowest stage 63.8 % at placement | run place-5, `scripts/check_stage_use.tcl` |
| SLVT share | at most 25 % of cells | 3.3 % | run place-5, `scripts/check_vt_share.tcl` |
| idle power | at most 15 % of full load | not measured | open |
| static IR drop | at most 2 % per rail | not measured | open |
| size | about 50,000 placed cells | 114,439 placed standard cells | run place-5 |
| outline | near 1.6:1 at 53 % | 297.108 x 185.760 um core, 53.0 % | run place-5 |
| coverage | 90 % of lines and branches | 98.8 % and 97.5 % | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30, 17 of 20 | sign-off `mutants` |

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
