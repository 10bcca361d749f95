rtl-1: register copies in the sign-off RTL check
================================================

The sign-off run on route-1 failed its RTL check, although the project's
own two-step equivalence proof passed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4740 s
         fail registers: 14678 of 18529 registers' next states differ from the RTL
         fail macros: 965 of 1510 macro inputs differ from the RTL

Its list of points showed 14,634 RTL registers without a partner and 1,744
copies (``NAME_copyN``) found only in the netlist, among them registers
with the same names on both sides. The unpaired registers were those whose
next state reads a copy, directly or through other unpaired registers: in
``u_setup``, ``operand_a`` and ``operand_b`` are copied, and the partial
products, the interpolated coefficients and the homography behind them were
unpaired, while the divider beside them paired. Synthesis copies registers
to keep every fan-out within 24 sinks, and most of them have no reset, so a
copy can start apart from its original until the first clock edge.

The sign-off configuration now lists every copied register under
``[[retimed]]``, with that reason, so that what the copies feed is compared
over random runs. ``scripts/check_retimed.tcl`` (``make retimed-check``)
fails when synthesis copies a register that the list lacks, because the set
of copies changes with the RTL; it was seen to fail on
``tests/cases/retimed_missing.toml`` and on the list of route-1 against the
netlist of commit 70c8d67 (8 registers missing).

The same layout of route-1, judged with ``--only rtl``:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 2652 s
         fail pending/*: nothing fails under the pending row ptw:rtl: remove the row
         note: not a full proof: 1569 of 73502 compare points rest on 20000 random cycles

Every item passed but the pending row, which is removed. 1,569 of 73,502
compare points rest on the random runs rather than on a proof.
