views-3: the hand-off views of release 1.1
==========================================

The views of the route-5 layout (commit c5caebd) were read as views-2 read
those of release 1.0. They were written into the build folder after the
final stage, from its database and SPEF, and the stamp of the final stage
matches the sources of that commit. Nothing was built again for this
record. The scratch scripts of views-1 and views-2, which were not
committed, were copied and pointed at this build, and each timing session
loaded one corner only. The release 1.0 views and final database came from
a build of commit 78648cc. That build gives the slack, ECO cell count, SLVT
count and reference registers of views-2, and the scripts give its least
port slacks again to within 0.1 ps.

The ECO stage and the final stage report, with both corners loaded:

.. code-block:: text

   eco: to repair, ff hold at 7.1 ps, under the 13 ps margin
   eco: 35 cells added, 0 removed, 4 resized or moved, 78 nets to route again
   eco: 0 router violations
   ss setup: worst slack 8.7 ps, total negative slack 0.0 ps over 0 endpoints
   ss hold: worst slack 32.9 ps, total negative slack 0.0 ps over 0 endpoints
   ff setup: worst slack 188.0 ps, total negative slack 0.0 ps over 0 endpoints
   ff hold: worst slack 13.2 ps, total negative slack 0.0 ps over 0 endpoints

With one corner a session and the project's constraints, the worst setup
slack at SS is +8.67 ps, at ``g_refine[0].u_refine.bottom_3[22]`` from the
depth SRAM's read data. The worst hold slack at FF is +13.22 ps, at the
scan input of ``u_depth_loader.tracking``.

Results
-------

=====================================  ==========================  ==========================
figure                                 views-2, layout of 3893c4d  views-3, layout of c5caebd
=====================================  ==========================  ==========================
SS setup, SS hold                      +15.4 ps, +26.9 ps          +8.7 ps, +32.9 ps
FF setup, FF hold                      +184.5 ps, +12.7 ps         +188.0 ps, +13.2 ps
standard cells and taps                132,728                     113,022
area with macros                       32,826 um2                  30,979 um2
SLVT cells                             9,002                       1,611
signal pins at other points            303 of 374                  310 of 374
``core_clk`` mean insertion, SS / FF   287.2 / 174.4 ps            263.4 / 170.7 ps
``core_clk`` spread, SS / FF           38.6 / 26.8 ps              54.9 / 30.5 ps
``cfg_clk`` mean insertion, SS / FF    287.0 / 174.7 ps            264.1 / 167.7 ps
port registers from the mean, SS       17.1 ps (core), 5.2 (cfg)   18.6 ps (core), 4.9 (cfg)
port registers from the mean, FF       9.0 ps (core), 3.7 (cfg)    11.7 ps (core), 4.5 (cfg)
``core_clk`` minus ``cfg_clk``, SS/FF  +0.3 / -0.4 ps              -0.7 / +3.0 ps
model against block, port timing       within 2.2 ps               within 1.5 ps
model's minimum period, SS             910.6 ps                    917.3 ps
least input setup slack, SS            40.4 ps (``core_rst_n``)    49.1 ps (``m_axi_arready``)
least input hold slack, FF             36.7 ps (``s_axil_``)       27.4 ps (``m_axi_rdata[3]``)
least output setup slack, SS           149.6 ps (``scan_out``)     110.8 ps (``scan_out[15]``)
least output hold slack, FF            39.0 ps (``m_axi_``)        31.4 ps (``m_axi_araddr[7]``)
cell power, TT, idle / full            4.781 / 45.978 mW, 10.40 %  1.702 / 28.200 mW, 6.04 %
cell power, SS, idle / full            4.831 / 37.578 mW, 12.86 %  2.179 / 23.729 mW, 9.18 %
=====================================  ==========================  ==========================

The port slacks are those beyond the budgets when the models are timed with
a BUFx2 at each input, 4 fF at each output and the 5 % derate, counted from
the mean clock arrival. The cell and area figures are from the final
stage's cell report, and the SLVT count from the final netlist.

Abstract
--------

The outline is unchanged, 299.268 x 187.920 um. The supply pins are the same
29 VDD and 30 VSS straps on M9 and 18 VDD and 19 VSS straps on M8, and M1 to
M7 and the threshold implants are blocked over the whole outline. Every
signal pin keeps its edge and layer, and the clock pins are still
``USE CLOCK``. The pin placer put 310 of the 374 at other points of their
regions: 193 of 195 ``m_axi_`` pins, 100 of 106 ``s_axil_``, 10 of 33
``scan_``, 2 of 33 ``px_``, the three ``tg_`` pins and both resets. These
groups now span another stretch of their edge:

==================  ======================  ======================
pins                release 1.0             release 1.1
==================  ======================  ======================
``tg_`` (west)      98.7 to 101.1 um        88.3 to 106.0 um
``px_`` (east)      102.1 to 125.4 um       102.1 to 114.3 um
``cfg_rst_n``       83.3 um                 88.9 um
``core_rst_n``      88.9 um                 88.8 um
==================  ======================  ======================

``tg_valid`` and ``tg_line_start`` moved down by 12 and 10 um, and
``tg_frame_start`` moved up by 5 um. Of the ``px_`` pins only
``px_frame_start`` (125.4 to 114.2 um) and ``px_line_start`` (108.9 to
113.1 um) moved. The two resets now sit on neighbouring M5 tracks of the
south edge, 0.096 um apart.

Timing models
-------------

Both models have the same pins and arcs as before: setup and hold on 214
inputs and clock-to-output on 128 outputs. The inputs without a check are
the clocks, ``scan_en`` and the five unread address and response bits, and
the outputs without an arc are the 24 constant ones. The latest and
earliest arrival that each input allows, and the clock-to-output of each
output, equal the block's own within 1.1 ps at SS and within 1.5 ps at FF,
the largest differences being on the ``s_axil_`` inputs. The model's
minimum period of ``core_clk`` at SS is 917.3 ps, which leaves 8.6 ps, the
block's own SS setup slack (8.67 ps) within 0.1 ps. Without the chip's
derate the clock-to-output of ``px_valid`` at SS reads 21.1 ps short
(427.8 ps against 449.0 ps).

The ``tg_`` inputs changed most again. Their worst setup time at SS rose
from -65.0 to +4.2 ps and their hold time fell from 172.6 to 101.2 ps, so
the setup slack beyond the budget fell from 355.4 to 312.3 ps and the hold
slack at FF rose from 41.3 to 59.8 ps. The least input setup slack at SS is
now ``m_axi_arready``, 49.1 ps (45.1 ps in views-2), with ``core_rst_n`` at
58.8 ps. At FF the input hold slack fell on every group of ``core_clk`` and
``cfg_clk`` inputs except ``tg_`` and ``cfg_rst_n``: ``m_axi_`` from 38.4
to 27.4 ps, ``s_axil_`` from 36.7 to 28.5 ps and ``scan_in`` from 38.8 to
29.5 ps. The least output setup slack at SS is still ``scan_out``, 110.8 ps
against 149.6 ps, and ``px_`` outputs fell from 266.2 to 237.0 ps.

Constraints
-----------

Both SDC files equal those of release 1.0 line for line, except for the
reference registers, which are now ``u_eval.direction_valid[1]_copy6`` for
``core_clk`` (0.02 ps from the mean at SS, 0.03 ps at FF) and
``u_regs.pending[398]`` for ``cfg_clk`` (0.01 ps and 0.05 ps).

Read at one corner a session, the functional SDC gives the port slack of the
project's constraints within 1.1 ps on the inputs at SS and within 0.9 ps
at FF, and within 0.2 ps on the ``cfg_clk`` ports at both. The ``px_`` and
``m_axi_`` outputs read 7.3 to 7.4 ps more setup and hold slack with the
written SDC at SS (views-2: within 1.1 ps) and 4.6 to 4.7 ps more at FF.
``scan_out`` reads from 15.8 ps less to 24.1 ps more at SS, and from 16.0
ps less to 15.2 ps more at FF. As in views-2 the cause is the clock
reconvergence credit between the launching register and the reference
register. A session of SS alone picks ``u_cache.u_tags.lines[2][7][3]``,
below the cache's unit gate, which shares only the root buffer with the
``px_`` and ``m_axi_`` output registers. The other 1.1 ps is the later
arrival of that register (285.9 ps against 284.8 ps), which also moves the
inputs:

.. code-block:: text

   path at SS, setup      project's constraints     written SDC
                          credit      slack         credit      slack
   px_frame_start         6.00 ps     220.88 ps     12.23 ps    228.20 ps
   scan_out[14]           22.86 ps    159.19 ps     6.00 ps     143.42 ps
   scan_out[3]            6.00 ps     151.99 ps     29.00 ps    176.08 ps

The written file names the registers that the final stage uses with both
corners loaded, and it gives the final stage's FF setup slack at FF alone
(188.05 ps, where the project's constraints give 187.15 ps), so the view
script was not changed.

Clocks and power
----------------

The clock figures come from ``make clock-report``, which reads the final
database and extracts its routes, as in views-2:

========  ======  =====  =====  =====  ======  ============  ======
clock     corner  min    mean   max    spread  port offset   window
========  ======  =====  =====  =====  ======  ============  ======
core_clk  ss      237.5  263.4  292.4  54.9    18.6          46.3
core_clk  ff      158.6  170.7  189.1  30.5    11.7          46.3
cfg_clk   ss      259.2  264.1  268.9  9.7     4.9           92.6
cfg_clk   ff      163.2  167.7  170.7  7.5     4.5           92.6
========  ======  =====  =====  =====  ======  ============  ======

The tree difference, ``core_clk`` minus ``cfg_clk``, is -0.7 ps at SS and
+3.0 ps at FF. The sessions of the block's own port timing on the final
database and its SPEF gave mean arrivals of 263.38 and 264.07 ps at SS and
170.67 and 167.70 ps at FF, equal to these. Against
the final database of views-2, the mean insertion delay of ``core_clk`` is
24 ps less at SS and its spread 16 ps more, because the least arrival is 39
ps less. The models carry the trees as clock-tree paths of 219.2 to 296.8 ps
(``core_clk``) and 246.6 to 288.8 ps (``cfg_clk``) at SS, and 150.0 to 194.2
ps and 157.9 to 179.2 ps at FF, read at a 10 ps clock slew.

``make gate-power`` on this netlist, as in route-5, gives 28.200 mW at full
load and 1.702 mW idle at TT (6.04 %), and the SS annotation of the same
activity gives 23.729 mW and 2.179 mW (9.18 %).

Not checked
-----------

The GDS, netlist and SPEF of the views are byte for byte the final stage's
files (cmp) and were not read further. No chip exists, so the abstract was
not placed or routed in one. The models are of the functional mode only,
shift timing was not read, and ``ptw_shift.sdc`` was only compared line by
line. The power figures were not measured again. Of the
sign-off command only the slack and electrical checks have run on this
layout (route-5), so the IR drop, the whole-block power and sign-off's
port-register skew are still those of signoff-2 on the layout of commit
78648cc.
