release-3: the release bars on commit d7f783f
=============================================

A clean checkout of commit d7f783f, whose design is that of d36fc9f (run
route-6, the ECO stage's clock slew repair), built the block with ``make
final`` and ran ``signoff run signoff/ptw.toml --release -j 4``. The
checkout had ``build/`` as a link to an empty folder, and its final DEF
equals the working checkout's byte for byte (the layout of route-6).

.. code-block:: text

   PASS  power        4 of 4 items passed, 1664 s
   PASS  gatesim      24 of 24 items passed, 2322 s
   PASS  drc          3 of 3 items passed, 2838 s
   PASS  clocks       16 of 16 items passed, 2899 s
   PASS  sdc          21 of 21 items passed, 2900 s
   PASS  rtl          7 of 7 items passed, 5162 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 1 hour 32 minutes, 5 minutes of it synthesis and layout. Its
report says ``release: true`` and leaves no check unrun. The clock slew at
TT is 47.9 ps, against 61.4 ps in release-2, and the other figures equal
those of release-2 within the last digit:

==========================  ===================  ===================
figure                      release-2, 12052ec   release-3, d7f783f
==========================  ===================  ===================
verdict                     FAIL (clocks)        PASS
clock slew at TT            61.4 ps              47.9 ps
setup at SS                 +18.2 ps             +18.2 ps
hold at SS and FF           +32.2 and +12.0 ps   +32.7 and +12.0 ps
port-register skew, SS      17.8 ps              17.8 ps
power, workload at TT       73.64 mW             73.64 mW
standard-cell area          17,659 um2           17,659 um2
IR drop, VDD                1.00 %               1.00 %
==========================  ===================  ===================

The run shared the machine with the whole sign-off run of the same commit
(signoff-4), which an out-of-memory stop ended once and which was started
again. This run was not touched by that stop.
