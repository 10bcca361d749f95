route-8: both levels laid out again for the mended frame unit
==============================================================

Commit f2d9ed2 changes the frame unit and the error counters. A line start
without ``tg_valid`` counts in a frame start's cycle too, a sticky bit marks
a row past 8,191 pixels and a frame past 8,191 rows, and each counter adds
its events in one sum whose carry selects the saturated value. The netlist
of both levels changes, so both were laid out again from synthesis with the
settings of route-7, by ``make LEVEL=ptw final`` and ``make LEVEL=ptw3
final`` side by side at seven layout threads. One build of each level
decided the result, and no layout setting changed.

Synthesis copies a different set of registers from the new netlist, so
``make retimed-check`` failed on the lists of route-7 at both levels (2 and
10 copied registers missing from the list, 3 and 6 listed without a copy).
Commit d07439f gives the lists of this synthesis, and the check passes:

.. code-block:: text

   retimed check: 415 registers in build/ptw/1_synth.v, 106 with copies, 24 of them with a reset
   retimed check: PASS, the list holds every copied register and nothing else, with and without a reset apart
   retimed check: 456 registers in build/ptw3/1_synth.v, 127 with copies, 27 of them with a reset
   retimed check: PASS, the list holds every copied register and nothing else, with and without a reset apart

Final layout
------------

.. code-block:: text

   ptw   ss setup: worst slack 13.6 ps, total negative slack 0.0 ps over 0 endpoints
   ptw   ss hold: worst slack 35.1 ps, total negative slack 0.0 ps over 0 endpoints
   ptw   ff hold: worst slack 12.5 ps, total negative slack 0.0 ps over 0 endpoints
   ptw   eco: 0 router violations
   ptw3  ss setup: worst slack 20.2 ps, total negative slack 0.0 ps over 0 endpoints
   ptw3  ss hold: worst slack 37.6 ps, total negative slack 0.0 ps over 0 endpoints
   ptw3  ff hold: worst slack 13.2 ps, total negative slack 0.0 ps over 0 endpoints
   ptw3  eco: 0 router violations

=====================================  ================  ================  ================  ================
figure                                 ptw, route-7      ptw, this run     ptw3, route-7     ptw3, this run
=====================================  ================  ================  ================  ================
setup, SS, extracted                   +18.1 ps          +13.6 ps          +20.4 ps          +20.2 ps
hold, SS and FF, extracted             +35.9, +13.2 ps   +35.1, +12.5 ps   +30.0, +13.2 ps   +37.6, +13.2 ps
synthesized cells                      93,268            93,096            99,937            100,829
registers                              23,956            24,004            25,072            25,118
overflow, placement's global route     2 tracks          1 track           16 tracks         15 tracks
router violations                      0                 0                 0                 0
design area with macros                31,234 um2        31,138 um2        33,186 um2        33,189 um2
cells and taps, placed                 115,599           114,435           124,557           124,491
hold buffers                           10,041            9,145             12,365            11,010
hold buffers at SRAM inputs            964               262               1,367             656
final DEF sha256                       cc97c428...       0048776e...       3951d030...       a70b58d2...
=====================================  ================  ================  ================  ================

The global route of the routing stage ended with 4 tracks of overflow in
``ptw`` and 3 in ``ptw3``, which the router cleared. The hold buffers are
those of ``make repair-count``, and the placed cells
those of the final stage's cell report without fill cells and macros. The
ECO stage added 46 hold buffers on scan shift paths in ``ptw`` and 3 in
``ptw3``. The worst SS setup slack of ``ptw`` is 4.5 ps below route-7's,
on a read of the first iteration's depth copy
(``g_refine[0].u_refine.u_depth.u_macro`` to ``top_3[16]``), and sign-off's
timing of the same layout reads +21.0 ps (below). ``ptw3`` has 892 synthesized cells more than in route-7 for 46
registers more, most of them copies and their readers. The cause was not
traced further.

Own checks on the final layout
------------------------------

.. code-block:: text

   ptw   fan-out: 22939 datapath outputs, worst 24 sinks, 0 over 24; 28 exempt outputs over 24
   ptw   stage use: 32 stages, 3 in an SRAM read, 0 under 55% of the period
   ptw   SLVT share: 2192 of 108188 cells, 2.03%, at most 25%
   ptw   floorplan check: 74 passed, 0 failed
   ptw3  fan-out: 24023 datapath outputs, worst 24 sinks, 0 over 24; 28 exempt outputs over 24
   ptw3  stage use: 39 stages, 5 in an SRAM read, 0 under 55% of the period
   ptw3  SLVT share: 1525 of 118052 cells, 1.29%, at most 25%
   ptw3  floorplan check: 79 passed, 0 failed

The exempt outputs over 24 sinks are valid bits, frame and row markers,
handshakes and selects of the exemption list, the worst
``u_regs.s_axil_wready`` at 138 sinks in ``ptw`` and 147 in ``ptw3``.

A sign-off run of each final layout with ``--only slack,electrical,clocks``
passed before the whole sign-off run:

.. code-block:: text

   ptw   PASS  electrical   13 of 13 items passed, 452 s
   ptw   PASS  slack        36 of 36 items passed, 455 s
   ptw   PASS  clocks       16 of 16 items passed, 1126 s
   ptw   figures: period_ns=0.92593 setup_slack_ns=0.020957 hold_slack_ns=0.012047
   ptw3  PASS  electrical   13 of 13 items passed, 496 s
   ptw3  PASS  slack        36 of 36 items passed, 498 s
   ptw3  PASS  clocks       16 of 16 items passed, 1267 s
   ptw3  figures: period_ns=0.92593 setup_slack_ns=0.021899 hold_slack_ns=0.011141

Not run here: the whole sign-off (run signoff-7), the hand-off views and
their comparison with the block (run views-7).
