Integrating Fatsia-PTW
======================

``ptw`` is the positional timewarp engine of one eye panel. It takes the
panel's pixel timing on ``tg_``, reads the rendered eye buffer and the
inverse-depth grid through a 128-bit AXI4 read port, and sends RGB10 pixels
to the compositor on ``px_``. Software programs it over AXI4-Lite. The
display processor holds two copies, one for each eye, and each copy is a
hard block with its own GDS, abstract, timing models and constraints.

This guide describes the block at commit a73d5ff. One ``make signoff``
from a clean checkout of it built both levels and printed ``SIGNOFF PASS``
for each (run signoff-7). Its layouts are those of run route-8 (commit
f2d9ed2), laid out again for changes to ``ERR_INPUT`` after release 1.2
(commit 77802d1), and the committed views are those that ``make views``
built from them (commit c6c22b3, run views-7). Every release keeps the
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
(81.11 against 74.06 mW at TT, run signoff-7).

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
within 1.5 ps on every port but two inputs at each level, which Port timing
and Clocks and port timing of ptw3 list (run views-7, commit c6c22b3).
Shift mode has no model, so time it with the netlist, the SPEF and
``ptw_shift.sdc``.

The two SDC files keep the budgets, drivers and loads of the block's
constraints. Each budget names as its reference the register nearest the
mean clock arrival at SS and FF, so the files read without any script of
the project.

The abstract, both models and both SDC files of each level are also kept in
the repository, in ``views/ptw`` and ``views/ptw3``. They are generated
files. Their first line names the level and the last commit that changed
the layout's sources, and sign-off's ``rebuilt`` check holds them equal to
the views that ``make views`` builds (run signoff-7). Take the GDS, the
netlist and the SPEF from ``make views``.

Outline and pins
----------------

The outline is 299.268 x 187.920 um (56,238.4 um2, against the goal of at
most 56,239 um2), with the core 1.08 um inside it. Signal pins are
0.024 um wide and 0.084 um deep, on M5 at the north and south edges and on
M4 at the east and west edges. Positions are pin centres, counted from the
west end of the north and south edges and from the south end of the east
and west edges, in orientation R0 (run views-7, commit c6c22b3):

=====  =================================  =====  ====================
edge   ports                              layer  position (um)
=====  =================================  =====  ====================
north  ``s_axil_*`` (106 pins)            M5     4.1 to 33.7
north  ``m_axi_*`` (195 pins)             M5     164.6 to 292.1
west   ``tg_*`` (3 pins)                  M4     87.8 to 89.0
east   ``px_*`` (33 pins)                 M4     102.1 to 121.5
south  ``scan_*`` (33 pins)               M5     4.8 to 68.2
south  ``cfg_rst_n``, ``core_rst_n``      M5     86.6, 88.9
south  ``cfg_clk``, ``core_clk``          M5     93.9, 104.8
=====  =================================  =====  ====================

Every pin keeps the edge, layer and region of release 1.2. Against the
views of commit 1e54ec8, the pin placer put 309 of the 374 signal pins at
other points within their regions, because the netlist changed. The groups
whose span changed are ``tg_`` (88.4 to 90.9 um before) and ``px_``
(102.1 to 124.1 um), and ``cfg_rst_n`` moved from 88.4 um. The clock pins
did not move. Route signals to the block on M1 to M7 only. Nothing of yours
may cross the block below M8.

Supply
------

The block's supply pins are its own grid straps on M8 and M9, all 1.6 um
wide, a VDD and a VSS strap in every 10 um. Coordinates are those of the
block's lower-left corner (runs views-2 to views-7, unchanged):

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
drops 1.00 % on VDD and 1.26 % on VSS (run signoff-7, commit a73d5ff). If
the block's cells must see at most 2 % in the chip, your grid has 1.00 %
on VDD and 0.74 % on VSS down to the block's pins. These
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
the registers' clock pins, midway between early and late (run views-7,
``make clock-report``, layout of commit f2d9ed2). The last column is the
largest distance of a port register from the mean, against the window that
sign-off allows.

========  ======  =========  ==========  =========  ===========================
clock     corner  min (ps)   mean (ps)   max (ps)   port registers (ps)
========  ======  =========  ==========  =========  ===========================
core_clk  SS      235.9      277.8       299.2      21.4 of 46.3
core_clk  FF      155.9      180.4       194.0      11.7 of 46.3
cfg_clk   SS      269.8      276.6       285.9      9.4 of 92.6
cfg_clk   FF      167.0      172.6       178.6      6.0 of 92.6
========  ======  =========  ==========  =========  ===========================

The ``core_clk`` tree arrives 1.2 ps after the ``cfg_clk`` tree at SS and
7.8 ps after it at FF (run views-7). Sign-off measured the port registers
at 20.1 ps (``core_clk``) and 9.2 ps (``cfg_clk``) from the mean at SS
(run signoff-7, commit a73d5ff). The models carry the insertion delay as
clock-tree paths, 218.3 to 315.7 ps for ``core_clk`` and
257.6 to 309.5 ps for ``cfg_clk`` at SS, and 147.8 to 200.5 ps and 161.9 to
184.4 ps at FF, read at a 10 ps clock slew (run views-7, commit c6c22b3).
Below the unit gates, the banks that load in few cycles have gates of their
own, each driving at most 12 registers without a buffer.

The block keeps at least 10 ps of hold on every path at SS and at FF. The
layout's ECO stage repairs hold on the extracted routes with a margin of
13 ps, because sign-off reads FF hold up to 2.1 ps below the flow. The
repair times the buffers that it adds on estimated wires, so their detailed
routes can take back a fraction of a picosecond. The final layout keeps
+12.5 ps at FF in the final stage's report (run route-8, commit f2d9ed2),
and sign-off measured +12.0 ps (run signoff-7, commit a73d5ff), which a goal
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
input, 4 fF at each output and the 5 % derate (run views-7, commit
c6c22b3). The block's own constraints count each budget from one register's
late or early arrival, so they leave somewhat less on some ports.

==============  ==============  ==============  ===============  ===============
inputs          setup / hold,   setup / hold,   slack setup /    slack setup /
                SS (ps)         FF (ps)         hold, SS (ps)    hold, FF (ps)
==============  ==============  ==============  ===============  ===============
``tg_``         36.0 / 177.8    -31.0 / 136.0   266.6 / 79.5     428.0 / 29.8
``m_axi_``      114.7 / 183.0   42.0 / 137.8    46.9 / 75.5      214.1 / 28.8
``s_axil_``     35.2 / 171.4    -24.5 / 125.9   578.1 / 93.8     746.0 / 36.6
``core_rst_n``  111.3 / 164.6   56.4 / 115.7    49.3 / 95.7      200.5 / 52.5
``cfg_rst_n``   423.6 / 133.4   184.4 / 95.6    198.8 / 131.5    542.0 / 66.9
``scan_in``     25.8 / 246.1    -23.0 / 156.0   138.5 / 60.9     281.6 / 29.4
==============  ==============  ==============  ===============  ===============

==============  ==================  ==================  ===============  ===============
outputs         clock-to-output,    clock-to-output,    slack setup /    slack setup /
                latest at SS (ps)   earliest at FF      hold, SS (ps)    hold, FF (ps)
                                    (ps)
==============  ==================  ==================  ===============  ===============
``px_``         507.6               249.2               258.3 / 121.9    399.6 / 52.7
``m_axi_``      519.2               239.4               150.6 / 109.7    297.1 / 43.6
``s_axil_``     657.7               238.9               470.0 / 107.9    692.6 / 47.9
``scan_out``    572.4               257.4               97.4 / 138.6     251.3 / 60.6
==============  ==================  ==================  ===============  ===============

The inputs without a check are ``scan_en``, held at 0 in functional mode,
and the unread ``m_axi_rresp[0]``, ``s_axil_awaddr[1:0]`` and
``s_axil_araddr[1:0]``. ``m_axi_arlen``, ``m_axi_arsize``,
``m_axi_arburst``, ``m_axi_araddr[6:0]``, ``s_axil_bresp`` and
``s_axil_rresp`` are constant and have no arc.

Against the block's own port timing, the models agree within 1.02 ps at SS
and 1.29 ps at FF on every port but two scan inputs. ``scan_in[1]`` differs
by up to 1.87 ps and ``scan_in[7]`` by up to 1.51 ps at FF, and neither by
more than 1.24 ps at SS (run views-7). The views are held to 1.5 ps. On
these pins the model is pessimistic for setup and optimistic for hold, and
the block keeps at least 27.9 ps of hold beyond the budget at FF on them.
Each drives about 75 to 78 um of wire to its first cell, which the model
lumps at the pin.

Throughput and latency
----------------------

Latency is counted in ``core_clk`` cycles from the edge that samples
``tg_valid`` to the edge that launches the result. The testbench checks
every pixel's latency against the reference model's.

==================================  =================  =====================  ===============================
figure                              limit              measured               run, commit
==================================  =================  =====================  ===============================
request latency (``m_axi_arvalid``  at most 48 cycles  34 for every pixel,    bench, every run, signoff-7,
of the pixel's first miss)                             equal to the model's   a73d5ff
output latency (``px_valid``)       at most 320        300 for every pixel,   bench, every run, signoff-7,
                                    cycles             spread 0, equal to     a73d5ff
                                                       the model's
throughput, sustained stream        at least 888       888.9 pixels per       bench ``workload``, signoff-7,
                                    pixels per 1,000   1,000 cycles           a73d5ff
                                    cycles
==================================  =================  =====================  ===============================

The same workload on the final netlist in the simulator gave 888.9, 34 and
300 again (``make gate-power`` in run signoff-7). The request latency is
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
standard cells at full load                 30.10 mW            25.37 mW             signoff-7, a73d5ff
standard cells idle                         1.88 mW             2.41 mW              signoff-7, a73d5ff
idle to full load (at most 15 %)            6.25 %              9.48 %               signoff-7, a73d5ff
whole block at full load, sign-off's        74.06 mW, of which  not measured         signoff-7, a73d5ff
power check                                 45.27 mW in the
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
- the SRAMs' share of the block's power, 45.27 of the 74.06 mW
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
layout before route-7. At commit a73d5ff its sign-off run printed
``SIGNOFF PASS`` (run signoff-7). Every figure below is that of the run it
names.

Outline and pins of ptw3
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 300.888 x 189.000 um (56,867.8 um2, against the goal of at
most 56,868.0 um2), with the core 1.08 um inside it. Signal pins have the
size and layers of ``ptw`` and lie on the same edges, at these positions
(run views-7, commit c6c22b3):

=====  =================================  =====  ====================
edge   ports                              layer  position (um)
=====  =================================  =====  ====================
north  ``s_axil_*`` (106 pins)            M5     4.1 to 33.9
north  ``m_axi_*`` (195 pins)             M5     165.4 to 293.5
west   ``tg_*`` (3 pins)                  M4     80.6 to 83.1
east   ``px_*`` (33 pins)                 M4     102.3 to 108.8
south  ``scan_*`` (33 pins)               M5     4.8 to 69.0
south  ``cfg_rst_n``, ``core_rst_n``      M5     80.3, 90.2
south  ``cfg_clk``, ``core_clk``          M5     97.7, 104.8
=====  =================================  =====  ====================

Against the views of commit 1e54ec8 the pin placer moved 302 of the 374
signal pins within their regions. The groups whose span changed are ``tg_``
(75.9 to 78.2 um before) and ``px_`` (102.3 to 109.8 um), and ``cfg_clk``
moved from 95.1 um.

The supply straps stand at the points of ``ptw``, so the same chip grid
fits both levels. The M9 straps run from y = 1.071 to 187.929 um, and the
M8 straps keep the x spans of ``ptw``. With the feed on its M9 pins the
block drops 1.07 % on VDD and 0.77 % on VSS (run signoff-7), which
leaves your grid 0.93 % on VDD and 1.23 % on VSS. These are estimates, as
for ``ptw``.

Clocks and port timing of ptw3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` gives these insertion delays for ``ptw3`` (run
views-7, layout of commit f2d9ed2):

========  ======  =========  ==========  =========  ===========================
clock     corner  min (ps)   mean (ps)   max (ps)   port registers (ps)
========  ======  =========  ==========  =========  ===========================
core_clk  SS      251.7      275.2       301.6      18.4 of 46.3
core_clk  FF      164.6      179.8       206.0      9.2 of 46.3
cfg_clk   SS      268.6      274.0       280.3      6.3 of 92.6
cfg_clk   FF      168.8      172.3       176.2      3.9 of 92.6
========  ======  =========  ==========  =========  ===========================

The ``core_clk`` tree arrives 1.2 ps after the ``cfg_clk`` tree at SS and
7.5 ps after it at FF (run views-7). The final layout keeps +13.2 ps of
hold at FF in the final stage's report (run route-8). Sign-off measured the
port registers at 17.8 ps (``core_clk``) and 6.1 ps (``cfg_clk``) from the
mean at SS, and the hold slack at FF at +11.1 ps, against the goal of 10 ps
(run signoff-7).
The models carry the trees as clock-tree paths of 231.9 to 306.7 ps
(``core_clk``) and 256.3 to 300.4 ps (``cfg_clk``) at SS, and 155.7 to
212.3 ps and 163.8 to 182.2 ps at FF (run views-7, commit c6c22b3).

Timed as for ``ptw``, the models give the block's own port timing within
1.11 ps at SS and 1.50 ps at FF on every port but two register port inputs,
``s_axil_wdata[24]`` and ``s_axil_wdata[29]``. On these two the model
differs by up to 1.49 ps at SS and 2.30 ps at FF, pessimistic for setup and
optimistic for hold, while their hold slack beyond the budget is at least
34.9 ps at FF (run views-7).
The times and slacks below are read as in Port timing:

==============  ==============  ==============  ===============  ===============
inputs          setup / hold,   setup / hold,   slack setup /    slack setup /
                SS (ps)         FF (ps)         hold, SS (ps)    hold, FF (ps)
==============  ==============  ==============  ===============  ===============
``tg_``         -37.9 / 179.9   -64.0 / 134.0   341.2 / 76.6     460.9 / 32.6
``m_axi_``      107.0 / 181.9   35.9 / 138.0    45.5 / 73.5      214.7 / 27.5
``s_axil_``     53.0 / 205.0    -6.9 / 141.0    565.0 / 84.5     728.7 / 33.5
``core_rst_n``  115.4 / 179.5   59.4 / 128.2    43.9 / 81.4      195.5 / 40.9
``cfg_rst_n``   395.0 / 135.4   167.5 / 97.4    229.6 / 126.7    559.0 / 64.8
``scan_in``     2.3 / 182.4     -34.7 / 138.1   162.0 / 83.6     293.7 / 28.2
==============  ==============  ==============  ===============  ===============

==============  ==================  ==================  ===============  ===============
outputs         clock-to-output,    clock-to-output,    slack setup /    slack setup /
                latest at SS (ps)   earliest at FF      hold, SS (ps)    hold, FF (ps)
                                    (ps)
==============  ==================  ==================  ===============  ===============
``px_``         473.1               230.6               287.4 / 75.1     411.1 / 36.1
``m_axi_``      485.3               230.0               182.0 / 82.9     307.5 / 35.4
``s_axil_``     697.4               235.6               428.1 / 98.3     656.5 / 45.1
``scan_out``    580.1               230.0               80.9 / 79.1      246.3 / 35.4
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
request latency (``m_axi_arvalid``  at most 48 cycles  40 for every pixel,    bench, every run, signoff-7,
of the pixel's first miss)                             equal to the model's   a73d5ff
output latency (``px_valid``)       at most 320        300 for every pixel,   bench, every run, signoff-7,
                                    cycles             equal to the model's   a73d5ff
throughput, sustained stream        at least 888       888.9 pixels per       bench ``workload``,
                                    pixels per 1,000   1,000 cycles           signoff-7, a73d5ff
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
signoff-7, commit a73d5ff):

==========================================  ==================  ===================
figure                                      TT (0.7 V, 25 C)    SS (0.63 V, 100 C)
==========================================  ==================  ===================
standard cells at full load                 33.35 mW            28.04 mW
standard cells idle                         1.96 mW             2.53 mW
idle to full load (at most 15 %)            5.89 %              9.02 %
whole block at full load, sign-off's        81.11 mW            not measured
power check
==========================================  ==================  ===================

The SRAM figures of ``ptw3`` are estimates for the reasons that Estimates
gives, and the third depth copy is taken at 1 mW in the IR analysis.
