ptw3-bench-2: bench phases for the two survivors of ptw3's mutant check
=======================================================================

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants
-j 5`` ran on ``ptw3`` and then on ``ptw`` with the testbench changes below,
which commit b7f87d9 holds. Only ``tb/`` changed, and the bench keeps its
twelve runs. The RTL, the
reference model and both design files are unchanged. A first pair of runs,
with ``signoff/pending`` still listing ``ptw3:mutants``, failed ptw3's
mutant check on that row alone, because nothing failed under it any more.
The row was removed, and the pair was repeated on the same bench.

.. code-block:: text

   ptw3
   PASS  bench        16 of 16 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 639 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

   ptw
   PASS  bench        16 of 16 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 563 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Cause
-----

Runs ptw3-bench-1 and ptw3-signoff-1 left two survivors in ptw3's whole
draw that no run could reach. The first, ``u_depth_loader.g_copy[1].head[1]``
inverted, marks a slot of the second depth copy as loaded from its first
word on. No run read a slot while the loader refilled it, so the
specification's rule that such a read counts a depth-window error was never
tested. The second, ``g_refine[1].u_refine.upper_digits_3[3]`` stuck at 0,
moves the second iteration's inverse depth by at most one LSB. At three
iterations that error reaches the output only through the third
iteration's depth sample, and no bench grid made a position move of a
fraction of a pixel change that sample.

New phases
----------

The ``depth_window`` run ends with a refill phase. Its frame of four rows
of 128 pixels raises the window base from 3 to 5 over rows 0 to 2 and keeps
it there for row 3, so tile row 7 is refilled from the time row 1 passes the
last iteration. The read latency is 150 cycles. Rows 2 and 3 are sent once
the refill's first burst has had 32 idle cycles to reach every copy, and
they read only cells of that burst, so each pixel still equals the model.
Cells 1, 2, 4 and 5 of tile rows 5 to 7 hold one value each, and a vertical
parallax of 256 pixels for a change of 1.0 in w sends each iteration alone
into tile row 7 in one group of pixels. The scoreboard counts a depth-window
error for every pixel that reads tile row 7 in those rows, and the phase
fails unless the windows come out as planned, every such read falls after
the first burst's 32 idle cycles and before the last burst's last beat, and
each iteration reads tile row 7 alone in at least 32 pixels.

The ``rounding`` run ends with a rough-grid phase. Three rows of 1,024
pixels read a grid whose samples are spread over 4,096 LSBs, at a
horizontal parallax of 4,096 pixels for a change of 1.0 in w. One LSB of
inverse depth then moves the position by 1/16 of a pixel, and a
quarter-pixel step moves the next sample by up to 16 LSBs. A row slope of
1/128 takes the vertical weight through all its values. For every pixel the
scoreboard evaluates the model again with each iteration's inverse depth one
LSB higher and lower, and the phase fails unless each iteration changes at
least a tenth of the pixels. Every pixel is compared with the model bit for
bit.

.. code-block:: text

   ptw3
   depth_window refill: windows 3, 4, 5 and 5, first burst in at edge 64975, last burst in at edge 65609
   depth_window refill: 256 pixels read tile row 7 from edge 65030 to 65316, iterations 0 to 2 alone in 128 64 64
   depth_window refill: ERR_LATE 0 ERR_REFUSED 0 ERR_DEPTH 256 ERR_AXI 0 ERR_INPUT 0
   rounding: one LSB of inverse depth in iteration 0 changes 1117 of 3072 pixels
   rounding: one LSB of inverse depth in iteration 1 changes 1366 of 3072 pixels
   rounding: one LSB of inverse depth in iteration 2 changes 3072 of 3072 pixels

   ptw
   depth_window refill: 192 pixels read tile row 7 from edge 65024 to 65310, iterations 0 to 1 alone in 128 64
   depth_window refill: ERR_LATE 0 ERR_REFUSED 0 ERR_DEPTH 192 ERR_AXI 0 ERR_INPUT 0
   rounding: one LSB of inverse depth in iteration 0 changes 1449 of 3072 pixels
   rounding: one LSB of inverse depth in iteration 1 changes 3072 of 3072 pixels

Both mutants were applied by hand in a copy of the project, and the bench
was run there with ``--only design,bench`` at both levels. Each new phase
fails on its mutant and passes on the design.

=====================  =====  ===========================  ====================================================
mutant                 level  failing runs                 line of the new phase
=====================  =====  ===========================  ====================================================
``g_copy[1].head[1]``  ptw3   depth_window                 ``ERROR depth_window refill: ERR_DEPTH 192, model 256``
``g_copy[1].head[1]``  ptw    depth_window, late_fill      ``ERROR depth_window refill: ERR_DEPTH 128, model 192``
``upper_digits_3[3]``  ptw3   rounding                     39 pixels of the rough grid differ, such as
                                                           ``frame 7 pixel (169, 0) is 34b444c3, expected 2d7448d4``
``upper_digits_3[3]``  ptw    rounding, depth_window,      170 errors in the rough grid, none earlier in the run
                              random
=====================  =====  ===========================  ====================================================

A build of the bench outside the sign-off command, with the same simulator
options, showed the same phases failing with the loaded mark inverted in
copies 0 and 2 and with the weight bit stuck in iterations 0 and 2, at each
level that has the copy or the iteration.

Before and after
----------------

====================================  ==============================  ==============================
figure                                before                          after
====================================  ==============================  ==============================
ptw3 mutants, whole draw              24 of 30                        26 of 30
ptw3 mutants, control                 19 of 20                        19 of 20
ptw3 coverage, lines and branches     99.31 % and 98.41 %             99.31 % and 98.41 %
ptw mutants, whole draw and control   27 of 30, 20 of 20              27 of 30, 20 of 20
ptw coverage, lines and branches      99.31 % and 98.42 %             99.31 % and 98.42 %
``depth_window`` run, cycles          62,980                          66,442 (ptw3), 66,430 (ptw)
``rounding`` run, cycles              37,262                          45,164
twelve runs, cycles                   571,168 (ptw3), 571,148 (ptw)   582,532 (ptw3), 582,500 (ptw)
twelve runs, seconds                  8.3 (ptw3), 8.1 (ptw)           8.8 (ptw3), 7.7 (ptw)
====================================  ==============================  ==============================

The seconds are the sum of the shortest of three runs of each, taken on a
shared machine, and vary by more than the change. The cycle counts are
exact, and the twelve runs grow by 2.0 %. The draw of ptw3 is that of run
ptw3-signoff-1 and the draw of ptw is unchanged too. Every other verdict is
the same as before.

Open items
----------

The survivors of ptw3's draw are gate_open stuck at 1,
``g_refine[0].u_gate.test_enable`` inverted at the third unit gate, the lead
FIFO's write-busy term and bit 0 of the registered read response, and in
control the inverted condition of ``u_cache.u_axi_read.block_later`` (mutant
98), all as in run ptw3-bench-1. The three survivors of ptw are unchanged.

The sign-off ``gatesim`` check, which runs the bench on the netlists, was
not run, nor were ``make test`` and the unit clock gate checks. The refill
phase rests on the specification's statements that a copy writes one word
in each idle cycle that reaches its read stage and that iteration i reads
its copy 16 + 6i to 22 + 6i cycles after the input. A design that wrote its
words later would fail the phase on its pixels, so the weakness cannot
hide an error, but the phase does not search for the first cycle at which
a refilled word may be read.
