ptw3-route-1: clock trees, routing and ECO stage of ptw3
========================================================

The layout of ptw3 from its frozen outline (run ptw3-synth-1) to the final
database and GDS, with the recipe of release 1.1: synthesis gates on the
rarely loaded banks, an SLVT clock tree and SLVT unit gates, hold repair at
the endpoints under the margin only (16 ps in the clock tree and routing
stages, 13 ps in the ECO stage) and SLVT recovery on the global routes.
Four builds decided the settings. The last is that of commit 8897332 and
later, built by ``make LEVEL=ptw3 final`` at eight and at twelve layout
threads with final DEFs equal byte for byte.

Trials
------

================================  =========================  ============================================
build                             result                     finding
================================  =========================  ============================================
unit gates timed 240 ps ahead,    clock tree stage -42.7 ps  the cache gate's enable from ``core_rst_n``;
as in ptw                         (142 endpoints)            the tree is 317 ps late at the latest
                                                             registers and 26 ps at the unit gates, so
                                                             the lead follows it to 290 ps (finding P5)
290 ps, and a placement region    clock tree +6.4 ps         the placer kept every register out of the
for each iteration (south of its                             three regions and left them empty, about
copy and its channel)                                        5,800 um2 of rows; dropped
290 ps                            clock tree +4.3 ps, 230    every error at the east pin edges of the two
                                  router errors              lead FIFO macros (M4 corner and end-of-line
                                                             spacing, V3 cut spacing)
290 ps, lead macros stepped       routed, +10.8 ps           the layout below
until an M3 track runs just
outside their pin edge
================================  =========================  ============================================

The pin edges of the lead macros stood 7 nm east of an M3 track in ptw3,
where ptw's stand 5 nm west of one. The floorplan now steps each lead macro
east by whole M5 pitches, which keeps its supply straps and pins on M5
tracks, until an M3 track runs just outside its pin edge. That moved both
macros by 0.096 um in ptw3 and left ptw's floorplan unchanged byte for byte.

Final layout
------------

.. code-block:: text

   [INFO CTS-0901]  Latency 294.9 - 315.6 ps, skew 20.6 ps, largest slew at a register 39.8 ps, wire 43898 um
   ss setup: worst slack -61.3 ps, total negative slack -1473.5 ps over 114 endpoints     (clock tree)
   ss setup: worst slack -35.9 ps, total negative slack -724.4 ps over 69 endpoints       (global routes)
   recover: 6418 SLVT cells to LVT, 678 kept where a path needs them
   ss setup: worst slack 19.4 ps, total negative slack 0.0 ps over 0 endpoints            (after repair)
   route: 0 router violations
   eco: to repair, ff hold at 5.8 ps, under the 13 ps margin
   eco: to repair, clock slew 83.4 ps at the registers of clknet_leaf_20__024031_
   eco: 30 cells added, 0 removed, 11 resized or moved, 90 nets to route again
   eco: 0 router violations
   ss setup: worst slack 10.8 ps, total negative slack 0.0 ps over 0 endpoints
   ff hold: worst slack 13.1 ps, total negative slack 0.0 ps over 0 endpoints
   eco: 0 slew and 0 capacitance violations after repair

The step of the lead macros moved the placement enough that the clock tree
stage read -61.3 ps, against +4.3 ps without it. The failing paths were the
cache gate's enable and the refinement reads, whose depth copies hang on
leaves 28 to 38 um from their drivers. Repair on the global routes closed
them, and the extracted routes read +21.0 ps before the ECO stage. The ECO
stage gave four clock leaves a larger buffer, three of them the leaves of
the depth copies, and padded hold at FF from 5.8 to 13.1 ps.

=====================================  ================  ================
figure                                 ptw (route-6)     ptw3
=====================================  ================  ================
setup, SS, extracted                   +8.6 ps           +10.8 ps
hold, SS and FF, extracted             +32.7, +13.2 ps   +31.2, +13.1 ps
cache gate enable, SS, extracted       +42.2 ps          +49.0 ps
core_clk latency at the clock tree     284.9 - 309.6 ps  294.9 - 315.6 ps
placed standard cells and taps         113,024           123,831
hold buffers                           7,822             11,227
design area with macros                30,980 um2        33,087 um2
utilization of the core after ECO      56.1 %            59.3 %
router violations                      0                 0
=====================================  ================  ================

The hold buffers by cause (``make LEVEL=ptw3 repair-count``): 6,407 on scan
shift paths, 4,069 functional and 751 at SRAM inputs. The third iteration
and its copies account for some of the rise, and no cause was traced
further.

Own checks on the final layout
------------------------------

.. code-block:: text

   unit gate enables at ss: 7 pins, worst setup slack 49.0 ps at u_gate_cache.u_cell/ENA
   unit gate enables at ff: 7 pins, worst setup slack 185.0 ps at u_gate_cache.u_cell/ENA
   core_clk  ss  23503  250.0  271.9  295.5  45.5  3802  17.8  46.3  u_frame.frame_age[5]$_SDFFE_PP0P_/CLK
   tree difference at ss: core_clk minus cfg_clk is 0.2 ps
   clock report: PASS
   fan-out: 23969 datapath outputs, worst 24 sinks, 0 over 24; 22 exempt outputs over 24
   stage use: 39 stages, 6 in an SRAM read, 0 under 55% of the period
   SLVT share: 1591 of 117392 cells, 1.36%, at most 25%
   floorplan check: 79 passed, 0 failed
   retimed check: PASS, every copied register is listed

The floorplan check fails on a ptw3 floorplan with ptw's depth row offset
of 30 um (``tests/cases/ptw3_depth_row_under_pins.tcl``), with 51 pins of
the register port over the first copy:

.. code-block:: text

   FAIL pins over a macro or a depth channel         51

The clock report fails on the clock tree stage of the first trial:

.. code-block:: text

   unit gate enables at ss: 7 pins, worst setup slack -42.6 ps at u_gate_cache.u_cell/ENA
   clock report: FAIL, a unit gate's enable misses setup at 1 corners

Where each iteration landed
---------------------------

``make LEVEL=ptw3 unit-map`` draws each unit's registers on the final
layout (``doc/images/ptw3_units.png``, and ``ptw_units.png`` for ptw). The
placer keeps each iteration's registers south of the depth row, but centred
near the west edge of its own copy rather than in its channel:

==========  =========================  ==============================  ==========================
iteration   ptw3 registers' centre     ptw3 copy and channel (x, um)   ptw registers' centre
==========  =========================  ==============================  ==========================
0           (32.2, 127.6) um           37.1 to 73.8                    (53.3, 130.9) um
1           (65.3, 132.7) um           73.8 to 110.5                   (99.0, 141.3) um
2           (111.3, 132.9) um          110.5 to 147.2                  n/a
==========  =========================  ==============================  ==========================

In ptw each iteration centres in its own channel. The placement regions
that were to hold each iteration by its copy were dropped, as above. Timing
closes with this placement, so the layout stands, and the weakness is
listed.
