release-4: release 1.2, both levels in one make signoff
=====================================================

A clean clone of the project at commit 77802d1, the release commit of
release 1.2, ran one command with ``build/`` a link to an empty folder on
the machine's cache disk:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

The continuous integration run (``.ci/run`` from a second clean clone of
77802d1, with an empty ``HOME``) ran beside it in its first 19 minutes and
passed in 1,135 s (18 min 55 s), under the 20 minutes it is held to.

It built ``ptw`` from RTL to GDS and its hand-off views, ran ``signoff run
signoff/ptw.toml -j 4 --release`` beside the project's own checks, and then
did the same for ``ptw3``. The command started at 12:08:17 and ended at
16:32:09 (UTC), after 4 hours 23 minutes 52 seconds: ``ptw`` took about 2
hours 10 minutes, 8 minutes of it synthesis and layout, and ``ptw3`` about
2 hours 14 minutes, 5 minutes of it synthesis and layout. Both levels
printed ``SIGNOFF PASS`` and every own check passed; each report says
``release: true`` and lists no check as not run. The command exited with
status 0 and printed ``signoff: passed``.

ptw
---

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 976 s
   PASS  slack        36 of 36 items passed, 1122 s
   PASS  equiv        6 of 6 items passed, 1409 s
   PASS  coverage     3 of 3 items passed, 2516 s
   PASS  power        4 of 4 items passed, 2733 s
   PASS  clocks       16 of 16 items passed, 2962 s
   PASS  bench        16 of 16 items passed, 3308 s
   PASS  ir           2 of 2 items passed, 3389 s
   PASS  gatesim      24 of 24 items passed, 5115 s
   PASS  drc          3 of 3 items passed, 6221 s
   PASS  mutants      2 of 2 items passed, 6377 s
   PASS  rtl          7 of 7 items passed, 7164 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ptw: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff ptw: passed

The lines above are excerpts; every other check (design, size, placement,
structure, grid, crossings, electrical, parasitics, corners, macros,
exceptions, constrained, sdc, routing) passed too. ``frozen``, ``antenna``,
``levels`` and ``faults`` are not applicable: the configuration freezes
nothing, the kit has no antenna rules, no macro is a hardened block, and no
fault is listed. ``rebuilt`` is the first whole run in which it applies.

The final DEF has sha256 ``f4ed2bd7908d68c4...6798e47``, that of release
1.1 (runs route-6, ptw-rebuild-1 and signoff-5), and the views' headers
name commit 8897332, the last commit that changes an input of ``ptw``'s
layout. The own checks:

.. code-block:: text

   retimed check: PASS, every copied register is listed
   floorplan check: 74 passed, 0 failed
   fan-out: 22917 datapath outputs, worst 24 sinks, 0 over 24; 14 exempt outputs over 24
   stage use: 32 stages, 4 in an SRAM read, 0 under 55% of the period
   SLVT share: 1611 of 106777 cells, 1.51%, at most 25%
   unit gate enables at ss: 6 pins, worst setup slack 42.2 ps at u_gate_cache.u_cell/ENA
   clock report: PASS
   gating: PASS, every gated clock edge and gate_open as specified
   scan: PASS, 16 chains of 1499 to 1499 flops shift
   FIGURE idle_to_full_percent_tt 6.29
   FIGURE idle_to_full_percent_ss 9.28
   mutant proofs: 27_read_response_bit0, forward EQUIVALENT (exit 0) in 55 s, backward EQUIVALENT (exit 0) in 57 s
   signoff-own ptw: passed

ptw3
----

The final DEF has sha256 ``e413efc0e02ef811...cdd26f772``, that of run
ptw3-route-1 (as in run views-5), and the views' headers name commit
6c03ec8.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 876 s
   PASS  equiv        6 of 6 items passed, 1196 s
   PASS  bench        16 of 16 items passed, 1480 s
   PASS  power        4 of 4 items passed, 1529 s
   PASS  coverage     3 of 3 items passed, 1636 s
   PASS  slack        36 of 36 items passed, 2209 s
   PASS  ir           2 of 2 items passed, 2745 s
   PASS  clocks       16 of 16 items passed, 5089 s
   PASS  gatesim      24 of 24 items passed, 5385 s
   PASS  drc          3 of 3 items passed, 7156 s
   PASS  mutants      2 of 2 items passed, 7241 s
         all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 7603 s
   PASS  goals        6 of 6 items passed, 0 s
         die_area_um2 56868 (at most 56868)
         hold_slack_ns 0.011087 (at least 0.01)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ptw3: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff ptw3: passed

As for ``ptw``, every check not shown passed, and the same four are not
applicable. The record check compared ``ptw3``'s rows of
``runs/signoff.csv``, written by run ptw3-signoff-1, for the first time,
and found every figure within its bounds. The mutant check drew the draw of
ptw3-signoff-1 and caught 26 of 30, with the survivors gate_open stuck at
1 (mutant 10), ``g_refine[0].u_gate.test_enable`` inverted at the third
unit gate (11), the lead FIFO's write-busy term (16) and bit 0 of the
registered read response (27), and 19 of 20 in control, with the inverted
last-beat condition of ``u_cache.u_axi_read.block_later`` (98) surviving.
The bench of 77802d1 allows that mutant's ready low inside a texel burst;
commit 5a1c5f8, after the release commit, adds the case that catches it
(run ptw3-bench-3).

.. code-block:: text

   retimed check: PASS, every copied register is listed
   floorplan check: 79 passed, 0 failed
   fan-out: 23969 datapath outputs, worst 24 sinks, 0 over 24; 22 exempt outputs over 24
   stage use: 39 stages, 6 in an SRAM read, 0 under 55% of the period
   SLVT share: 1591 of 117392 cells, 1.36%, at most 25%
   unit gate enables at ss: 7 pins, worst setup slack 49.0 ps at u_gate_cache.u_cell/ENA
   clock report: PASS
   gating: PASS, every gated clock edge and gate_open as specified
   scan: PASS, 16 chains of 1565 to 1566 flops shift
   unknown: PASS, no control output unknown after reset
   FIGURE idle_to_full_percent_tt 5.99
   FIGURE idle_to_full_percent_ss 9.03
   mutant proofs: 27_read_response_bit0, forward EQUIVALENT (exit 0) in 76 s, backward EQUIVALENT (exit 0) in 66 s
   signoff-own ptw3: passed

Figures
-------

=========================================  ====================  ====================  ====================  ====================
figure                                     ptw, signoff-4        ptw, this run         ptw3, ptw3-signoff-1  ptw3, this run
=========================================  ====================  ====================  ====================  ====================
verdict                                    PASS                  PASS                  OPEN (mutants)        PASS
setup slack, func, SS                      +18.2 ps              +18.2 ps              +20.3 ps              +20.3 ps
hold slack, func, SS                       +32.7 ps              +32.7 ps              +29.4 ps              +29.4 ps
hold slack, func, FF (goal at least 10)    +12.0 ps              +12.0 ps              +11.1 ps              +11.1 ps
setup slack, shift, SS                     +2.132 ns             +2.132 ns             +2.179 ns             +2.179 ns
port-register offset, SS, core_clk         17.8 of 46.3 ps       17.8 of 46.3 ps       19.3 of 46.3 ps       19.3 of 46.3 ps
port-register offset, SS, cfg_clk          4.5 of 92.6 ps        4.5 of 92.6 ps        5.9 of 92.6 ps        5.9 of 92.6 ps
clock slew at TT                           47.9 ps               47.9 ps               46.8 ps               46.8 ps
IR drop, VDD and VSS                       1.00 % and 0.85 %     1.00 % and 0.85 %     1.07 % and 0.83 %     1.07 % and 0.83 %
power, workload at TT                      73.64 mW              73.64 mW              81.13 mW              81.13 mW
cell area, standard cells                  17,659 um2            17,659 um2            19,059 um2            19,059 um2
die area                                   56,238 um2            56,238 um2            56,868 um2            56,868 um2
synthesized cells (sign-off count)         92,948                92,948                99,883                99,883
wire length                                671,328 um            671,328 um            714,541 um            714,541 um
router violations                          0                     0                     0                     0
registers proved by the RTL check          22,179 of 23,811      22,179 of 23,811      22,971 of 24,805      22,971 of 24,805
coverage, lines and branches               99.31 %, 98.42 %      99.31 %, 98.42 %      99.31 %, 98.41 %      99.31 %, 98.41 %
mutants, whole draw and control            27 of 30, 20 of 20    27 of 30, 20 of 20    24 of 30, 19 of 20    26 of 30, 19 of 20
hand-off views compared (rebuilt)          not applicable        5 of 5                not applicable        5 of 5
=========================================  ====================  ====================  ====================  ====================

Every figure of both levels equals that of its earlier run to the digits
shown, as the unchanged layouts lead one to expect, and the record check of
each level found its figures within the bounds of ``runs/signoff.csv``, so
no row was renewed.

Time and memory
---------------

The command ran with ``/usr/bin/time -v``, which gave 4:23:52 of wall
time, 68,472 s of user time (443 % of a core on average) and 17.7 GB as the
largest resident set of a single process. A sampler read the machine's used
memory (``free -m``) every 10 s. It does not isolate the run, because other
jobs shared the machine for part of it: the CI run of 77802d1 from 12:08 to
12:27, and the bench, mutant and netlist runs of ptw3-bench-3 from 12:22 to
13:31 and from 14:32 to 15:08. Its highest reading, 32.4 GB at 12:49, falls
in such a window. Where the run was alone it read at most 13.8 GB in
``ptw``'s last 46 minutes, and 22.6 GB (14:32) and 24.7 GB (15:09) in
``ptw3``'s part. A second sampler, started at 14:21, summed the resident
sets of the run's own processes every 10 s: at most 25.8 GB, at 14:36,
while ``ptw3``'s first sign-off checks ran beside its own checks; the
machine then read 30.5 GB with the netlist run of ptw3-bench-3 beside it.
The run's peak in ``ptw``'s part was not measured apart from the other
jobs; signoff-5 gave 25.2 GB for the same steps, and ptw3-signoff-1 25.8 GB
for ``ptw3``'s.

The run shows that ``make signoff`` builds and signs off both levels as one
command within 4.5 hours and under the machine's 47 GB.
