Runs
====

Every layout run that decided something is listed here, newest last. Times
are at SS (0.63 V, 100 C) in mode ``func`` with wire parasitics estimated
from the placement and ideal clocks, unless the row says otherwise. Hold is
given once a clock tree exists. Overflow is that of the global route made at
the end of placement for the congestion report.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area with macros (um2)
   * - :doc:`place-1`
     - 706d8c4
     - placement, three iterations, no clock gates
     - -46.7
     - -747
     - n/a
     - 0
     - n/a
     - 123,079
     - 32,802
   * - :doc:`place-2`
     - 5f9917a
     - placement, three iterations, register-file gates
     - -47.5
     - -1,908
     - n/a
     - 0
     - n/a
     - 116,849
     - 32,013
   * - :doc:`place-3`
     - 9f58f75
     - placement, three iterations, SLVT free for repair
     - -23.9
     - -489
     - n/a
     - 17 tracks
     - n/a
     - 116,618
     - 30,203
   * - :doc:`place-4`
     - 9a1a43d
     - placement, two iterations, register copies
     - -26.0
     - -146
     - n/a
     - 0
     - n/a
     - 114,162
     - 31,569
   * - :doc:`place-5`
     - a5aebea
     - placement, outline from the current netlist
     - -5.3
     - -18
     - n/a
     - 0
     - n/a
     - 114,439
     - 31,593
   * - :doc:`route-0`
     - 25af7ab
     - routed, three iterations (trial of the back-end stages)
     - +14.3 (extracted)
     - 0
     - +16.6 SS, +5.0 FF
     - 0
     - 0
     - n/a
     - 58 % of the core
   * - :doc:`route-1`
     - 7a40313
     - routed, final database and GDS
     - +18.4 (extracted)
     - 0
     - +21.8 SS, +8.8 FF
     - 0
     - 0
     - 114,439 placed
     - 32,530
   * - :doc:`ir-1`
     - c27d1ad with the grid of ir-1
     - routed, M7 to M9 straps denser; IR drop 1.01 % VDD, 1.11 % VSS
     - +12.3 (extracted)
     - 0
     - +26.6 SS, +8.5 FF
     - 0
     - 0
     - n/a
     - n/a
   * - :doc:`rtl-1`
     - route-1 layout, configuration of a07ce5f
     - sign-off RTL check with the copied registers listed as retimed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`route-2`
     - e549ab4
     - routed, final database and GDS, checked by the whole sign-off run signoff-1 (SIGNOFF FAIL on the record alone)
     - +17.8 (extracted)
     - 0
     - +20.9 SS, +7.5 FF
     - 0
     - 0
     - 120,981 placed
     - 32,518
   * - :doc:`signoff-1`
     - e549ab4
     - whole sign-off run on route-2: 28 checks pass, record failed
     - +24.6 (sign-off)
     - 0
     - +19.1 SS, +6.9 FF
     - 0
     - 0
     - 108,872 synthesized
     - 32,518
   * - :doc:`eco-1`
     - 0a56e77 layout, ECO stage of 4628485
     - ECO stage on the routes, hold margin raised to 12 ps for the test
     - +17.6 (extracted)
     - 0
     - +34.2 SS, +14.5 FF
     - 0
     - 0
     - 131,121 placed
     - 32,658
   * - :doc:`views-1`
     - 2b4b5b3 on the final database of e642bbe (the layout of route-2)
     - hand-off views read; SDC of both modes, abstract with M8 and M9 free
     - +17.8 (extracted)
     - 0
     - +20.9 SS, +7.5 FF
     - 0
     - 0
     - 120,981 placed
     - 32,518
   * - :doc:`cts-gates-1`
     - 29a1db5
     - routed, unit gates fixed at the root of ``core_clk`` (+0.1 ps after the clock tree)
     - +7.5 (extracted)
     - 0
     - +22.2 SS, +4.6 FF
     - 17 tracks
     - 0
     - 129,675 placed
     - 32,538
   * - :doc:`route-3`
     - 3893c4d
     - routed, ECO stage to 10 ps of hold, final database and GDS
     - +15.4 (extracted)
     - 0
     - +26.9 SS, +12.7 FF
     - 0
     - 0
     - 132,728 placed
     - 32,826
   * - :doc:`views-2`
     - 3893c4d, final database
     - hand-off views read on the layout with the unit gates at the root and the ECO stage
     - +15.4 (extracted)
     - 0
     - +26.9 SS, +12.7 FF
     - 0
     - 0
     - 132,728 placed
     - 32,826
   * - :doc:`signoff-2`
     - 78648cc
     - whole sign-off run on route-3 from a clean checkout: SIGNOFF PASS
     - +16.7 (sign-off)
     - 0
     - +26.6 SS, +12.3 FF
     - 0
     - 0
     - 109,059 synthesized
     - 32,643
   * - :doc:`release-1`
     - 78648cc
     - ``signoff run --release`` from a second clean checkout: SIGNOFF PASS
     - +16.7 (sign-off)
     - 0
     - +26.6 SS, +12.3 FF
     - 0
     - 0
     - 109,059 synthesized
     - 32,643
   * - :doc:`route-4`
     - 8bce35e, working tree
     - trial 1: bank gates (ICGx1), LVT tree, routed
     - -50.4 (extracted)
     - -50.4
     - +24.8 SS, +11.2 FF
     - 0
     - 0
     - 119,289 placed
     - 32,130
   * - :doc:`route-4`
     - 8bce35e, working tree
     - trial 2: ICGx2 bank gates, SLVT tree, routed
     - +15.3 (extracted)
     - 0
     - +27.1 SS, +11.1 FF
     - 0
     - 0
     - 115,023 placed
     - 31,349
   * - :doc:`route-4`
     - 8bce35e, working tree
     - trial 3: trial 2 with an LVT tree, stopped at the clock tree
     - -48.5 (clock tree)
     - -91.5
     - +23.0 SS, +14.0 FF
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`route-4`
     - 8bce35e, working tree
     - trial 4: trial 2 with the gate of the active set, routed
     - +5.6 (extracted)
     - 0
     - +31.1 SS, +11.1 FF
     - 0
     - 0
     - 113,106 placed
     - 31,196
   * - :doc:`route-4`
     - 8bce35e, working tree
     - trial 5: trees on the clock ports and RTL gates alone, stopped at the clock tree
     - -149.1 (clock tree)
     - -73,661
     - -15.1 SS, -66.7 FF
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`route-4`
     - 8bce35e, working tree
     - trial 6: leaf buffers swapped to LVT, stopped at the clock tree
     - -57.7 (clock tree)
     - -930
     - +20.6 SS, +9.2 FF
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`route-4`
     - 8bce35e, working tree
     - trial 7: ICGx4 bank gates of at most 12 registers, SLVT unit gates, routed
     - +12.1 (extracted)
     - 0
     - +29.1 SS, +12.2 FF
     - 0
     - 0
     - 113,247 placed
     - 31,010
   * - :doc:`route-4`
     - 682450d, working tree
     - trial 8: trial 7 with OpenROAD's power recovery, routed, no cell changed
     - +12.1 (extracted)
     - 0
     - +29.1 SS, +12.2 FF
     - 0
     - 0
     - 113,247 placed
     - 31,010
   * - :doc:`route-5`
     - c5caebd
     - routed, release 1.1 layout: bank gates, gate of the active set, SLVT tree, SLVT recovery, ECO to 13 ps
     - +8.7 (extracted), +18.2 (sign-off)
     - 0
     - +32.9 SS, +13.2 FF; +12.0 (sign-off)
     - 0
     - 0
     - 113,022 placed
     - 30,979
   * - :doc:`views-3`
     - c5caebd, final database
     - hand-off views of release 1.1 read: models within 1.1 ps (SS) and 1.5 ps (FF) of the block's port timing
     - +8.7 (extracted)
     - 0
     - +32.9 SS, +13.2 FF
     - 0
     - 0
     - 113,022 placed
     - 30,979
   * - :doc:`signoff-3`
     - 12052ec
     - whole sign-off run on route-5 from a clean checkout: SIGNOFF FAIL on the clock slew at TT alone
     - +18.2 (sign-off)
     - 0
     - +32.2 SS, +12.0 FF
     - 0
     - 0
     - 92,948 synthesized
     - 30,797
   * - :doc:`release-2`
     - 12052ec
     - ``signoff run --release`` from a second clean checkout: SIGNOFF FAIL on the clock slew at TT alone
     - +18.2 (sign-off)
     - 0
     - +32.2 SS, +12.0 FF
     - 0
     - 0
     - 92,948 synthesized
     - 30,797
   * - :doc:`route-6`
     - d36fc9f
     - ECO stage gives two slow clock leaves a larger buffer; layout otherwise that of route-5
     - +8.6 (extracted)
     - 0
     - +32.7 SS, +13.2 FF
     - 0
     - 0
     - 113,024 placed
     - 30,980
   * - :doc:`views-4`
     - d36fc9f, final database
     - hand-off views of the route-6 layout read: abstract and SDC as in views-3, models within 1.1 ps (SS) and 1.5 ps (FF) of the block's port timing
     - +8.6 (extracted)
     - 0
     - +32.7 SS, +13.2 FF
     - 0
     - 0
     - 113,024 placed
     - 30,980
   * - :doc:`power-2`
     - 9f9f6f8, netlist of d36fc9f
     - power check and power split on the extracted routes: 29.66 / 1.86 mW at TT (6.29 %), 24.90 / 2.31 mW at SS (9.28 %)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 113,024 placed
     - 30,980
   * - :doc:`signoff-4`
     - d7f783f
     - whole sign-off run on route-6 from a clean checkout: SIGNOFF PASS, every own check passing
     - +18.2 (sign-off)
     - 0
     - +32.7 SS, +12.0 FF
     - 0
     - 0
     - 92,948 synthesized
     - 30,797
   * - :doc:`release-3`
     - d7f783f
     - ``signoff run --release`` from a second clean checkout: SIGNOFF PASS
     - +18.2 (sign-off)
     - 0
     - +32.7 SS, +12.0 FF
     - 0
     - 0
     - 92,948 synthesized
     - 30,797
   * - :doc:`ptw3-bench-1`
     - e72a9f7
     - ptw3: sign-off bench, coverage and mutants at three iterations; twelve runs pass, latency 40 and 300 cycles; mutants 24 of 30, two under the bar
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`ptw3-synth-1`
     - e72a9f7
     - ptw3: first synthesis and frozen outline (core 298.728 x 186.840 um), first placement with ptw's unit gate lead
     - -29.9
     - -378
     - n/a
     - 16 tracks
     - n/a
     - 99,892 synthesized
     - 31,989
   * - :doc:`ptw3-route-1`
     - 8897332
     - ptw3: unit gate lead 290 ps, lead FIFO macros stepped onto an M3 track; routed, ECO stage, final database and GDS
     - +10.8 (extracted)
     - 0
     - +31.2 SS, +13.1 FF
     - 16 tracks
     - 0
     - 123,831 placed
     - 33,087
   * - :doc:`ptw-rebuild-1`
     - 8897332
     - ptw from a clean checkout after the derivative's changes: final DEF and netlist of release 1.1 byte for byte
     - +8.6 (extracted)
     - 0
     - +32.7 SS, +13.2 FF
     - 0
     - 0
     - 113,024 placed
     - 30,980
   * - :doc:`ptw3-signoff-1`
     - 6c03ec8
     - ptw3: whole sign-off run on ptw3-route-1 from a clean checkout with ``--record``: SIGNOFF OPEN, every check passing but the mutants listed as pending; every own check passing
     - +20.3 (sign-off)
     - 0
     - +29.4 SS, +11.1 FF
     - 0
     - 0
     - 99,883 synthesized
     - 32,899
   * - :doc:`signoff-5`
     - 5cd5257
     - ptw: whole sign-off run from a clean checkout after the derivative's changes: SIGNOFF PASS, figures equal to signoff-4, every own check passing
     - +18.2 (sign-off)
     - 0
     - +32.7 SS, +12.0 FF
     - 0
     - 0
     - 92,948 synthesized
     - 30,797
   * - :doc:`views-5`
     - 940c61f, final databases
     - hand-off views of both levels built, read and committed with their headers, and equal over repeated builds. ptw reads as in views-4, and ptw3's models give the block's port timing within 1.1 ps (SS) and 1.4 ps (FF) but for three scan inputs (up to 2.4 ps)
     - +10.8 (extracted)
     - 0
     - +31.2 SS, +13.1 FF
     - 16 tracks
     - 0
     - 123,831 placed
     - 33,087
   * - :doc:`ptw3-bench-2`
     - b7f87d9
     - both levels: sign-off bench, coverage and mutants with the refill and rough-grid phases; mutants 26 of 30 (ptw3) and 27 of 30 (ptw), coverage unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`ptw3-bench-3`
     - 5a1c5f8
     - both levels: sign-off bench, coverage, mutants and netlist simulation with rready required high inside a texel burst; ptw3's control draw 20 of 20 (was 19 of 20), whole draws unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release-4`
     - 77802d1
     - release 1.2: one make signoff of both levels with the release bars from a clean checkout, SIGNOFF PASS for ptw and ptw3 with every own check passing, 4 h 24 min; ptw's final DEF equal to release 1.1's
     - +18.2 (ptw), +20.3 (ptw3)
     - 0
     - +32.7 SS, +12.0 FF (ptw); +29.4 SS, +11.1 FF (ptw3)
     - 32 tracks (ptw), 16 tracks (ptw3)
     - 0
     - 92,948 (ptw), 99,883 (ptw3) synthesized
     - 30,797 (ptw), 32,899 (ptw3)
   * - :doc:`input-1`
     - 301bedb
     - both levels: ERR_INPUT counts short rows, short frames and pixels before the first line start; bench passes, the input_rules run fails on the RTL of 16768db; coverage 99.315/98.425 % (ptw), 99.312/98.419 % (ptw3); mutants 26 of 30 (ptw) and 25 of 30 (ptw3), 20 of 20 in control
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`route-7`
     - 76eb69e
     - both levels to the ECO stage with the ERR_INPUT change; sign bits copied down to 16 sinks in synthesis and position_low held sign-extended, every datapath register within 24 sinks after routing
     - +18.1 (ptw), +20.4 (ptw3), extracted
     - 0
     - +35.9 SS, +13.2 FF (ptw); +30.0 SS, +13.2 FF (ptw3)
     - 2 tracks (ptw), 16 tracks (ptw3)
     - 0
     - 93,268 (ptw), 99,937 (ptw3) synthesized
     - 31,234 (ptw), 33,186 (ptw3)
   * - :doc:`rtl-2`
     - c23e564
     - both levels: the retimed list names every copied register and nothing else, in two entries by reset; the RTL check proves 22,591 of 24,233 registers (ptw) and 23,637 of 25,421 (ptw3)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`views-6`
     - 1e54ec8, final databases of 76eb69e
     - hand-off views of the route-7 layouts read at both levels: 312 (ptw) and 313 (ptw3) of 374 signal pins moved within their regions, models within 1.7 ps (SS) and 2.1 ps (FF) at ptw and 1.7 and 2.3 ps at ptw3, seven register and scan inputs beyond 1.5 ps
     - +18.1 (ptw), +20.4 (ptw3), extracted
     - 0
     - +35.9 SS, +13.2 FF (ptw); +30.0 SS, +13.2 FF (ptw3)
     - n/a
     - 0
     - 115,599 (ptw), 124,557 (ptw3) placed
     - 31,234 (ptw), 33,186 (ptw3)
   * - :doc:`signoff-6`
     - 96f82cb
     - one make signoff of both levels from a clean checkout with --record: SIGNOFF PASS for ptw, SIGNOFF OPEN for ptw3 on the mutant check alone (25 of 30, pending as a fault of the tool), every own check passing, 1 h 59 min
     - +25.7 (ptw), +23.3 (ptw3)
     - 0
     - +35.5 SS, +11.6 FF (ptw); +29.5 SS, +11.9 FF (ptw3)
     - 2 tracks (ptw), 16 tracks (ptw3)
     - 0
     - 93,260 (ptw), 99,928 (ptw3) synthesized
     - 31,234 (ptw), 33,186 (ptw3)
   * - :doc:`input-2`
     - a9f5b51
     - both levels: ERR_INPUT counts a line start in a frame start's cycle and rows and frames past 8,191, the error counters saturate from one sum; the new cases fail on the RTL of 67c2ef1; coverage 99.32/98.43 % (ptw), 99.32/98.42 % (ptw3); mutants 27 of 30 (ptw) and 26 of 30 (ptw3), 20 of 20 in control
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`route-8`
     - f2d9ed2
     - both levels to the final stage with the mended frame unit, one build each; the retimed lists follow the new copies (d07439f)
     - +13.6 (ptw), +20.2 (ptw3), extracted
     - 0
     - +35.1 SS, +12.5 FF (ptw); +37.6 SS, +13.2 FF (ptw3)
     - 1 track (ptw), 15 tracks (ptw3)
     - 0
     - 93,096 (ptw), 100,829 (ptw3) synthesized
     - 31,138 (ptw), 33,189 (ptw3)
   * - :doc:`views-7`
     - c6c22b3, final databases of f2d9ed2
     - hand-off views of the route-8 layouts read at both levels: 309 (ptw) and 302 (ptw3) of 374 signal pins moved within their regions, models within 1.24 ps (SS) and 1.87 ps (FF) at ptw and 1.49 and 2.30 ps at ptw3, four inputs beyond 1.5 ps at FF
     - +13.6 (ptw), +20.2 (ptw3), extracted
     - 0
     - +35.1 SS, +12.5 FF (ptw); +37.6 SS, +13.2 FF (ptw3)
     - n/a
     - 0
     - 114,435 (ptw), 124,491 (ptw3) placed
     - 31,138 (ptw), 33,189 (ptw3)
   * - :doc:`signoff-7`
     - a73d5ff
     - one make signoff of both levels from a clean checkout with --record: SIGNOFF PASS for ptw and ptw3, every own check passing, 2 h 2 min
     - +21.0 (ptw), +21.9 (ptw3)
     - 0
     - +35.7 SS, +12.0 FF (ptw); +37.3 SS, +11.1 FF (ptw3)
     - 1 track (ptw), 15 tracks (ptw3)
     - 0
     - 93,088 (ptw), 100,820 (ptw3) synthesized
     - 31,138 (ptw), 33,189 (ptw3)
