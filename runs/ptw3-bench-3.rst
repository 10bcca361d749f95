ptw3-bench-3: the read port's ready inside a texel burst
========================================================

The control draw of ``ptw3``'s mutant check left one survivor in runs
ptw3-bench-1, ptw3-bench-2 and the CI run of commit 77802d1: mutant 98,

.. code-block:: text

   rtl/ptw_axi_read.sv:478: '(beats_after == 3'd7) && rready_q && later_exists && !later_depth'
   inverted, in the logic of u_cache.u_axi_read.block_later

With the condition inverted, ``m_axi_rready`` falls in the middle of a
texel burst whenever both line buffers of the parity after the next burst
are busy, and no longer falls at the last beat of a burst when the texel
burst after it has no free buffer. The bench's AXI4 read slave required
``rready`` high only where no burst was outstanding, during a depth reload,
and at the end of the last outstanding burst, so the first change was
allowed, and the second changed no pixel, error count or check in any of
the bench's runs. The interface specification lets
``m_axi_rready`` fall for a texel line only while no line buffer of its
parity is free; a line holds its buffer from its first beat, so the beats
after it never wait for room.

Change
------

Commit 5a1c5f8 adds one case to the slave's ``ready_required``: while the
burst at the head is a texel burst with one to six beats taken, the edge
after next takes a beat of the same line, so ``rready`` must be high. The
slave's existing error, ``rready low with N bursts outstanding, none of
them waiting for room``, reports a miss. Nothing else in ``tb/`` changed,
and no run, check or tolerance was removed.

Seen to fail and to pass
------------------------

``signoff run signoff/LEVEL.toml --only design,bench -j 3`` ran on the
design and, in a scratch copy of the project, on the design with mutant 98
applied by hand (the condition wrapped in ``!( )``):

=====================  =====  ===============================  =========================================================
RTL                    level  bench                            first failing line
=====================  =====  ===============================  =========================================================
design                 ptw3   16 of 16 pass                    none
design                 ptw    16 of 16 pass                    none
mutant 98              ptw3   ``rounding`` and ``random`` fail  ``ERROR cycle 2056: rready low with 3 bursts outstanding,
                                                               none of them waiting for room``
mutant 98              ptw    ``rounding`` and ``random`` fail  ``ERROR cycle 2105: rready low with 3 bursts outstanding,
                                                               none of them waiting for room``
mutant 98, old bench   ptw3   16 of 16 pass                    none (the bench of 77802d1)
=====================  =====  ===============================  =========================================================

Mutant check
------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants
-j 4`` then ran on ``ptw3`` (673 s) and on ``ptw`` (614 s), beside the
release run of 77802d1:

.. code-block:: text

   ptw3
   PASS  bench        16 of 16 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 670 s
         all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   ptw
   PASS  bench        16 of 16 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 612 s
         all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
         control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

====================================  ======================  ======================
figure                                ptw3-bench-2            this run
====================================  ======================  ======================
ptw3 mutants, whole draw              26 of 30                26 of 30
ptw3 mutants, control                 19 of 20                20 of 20
ptw3 coverage, lines and branches     99.31 % and 98.41 %     99.31 % and 98.41 %
ptw mutants, whole draw and control   27 of 30, 20 of 20      27 of 30, 20 of 20
ptw coverage, lines and branches      99.31 % and 98.42 %     99.31 % and 98.42 %
====================================  ======================  ======================

The survivors of the whole draws are unchanged: at ``ptw3`` gate_open stuck
at 1 (mutant 10), ``g_refine[0].u_gate.test_enable`` inverted at the third
unit gate (11), the lead FIFO's write-busy term (16) and bit 0 of the
registered read response (27); at ``ptw`` mutants 10, 16 and 27.

Netlists
--------

``signoff run signoff/LEVEL.toml --only gatesim -j 3`` ran the changed
bench on the synthesized and final netlists of each level that the release
run of 77802d1 built (run release-4; final DEFs with sha256 f4ed2bd7 and
e413efc0, the layouts of release 1.1 and of run ptw3-route-1):

.. code-block:: text

   ptw
   PASS  gatesim      24 of 24 items passed, 1804 s
   ptw3
   PASS  gatesim      24 of 24 items passed, 2155 s

The release run itself signs off 77802d1, whose bench lacks this case; the
changed bench has run through the bench, coverage, mutant and netlist
checks above, not through a whole sign-off run.

