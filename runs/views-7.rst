views-7: hand-off views of the frame unit layouts
=================================================

Both levels were laid out again for the frame unit and error counter change
of commit f2d9ed2 (final DEFs with sha256 0048776e for ``ptw`` and a70b58d2
for ``ptw3``), and commit c6c22b3 committed the views that ``make views``
built from them. This run read those views as views-6 read the views of
commit 1e54ec8. Nothing was built. The checkout was commit c6c22b3, whose
layout sources are those of f2d9ed2, with uncommitted changes to three
testbench files that are no input of the layout. Because ``make -n`` lists
every stage, each stamp was written again into a scratch folder by the
Makefile's own stamp command and compared with the stamp in the build
folder. Every stamp of both levels was equal, and no stamp was newer than
its stage's output. The five small views in each level's build folder equal
the committed ones, and the GDS, netlist and SPEF of the views equal the
final stage's files (cmp). ``make clock-report`` ran on each level with
``LAYOUT_THREADS=4`` and left every stage file with its size and date, and
the final databases, DEFs and SPEF files with their hashes.

The scratch scripts of earlier records were not committed, so new ones were
written in a scratch folder outside the repository. Each session loads
one corner and runs on four threads, one session at a time. The block
session reads the final database and SPEF with the project's constraints,
except that each budget is given as a number counted from the mean clock
arrival that the session measures. The mean is added to each input delay
and taken off each output delay, because the outside registers are taken to
be clocked at the mean arrival. The model session puts the model in a top
with the same ports, a BUFx2 at each input, 4 fF at each output, the 5 %
derate and the same budgets. Model minus block is taken port by port from
the worst setup and hold slack. Run on the views of commit 1e54ec8 with the
mean arrivals of views-6, the model sessions gave every slack of the port
timing tables of the integration guide within 0.1 ps, and the pin count
below gave views-6's 312 and 313 moved pins between commits 16768db and
1e54ec8.

``flow/views.tcl`` was read for the corners of the timing models.
``make views`` starts it once for each corner, and each session reads the
cell libraries of its own corner and the SRAM views alone. It defines no
second corner and sources none of the stage scripts that load both. The SS
session also writes the abstract and copies the GDS, netlist and SPEF. The
logs of the four sessions that wrote the committed models list the 15 cell
libraries of their own corner and the three SRAM views, and no other.

The clock report of each level:

.. code-block:: text

   ptw   core_clk  ss  22458  235.9  277.8  299.2  63.3  3943  21.4  46.3
   ptw   core_clk  ff  22458  155.9  180.4  194.0  38.0  3943  11.7  46.3
   ptw   cfg_clk   ss   1554  269.8  276.6  285.9  16.1  1554   9.4  92.6
   ptw   cfg_clk   ff   1554  167.0  172.6  178.6  11.6  1554   6.0  92.6
   ptw   tree difference at ss: core_clk minus cfg_clk is 1.2 ps
   ptw   tree difference at ff: core_clk minus cfg_clk is 7.8 ps
   ptw   unit gate enables at ss: 6 pins, worst setup slack 43.4 ps at u_gate_cache.u_cell/ENA
   ptw   unit gate enables at ff: 6 pins, worst setup slack 186.1 ps at u_gate_cache.u_cell/ENA
   ptw   clock report: PASS
   ptw3  core_clk  ss  23571  251.7  275.2  301.6  49.8  3821  18.4  46.3
   ptw3  core_clk  ff  23571  164.6  179.8  206.0  41.4  3821   9.2  46.3
   ptw3  cfg_clk   ss   1556  268.6  274.0  280.3  11.7  1556   6.3  92.6
   ptw3  cfg_clk   ff   1556  168.8  172.3  176.2   7.3  1556   3.9  92.6
   ptw3  tree difference at ss: core_clk minus cfg_clk is 1.2 ps
   ptw3  tree difference at ff: core_clk minus cfg_clk is 7.5 ps
   ptw3  unit gate enables at ss: 7 pins, worst setup slack 36.5 ps at u_gate_cache.u_cell/ENA
   ptw3  unit gate enables at ff: 7 pins, worst setup slack 181.4 ps at u_gate_cache.u_cell/ENA
   ptw3  clock report: PASS

The columns are sinks, least, mean and latest arrival, spread, port
registers, their largest distance from the mean and the window. The block
sessions found the same mean arrivals (277.80 and 276.59 ps at SS, 180.37
and 172.59 ps at FF for ``ptw``, 275.15, 274.00, 179.81 and 172.30 ps for
``ptw3``). Both trees of ``ptw`` arrive about 10 ps later at SS than in
views-6, and its ``core_clk`` port registers now lie up to 21.4 ps from the
mean. The cause was not traced.

Results
-------

============================================  ==============================  ==============================  ============================  ==============================
figure                                        ``ptw``, views-6                ``ptw``, views-7                ``ptw3``, views-6             ``ptw3``, views-7
============================================  ==============================  ==============================  ============================  ==============================
SS setup, SS hold                             +18.1, +35.9 ps                 +13.6, +35.1 ps                 +20.4, +30.0 ps               +20.2, +37.6 ps
FF setup, FF hold                             +186.4, +13.2 ps                +186.1, +12.5 ps                +187.4, +13.2 ps              +181.4, +13.2 ps
cells and taps, placed                        115,599                         114,435                         124,557                       124,491
area with macros                              31,234 um2                      31,138 um2                      33,186 um2                    33,189 um2
signal pins moved from the views before       312 of 374                      309 of 374                      313 of 374                    302 of 374
``core_clk`` mean, SS / FF                    267.7 / 173.6 ps                277.8 / 180.4 ps                272.7 / 177.8 ps              275.2 / 179.8 ps
``core_clk`` spread, SS / FF                  55.1 / 38.8 ps                  63.3 / 38.0 ps                  67.2 / 46.9 ps                49.8 / 41.4 ps
``cfg_clk`` mean, SS / FF                     266.5 / 169.1 ps                276.6 / 172.6 ps                271.8 / 169.2 ps              274.0 / 172.3 ps
port registers from the mean, SS, core / cfg  18.7 / 6.7 ps                   21.4 / 9.4 ps                   18.8 / 6.0 ps                 18.4 / 6.3 ps
port registers from the mean, FF, core / cfg  10.6 / 4.4 ps                   11.7 / 6.0 ps                   12.0 / 4.2 ps                 9.2 / 3.9 ps
``core_clk`` minus ``cfg_clk``, SS / FF       +1.1 / +4.5 ps                  +1.2 / +7.8 ps                  +0.9 / +8.6 ps                +1.2 / +7.5 ps
unit gate enables, SS                         +43.1 ps                        +43.4 ps                        +41.9 ps                      +36.5 ps
model against block, SS / FF                  1.7 / 2.1 ps                    1.24 / 1.87 ps                  1.7 / 2.3 ps                  1.49 / 2.30 ps
model's minimum period, SS                    907.9 ps                        912.3 ps                        902.9 ps                      905.5 ps
least input setup slack, SS                   44.6 ps (``m_axi_arready``)     46.9 ps (``m_axi_arready``)     43.9 ps (``m_axi_arready``)   43.9 ps (``core_rst_n``)
least input hold slack, FF                    26.9 ps (``m_axi_rdata[12]``)   28.8 ps (``m_axi_rdata[116]``)  28.9 ps (``tg_valid``)        27.5 ps (``m_axi_rdata[57]``)
least output setup slack, SS                  87.3 ps (``scan_out[15]``)      97.4 ps (``scan_out[15]``)      94.5 ps (``scan_out[15]``)    80.9 ps (``scan_out[15]``)
least output hold slack, FF                   46.0 ps (``m_axi_araddr[23]``)  43.6 ps (``m_axi_araddr[16]``)  30.4 ps (``scan_out[3]``)     35.4 ps (``scan_out[2]``)
============================================  ==============================  ==============================  ============================  ==============================

The slack rows are the final stage's report, and the cell and area rows its
cell report (cells less fill and macros). The port rows are the slack beyond
the budgets in the model session. The model's minimum period leaves 13.6 ps
at ``ptw`` and 20.4 ps at ``ptw3``, the worst register-to-register setup
slack of the block sessions at SS (13.59 and 20.38 ps). The final stage's
+20.2 ps at ``ptw3`` is the path from ``core_rst_n`` to
``u_frame.active[283]``, whose budget the project's constraints count from
the reference register's late arrival (298.8 ps). The block session counts
it from the mean (275.15 ps) and reads +43.9 ps. At FF the block sessions
read their worst setup slack on ``core_rst_n`` into the enable of
``u_gate_cache.u_cell``, +200.4 ps at ``ptw`` and +195.5 ps at ``ptw3``,
where the clock report gives that pin +186.1 and +181.4 ps with the
project's constraints. These equal the final stage's FF setup figures.

Timing models
-------------

Both models keep the pins and arcs of views-6 (setup and hold on 214 inputs,
clock-to-output on 128 outputs), and no port is timed on one side only.
Model minus block, in ps:

=================  ============  ============  ============  ============  ============  ============  ============  ============
ports              ``ptw``       ``ptw``       ``ptw``       ``ptw``       ``ptw3``      ``ptw3``      ``ptw3``      ``ptw3``
                   late, SS      early, SS     late, FF      early, FF     late, SS      early, SS     late, FF      early, FF
=================  ============  ============  ============  ============  ============  ============  ============  ============
``tg_``            0.0           0.0 to 0.1    0.0           0.1           -0.1          0.0           0.0           0.1
``m_axi_`` in      -0.1 to 0.0   0.0 to 0.1    0.0 to 0.1    0.0 to 0.1    -0.1 to 0.0   -0.1 to 0.0   -0.2 to 0.1   -0.1 to 0.1
``s_axil_`` in     -0.1 to 0.0   -0.1 to 0.0   -0.1 to 0.0   -0.1 to 0.0   -1.5 to 0.0   -1.2 to 0.0   -2.3 to 0.0   -2.0 to 0.0
resets             0.0           0.0           0.0           0.0 to 0.1    0.0           0.0 to 0.1    0.0           0.0 to 0.1
``scan_in``        -1.0 to 0.0   -1.2 to 0.0   -1.9 to 0.1   -1.6 to 0.1   -0.6 to 0.0   -0.6 to 0.0   -0.6 to 0.1   -0.7 to 0.1
``m_axi_`` out     0.3 to 0.4    -0.2 to 0.0   0.3           -0.2 to -0.1  0.1 to 0.6    -0.2 to 0.0   0.2 to 0.4    -0.2 to 0.0
``px_``            0.3 to 0.4    -0.1 to 0.0   0.3           -0.2 to 0.0   0.2 to 0.5    -0.2 to 0.0   0.3 to 0.5    -0.1 to 0.0
``s_axil_`` out    0.2 to 0.6    -0.3 to 0.1   0.2 to 0.4    -0.3 to -0.1  0.2 to 0.5    -0.2 to 0.1   0.2 to 0.4    -0.2 to -0.1
``scan_out``       0.3 to 0.5    -0.3 to 0.0   0.2 to 0.4    -0.2 to -0.1  0.2 to 0.6    -0.3 to 0.0   0.3 to 0.5    -0.2 to 0.0
=================  ============  ============  ============  ============  ============  ============  ============  ============

"Late" is the latest arrival that an input allows, or the latest
clock-to-output, and "early" the earliest. Four inputs, two at each level,
differ by more than the 1.5 ps that the views are held to, all at FF. On
each of them the model's times come early, so it is pessimistic for setup
and optimistic for hold:

======================  =====  ==================================  =========  ==============================  =========  ==========================
port                    level  largest difference (ps)             pin wire   first cell                      pin net    hold slack beyond the
                                                                   (um)                                       (fF, FF)   budget, FF, block (ps)
======================  =====  ==================================  =========  ==============================  =========  ==========================
``scan_in[1]``          ptw    1.87 (FF, late), 1.63 (FF, early)   74.6       ``rebuffer8685`` (BUFx2, LVT)   13.5       37.5
``scan_in[7]``          ptw    1.51 (FF, early)                    77.8       ``rebuffer8686`` (BUFx3, RVT)   9.5        27.9
``s_axil_wdata[24]``    ptw3   2.30 (FF, late), 1.98 (FF, early)   61.3       ``rebuffer8397`` (BUFx3, RVT)   13.4       52.0
``s_axil_wdata[29]``    ptw3   1.65 (FF, late)                     46.6       ``rebuffer6262`` (BUFx3, RVT)   6.6        34.9
======================  =====  ==================================  =========  ==============================  =========  ==========================

The pin wire is the routed length of the pin's net, which has one sink, a
buffer of the timing repair. At SS the same ports differ by up to 1.24 ps
(``scan_in[7]``) and 1.49 ps (``s_axil_wdata[24]``). Every other port
agrees within 1.02 ps at SS and 1.29 ps at FF in ``ptw`` (``scan_in[0]``),
and within 1.11 ps at SS and 1.50 ps at FF in ``ptw3``
(``s_axil_wdata[22]``, 1.498 ps at FF).
The differences follow the pin wire again. The inputs whose pin wire is
shorter than 20 um (209 in ``ptw``, 191 in ``ptw3``) agree within 0.12 ps
at SS and 0.22 ps at FF, and every input beyond 1.0 ps drives a wire of
44 um or more. The register port pins of ``ptw``, two of which missed in
views-6, now reach their input buffers within 8 um and agree within 0.1 ps,
while those of ``ptw3`` drive wires of up to 61 um. The lumped pin load of
the model is again taken to be the cause. It was not traced further, and
the view script was not changed.

The clock pins, at a 10 ps clock slew:

=====================================  ==============  ==============  ==============  ==============
figure (ps)                            ``ptw``, SS     ``ptw``, FF     ``ptw3``, SS    ``ptw3``, FF
=====================================  ==============  ==============  ==============  ==============
minimum period, ``core_clk``           912.3           629.9           905.5           628.2
clock-tree path, ``core_clk``          218.3 to 315.7  147.8 to 200.5  231.9 to 306.7  155.7 to 212.3
clock-tree path, ``cfg_clk``           257.6 to 309.5  161.9 to 184.4  256.3 to 300.4  163.8 to 182.2
=====================================  ==============  ==============  ==============  ==============

Abstract and constraints
------------------------

The outline, the supply pins and the blockages of both abstracts equal those
of commit 1e54ec8, and every signal pin keeps its edge and layer. The pin
placer moved 309 of the 374 signal pins of ``ptw`` and 302 of ``ptw3``
within their regions:

==================  ==================  =============================  ==================  =============================
pins                ``ptw``, views-6    ``ptw``, views-7               ``ptw3``, views-6   ``ptw3``, views-7
==================  ==================  =============================  ==================  =============================
``s_axil_*`` (106)  4.1 to 33.7         4.1 to 33.7, 94 moved          4.1 to 33.9         4.1 to 33.9, 97 moved
``m_axi_*`` (195)   164.6 to 292.1      164.6 to 292.1, 194 moved      165.4 to 293.5      165.4 to 293.5, 191 moved
``tg_*`` (3)        88.4 to 90.9        87.8 to 89.0                   75.9 to 78.2        80.6 to 83.1
``px_*`` (33)       102.1 to 124.1      102.1 to 121.5, 9 moved        102.3 to 109.8      102.3 to 108.8, 3 moved
``scan_*`` (33)     4.8 to 68.2         4.8 to 68.2, 8 moved           4.8 to 69.0         4.8 to 69.0, 7 moved
``cfg_rst_n``       88.4                86.6                           80.3                80.3
``core_rst_n``      88.9                88.9                           90.2                90.2
``cfg_clk``         93.9                93.9                           95.1                97.7
``core_clk``        104.8               104.8                          104.8               104.8
==================  ==================  =============================  ==================  =============================

Positions are pin centres in um, as in views-6. The largest moves are those
of ``m_axi_rdata[19]`` in ``ptw``, 79.5 um east (169.7 to 249.2 um), and
``m_axi_rdata[6]`` in ``ptw3``, 82.1 um east (167.3 to 249.4 um). No clock
pin of ``ptw`` moved. In ``ptw3`` the ``core_clk`` pin stayed at 104.8 um
and the ``cfg_clk`` pin moved 2.6 um east.

Each SDC file names new reference registers,
``u_cache.u_axi_read.line_buffer[0][210]`` and ``u_regs.pending[87]`` in
``ptw``, ``u_cache.u_tags.lines[0][10][10]`` and ``u_regs.pending[321]`` in
``ptw3``, and the two levels' files of each mode still differ in these
alone.

Not checked
-----------

The GDS and netlist of the views were only compared with the final stage's
files, and the netlist was read for its port list alone. The written SDC
files were not timed against the project's constraints. The models are of
the functional mode only, and shift timing was not read. Four ports miss
the 1.5 ps by up to 0.80 ps, as above, and the layout was not changed for
them. No chip exists, so neither abstract was placed or routed in one.
Power, IR drop and the whole sign-off run were not made on these layouts for
this record (run signoff-7 made them).
