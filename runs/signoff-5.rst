signoff-5: ptw signed off again after the derivative's changes
==============================================================

``make signoff-ptw`` ran from a clean checkout of commit 5cd5257, with
``build/`` a link to an empty folder. Against release 1.1 this commit
changes the RTL of the top (its iteration count from ``PTW_ITERATIONS``,
still 2 without the define), the synthesis script, the floorplan script,
the Makefile and the project's own checks. It built ptw to GDS, with a
final DEF equal byte for byte to that of route-6 (sha256 ``f4ed2bd7...``),
then ran ``signoff run signoff/ptw.toml -j 4`` beside the own checks, in 1
hour 48 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6130 s
   PASS  rtl          7 of 7 items passed, 6091 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... setup_slack_ns=0.018201 hold_slack_ns=0.011984 power_mw=73.645 cell_area_um2=17659 ...
   SIGNOFF PASS ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-own ptw: passed
   signoff ptw: passed

Every figure equals that of signoff-4, and the record check found them all
within its bounds of ``runs/signoff.csv``. The mutant check drew the same
mutants from the changed RTL and caught 27 of 30 and 20 of 20, as in
signoff-4. The own checks gave the figures of signoff-4 and run power-2
(idle ratio 6.29 % at TT and 9.28 % at SS, 16 chains of 1,499 flops), and
their new figures passed: no pin over a macro but the 49 that ptw's settings
allow, and the unit gates' enables at +42.2 ps on the extracted routes.

The sampler of the machine's used memory read at most 25.2 GB, against
25.8 GB for ptw3's whole run (run ptw3-signoff-1). The two runs ran one
after the other, from two clean checkouts, as ``make signoff-ptw3`` and
``make signoff-ptw``. ``make signoff``, which runs both levels in turn in
one checkout, was not run as one command.
