release-1: the release bars on commit 78648cc
=============================================

Release 1.0 of ``ptw`` is commit 78648cc. Besides ``make signoff`` and
``make views`` in one clean checkout of it (run signoff-2), a second clean
checkout of the same commit built the block with ``make final`` and ran
``signoff run signoff/ptw.toml --release -j 4``, which adds the release
bars and allows nothing open. Both checkouts had ``build/`` as a link to an
empty folder, and both built the same final DEF, byte for byte, as the
working checkout.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 5993 s
   PASS  drc          3 of 3 items passed, 6754 s
   PASS  mutants      2 of 2 items passed, 6924 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 1 hour 56 minutes and wrote ``release: true`` in its report,
with no check left out. Its figures equal those of signoff-2, and
``signoff/pending`` is empty. The hand-off views that ``make views`` built
in the checkout of signoff-2 equal those of run views-2 byte for byte, so
the figures that ``doc/integration.rst`` reads from them hold for the
release.

What stays listed, with its reason, is in the README's known weaknesses:
three mutants that survive the sign-off mutant check, the SRAM figures that
rest on typical-only views, and the hold buffers that repair adds. The
abstract has not been tried in a chip, and shift-mode timing has no model.
