signoff-7: both levels signed off with the mended frame unit
=============================================================

A clean clone of the project at commit a73d5ff, with ``build/`` a link to
an empty folder, ran one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

It built ``ptw`` from RTL to GDS and its hand-off views, ran ``signoff run
signoff/ptw.toml -j 4 --record`` beside the project's own checks, and then
did the same for ``ptw3``. ``--record`` renews each level's rows of
``runs/signoff.csv``, because the new layouts move the figures, so the
record check is not applicable in this run. The command started at
03:54:06 and ended at 05:55:37 (UTC), after 2 hours 1 minute 31 seconds.
Both final DEFs equal those of run route-8 (sha256 0048776e... for ``ptw``
and a70b58d2... for ``ptw3``), built there at seven layout threads and here
at eight, and the rebuilt check found the committed views of commit c6c22b3
equal to those of this build.

Both levels printed ``SIGNOFF PASS``, and every own check of both levels
passed. The clone did not lie beside the lock folder that sign-off compares
with, so its lock check was not applicable. ``signoff run --only lock`` of
each level from a second clone of a73d5ff that does lie there passed
(``PASS  lock  2 of 2 items passed``), and ``signoff lock`` in the working
checkout printed ``LOCK PASS``. The continuous integration run (``.ci/run``
from another clean clone of a73d5ff, with an empty ``HOME``) ran beside the
first minutes of this run and passed in 642 s, ``make frame-rows``
included.

ptw
---

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 560 s
   PASS  slack        36 of 36 items passed, 1266 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  clocks       16 of 16 items passed, 2121 s
   PASS  rtl          7 of 7 items passed, 2660 s
   PASS  gatesim      24 of 24 items passed, 2790 s
   PASS  drc          3 of 3 items passed, 3331 s
   PASS  mutants      2 of 2 items passed, 3461 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ptw: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   signoff ptw: passed

The mutant check caught 27 of 30 of the whole draw and 20 of 20 in
control; its survivors are 10 (``gate_open`` stuck at 1), 16 (the lead
FIFO's write-busy term) and 27 (bit 0 of the read response). The own
checks:

.. code-block:: text

   retimed check: PASS, the list holds every copied register and nothing else, with and without a reset apart
   floorplan check: 74 passed, 0 failed
   fan-out: 22939 datapath outputs, worst 24 sinks, 0 over 24; 28 exempt outputs over 24
   stage use: 32 stages, 3 in an SRAM read, 0 under 55% of the period
   SLVT share: 2192 of 108188 cells, 2.03%, at most 25%
   unit gate enables at ss: 6 pins, worst setup slack 43.4 ps at u_gate_cache.u_cell/ENA
   clock report: PASS
   gating: PASS, every gated clock edge and gate_open as specified
   scan: PASS, 16 chains of 1500 to 1501 flops shift
   unknown: PASS, no control output unknown after reset
   FIGURE idle_to_full_percent_tt 6.25
   FIGURE idle_to_full_percent_ss 9.48
   mutant proofs: 27_read_response_bit0, forward EQUIVALENT (exit 0) in 41 s, backward EQUIVALENT (exit 0) in 38 s

The worst of the 28 exempt outputs over 24 sinks is
``u_regs.s_axil_wready`` at 138 sinks, and each is printed in the log with
its count (``fan-out: exempt``).

ptw3
----

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 315 s
   PASS  slack        36 of 36 items passed, 607 s
   PASS  ir           2 of 2 items passed, 1407 s
   PASS  clocks       16 of 16 items passed, 1526 s
   PASS  rtl          7 of 7 items passed, 2062 s
   PASS  gatesim      24 of 24 items passed, 2604 s
   PASS  drc          3 of 3 items passed, 3198 s
   PASS  mutants      2 of 2 items passed, 3297 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ptw3: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   signoff ptw3: passed

The mutant check caught 26 of 30 of the whole draw, the bar, and 20 of 20
in control. Its survivors are those of ``ptw`` and 11, the third unit
gate's test enable inverted, which shows only when the gate's clock stops.

.. code-block:: text

   retimed check: PASS, the list holds every copied register and nothing else, with and without a reset apart
   floorplan check: 79 passed, 0 failed
   fan-out: 24023 datapath outputs, worst 24 sinks, 0 over 24; 28 exempt outputs over 24
   stage use: 39 stages, 5 in an SRAM read, 0 under 55% of the period
   SLVT share: 1525 of 118052 cells, 1.29%, at most 25%
   unit gate enables at ss: 7 pins, worst setup slack 36.5 ps at u_gate_cache.u_cell/ENA
   clock report: PASS
   gating: PASS, every gated clock edge and gate_open as specified
   scan: PASS, 16 chains of 1569 to 1570 flops shift
   unknown: PASS, no control output unknown after reset
   FIGURE idle_to_full_percent_tt 5.89
   FIGURE idle_to_full_percent_ss 9.02
   mutant proofs: 27_read_response_bit0, forward EQUIVALENT (exit 0) in 47 s, backward EQUIVALENT (exit 0) in 49 s
   signoff-own ptw3: passed

Figures
-------

=========================================  ==================  ==================  ==================  ==================
figure                                     ptw, signoff-6      ptw, this run       ptw3, signoff-6     ptw3, this run
=========================================  ==================  ==================  ==================  ==================
verdict                                    PASS                PASS                OPEN (mutants)      PASS
setup slack, func, SS                      +25.7 ps            +21.0 ps            +23.3 ps            +21.9 ps
hold slack, func, SS                       +35.5 ps            +35.7 ps            +29.5 ps            +37.3 ps
hold slack, func, FF (goal at least 10)    +11.6 ps            +12.0 ps            +11.9 ps            +11.1 ps
setup slack, shift, SS                     +2.143 ns           +2.186 ns           +2.119 ns           +2.147 ns
port-register offset, SS, core_clk         17.4 of 46.3 ps     20.1 of 46.3 ps     17.9 of 46.3 ps     17.8 of 46.3 ps
port-register offset, SS, cfg_clk          6.8 of 92.6 ps      9.2 of 92.6 ps      5.6 of 92.6 ps      6.1 of 92.6 ps
clock slew at TT                           49.9 ps             50.1 ps             52.2 ps             47.6 ps
IR drop, VDD and VSS                       1.00 % and 0.98 %   1.00 % and 1.26 %   1.07 % and 0.80 %   1.07 % and 0.77 %
power, workload at TT                      73.49 mW            74.06 mW            80.67 mW            81.11 mW
cell area, standard cells                  17,913 um2          17,817 um2          19,158 um2          19,161 um2
die area                                   56,238 um2          56,238 um2          56,868 um2          56,868 um2
synthesized cells (sign-off count)         93,260              93,088              99,928              100,820
placed cells                               109,352             108,188             118,118             118,052
wire length                                678,239 um          684,749 um          711,144 um          715,032 um
router violations                          0                   0                   0                   0
registers proved by the RTL check          22,591 of 24,233    22,640 of 24,280    23,637 of 25,421    23,692 of 25,473
coverage, lines and branches               99.32 %, 98.43 %    99.32 %, 98.43 %    99.31 %, 98.42 %    99.32 %, 98.42 %
mutants, whole draw and control            26 of 30, 20 of 20  27 of 30, 20 of 20  25 of 30, 20 of 20  26 of 30, 20 of 20
idle power, TT and SS                      6.25 %, 9.23 %      6.25 %, 9.48 %      6.27 %, 9.52 %      5.89 %, 9.02 %
hand-off views compared (rebuilt)          5 of 5              5 of 5              5 of 5              5 of 5
=========================================  ==================  ==================  ==================  ==================

Every limit and goal holds at both levels. ``ptw``'s VSS drop rose to
1.26 %, at a leaf clock buffer (``clkbuf_leaf_41__023014_``), against the
limit of 2 %. The RTL check leaves 1,640 of 74,386 compare points in
``ptw`` and 1,781 of 77,998 in ``ptw3`` to its 64 random runs of 20,000
cycles, which found no difference: those that read a register that
synthesis copied.

Time and memory
---------------

The run took 2:01:31 of wall time. A sampler read the machine's used memory
(``free -m``) every 20 s from 04:17, 23 minutes after the start, to the
end: at most 24.5 GB. The CI run shared the machine in the run's first
minutes, before the sampler started, so the peak of those minutes was not
read.

Not run
-------

The release bars (``--release``) were not applied. No netlist simulation
was repeated beyond sign-off's own ``gatesim``, and the views were not
compared with the block in this run (run views-7 did that on the same
layouts).
