ptw3-synth-1: first synthesis of ptw3 and its outline
=====================================================

``make LEVEL=ptw3 synth`` ran release 1.1's synthesis script with
``PTW_ITERATIONS=3`` (commit e72a9f7). ``make synth`` on the same commit
gave ptw's netlist of release 1.1 byte for byte, so the two counts below
come from one script and one tool version.

=====================  ============  ============
figure                 ptw           ptw3
=====================  ============  ============
cells                  92,956        99,892
registers              23,984        25,049
area with macros       27,648.5 um2  29,336.0 um2
estimated clock miss   1 ps          18 ps
=====================  ============  ============

The netlist is flat, so only registers keep their unit's name. Registers by
unit:

==========================  =====  =====
unit                          ptw   ptw3
==========================  =====  =====
``g_refine[*]``             2,007  3,087
``u_depth_loader``          1,519  1,697
``u_cache.u_lead_fifo``       261    100
``u_eval``                  3,237  3,208
``u_setup``                 1,737  1,741
``u_frame``                 1,475  1,471
``u_regs``                  1,553  1,555
``u_cache.u_tags``          5,793  5,785
``u_cache.u_axi_read``      5,816  5,819
``u_cache.u_filter``          495    495
``u_counters``                 80     80
==========================  =====  =====

The third iteration adds 1,080 registers and the depth loader's third
queue 178. The lead FIFO is six cycles shorter and no longer needs the
register stages that ptw keeps ahead of its macros. Sign-off counts 99,883
synthesized cells (``--only size``), under 1.5 times the locked estimate of
100,000.

Outline
-------

The floorplan stage measured the netlist and sized the core at 53 % and
1.6:1:

.. code-block:: text

   netlist: cell area 15714.2 um2, macro area 13840.5 um2
   outline: core 298.728 x 186.840 um, die 300.888 x 189.000 um, utilization 53.0%

That outline is frozen in ``flow/ptw3_settings.tcl``
(``first_synthesis_cell_area`` 15,714.2 um2). The die is 56,867.8 um2. The
plan's estimate of about 306 x 191 um scaled ptw's outline, which was frozen
from an older netlist of 16,093.2 um2 of cells, where ptw's netlist now
holds 14,714.7 um2.

First placement
---------------

The first placement (depth row at 36 um, unit gates timed 240 ps ahead as
in ptw) passed the floorplan check, 79 of 79, and the register port's pins
stay clear of the first depth copy. It missed setup at the unit gates'
enables and on the refinement iterations' reads:

.. code-block:: text

   wns max -29.91
   tns max -377.98
   g_refine[0].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  589.85  619.76  -29.91 (VIOLATED)
   g_refine[0].u_refine.move_u_high_5[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  855.73  881.26  -25.53 (VIOLATED)

====================  ==========  ==========
figure                ptw         ptw3
====================  ==========  ==========
WNS at placement      0           -29.9 ps
TNS at placement      0           -378 ps
utilization           54.6 %      57.3 %
overflow              32 tracks   16 tracks
====================  ==========  ==========

The layout went on to the clock tree in run ptw3-route-1.
