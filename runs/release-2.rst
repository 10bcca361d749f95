release-2: the release bars on commit 12052ec
=============================================

A second clean checkout of commit 12052ec, beside the one of run signoff-3,
built the block with ``make final`` and ran ``signoff run signoff/ptw.toml
--release -j 4``. Both checkouts had ``build/`` as a link to an empty folder,
and both built the same final DEF, byte for byte, as the working checkout
(the layout of route-5).

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 4203 s
   PASS  gatesim      24 of 24 items passed, 4888 s
   PASS  drc          3 of 3 items passed, 6424 s
   PASS  mutants      2 of 2 items passed, 6491 s
   PASS  rtl          7 of 7 items passed, 7000 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL ptw (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 1 hour 57 minutes, after 6 minutes of layout. It failed on the
clock slew at TT alone, as signoff-3 did, with the same figures, and its
report says ``release: true`` with no check left out. Release 1.1 is not
released: the repair of run route-6 (commit d36fc9f) still needs a whole
run and a release run of its own.
