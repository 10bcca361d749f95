views-4: the hand-off views of release 1.1 after the clock slew repair
======================================================================

The views of the route-6 layout (commit d36fc9f) were built and read as
views-3 read those of route-5. Route-6 changed the ECO stage alone. It gives
the clock leaves ``clknet_leaf_9__022993_`` and ``clknet_leaf_20__022995_``
a BUFx12f in place of a BUFx8, and its hold repair adds two scan shift
buffers more than in route-5 (``hold19000`` and ``hold19001``). The
instances of the final netlist differ from those of route-5 in these four
cells only.

The build folder held the final layout of route-6. The stamp of every stage
matched the sources of the checkout (commit d7f783f, which differs from
d36fc9f in documents only), so ``make views`` (4 threads) ran the views
alone, in 50 s. Note that ``make -n views`` lists every stage, because the
stamp rules are forced and make cannot tell without running them that no
stamp changes. The hashes of each stage's inputs were therefore compared
with its stamp by hand first. The route-5 views were set aside before the
build, and the scratch scripts of views-3, which were not committed, were
copied and pointed at this build. Each timing session loaded one corner
only. Timed with these scripts, the set-aside models of views-3 gave that
run's outputs byte for byte.

The ECO stage and the final stage report, with both corners loaded:

.. code-block:: text

   eco: to repair, ff hold at 7.1 ps, under the 13 ps margin
   eco: to repair, clock slew 82.9 ps at the registers of clknet_leaf_9__022993_
   eco: to repair, clock slew 70.0 ps at the registers of clknet_leaf_20__022995_
   eco: 37 cells added, 0 removed, 8 resized or moved, 89 nets to route again
   eco: 0 router violations
   ss setup: worst slack 8.6 ps, total negative slack 0.0 ps over 0 endpoints
   ss hold: worst slack 32.7 ps, total negative slack 0.0 ps over 0 endpoints
   ff setup: worst slack 188.0 ps, total negative slack 0.0 ps over 0 endpoints
   ff hold: worst slack 13.2 ps, total negative slack 0.0 ps over 0 endpoints

With one corner a session and the project's constraints, the worst setup
slack at SS is +8.62 ps and the worst hold slack at FF is +13.22 ps, at the
same endpoints as in views-3 (``g_refine[0].u_refine.bottom_3[22]`` from the
depth SRAM's read data, and the scan input of ``u_depth_loader.tracking``).

Results
-------

=======================================  =============================  =============================
figure                                   views-3, layout of c5caebd     views-4, layout of d36fc9f
=======================================  =============================  =============================
SS setup, SS hold                        +8.7 ps, +32.9 ps              +8.6 ps, +32.7 ps
FF setup, FF hold                        +188.0 ps, +13.2 ps            +188.0 ps, +13.2 ps
standard cells and taps                  113,022                        113,024
hold buffers                             7,820                          7,822
area with macros                         30,979 um2                     30,980 um2
SLVT cells                               1,611                          1,611
signal pins moved from the views before  310 of 374                     0 of 374
``core_clk`` mean insertion, SS / FF     263.4 / 170.7 ps               263.4 / 170.7 ps
``core_clk`` spread, SS / FF             54.9 / 30.5 ps                 49.9 / 28.2 ps
``cfg_clk`` mean insertion, SS / FF      264.1 / 167.7 ps               264.1 / 167.7 ps
port registers from the mean, SS         18.6 ps (core), 4.9 (cfg)      18.6 ps (core), 4.9 (cfg)
port registers from the mean, FF         11.7 ps (core), 4.5 (cfg)      11.7 ps (core), 4.5 (cfg)
``core_clk`` minus ``cfg_clk``, SS/FF    -0.7 / +3.0 ps                 -0.7 / +3.0 ps
model against block, port timing         within 1.5 ps                  within 1.5 ps
model's minimum period, SS               917.3 ps                       917.3 ps
least input setup slack, SS              49.1 ps (``m_axi_arready``)    49.1 ps (``m_axi_arready``)
least input hold slack, FF               27.4 ps (``m_axi_rdata[3]``)   27.4 ps (``m_axi_rdata[3]``)
least output setup slack, SS             110.8 ps (``scan_out[15]``)    110.8 ps (``scan_out[15]``)
least output hold slack, FF              31.4 ps (``m_axi_araddr[7]``)  31.4 ps (``m_axi_araddr[7]``)
cell power, TT, idle / full              1.702 / 28.200 mW, 6.04 %      see power-2
cell power, SS, idle / full              2.179 / 23.729 mW, 9.18 %      see power-2
=======================================  =============================  =============================

The slack rows are the final stage's report, and the cell and area rows its
cell report. The SLVT and hold buffer counts are taken from the final
netlist, the hold buffers by the project's repair count script, run into the
scratch folder. The clock rows come from ``make clock-report``. The port
rows are the slack beyond the budgets when the models are timed with a BUFx2
at each input, 4 fF at each output and the 5 % derate, counted from the mean
clock arrival, as in views-3.

Abstract and constraints
------------------------

The abstract and both SDC files are byte for byte those of views-3 (cmp).
The outline, the supply pins and every signal pin therefore stand where
views-3 gives them, and the reference registers are still
``u_eval.direction_valid[1]_copy6`` for ``core_clk`` and
``u_regs.pending[398]`` for ``cfg_clk``. They now lie 0.01 ps from the mean
at SS and 0.03 ps at FF (``core_clk``), and 0.01 ps and 0.05 ps
(``cfg_clk``). Read with the written SDC, every port of the block has the
slack of views-3 within 0.2 ps.

With the project's constraints, a session picks the register nearest the
mean, and that register changed with the small shift of the mean:
``u_cache.u_axi_read.drive_buffer_q[1]_copy68`` at SS (views-3:
``u_cache.u_tags.lines[2][7][3]``) and
``u_cache.u_axi_read.line_buffer[1][1576]`` at FF (views-3:
``line_buffer[0][781]``). The inputs read 1.1 ps more slack with the written
SDC at SS and 0.8 to 0.9 ps at FF, the ``px_`` and ``m_axi_`` outputs 7.3 ps
at SS and 4.6 ps at FF, and the ``cfg_clk`` ports agree within 0.2 ps, as in
views-3. The ``scan_out`` ports now read from 26.2 ps less to 24.1 ps more
with the written SDC at SS (views-3: 15.8 ps less to 24.1 ps more), and from
16.2 ps less to 15.2 ps more at FF. The cause is again the clock
reconvergence credit. The new SS reference is a copy of the same register as
the one that launches ``scan_out[15]`` (``drive_buffer_q[1]_copy75``), and
the two share more of the tree:

.. code-block:: text

   path at SS, setup      project's constraints     written SDC
                          credit      slack         credit      slack
   px_frame_start         6.00 ps     220.90 ps     12.23 ps    228.20 ps
   scan_out[14]           28.49 ps    164.85 ps     6.00 ps     143.42 ps
   scan_out[3]            6.00 ps     152.01 ps     29.00 ps    176.08 ps
   scan_out[15]           33.28 ps    122.11 ps     6.00 ps     95.89 ps

The written SDC gives the same figures as in views-3, and it gives the final
stage's FF setup slack at FF alone (188.05 ps, where the project's
constraints give 187.17 ps), so the view script was not changed.

Timing models
-------------

Both models keep the pins and arcs of views-3. At each corner 15 of the 374
pins differ in the file, the two clocks and 13 ``s_axil_`` pins. Timed as in
views-3, no port's slack moved by more than 0.2 ps (``s_axil_araddr[6]`` and
``s_axil_awaddr[5]``), and the latest and earliest arrivals still equal the
block's own within 1.1 ps at SS and 1.5 ps at FF. The mean arrival of
``core_clk`` at SS fell by 0.014 ps, which changes the last digit of two
slacks: ``core_rst_n`` setup at SS from 58.8 to 58.9 ps, and the
``m_axi_`` output setup at SS from 201.2 to 201.1 ps.

The clock pins changed as follows:

=====================================  ==============  ==============
figure (``core_clk``, ps)              views-3         views-4
=====================================  ==============  ==============
minimum period, SS                     917.26          917.31
minimum period, FF                     624.1           623.6
clock-tree path, SS                    219.2 to 296.8  219.2 to 293.6
clock-tree path, FF                    150.0 to 194.2  150.0 to 194.2
minimum pulse width, falling, SS / FF  136.1 / 82.7    118.5 / 73.0
=====================================  ==============  ==============

The minimum period at SS leaves 8.62 ps, equal to the block's own SS setup
slack. At FF the rising clock-tree path fell from 187.7 to 185.7 ps, and the
falling one keeps 194.2 ps. The ``cfg_clk`` pin keeps its figures. The pulse
width change is taken to come from the faster edges at the two repaired
leaves, and was not traced further.

Clocks and power
----------------

The clock figures come from ``make clock-report``, which reads the final
database and extracts its routes:

========  ======  =====  =====  =====  ======  ============  ======
clock     corner  min    mean   max    spread  port offset   window
========  ======  =====  =====  =====  ======  ============  ======
core_clk  ss      237.5  263.4  287.4  49.9    18.6          46.3
core_clk  ff      158.6  170.7  186.8  28.2    11.7          46.3
cfg_clk   ss      259.2  264.1  268.9  9.7     4.9           92.6
cfg_clk   ff      163.2  167.7  170.7  7.5     4.5           92.6
========  ======  =====  =====  =====  ======  ============  ======

Only the latest arrival of ``core_clk`` moved, by 5.0 ps at SS and 2.3 ps
at FF. A session at SS on each final database read the sinks of the two
leaves (midway between early and late):

=============================  ======  ===============  ===============
leaf                           sinks   route-5, BUFx8   route-6, BUFx12f
=============================  ======  ===============  ===============
``clknet_leaf_9__022993_``     40      279.5 to 289.8   265.6 to 275.5
``clknet_leaf_20__022995_``    21      280.9 to 292.4   267.4 to 278.8
=============================  ======  ===============  ===============

The latest register of route-5 was therefore on ``clknet_leaf_20__022995_``.
The sessions of the block's own port timing gave mean arrivals of 263.37
and 264.07 ps at SS and 170.66 and 167.70 ps at FF, equal to the table.

Power was not measured for this record. Run power-2 measured it on the
route-6 netlist afterwards, with the wires estimated from the placement as
before (28.21 and 1.70 mW at TT, 23.74 and 2.18 mW at SS) and with the
extracted routes that the power check now reads (29.66 and 1.86 mW at TT,
24.90 and 2.31 mW at SS).

Not checked
-----------

The GDS, netlist and SPEF of the views are byte for byte the final stage's
files (cmp) and were not read further. No chip exists, so the abstract was
not placed or routed in one. The models are of the functional mode only,
shift timing was not read, and ``ptw_shift.sdc`` was only compared with that
of views-3. The SRAM-input hold report of the scratch scripts fails as
written, because its cell filter keeps no cell. A copy that finds the
macros by master name gave +14.73 ps at FF and +93.58 ps at SS, both at
``u_cache.u_bank_y1x0.u_macro/wd_in[85]``. Of the sign-off command only the
``clocks``, ``slack`` and ``electrical`` checks have run on this layout
(route-6). The whole sign-off run and the release run of this layout were
made afterwards, as runs signoff-4 and release-3 of commit d7f783f.
