views-2: the hand-off views of the layout with the ECO stage
============================================================

The layout changed after views-1. The unit clock gates are fixed at the root
of ``core_clk`` (cts-gates-1), synthesis makes one more register copy, and the
ECO stage repairs hold on the extracted routes to a margin of 10 ps at both
corners. The final database of commit 3893c4d was copied from that commit's
build into a build folder of its own. The stamp of every stage matched the
sources of the checkout, so ``make views`` (4 threads) ran the views alone,
in 57 s. The copied GDS was touched first, because the checkout's merge
script was newer than it and make would have merged it again. The views were then read with the scratch scripts of views-1,
which were not committed, one corner a session.

The ECO stage and the final stage report, with both corners loaded:

.. code-block:: text

   eco: to repair, ff hold at 3.1 ps, under the 10 ps margin
   eco: 2276 cells added, 0 removed, 444 resized or moved, 4936 nets to route again
   eco: 0 router violations
   ss setup: worst slack 15.4 ps, total negative slack 0.0 ps over 0 endpoints
   ss hold: worst slack 26.9 ps, total negative slack 0.0 ps over 0 endpoints
   ff setup: worst slack 184.5 ps, total negative slack 0.0 ps over 0 endpoints
   ff hold: worst slack 12.7 ps, total negative slack 0.0 ps over 0 endpoints

With the fast corner alone the worst hold slack is also +12.70 ps, at the
scan input of ``g_refine[0].u_refine.upper_digits_high_3[11]``.

Results
-------

=====================================  ==========================  ==========================
figure                                 views-1, layout of e642bbe  views-2, layout of 3893c4d
=====================================  ==========================  ==========================
SS setup, SS hold                      +17.8 ps, +20.9 ps          +15.4 ps, +26.9 ps
FF setup, FF hold                      +199.8 ps, +7.5 ps          +184.5 ps, +12.7 ps
standard cells and taps                129,327                     132,728
area with macros                       32,518 um2                  32,826 um2
SLVT cells                             5,056                       9,002
``core_clk`` mean insertion, SS / FF   272.1 / 166.2 ps            287.2 / 174.4 ps
``core_clk`` spread, SS / FF           33.4 / 24.7 ps              38.6 / 26.8 ps
``cfg_clk`` mean insertion, SS / FF    276.4 / 169.0 ps            287.0 / 174.7 ps
port registers from the mean, SS       18.1 ps (core), 7.8 (cfg)   17.1 ps (core), 5.2 (cfg)
port registers from the mean, FF       9.2 ps (core), 6.0 (cfg)    9.0 ps (core), 3.7 (cfg)
``core_clk`` minus ``cfg_clk``, SS/FF  -4.3 / -2.7 ps              +0.3 / -0.4 ps
model against block, port timing       within 2.1 ps               within 2.2 ps
least input setup slack, SS            50.8 ps (``core_rst_n``)    40.4 ps (``core_rst_n``)
least input hold slack, FF             24.4 ps (``scan_in``)       36.7 ps (``s_axil_``)
least output setup slack, SS           111.1 ps (``scan_out``)     149.6 ps (``scan_out``)
least output hold slack, FF            47.8 ps (``m_axi_``)        39.0 ps (``m_axi_``)
cell power, TT, idle / full            4.782 / 45.533 mW, 10.50 %  4.781 / 45.978 mW, 10.40 %
cell power, SS, idle / full            4.463 / 36.737 mW, 12.15 %  4.831 / 37.578 mW, 12.86 %
=====================================  ==========================  ==========================

The port slacks are those beyond the budgets when the models are timed with
a BUFx2 at each input, 4 fF at each output and the 5 % derate, counted from
the mean clock arrival.

Abstract
--------

The outline is unchanged, 299.268 x 187.920 um. The supply pins are the same
29 VDD and 30 VSS straps on M9 and 18 VDD and 19 VSS straps on M8, and M1 to
M7 and the threshold implants are blocked over the whole outline. Every
signal pin keeps its edge and layer, but the pin placer put 303 of the 374
at other points of their regions, because the netlist changed. The ``tg_``
pins moved from 110.3 to 112.4 um to 98.7 to 101.1 um, the ``px_`` pins now
end at 125.4 um instead of 128.4 um, and ``cfg_rst_n`` moved from 76.6 to
83.3 um. The other groups span the same stretch of their edge as before.

Timing models
-------------

Both models have the same pins and arcs as before: setup and hold on 214
inputs and clock-to-output on 128 outputs. Views-1 gave 127 outputs, a
miscount, since its models also had 128. The latest and earliest arrival
that each input allows, and the clock-to-output of each output, equal the
block's own within 2.2 ps at SS and at FF. The model's minimum period of
``core_clk`` at SS is 910.6 ps, which leaves the 15.4 ps of the block's SS
setup slack. Without the chip's derate the clock-to-output of ``px_valid``
at SS reads 22.2 ps short (444.2 ps against 466.4 ps).

The ``tg_`` inputs changed most. Their worst setup time at SS fell from
+25.9 to -65.0 ps and their hold time rose from 152.9 to 172.6 ps, so the
setup slack beyond the budget rose from 279.1 to 355.4 ps. The least input
setup slack at SS is still ``core_rst_n``, 40.4 ps, with ``m_axi_`` next at
45.1 ps (70.8 ps before).

Constraints
-----------

Both SDC files equal those of views-1 line for line, except for the
reference registers, which are now ``u_depth_loader.slot_row[20]`` for
``core_clk`` (0.19 ps from the mean at SS and at FF) and
``u_regs.pending[940]`` for ``cfg_clk`` (0.05 ps and 0.00 ps).

Read at one corner a session, the functional SDC gives the port slack of the
project's constraints within 1.1 ps at SS and within 0.7 ps on the inputs at
FF. At FF the ``px_`` and ``m_axi_`` outputs read 3.8 to 4.1 ps more slack
with the written SDC, and ``scan_out`` reads 11.6 ps less setup and 4.2 ps
more hold slack. The cause is the clock reconvergence credit between the
launching register and the reference register. A session of one corner
picks another reference register than the written file names, and the two
share different lengths of tree with each launching register:

.. code-block:: text

   path at FF                     project's constraints   written SDC
   px_frame_start, setup          3.29 ps                 6.78 ps
   scan_out[15], setup            15.13 ps                3.29 ps

The written file names the register that the final stage uses with both
corners loaded, so it agrees with the flow's own timing, and the view script
was not changed.

Clocks and power
----------------

``make clock-report`` on the final database:

.. code-block:: text

   clock     corner  sinks      min     mean      max  spread  ports   offset  window  worst
   core_clk  ss      22339    276.8    287.2    315.4    38.6   4253     17.1    46.3  u_frame.active[1009]$_SDFFE_PP0P_/CLK
   core_clk  ff      22339    165.7    174.4    192.5    26.8   4253      9.0    46.3  u_cache.u_filter.px_frame_start$_SDFF_PP0_/CLK
   cfg_clk   ss       1556    282.5    287.0    292.2     9.6   1556      5.2    92.6  u_regs.pending[1035]$_SDFFE_PP0P_/CLK
   cfg_clk   ff       1556    171.0    174.7    178.3     7.3   1556      3.7    92.6  u_regs.pending[1]$_SDFFE_PP0P_/CLK
   tree difference at ss: core_clk minus cfg_clk is 0.3 ps
   tree difference at ff: core_clk minus cfg_clk is -0.4 ps
   clock report: PASS

The mean insertion delay of ``core_clk`` grew by 15 ps at SS. Cts-gates-1
saw it grow by 10 ps at the clock-tree stage, where the builder pads the five
smaller gated subtrees to match the cache's. The models carry it
as clock-tree paths of 255.5 to 322.9 ps (``core_clk``) and 268.6 to
310.9 ps (``cfg_clk``) at SS, and 156.6 to 196.3 ps and 165.5 to 185.5 ps at
FF, read at a 10 ps clock slew.

``make gate-power`` (4 threads, 6.5 minutes) printed 888.9 pixels for each
1,000 cycles and latencies of 34 and 300 cycles on the final netlist, and
at TT:

.. code-block:: text

   power: full standard-cell power 45.978 mW
   power: idle standard-cell power 4.781 mW
   FIGURE idle_to_full_percent 10.40
   power: PASS

The same two activity files were annotated with the SS libraries by the
uncommitted copy of ``scripts/gate_power.tcl`` of views-1, which differs
from it only in the corner of the cell libraries: 37.578 mW at full load and
4.831 mW idle, 12.86 %. The idle figure at SS rose by 0.37 mW. Standard-cell
leakage rose by 0.41 mW (1.159 against 0.745 mW), because the layout holds
9,002 SLVT cells against 5,056, 819 of them scan flip-flops against 222,
while the rest of the idle power fell by 0.05 mW.

Not checked
-----------

The GDS, netlist and SPEF of the views are byte for byte the final stage's
files (cmp) and were not read further. No chip exists, so the abstract was
not placed or routed in one. The models are of the functional mode only, and
shift timing was not read. The sign-off command was not run on this layout,
so the IR drop, the whole-block power, sign-off's port-register skew and its
slack are still those of signoff-1 on the layout of commit e549ab4.
