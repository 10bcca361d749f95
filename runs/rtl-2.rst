rtl-2: the retimed list holds the copied registers and nothing else
===================================================================

The ``[[retimed]]`` list of each level had grown to 99 patterns with a
wildcard at the end of each. Many named registers with a synchronous reset
(``u_eval.valid``, ``u_cache.u_axi_read.queue_write_q`` and others), and
others matched registers that synthesis did not copy at all:
``u_regs.write_address*`` matched ``write_address_held`` of the register
port, ``u_eval.tu*`` matched ``tu_high`` and ``tu_low``, and 35 patterns of
``ptw``'s list matched no copied register of the netlist of commit 16768db.
What a listed register feeds is compared over 64 random runs instead of
being proved, so the list was wider than its reason.

First try: copies without a reset alone
---------------------------------------

The list was cut to the 78 registers of ``ptw`` (netlist of commit 16768db)
whose copies have no reset, each by its exact name, and the sign-off RTL
check was run on the released layout of ``ptw`` with ``--only rtl``:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 868 s
         fail registers: 12042 of 18222 registers' next states differ from the RTL: ...
         note: 6271 registers of the RTL have no partner: ...
         note: 8046 registers of the final netlist have no partner: ...

The check paired none of the copies of the 25 copied registers with a
synchronous reset: each such copy stood only in the final netlist
(``u_cache.u_axi_read.queue_write_q[0]_copy1`` to ``_copy18``, say), and
the registers that read the copies, and those behind them, failed. A copy
of a register with a reset leaves the reset equal to its original, but the
check pairs registers by name.

The list
--------

The list of each level now has two entries, each naming registers exactly
(only ``*`` is special in the check's patterns, and a bus's name stands for
its bits): the copied registers without a reset, whose copies start apart
from their originals until they first load, and the copied registers with a
synchronous reset, whose copies the check does not pair. For the netlists
of commit 76eb69e (run route-7) these are 83 and 24 registers in ``ptw`` and
95 and 28 in ``ptw3``.

``scripts/check_retimed.tcl`` (``make retimed-check``) now holds the list
to the synthesized netlist both ways. It fails when a copied register is
not listed, when a pattern matches a register without copies or no copied
register at all, and when one entry holds registers with and without a
reset. It failed on ``tests/cases/retimed_too_wide.toml`` against the
netlist of commit 16768db:

.. code-block:: text

   retimed check: FAIL, 104 copied registers are in no [[retimed]] entry:
   retimed check: FAIL, 1 listed registers have no copy:
     u_eval.position_high matches u_eval.position_high, which has no copy
   retimed check: FAIL, 2 patterns match no copied register:
     u_eval.position_high
     u_setup.*_none
   retimed check: FAIL, 1 entries mix registers with and without a reset:
     entry 1 holds u_eval.tv without a reset and u_eval.valid with one

It still fails on ``tests/cases/retimed_missing.toml`` (105 copied
registers unlisted), and it fails on the release lists of both levels
against the netlists of commit 16768db: 21 listed registers without a copy,
10 patterns of ``ptw`` and 9 of ``ptw3`` that match no copied register, and
one entry that mixes registers with and without a reset.

With the two entries, the RTL check passed on the final layouts of route-7:

.. code-block:: text

   ptw   PASS  rtl          7 of 7 items passed, 962 s
         note: not a full proof: 1642 of 74245 compare points rest on 20000 random cycles
   ptw3  PASS  rtl          7 of 7 items passed, 1056 s
         note: not a full proof: 1784 of 77842 compare points rest on 20000 random cycles

=========================================  ================  ================  ================  ================
figure                                     ptw, release-4    ptw, this run     ptw3, release-4   ptw3, this run
=========================================  ================  ================  ================  ================
patterns in the list                       99                83 + 24           99                95 + 28
registers proved by the RTL check          22,179 of 23,811  22,591 of 24,233  22,971 of 24,805  23,637 of 25,421
compare points left to the random runs     not recorded      1,642 of 74,245   not recorded      1,784 of 77,842
=========================================  ================  ================  ================  ================

The registers whose next states rest on the random runs are those that read
a copy, directly or through other such registers. The copies of registers
with a reset are among them only because the check does not pair them.
