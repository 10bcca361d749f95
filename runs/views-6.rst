views-6: hand-off views of the route-7 layouts
==============================================

Run route-7 laid out both levels again for the ``ERR_INPUT`` change (commit
76eb69e, final DEFs with sha256 cc97c428 for ``ptw`` and 3951d030 for
``ptw3``), and commit 1e54ec8 committed the views that ``make views`` built
from them. This run read those views as views-4 and views-5 read theirs.
Nothing was built. The stamp of every stage of both levels matched the
checkout (commit 96f82cb, which changes no layout source after 76eb69e).
Because ``make -n`` lists every stage, the stamps were checked with
``sha256sum -c`` first. The five small views in each level's build folder
equal the committed ones (cmp). ``make clock-report`` ran on each level with
``LAYOUT_THREADS=4`` and left every stamp and stage file as it was.

The scratch scripts of the earlier records were not committed, so new ones
were written in the build folder. Each session loads one corner. The block
session reads the final database and SPEF with the project's constraints,
except that each budget is given as a number counted from the mean clock
arrival that the session measures. The model session puts the model in a
top with the same ports, a BUFx2 at each input, 4 fF at each output, the
5 % derate and the same budgets. Model minus block is taken port by port
from the worst setup and hold slack. Run on the views of release 1.2
(commit 16768db) with the mean arrivals of views-4 and views-5, the model
sessions gave every figure of the port timing tables of those runs within
0.1 ps.

The clock report of each level:

.. code-block:: text

   ptw   core_clk  ss  22410  238.7  267.7  293.8  55.1  3937  18.7  46.3
   ptw   core_clk  ff  22410  157.7  173.6  196.5  38.8  3937  10.6  46.3
   ptw   cfg_clk   ss   1554  259.8  266.5  271.1  11.2  1554   6.7  92.6
   ptw   cfg_clk   ff   1554  164.7  169.1  173.2   8.5  1554   4.4  92.6
   ptw   unit gate enables at ss: 6 pins, worst setup slack 43.1 ps at u_gate_cache.u_cell/ENA
   ptw   clock report: PASS
   ptw3  core_clk  ss  23525  234.3  272.7  301.5  67.2  3798  18.8  46.3
   ptw3  core_clk  ff  23525  155.2  177.8  202.0  46.9  3798  12.0  46.3
   ptw3  cfg_clk   ss   1556  266.1  271.8  277.7  11.6  1556   6.0  92.6
   ptw3  cfg_clk   ff   1556  166.1  169.2  173.4   7.3  1556   4.2  92.6
   ptw3  unit gate enables at ss: 7 pins, worst setup slack 41.9 ps at u_gate_cache.u_cell/ENA
   ptw3  clock report: PASS

The columns are sinks, least, mean and latest arrival, spread, port
registers, their largest distance from the mean and the window. The block
sessions found the same mean arrivals (267.65 and 266.52 ps at SS for
``ptw``, 272.67 and 271.76 ps for ``ptw3``).

Results
-------

============================================  =============================  ==============================  =============================  ===========================
figure                                        ``ptw``, views-4               ``ptw``, views-6                ``ptw3``, views-5              ``ptw3``, views-6
============================================  =============================  ==============================  =============================  ===========================
SS setup, SS hold                             +8.6, +32.7 ps                 +18.1, +35.9 ps                 +10.8, +31.2 ps                +20.4, +30.0 ps
FF setup, FF hold                             +188.0, +13.2 ps               +186.4, +13.2 ps                +185.0, +13.1 ps               +187.4, +13.2 ps
cells and taps, placed                        113,024                        115,599                         123,831                        124,557
area with macros                              30,980 um2                     31,234 um2                      33,087 um2                     33,186 um2
signal pins moved from the views before       0 of 374                       312 of 374                      first views                    313 of 374
``core_clk`` mean, SS / FF                    263.4 / 170.7 ps               267.7 / 173.6 ps                271.9 / 177.1 ps               272.7 / 177.8 ps
``core_clk`` spread, SS / FF                  49.9 / 28.2 ps                 55.1 / 38.8 ps                  45.5 / 29.9 ps                 67.2 / 46.9 ps
``cfg_clk`` mean, SS / FF                     264.1 / 167.7 ps               266.5 / 169.1 ps                271.8 / 170.0 ps               271.8 / 169.2 ps
port registers from the mean, SS, core / cfg  18.6 / 4.9 ps                  18.7 / 6.7 ps                   17.8 / 6.8 ps                  18.8 / 6.0 ps
port registers from the mean, FF, core / cfg  11.7 / 4.5 ps                  10.6 / 4.4 ps                   8.8 / 3.3 ps                   12.0 / 4.2 ps
``core_clk`` minus ``cfg_clk``, SS / FF       -0.7 / +3.0 ps                 +1.1 / +4.5 ps                  +0.2 / +7.2 ps                 +0.9 / +8.6 ps
unit gate enables, SS                         +42.2 ps                       +43.1 ps                        +49.0 ps                       +41.9 ps
model against block, SS / FF                  1.1 / 1.5 ps                   1.7 / 2.1 ps                    1.9 / 2.4 ps                   1.7 / 2.3 ps
model's minimum period, SS                    917.3 ps                       907.9 ps                        915.1 ps                       902.9 ps
least input setup slack, SS                   49.1 ps (``m_axi_arready``)    44.6 ps (``m_axi_arready``)     48.3 ps (``m_axi_arready``)    43.9 ps (``m_axi_arready``)
least input hold slack, FF                    27.4 ps (``m_axi_rdata[3]``)   26.9 ps (``m_axi_rdata[12]``)   26.9 ps (``m_axi_rdata[12]``)  28.9 ps (``tg_valid``)
least output setup slack, SS                  110.8 ps (``scan_out[15]``)    87.3 ps (``scan_out[15]``)      111.5 ps (``scan_out[14]``)    94.5 ps (``scan_out[15]``)
least output hold slack, FF                   31.4 ps (``m_axi_araddr[7]``)  46.0 ps (``m_axi_araddr[23]``)  40.2 ps (``scan_out[2]``)      30.4 ps (``scan_out[3]``)
============================================  =============================  ==============================  =============================  ===========================

The slack rows are the final stage's report, and the cell and area rows its
cell report (cells less fill and macros). The unit gate enables of views-4
and views-5 are those of release-4. The port rows are the slack beyond the
budgets in the model session. The model's minimum period leaves 18.1 ps at
``ptw`` and 23.1 ps at ``ptw3``, the worst register-to-register slack of a
session of SS alone. The final stage's +20.4 ps at ``ptw3`` is the path from
``m_axi_arready``, whose budget the project's constraints count from the
reference register's late arrival (296.3 ps), where the model session
counts it from the mean.

Timing models
-------------

Both models keep the pins and arcs of views-5, and no port is timed on one
side only. Model minus block, in ps:

=================  ============  ============  ============  ============  ============  ============  ============  ============
ports              ``ptw``       ``ptw``       ``ptw``       ``ptw``       ``ptw3``      ``ptw3``      ``ptw3``      ``ptw3``
                   late, SS      early, SS     late, FF      early, FF     late, SS      early, SS     late, FF      early, FF
=================  ============  ============  ============  ============  ============  ============  ============  ============
``tg_``            -0.1 to 0.0   0.0           0.0           0.0 to 0.1    -0.1 to 0.0   0.0           0.0           0.1
``m_axi_`` in      -0.1 to 0.0   0.0 to 0.1    0.0 to 0.1    0.0 to 0.1    -0.1 to 0.0   -0.1 to 0.1   0.0 to 0.1    0.0 to 0.1
``s_axil_`` in     -1.7 to 0.0   -1.7 to 0.0   -2.1 to 0.0   -1.9 to 0.0   -1.4 to 0.0   -1.7 to 0.0   -2.0 to 0.0   -2.3 to 0.0
resets             -0.1 to 0.0   0.0           0.0           0.0 to 0.1    -0.1 to 0.0   0.0           -0.1 to 0.1   0.0 to 0.1
``scan_in``        -0.9 to 0.0   -1.1 to 0.0   -1.6 to 0.0   -1.3 to 0.1   -0.7 to 0.0   -1.0 to 0.0   -0.9 to 0.1   -1.1 to 0.1
``m_axi_`` out     0.3 to 0.4    0.0           0.2 to 0.3    -0.2 to 0.0   0.2 to 0.3    -0.2 to -0.1  0.3           -0.2 to -0.1
``px_``            0.2 to 0.6    -0.1 to 0.0   0.2 to 0.4    -0.2 to 0.0   0.3 to 0.5    -0.3 to 0.0   0.3 to 0.4    -0.2 to 0.0
``s_axil_`` out    0.2 to 0.5    -0.3 to 0.1   0.2 to 0.3    -0.3 to -0.1  0.3 to 0.5    -0.2 to 0.1   0.2 to 0.4    -0.2 to -0.1
``scan_out``       0.2 to 0.6    -0.4 to 0.0   0.2 to 0.5    -0.2 to 0.0   0.3 to 0.6    -0.2 to 0.0   0.3 to 0.4    -0.2 to -0.1
=================  ============  ============  ============  ============  ============  ============  ============  ============

"Late" is the latest arrival that an input allows, or the latest
clock-to-output, and "early" the earliest. Seven inputs differ by more than
the 1.5 ps that the views are held to. On each of them the model's times
come early, so it is pessimistic for setup and optimistic for hold:

====================  =====  ==================================  ===========  ===========  ========================
port                  level  largest difference (ps)             pin wire     pin net      hold slack beyond the
                                                                 (um)         (fF, FF)     budget, FF, block (ps)
====================  =====  ==================================  ===========  ===========  ========================
``s_axil_wdata[23]``  ptw    1.71 (SS, early), 2.08 (FF, late)   61.3         7.2          36.4
``s_axil_wdata[21]``  ptw    1.53 (FF, early)                    61.5         10.8         37.6
``scan_in[11]``       ptw    1.58 (FF, late)                     66.7         6.4          48.1
``s_axil_wdata[22]``  ptw3   1.73 (SS, early), 2.32 (FF, early)  68.6         17.4         53.8
``s_axil_awaddr[7]``  ptw3   1.96 (FF, late)                     45.0         12.0         55.2
``s_axil_awaddr[4]``  ptw3   1.57 (FF, early)                    46.2         10.6         49.3
``s_axil_wdata[20]``  ptw3   1.65 (FF, early)                    72.6         9.5          39.9
====================  =====  ==================================  ===========  ===========  ========================

Every other port agrees within 1.1 ps at SS and 1.4 ps at FF in ``ptw``,
and within 1.2 ps at SS and 1.5 ps at FF in ``ptw3``. Each of the seven
pins drives one buffer of the timing repair 45 to 73 um away, where the
nearest pins (``s_axil_wdata[0]`` of ``ptw``, ``scan_in[1]``, ``tg_valid``)
reach their input buffer within 7 um on about 1.2 fF. This is the cause
that views-5 gave for ``ptw3``'s three scan inputs, which now agree within
1.1 ps, and the lumped pin load of the model is again taken to be the
cause. It was not traced further, and the view script was not changed.

The clock pins, at a 10 ps clock slew:

=====================================  ==============  ==============  ==============  ==============
figure (ps)                            ``ptw``, SS     ``ptw``, FF     ``ptw3``, SS    ``ptw3``, FF
=====================================  ==============  ==============  ==============  ==============
minimum period, ``core_clk``           907.9           626.4           902.9           623.6
clock-tree path, ``core_clk``          220.1 to 304.6  149.2 to 201.0  216.8 to 313.7  147.1 to 206.1
clock-tree path, ``cfg_clk``           247.1 to 291.1  159.3 to 182.0  255.4 to 299.6  161.1 to 180.3
=====================================  ==============  ==============  ==============  ==============

Abstract and constraints
------------------------

The outline, the supply pins and every pin's edge and layer are those of
release 1.2 at both levels. The supply sections of the abstracts equal
those of commit 16768db line for line. The pin placer moved 312 of the 374
signal pins of ``ptw`` and 313 of ``ptw3`` within their regions:

==================  ====================  ====================  ====================  ====================
pins                ``ptw``, release 1.2  ``ptw``, views-6      ``ptw3``, release     ``ptw3``, views-6
                                                                1.2
==================  ====================  ====================  ====================  ====================
``s_axil_*`` (106)  4.1 to 33.7           4.1 to 33.7, 100      4.1 to 33.9           4.1 to 33.9, 100
                                          moved                                       moved
``m_axi_*`` (195)   164.6 to 292.1        164.6 to 292.1, 190   165.4 to 293.5        165.4 to 293.5, 193
                                          moved                                       moved
``tg_*`` (3)        88.3 to 106.0         88.4 to 90.9          82.2 to 84.9          75.9 to 78.2
``px_*`` (33)       102.1 to 114.3        102.1 to 124.1, 9     102.3 to 110.8        102.3 to 109.8, 11
                                          moved                                       moved
``scan_*`` (33)     4.8 to 68.2           4.8 to 68.2, 8 moved  4.8 to 69.0           4.8 to 69.0, 4 moved
``cfg_rst_n``       88.9                  88.4                  90.1                  80.3
``core_rst_n``      88.8                  88.9                  90.2                  90.2
``cfg_clk``         93.9                  93.9                  108.0                 95.1
``core_clk``        104.8                 104.8                 104.8                 104.8
==================  ====================  ====================  ====================  ====================

Positions are pin centres in um, as in views-5. In ``ptw`` the
``tg_frame_start`` pin moved down by 15.1 um and ``px_frame_start`` up by
9.8 um. In ``ptw3`` the ``cfg_clk`` pin moved 12.9 um west, the first clock
pin to move in either level.

Each SDC file names new reference registers,
``u_depth_loader.beat_data[171]`` and ``u_regs.pending[382]`` in ``ptw``,
``u_depth_loader.beat_data[821]`` and ``u_regs.pending[1236]`` in
``ptw3``, and the two levels' files still differ in these alone.

Not checked
-----------

The GDS, netlist and SPEF of the views were not read. The written SDC files
were not timed against the project's constraints, so the slack that they
give at the ports is not known for these layouts. The models are of the
functional mode only, and shift timing was not read. Seven ports miss the
1.5 ps by up to 0.8 ps, as above, and the layout was not changed for them.
No chip exists, so neither abstract was placed or routed in one. Power, IR
drop and the whole sign-off run were not made on these layouts for this
record, which leaves the sign-off figures of the integration guide those of
release 1.2's runs.
