Integrating Fatsia-PTW
======================

``ptw`` is the positional timewarp engine of one eye panel. It takes the
panel's pixel timing on ``tg_``, reads the rendered eye buffer and the
inverse-depth grid through a 128-bit AXI4 read port, and sends RGB10 pixels
to the compositor on ``px_``. Software programs it over AXI4-Lite. The
display processor holds two copies, one for each eye, and each copy is a
hard block with its own GDS, abstract, timing models and constraints.

This guide describes the block at commit 96f82cb. One ``make signoff``
from a clean checkout of it built both levels and printed ``SIGNOFF PASS``
for ``ptw`` and ``SIGNOFF OPEN`` for ``ptw3``, whose one open item is the
mutant check of its bench, a verification figure that changes nothing you
receive (run signoff-6). Its layouts are those of run route-7 (commit
76eb69e), laid out again for a change to ``ERR_INPUT`` after release 1.2
(commit 77802d1), and the committed views are those that ``make views``
built from them (commit 1e54ec8, run views-6). Every release keeps the
outline, the supply pins, the ports and the registers of release 1.0
(commit 78648cc), with the pins on the same edges and layers. Build the
views with ``make views`` from a clean checkout of the commit you take.

The project also builds a second level, ``ptw3``, with three refinement
iterations and nine SRAM macros (see Three-iteration derivative in the
specification). Both levels carry the cell and top module name ``ptw`` and
the same ports, so a chip uses one level or the other, never both. This
guide describes ``ptw`` first. The section The three-iteration level ptw3
gives what differs in ``ptw3``.

Every figure below names the run and the commit that gave it, and each run
has a record among the project's runs.

Choosing a level
----------------

Both levels take the same pixel timing, memory traffic and register
programming, and both keep one pixel per cycle on eight of every nine
cycles and an output latency of 300 cycles. ``ptw3`` refines each source
position three times against the inverse-depth grid, as the requirements
plan, where ``ptw`` refines it twice, so the two levels give different
pixels wherever a third iteration moves the position. Each is bit-exact
with the reference model at its own iteration count.

Because both carry the cell name ``ptw``, both eye instances of a chip use
the same level. Choose ``ptw3`` if you want the third iteration, which the
requirements plan; choose ``ptw`` for the smaller die, lower power and the
longer tolerated read latency. ``ptw3`` costs 629 um2 of die area
(1.1 %), 6 more cycles from pixel to cache request, 6 fewer cycles of
tolerated interconnect read latency and about 10 % more power at full load
(80.67 against 73.49 mW at TT, run signoff-6).

Views
-----

``make views`` builds the views from the final database into
``build/ptw/views``:

=================  ================================================================
view               content
=================  ================================================================
``ptw.gds``        the layout, standard cells and macros merged
``ptw.lef``        abstract with the signal pins, the supply pins on M8 and M9, and
                   M1 to M7 blocked over the whole outline
``ptw_ss.lib``     timing model at SS (0.63 V, 100 C), functional mode
``ptw_ff.lib``     timing model at FF (0.77 V, 0 C), functional mode
``ptw.v``          the final netlist
``ptw.spef``       the block's parasitics, one set for both corners
``ptw_func.sdc``   the block's constraints in functional mode
``ptw_shift.sdc``  the block's constraints in scan shift mode (200 MHz)
=================  ================================================================

Each timing model is written in a session with its own corner alone, so the
fast model carries the fast clock-to-output. A model holds its setup and
hold times with the block's 5 % derate inside, but its clock-to-output and
insertion delay without it. Derate the block's arcs as you derate your own
cells (``set_timing_derate -early 0.95`` and ``-late 1.05``), and add no
check derate. Timed that way, the models give the block's own port timing
within 1.5 ps on every port but three inputs of ``ptw`` and four of
``ptw3``, which Port timing and Clocks and port timing of ptw3 list (run
views-6, commit 1e54ec8). Shift mode has no model, so time it with the
netlist, the SPEF and ``ptw_shift.sdc``.

The two SDC files keep the budgets, drivers and loads of the block's
constraints. Each budget names as its reference the register nearest the
mean clock arrival at SS and FF, so the files read without any script of
the project.

The abstract, both models and both SDC files of each level are also kept in
the repository, in ``views/ptw`` and ``views/ptw3``. They are generated
files. Their first line names the level and the last commit that changed
the layout's sources, and sign-off's ``rebuilt`` check holds them equal to
the views that ``make views`` builds (run signoff-6). Take the GDS, the
netlist and the SPEF from ``make views``.

Outline and pins
----------------

The outline is 299.268 x 187.920 um (56,238.4 um2, against the goal of at
most 56,239 um2), with the core 1.08 um inside it. Signal pins are
0.024 um wide and 0.084 um deep, on M5 at the north and south edges and on
M4 at the east and west edges. Positions are pin centres, counted from the
west end of the north and south edges and from the south end of the east
and west edges, in orientation R0 (run views-6, commit 1e54ec8):

=====  =================================  =====  ====================
edge   ports                              layer  position (um)
=====  =================================  =====  ====================
north  ``s_axil_*`` (106 pins)            M5     4.1 to 33.7
north  ``m_axi_*`` (195 pins)             M5     164.6 to 292.1
west   ``tg_*`` (3 pins)                  M4     88.4 to 90.9
east   ``px_*`` (33 pins)                 M4     102.1 to 124.1
south  ``scan_*`` (33 pins)               M5     4.8 to 68.2
south  ``cfg_rst_n``, ``core_rst_n``      M5     88.4, 88.9
south  ``cfg_clk``, ``core_clk``          M5     93.9, 104.8
=====  =================================  =====  ====================

Every pin keeps the edge, layer and region of release 1.2, but the pin
placer put 312 of the 374 signal pins at other points within their regions,
because the netlist changed. The groups whose span changed are ``tg_``
(88.3 to 106.0 um in release 1.2) and ``px_`` (102.1 to 114.3 um), and the
two resets moved from 88.9 um (``cfg_rst_n``) and 88.8 um
(``core_rst_n``). Route signals to the block on M1 to M7 only. Nothing of
yours may cross the block below M8.

Supply
------

The block's supply pins are its own grid straps on M8 and M9, all 1.6 um
wide, a VDD and a VSS strap in every 10 um. Coordinates are those of the
block's lower-left corner (runs views-2 to views-6, unchanged):

=====  ==========  ================================  ================================
layer  direction   VDD (um)                          VSS (um)
=====  ==========  ================================  ================================
M9     vertical    29 straps, x = 11.08 + 10k,       30 straps, x = 6.08 + 10k,
                   y from 1.071 to 186.849           y from 1.071 to 186.88
M8     horizontal  18 straps, y = 11.08 + 10k,       19 straps, y = 6.08 + 10k,
                   x from 8.208 to 291.88            x from 2.808 to 296.88
=====  ==========  ================================  ================================

Your M8 and M9 straps may run over the block wherever they lie on a block
strap of their own net. A chip grid at a 50 um pitch meets this when, in
block coordinates, its VDD straps lie at 11.08 + 10k um and its VSS straps
at 6.08 + 10k um, in x on M9 and in y on M8.

The limit of 2 % static drop on each rail is shared between the block and
the chip grid above it, because their drops add. With the feed on its M9 pins, the block
drops 1.00 % on VDD and 0.98 % on VSS (run signoff-6, commit 96f82cb). If
the block's cells must see at most 2 % in the chip, your grid has 1.00 %
on VDD and 1.02 % on VSS down to the block's pins. These
figures assume 3 mW for each texel bank and 1 mW for each depth or FIFO
macro, so they are estimates.

Clocks
------

Drive ``core_clk`` at 1.08 GHz and ``cfg_clk`` at 540 MHz from the same
source, with rising edges aligned at the block's pins. The block times the
two as one synchronous pair and has no synchronizer, so the skew between the
two pins enters every path between the register file and the core. It must
stay within the uncertainty that the block was closed with, 28 ps for setup
and 8 ps for hold.

The insertion delays below run from the clock pin, driven by a BUFx2, to
the registers' clock pins, midway between early and late (run views-6,
``make clock-report``, layout of commit 76eb69e). The last column is the
largest distance of a port register from the mean, against the window that
sign-off allows.

========  ======  =========  ==========  =========  ===========================
clock     corner  min (ps)   mean (ps)   max (ps)   port registers (ps)
========  ======  =========  ==========  =========  ===========================
core_clk  SS      238.7      267.7       293.8      18.7 of 46.3
core_clk  FF      157.7      173.6       196.5      10.6 of 46.3
cfg_clk   SS      259.8      266.5       271.1      6.7 of 92.6
cfg_clk   FF      164.7      169.1       173.2      4.4 of 92.6
========  ======  =========  ==========  =========  ===========================

The ``core_clk`` tree arrives 1.1 ps after the ``cfg_clk`` tree at SS and
4.5 ps after it at FF (run views-6). Sign-off measured the port registers
at 17.4 ps (``core_clk``) and 6.8 ps (``cfg_clk``) from the mean at SS
(run signoff-6, commit 96f82cb). The models carry the insertion delay as
clock-tree paths, 220.1 to 304.6 ps for ``core_clk`` and
247.1 to 291.1 ps for ``cfg_clk`` at SS, and 149.2 to 201.0 ps and 159.3 to
182.0 ps at FF, read at a 10 ps clock slew (run views-6, commit 1e54ec8).
Below the unit gates, the banks that load in few cycles have gates of their
own, each driving at most 12 registers without a buffer.

The block keeps at least 10 ps of hold on every path at SS and at FF. The
layout's ECO stage repairs hold on the extracted routes to 13 ps, because
sign-off reads FF hold up to 1.6 ps below the flow. The final layout keeps
+13.2 ps at FF in the final stage's report (run route-7, commit 76eb69e),
and sign-off measured +11.6 ps (run signoff-6, commit 96f82cb), which a goal
of the sign-off configuration holds at 10 ps or more. If you time the chip
flat, compare hold inside the block with the 10 ps margin.

Port timing
-----------

Every port is captured or launched by a register of its own near the pin,
on an ungated branch of its clock tree. The budgets are what the outside may
use, counted from the mean clock arrival at the block's port registers,
that is the arrival at the clock pin plus the mean insertion delay above:

==============  =========  ==================================
ports           clock      budget outside the block
==============  =========  ==================================
``tg_``         core_clk   325 ps input delay
``px_``         core_clk   370 ps output delay
``m_axi_``      core_clk   465 ps input and output delay
``s_axil_``     cfg_clk    930 ps input and output delay
resets          own clock  half a period
``scan_``       both       half a period, and 1,000 ps in shift
==============  =========  ==================================

The models give these setup, hold and clock-to-output times, worst over the
bits, at 10 ps slews and a 4 fF load, before your derate. The slack is that
left beyond the budget when the models are timed with a BUFx2 at each
input, 4 fF at each output and the 5 % derate (run views-6, commit
1e54ec8). The block's own constraints count each budget from one register's
late or early arrival, so they leave somewhat less on some ports.

==============  ==============  ==============  ===============  ===============
inputs          setup / hold,   setup / hold,   slack setup /    slack setup /
                SS (ps)         FF (ps)         hold, SS (ps)    hold, FF (ps)
==============  ==============  ==============  ===============  ===============
``tg_``         20.4 / 176.4    -37.1 / 131.9   292.6 / 73.0     441.2 / 28.2
``m_axi_``      127.9 / 167.8   45.7 / 132.3    44.6 / 79.9      217.6 / 26.9
``s_axil_``     35.9 / 198.0    -25.2 / 137.9   591.0 / 78.8     750.6 / 30.6
``core_rst_n``  116.7 / 171.9   63.8 / 123.6    54.5 / 77.9      200.0 / 37.6
``cfg_rst_n``   429.8 / 153.0   185.3 / 108.4   199.8 / 103.7    543.1 / 51.8
``scan_in``     -17.1 / 198.9   -34.7 / 137.2   151.3 / 76.4     298.9 / 30.7
==============  ==============  ==============  ===============  ===============

==============  ==================  ==================  ===============  ===============
outputs         clock-to-output,    clock-to-output,    slack setup /    slack setup /
                latest at SS (ps)   earliest at FF      hold, SS (ps)    hold, FF (ps)
                                    (ps)
==============  ==================  ==================  ===============  ===============
``px_``         537.4               244.6               210.6 / 122.5    373.6 / 58.2
``m_axi_``      501.0               234.8               159.7 / 107.6    300.5 / 46.0
``s_axil_``     629.1               236.0               491.2 / 107.8    703.6 / 48.7
``scan_out``    568.9               249.8               87.3 / 130.5     252.9 / 62.3
==============  ==================  ==================  ===============  ===============

The inputs without a check are ``scan_en``, held at 0 in functional mode,
and the unread ``m_axi_rresp[0]``, ``s_axil_awaddr[1:0]`` and
``s_axil_araddr[1:0]``. ``m_axi_arlen``, ``m_axi_arsize``,
``m_axi_arburst``, ``m_axi_araddr[6:0]``, ``s_axil_bresp`` and
``s_axil_rresp`` are constant and have no arc.

Against the block's own port timing, the models agree within 1.1 ps at SS
and 1.4 ps at FF on every port but three inputs. ``s_axil_wdata[23]``
differs by up to 1.71 ps at SS and 2.08 ps at FF, ``s_axil_wdata[21]`` by
1.53 ps and ``scan_in[11]`` by 1.58 ps at FF (run views-6). The views are
held to 1.5 ps. On these pins the model is pessimistic for setup and
optimistic for hold, and the block keeps at least 36.4 ps of hold beyond
the budget at FF on them. Each drives about 61 to 67 um of wire to its
first cell, which the model lumps at the pin.

Throughput and latency
----------------------

Latency is counted in ``core_clk`` cycles from the edge that samples
``tg_valid`` to the edge that launches the result. The testbench checks
every pixel's latency against the reference model's.

==================================  =================  =====================  ===============================
figure                              limit              measured               run, commit
==================================  =================  =====================  ===============================
request latency (``m_axi_arvalid``  at most 48 cycles  34 for every pixel,    bench, every run, signoff-6,
of the pixel's first miss)                             equal to the model's   96f82cb
output latency (``px_valid``)       at most 320        300 for every pixel,   bench, every run, signoff-6,
                                    cycles             spread 0, equal to     96f82cb
                                                       the model's
throughput, sustained stream        at least 888       888.9 pixels per       bench ``workload``, signoff-6,
                                    pixels per 1,000   1,000 cycles           96f82cb
                                    cycles
==================================  =================  =====================  ===============================

The same workload on the final netlist in the simulator gave 888.9, 34 and
300 again (``make gate-power`` in run signoff-6). The request latency is
seen at the port when the request queue is empty.

Power
-----

Full load is the workload run on the final netlist from its first output
pixel to its last. Idle is a run with both clocks running and ``ENABLE`` =
0, while the timing generator keeps sending rows that the block drops. The
simulator's activity of each run is annotated on every pin of the final
layout, with the final stage's extracted routes, and the standard-cell power
is the total less the SRAMs (``make gate-power``, at TT and SS from the same
activity).

==========================================  ==================  ===================  ========================
figure                                      TT (0.7 V, 25 C)    SS (0.63 V, 100 C)   run, commit
==========================================  ==================  ===================  ========================
standard cells at full load                 29.51 mW            24.73 mW             signoff-6, 96f82cb
standard cells idle                         1.84 mW             2.28 mW              signoff-6, 96f82cb
idle to full load (at most 15 %)            6.25 %              9.23 %               signoff-6, 96f82cb
whole block at full load, sign-off's        73.49 mW, of which  not measured         signoff-6, 96f82cb
power check                                 45.28 mW in the
                                            SRAMs (estimate)
==========================================  ==================  ===================  ========================

The power check estimated the wires from the placement until run power-2.
On that estimate release 1.0 took 45.98 mW at full load and 4.78 mW idle at
TT (10.40 %), and 37.58 and 4.83 mW at SS (12.86 %) (run power-1), and
release 1.1 takes 28.21 and 1.70 mW at TT (6.03 %), and 23.74 and 2.18 mW
at SS (9.18 %) (run power-2).
The SRAMs have typical views only, so their power is an estimate at every
corner.

Programming
-----------

The register file sits on ``cfg_clk``, and its map is in the section
Registers of *Fatsia-PTW interface*. Program the block in this order:

1. Check ``ID`` (0x000), which reads 0x50545701.
2. Write the frame parameters, from ``OUT_SIZE`` (0x010) to the last
   ``B_END`` word (0x18C). Coefficients 6 and 7 of each matrix, the d row's
   x and y, are written at 4,096 times their value.
3. Write ``CTRL`` (0x004) = 0x3, ``ENABLE`` and ``COMMIT``, after the last
   parameter. At the next ``tg_frame_start`` the core copies the whole set,
   clears ``COMMIT`` and takes ``ENABLE``. ``STATUS`` (0x008) then reads
   bit 0 set and bit 2 clear.
4. For each later frame, write the parameters that change and then
   ``CTRL`` = 0x3 again. A frame start that finds ``COMMIT`` clear keeps the
   active set, so a frame never uses a half-written set.
5. Read the error counters ``ERR_LATE`` to ``ERR_INPUT`` (0x080 to 0x090)
   once a frame and write each to clear it. A clear at the same edge as an
   event loses that event and any at the next ``core_clk`` edge.
6. To stop, write ``CTRL`` = 0. The block goes idle at the next frame start
   and closes its clock gates once the pipeline has drained. ``STATUS``
   reads 0 when it is idle.

After ``core_rst_n`` alone the register file keeps its values, but the
active set is cleared and the block stays idle. Write ``CTRL`` = 0x3 again,
so that the next frame start copies the set. After ``cfg_rst_n`` alone
every register returns to its reset value and the block goes idle at the
next frame start, so write the whole set and ``CTRL`` again.

The timing generator
--------------------

The timing generator must keep the rules in the section Timing generator
rules of *Fatsia-PTW interface*: at most eight valid pixels in any nine
cycles, the frame start at least 1,024 cycles ahead of the first pixel, and
line starts at least 128 cycles apart. The ninth cycle carries the SRAM
fills. A broken rule is counted in
``ERR_INPUT`` and never stalls the block.

Memory traffic
--------------

The read port issues only aligned 8-beat INCR bursts of 16 bytes with one ID
and expects responses in order. The lead covers an interconnect read latency
of about 200 cycles up to a vertical slope of 1/32 and about 190 at 1/16.
A level warp at unit scale uses about 7.7 GB/s of the port's 17.3 GB/s at
1.08 GHz. The eye buffer and the depth grid must be row-linear, with
128-byte aligned bases and pitches. The depth grid's buffer must span
max(GH, 3) x ``DEPTH_PITCH`` + 512 bytes from ``DEPTH_BASE``, where GH =
ceil(``SRC_HEIGHT`` / 64) is the grid's height in cells.

Resets
------

Both resets are synchronous and active low. Give ``core_rst_n`` to the
interconnect port of ``m_axi_`` too, and ``cfg_rst_n`` to that of
``s_axil_``, as the AXI4 reset rule requires, because a transfer in the
cycle that first samples a reset is void on both sides.

Estimates
---------

The SRAM macros have typical views only, derated by 10 % at both corners.
These figures rest on them and are estimates:

- the slack of every path into or out of an SRAM, at SS and at FF
- the SRAMs' share of the block's power, 45.28 of the 73.49 mW
- the static IR drop, which uses the assumed SRAM power

The port timing, the latency, the throughput and the standard-cell power do
not depend on the SRAM views.

The three-iteration level ptw3
------------------------------

``ptw3`` is the same RTL with ``PTW_ITERATIONS=3``. It adds a third
refinement iteration with its own depth copy, so it holds nine SRAM macros,
and it keeps the ports, registers, clocks, budgets and programming of
``ptw``. Everything above holds for ``ptw3`` except what this section
gives. Build its views with ``make LEVEL=ptw3 views`` into
``build/ptw3/views``. The committed copies are in ``views/ptw3``.

``ptw3`` was released as 1.2 (commit 77802d1, run release-4) with the
layout before route-7. At commit 96f82cb its sign-off run ended
``SIGNOFF OPEN`` on the mutant check alone: the bench catches 25 of the 30
mutants of the whole draw, where 26 are needed, and the five it misses
change no output at the ports (run signoff-6). Every other check passed.
Every figure below is that of the run it names.

Outline and pins of ptw3
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 300.888 x 189.000 um (56,867.8 um2, against the goal of at
most 56,868.0 um2), with the core 1.08 um inside it. Signal pins have the
size and layers of ``ptw`` and lie on the same edges, at these positions
(run views-6, commit 1e54ec8):

=====  =================================  =====  ====================
edge   ports                              layer  position (um)
=====  =================================  =====  ====================
north  ``s_axil_*`` (106 pins)            M5     4.1 to 33.9
north  ``m_axi_*`` (195 pins)             M5     165.4 to 293.5
west   ``tg_*`` (3 pins)                  M4     75.9 to 78.2
east   ``px_*`` (33 pins)                 M4     102.3 to 109.8
south  ``scan_*`` (33 pins)               M5     4.8 to 69.0
south  ``cfg_rst_n``, ``core_rst_n``      M5     80.3, 90.2
south  ``cfg_clk``, ``core_clk``          M5     95.1, 104.8
=====  =================================  =====  ====================

Since release 1.2 the pin placer moved 313 of the 374 signal pins within
their regions, among them ``cfg_clk`` (108.0 um before), the ``tg_`` pins
(82.2 to 84.9 um before) and ``cfg_rst_n`` (90.1 um before).

The supply straps stand at the points of ``ptw``, so the same chip grid
fits both levels. The M9 straps run from y = 1.071 to 187.929 um, and the
M8 straps keep the x spans of ``ptw``. With the feed on its M9 pins the
block drops 1.07 % on VDD and 0.80 % on VSS (run signoff-6), which
leaves your grid 0.93 % on VDD and 1.20 % on VSS. These are estimates, as
for ``ptw``.

Clocks and port timing of ptw3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third iteration deepens the ``core_clk`` tree (``make clock-report``,
run views-6, layout of commit 76eb69e):

========  ======  =========  ==========  =========  ===========================
clock     corner  min (ps)   mean (ps)   max (ps)   port registers (ps)
========  ======  =========  ==========  =========  ===========================
core_clk  SS      234.3      272.7       301.5      18.8 of 46.3
core_clk  FF      155.2      177.8       202.0      12.0 of 46.3
cfg_clk   SS      266.1      271.8       277.7      6.0 of 92.6
cfg_clk   FF      166.1      169.2       173.4      4.2 of 92.6
========  ======  =========  ==========  =========  ===========================

The ``core_clk`` tree arrives 0.9 ps after the ``cfg_clk`` tree at SS and
8.6 ps after it at FF. Sign-off measured the port registers at 17.9 ps
(``core_clk``) and 5.6 ps (``cfg_clk``) from the mean at SS, and the hold
slack at FF at +11.9 ps, against the goal of 10 ps (run signoff-6).
The models carry the trees as clock-tree paths of 216.8 to 313.7 ps
(``core_clk``) and 255.4 to 299.6 ps (``cfg_clk``) at SS, and 147.1 to
206.1 ps and 161.1 to 180.3 ps at FF (run views-6, commit 1e54ec8).

Timed as for ``ptw``, the models give the block's own port timing within
1.2 ps at SS and 1.5 ps at FF on every port but four register port inputs,
``s_axil_wdata[20]``, ``s_axil_wdata[22]``, ``s_axil_awaddr[4]`` and
``s_axil_awaddr[7]``. On these four the model differs by up to 1.73 ps at
SS and 2.32 ps at FF, pessimistic for setup and optimistic for hold, while
their hold slack beyond the budget is at least 39.9 ps at FF (run views-6).
The times and slacks below are read as in Port timing:

==============  ==============  ==============  ===============  ===============
inputs          setup / hold,   setup / hold,   slack setup /    slack setup /
                SS (ps)         FF (ps)         hold, SS (ps)    hold, FF (ps)
==============  ==============  ==============  ===============  ===============
``tg_``         -47.4 / 170.7   -66.2 / 134.4   353.5 / 81.7     464.8 / 28.9
``m_axi_``      120.3 / 173.8   46.2 / 129.7    43.9 / 81.7      211.2 / 33.7
``s_axil_``     69.9 / 201.4    -12.8 / 133.7   552.5 / 81.6     738.6 / 33.8
``core_rst_n``  119.8 / 171.3   57.5 / 130.7    45.8 / 84.1      201.5 / 34.9
``cfg_rst_n``   349.1 / 132.1   155.9 / 92.7    274.5 / 131.1    572.3 / 68.0
``scan_in``     18.6 / 211.2    -28.7 / 139.0   139.4 / 64.5     286.6 / 30.3
==============  ==============  ==============  ===============  ===============

==============  ==================  ==================  ===============  ===============
outputs         clock-to-output,    clock-to-output,    slack setup /    slack setup /
                latest at SS (ps)   earliest at FF      hold, SS (ps)    hold, FF (ps)
                                    (ps)
==============  ==================  ==================  ===============  ===============
``px_``         466.2               236.1               292.2 / 96.6     411.7 / 44.3
``m_axi_``      506.7               224.8               159.1 / 81.9     292.5 / 32.0
``s_axil_``     662.5               249.2               463.7 / 133.3    671.2 / 61.2
``scan_out``    566.6               223.1               94.5 / 70.2      254.5 / 30.4
==============  ==================  ==================  ===============  ===============

Latency and memory traffic of ptw3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each refinement iteration takes six cycles ahead of the cache request, so
the request comes 6 cycles later in ``ptw3``. The output latency stays 300
cycles, because the lead FIFO is six cycles shorter (257 cycles against
263):

==================================  =================  =====================  ===============================
figure                              limit              measured               run, commit
==================================  =================  =====================  ===============================
request latency (``m_axi_arvalid``  at most 48 cycles  40 for every pixel,    bench, every run, signoff-6,
of the pixel's first miss)                             equal to the model's   96f82cb
output latency (``px_valid``)       at most 320        300 for every pixel,   bench, every run, signoff-6,
                                    cycles             equal to the model's   96f82cb
throughput, sustained stream        at least 888       888.9 pixels per       bench ``workload``,
                                    pixels per 1,000   1,000 cycles           signoff-6, 96f82cb
                                    cycles
==================================  =================  =====================  ===============================

The shorter lead leaves a fill 254 cycles from its request to the filter's
check, against 260 in ``ptw``, so the lead covers an interconnect read
latency of about 194 cycles up to a vertical slope of 1/32 and about 184
at 1/16, six fewer than in ``ptw``. Beyond that, late
fills are counted in ``ERR_LATE`` and show the border color, and the block
never stalls. The third depth copy is written from the same bursts as the
other two, so the AXI4 traffic is that of ``ptw``.

Power of ptw3
~~~~~~~~~~~~~

Measured as for ``ptw``, with the final stage's extracted routes (run
signoff-6, commit 96f82cb):

==========================================  ==================  ===================
figure                                      TT (0.7 V, 25 C)    SS (0.63 V, 100 C)
==========================================  ==================  ===================
standard cells at full load                 32.92 mW            27.77 mW
standard cells idle                         2.06 mW             2.65 mW
idle to full load (at most 15 %)            6.27 %              9.52 %
whole block at full load, sign-off's        80.67 mW            not measured
power check
==========================================  ==================  ===================

The SRAM figures of ``ptw3`` are estimates for the reasons that Estimates
gives, and the third depth copy is taken at 1 mW in the IR analysis.
