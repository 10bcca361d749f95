input-2: a line start in a frame start's cycle, rows past 8,191 and one sum in the error counters
=================================================================================================

Two broken-timing cases still counted wrongly in ``ERR_INPUT`` after run
input-1, at both levels. A ``tg_line_start`` with ``tg_valid`` low counted
in every cycle but a frame start's, because the frame unit's term left that
cycle out. The row's pixel count and the frame's row count are 13 bits and
wrap after 8,191, so a row of 8,200 pixels counted its pixels 8,192 to 8,199
as columns 0 to 7 and ended as a short row, and a frame of more than 8,192
rows lost its last rows' pixels beyond ``OUT_HEIGHT`` and ended as a short
frame.

Run input-1 also left ``ptw3``'s mutant check one under its bar. The error
counters added count and events twice, a 17-bit sum for the saturation
compare and a 16-bit sum for the new count, and a mutant of the compare
alone changed no output. The counter had been written that way with no
attempt to keep such a site out, so the shortfall was a fault of the
design, not of the check.

Commit f2d9ed2 takes the frame start's cycle out of the exception, so a
line start without ``tg_valid`` counts in it by the ``ENABLE`` active in
that cycle, as the interface states. A sticky bit beside each count marks a
row or frame that has passed 8,191, its later pixels then count as beyond
``OUT_WIDTH`` or ``OUT_HEIGHT``, and such a row or frame is never short.
Each error counter adds its events in one 17-bit sum, whose carry selects
0xFFFF.

Bench
-----

The ``input_rules`` run adds two cases to ``input_short`` (commit a9f5b51),
each followed by the clean frame of 32 x 3 pixels that must equal the
model. The scoreboard now judges a line start without ``tg_valid`` in a
frame start's cycle by the ``ENABLE`` active before the frame start. A
frame of 8,194 rows takes about a million cycles, which the netlist runs of
the bench cannot afford, so ``tests/cases/frame_rows_tb.sv`` drives the
frame unit alone through it and through the long row (``make frame-rows``,
in each level's ``test-bench``).

=============================================  ==================  ==================
case                                           RTL of 67c2ef1      RTL of f2d9ed2
=============================================  ==================  ==================
bench: a line start in a frame start's cycle   0                   1
bench: a row of 8,200 pixels                   8,161               8,168
unit bench: a row of 8,200 pixels              8,161               8,168
unit bench: a frame of 8,194 one-pixel rows    16,384              16,385
=============================================  ==================  ==================

The frame of 8,194 rows counts 8,191 pixels in rows 3 to 8,193 and 8,194
short rows, and the frame is not short. A wrapped row count loses rows
8,192 and 8,193 and adds a short frame, so both row terms are exercised.

On the RTL of 67c2ef1 with the new bench, ``input_rules`` fails at both
levels (``BENCH FAIL (6 errors)``, the other eleven runs pass):

.. code-block:: text

   ERROR input_short: a line start in a frame start's cycle gives ERR_INPUT 0, expected 1
   ERROR input_short: a row of 8200 pixels gives ERR_INPUT 8161, expected 8168

and the unit bench ends ``frame_rows: FAIL (2 errors)``, exit 1. On
f2d9ed2 every bench run passes at both levels, in 8.2 s (``ptw``) and 7.4 s
(``ptw3``) of simulation together, and the unit bench ends ``frame_rows:
PASS``:

.. code-block:: text

   [94590] input_short: a line start in a frame start's cycle gives ERR_INPUT 1, expected 1, scoreboard 1
   [115640] input_short: a row of 8200 pixels gives ERR_INPUT 8168, expected 8168, scoreboard 8168
   [1064360] frame_rows: the frame of 8194 rows counts 16385 events, expected 16385

Tried inside ``input_rules``, the frame of 8,194 rows took the run from
1.8 s to 11.4 s (``ptw``) and 16.2 s (``ptw3``), but at the speed of the
netlist runs it would take about 20 minutes a run, their time limit. It
also refused 50 texel requests of the undefined pixels beyond
``OUT_HEIGHT``, which the scoreboard does not predict for undefined
pixels. The case therefore stays in the unit bench.

Coverage and mutants
--------------------

``signoff run --only design,bench,coverage,mutants`` at each level on the
bench of a9f5b51:

=================================  ====================  ====================  ====================
check                              ptw, input-1          ptw, this run         ptw3, this run
=================================  ====================  ====================  ====================
coverage, lines and branches       99.315 %, 98.425 %    99.32 %, 98.43 %      99.32 %, 98.42 %
mutants, whole draw                26 of 30              27 of 30, PASS        26 of 30, PASS
mutants, control                   20 of 20              20 of 20              20 of 20
=================================  ====================  ====================  ====================

``ptw3`` caught 25 of 30 in input-1. The draw kept its seed. Mutant 12
(``ptw``) and 13 (``ptw3``) now fall on bit 11 of a counter register stuck
at 1, which the bench catches, and mutant 29 was proved equivalent and
replaced. The survivors are those of release 1.2: 10 (``gate_open`` stuck
at 1), 11 at ``ptw3`` (the third unit gate's test enable inverted), 16 (the
lead FIFO's write-busy without ``pixel_valid``) and 27 (bit 0 of the read
response stuck at 1). ``signoff/pending`` loses its row (commit a73d5ff),
and the patch of the old compare mutant, which no longer applies, leaves
``tests/cases/mutants``.
