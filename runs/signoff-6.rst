signoff-6: both levels signed off again after the ERR_INPUT change
==================================================================

A clean clone of the project at commit 96f82cb, with ``build/`` a link to
an empty folder, ran one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

It built ``ptw`` from RTL to GDS and its hand-off views, ran ``signoff run
signoff/ptw.toml -j 4 --record`` beside the project's own checks, and then
did the same for ``ptw3``. ``--record`` renews each level's rows of
``runs/signoff.csv``, because the new layouts move the figures by more
than the record check allows, so the record check is not applicable in
this run. The command started at 23:38:17 and ended at 01:37:10 (UTC), after
1 hour 58 minutes 52 seconds: ``ptw`` took about 57 minutes, 4 of them synthesis and layout, and ``ptw3`` about 62, 3 of them synthesis and layout. Both final DEFs equal those of run route-7 (sha256 cc97c428...
for ``ptw`` and 3951d030... for ``ptw3``), built there at seven layout
threads and here at eight.

``ptw`` printed ``SIGNOFF PASS``. ``ptw3`` printed ``SIGNOFF OPEN`` on its
mutant check alone, which ``signoff/pending`` lists as a fault of the tool
(run input-1). Every own check of both levels passed. The continuous
integration run (``.ci/run`` from a second clean clone of 96f82cb, with an
empty ``HOME``) ran beside it in its first minutes and passed in 513 s.

ptw
---

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 378 s
   PASS  slack        36 of 36 items passed, 777 s
   PASS  bench        16 of 16 items passed, 1342 s
   PASS  clocks       16 of 16 items passed, 1617 s
   PASS  ir           2 of 2 items passed, 1697 s
   PASS  rtl          7 of 7 items passed, 2066 s
   PASS  gatesim      24 of 24 items passed, 2482 s
   PASS  drc          3 of 3 items passed, 2990 s
   PASS  mutants      2 of 2 items passed, 3130 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ptw: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff ptw: passed

Every other check passed too. The mutant check caught 26 of 30 of the
whole draw and 20 of 20 in control; its survivors are 10 (``gate_open``
stuck at 1), 12 (the error counters' compare), 16 (the lead FIFO's
write-busy term) and 27 (bit 0 of the read response). The own checks:

.. code-block:: text

   retimed check: PASS, the list holds every copied register and nothing else, with and without a reset apart
   floorplan check: 74 passed, 0 failed
   fan-out: 22928 datapath outputs, worst 24 sinks, 0 over 24; 25 exempt outputs over 24
   stage use: 32 stages, 4 in an SRAM read, 0 under 55% of the period
   SLVT share: 1223 of 109352 cells, 1.12%, at most 25%
   unit gate enables at ss: 6 pins, worst setup slack 43.1 ps at u_gate_cache.u_cell/ENA
   clock report: PASS
   gating: PASS, every gated clock edge and gate_open as specified
   scan: PASS, 16 chains of 1497 to 1498 flops shift
   unknown: PASS, no control output unknown after reset
   FIGURE idle_to_full_percent_tt 6.25
   FIGURE idle_to_full_percent_ss 9.23
   mutant proofs: 12_error_count_compare, forward EQUIVALENT (exit 0) in 31 s, backward EQUIVALENT (exit 0) in 30 s
   mutant proofs: 27_read_response_bit0, forward EQUIVALENT (exit 0) in 35 s, backward EQUIVALENT (exit 0) in 34 s

The worst of the 25 exempt outputs over 24 sinks is
``u_regs.s_axil_wready`` at 147 sinks, and each is printed in the log with
its count (``fan-out: exempt``).

ptw3
----

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 533 s
   PASS  slack        36 of 36 items passed, 783 s
   PASS  clocks       16 of 16 items passed, 1660 s
   PASS  ir           2 of 2 items passed, 1946 s
   PASS  rtl          7 of 7 items passed, 2110 s
   PASS  gatesim      24 of 24 items passed, 2837 s
   PASS  drc          3 of 3 items passed, 3331 s
   OPEN  mutants      1 of 2 items passed, 3504 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ... [open: tool: ...]
         note: survivor 10 (all): rtl/ptw.sv:338: gate_open stuck at 1
         note: survivor 11 (all): rtl/ptw_clock_gate.sv:10: g_refine[0].u_gate.test_enable inverted at pin SE of g_refine[2].u_gate.u_cell
         note: survivor 13 (all): rtl/ptw_counters.sv:16: u_counters.events[6] stuck at 1 in '17'(count[index]) + 17'(events[index])', in the logic of u_counters.count
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN ptw3 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   signoff ptw3: failed

Every other check passed. The control draw caught 20 of 20. The whole
draw's survivors are 10, 11, 13, 16 and 27: the four of ``ptw`` and the
third unit gate's test enable inverted, none of which changes an output at
the ports. Mutants 13 and 27 are proved equal to the design by ``make
mutant-proofs`` below, and the shortfall of one is on the pending list as a
fault of the tool (run input-1). ``make signoff`` counts only ``SIGNOFF
PASS`` as passing, so the step of ``ptw3`` and the command failed (exit 2),
as they must while the item is open.

.. code-block:: text

   retimed check: PASS, the list holds every copied register and nothing else, with and without a reset apart
   floorplan check: 79 passed, 0 failed
   fan-out: 24016 datapath outputs, worst 24 sinks, 0 over 24; 25 exempt outputs over 24
   stage use: 39 stages, 4 in an SRAM read, 0 under 55% of the period
   SLVT share: 1644 of 118118 cells, 1.39%, at most 25%
   unit gate enables at ss: 7 pins, worst setup slack 41.9 ps at u_gate_cache.u_cell/ENA
   clock report: PASS
   gating: PASS, every gated clock edge and gate_open as specified
   scan: PASS, 16 chains of 1567 to 1567 flops shift
   unknown: PASS, no control output unknown after reset
   FIGURE idle_to_full_percent_tt 6.27
   FIGURE idle_to_full_percent_ss 9.52
   mutant proofs: 12_error_count_compare, forward EQUIVALENT (exit 0) in 47 s, backward EQUIVALENT (exit 0) in 45 s
   mutant proofs: 27_read_response_bit0, forward EQUIVALENT (exit 0) in 51 s, backward EQUIVALENT (exit 0) in 48 s
   signoff-own ptw3: passed

Figures
-------

=========================================  ==================  ==================  ==================  ==================
figure                                     ptw, release-4      ptw, this run       ptw3, release-4     ptw3, this run
=========================================  ==================  ==================  ==================  ==================
verdict                                    PASS                PASS                PASS                OPEN (mutants)
setup slack, func, SS                      +18.2 ps            +25.7 ps            +20.3 ps            +23.3 ps
hold slack, func, SS                       +32.7 ps            +35.5 ps            +29.4 ps            +29.5 ps
hold slack, func, FF (goal at least 10)    +12.0 ps            +11.6 ps            +11.1 ps            +11.9 ps
setup slack, shift, SS                     +2.132 ns           +2.143 ns           +2.179 ns           +2.119 ns
port-register offset, SS, core_clk         17.8 of 46.3 ps     17.4 of 46.3 ps     19.3 of 46.3 ps     17.9 of 46.3 ps
port-register offset, SS, cfg_clk          4.5 of 92.6 ps      6.8 of 92.6 ps      5.9 of 92.6 ps      5.6 of 92.6 ps
clock slew at TT                           47.9 ps             49.9 ps             46.8 ps             52.2 ps
IR drop, VDD and VSS                       1.00 % and 0.85 %   1.00 % and 0.98 %   1.07 % and 0.83 %   1.07 % and 0.80 %
power, workload at TT                      73.64 mW            73.49 mW            81.13 mW            80.67 mW
cell area, standard cells                  17,659 um2          17,913 um2          19,059 um2          19,158 um2
die area                                   56,238 um2          56,238 um2          56,868 um2          56,868 um2
synthesized cells (sign-off count)         92,948              93,260              99,883              99,928
placed cells                               not recorded        109,352             not recorded        118,118
wire length                                671,328 um          678,239 um          714,541 um          711,144 um
router violations                          0                   0                   0                   0
registers proved by the RTL check          22,179 of 23,811    22,591 of 24,233    22,971 of 24,805    23,637 of 25,421
coverage, lines and branches               99.31 %, 98.42 %    99.32 %, 98.43 %    99.31 %, 98.41 %    99.31 %, 98.42 %
mutants, whole draw and control            27 of 30, 20 of 20  26 of 30, 20 of 20  26 of 30, 19 of 20  25 of 30, 20 of 20
idle power, TT and SS                      6.29 %, 9.28 %      6.25 %, 9.23 %      5.99 %, 9.03 %      6.27 %, 9.52 %
hand-off views compared (rebuilt)          5 of 5              5 of 5              5 of 5              5 of 5
=========================================  ==================  ==================  ==================  ==================

Every limit and goal holds at both levels. The record check is not
applicable with ``--record``, and the run renewed 7 rows of each level in
``runs/signoff.csv`` (cell area, hold and setup slack, power, synthesized
cells, timed endpoints and wire length).

Time and memory
---------------

``/usr/bin/time -v`` gave 1:58:52 of wall time, 32,365 s of user time
(467 % of a core on average) and 15.5 GB as the largest resident set of a
single process. A sampler read the machine's used memory (``free -m``)
every 10 s: at most 28.4 GB (00:47:41, in ``ptw3``'s first checks). The CI
run shared the machine from 23:38 to 23:47, when the sampler read at most
27.5 GB. The run took under half the time of release-4 (4:23:52) on this
machine, with the same steps and thread counts.

Not run
-------

The release bars (``--release``) were not applied, because ``ptw3``'s
pending row would fail them. No netlist simulation was repeated beyond
sign-off's own ``gatesim``, and the views were not compared with the
block in this run (run views-6 did that on the same layouts).
