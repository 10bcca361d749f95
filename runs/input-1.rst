input-1: ERR_INPUT counts short rows, short frames and early pixels
===================================================================

``ERR_INPUT`` stayed at 0 for a row that ended with fewer than
``OUT_WIDTH`` pixels, a frame that ended with fewer than ``OUT_HEIGHT``
rows and a pixel that came before its frame's first line start, at both
levels. The frame unit had terms for each pixel, line start and frame
start that breaks a rule, but none that judged a row or frame when it
ended, and none for an accepted pixel while no row was open. Commit
3c73415 adds the three, judged by the ``ENABLE`` and ``OUT_SIZE`` that the
row or frame ran with. A frame start can end a short row and a short frame
while its own pixel breaks a rule, so the frame unit passes up to three
events a cycle and the error counters add a two-bit count.

The bench's scoreboard models the rule as the interface states it (commit
3bb5e84), and the ``input_rules`` run ends with the cases of
``input_short`` (commits eb29c0c and 301bedb), each followed by a clean
frame of 32 x 3 pixels, all 96 of which must equal the model:

=====================================  ==================  ==================
case                                   RTL of 16768db      RTL of 3c73415
=====================================  ==================  ==================
a row of 20 of 32 pixels               0                   1
a frame of 2 of 3 rows                 0                   1
a pixel 3 cycles before row 0          0                   1
a last row of 20 pixels                0                   1
a row 3 pixels too long                3                   3
an extra row of 32 pixels              32                  32
a clean frame alone                    0                   0
=====================================  ==================  ==================

On the RTL of 16768db the ``input_rules`` run fails at both iteration
counts (17 errors), the first

.. code-block:: text

   ERROR input_short: a short row gives ERR_INPUT 0, expected 1
   ERROR input_short: a short frame gives ERR_INPUT 0, expected 1

and on the RTL of 3c73415 every run of the bench passes at both iteration
counts, ``random`` with seeds 1, 2, 3, 4, 5, 7 and 11 too. The counts that
the scoreboard now expects rose only where the stimulus already held short
rows or frames: ``input_rules`` from 7 to 9, one short frame in
``frame_edges`` and four enabled frames without rows in ``cfg_reset``.

Sign-off allows a bench twelve runs, and a run of its own for
``input_short`` failed the design check (``13 runs (at most 12)``), so its
cases run inside ``input_rules``.

Bench, coverage and mutants
---------------------------

``make bench`` at commit d15d7ef, with the twelve runs:

=================================  ====================  ====================
check                              ptw                   ptw3
=================================  ====================  ====================
bench                              16 of 16              16 of 16
coverage, lines and branches       99.315 %, 98.425 %    99.312 %, 98.419 %
mutants, whole draw                26 of 30, PASS        25 of 30, **FAIL**
mutants, control                   20 of 20              20 of 20
=================================  ====================  ====================

The new saturating add of the error counters brought a mutant into the
whole draw that no test can catch (number 12 at ``ptw``, 13 at ``ptw3``):
bit 0 of the ``ERR_AXI`` event stuck at 1 in the compare alone. The
compare then fires only where the count is 0xFFFF, and both branches give
0xFFFF there, so the next count is the same for every input. The mutant
check's own proof of it ran out of time. Its other survivors are those of
release 1.2 (10, 11 at ``ptw3``, 16 and 27).

``make mutant-proofs`` proves the mutant equal to the design from the reset
in both directions (``tests/cases/mutants/12_error_count_compare.patch``):

.. code-block:: text

   mutant proofs: 12_error_count_compare, forward EQUIVALENT (exit 0) in 30 s, backward EQUIVALENT (exit 0) in 29 s

The mutant check's proof runs under a fixed CPU limit of 20 s, which
``patience = 10`` in the configuration left unchanged (a run of ``ptw3``'s
mutant check with it was stopped once its proof of mutant 13 showed the
same limit). No test can catch a mutant that changes no output, so
``ptw3``'s whole draw stays at 25 of 30, and ``signoff/pending`` lists it
as a fault of the tool, with ``make mutant-proofs`` as the check that
stands in.
