ptw3-signoff-1: first whole sign-off run of ptw3
================================================

``make signoff-ptw3 SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 6c03ec8, with ``build/`` a link to an empty folder. It built ptw3 to
GDS (a final DEF equal byte for byte to that of run ptw3-route-1), then ran
``signoff run signoff/ptw3.toml -j 4 --record`` beside the project's own
checks. The whole run took 2 hours 7 minutes. ``--record`` wrote ptw3's 19
rows of ``runs/signoff.csv``, which were committed afterwards (commit
ba45eb1), so the record check of this run compared nothing.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2104 s
   PASS  clocks       16 of 16 items passed, 4152 s
         pass slew/func/TT: 46.776 ps (at most 60), g_refine[1].u_refine.weight_right_bottom[1]_copy2$_DFF_P_/CLK; 0 of 25050 pins over
   PASS  ir           2 of 2 items passed, 3540 s
   PASS  drc          3 of 3 items passed, 6803 s
   OPEN  mutants      1 of 2 items passed, 6986 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open: ...]
   PASS  rtl          7 of 7 items passed, 7223 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ptw3 (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the mutant check passed. The mutant check fails as in run
ptw3-bench-1, on the same draw, and the row ``ptw3:mutants`` of
``signoff/pending`` holds it open, so ptw3 is not signed off. The make
target printed ``signoff ptw3: passed``, because the command ends without
an error on ``SIGNOFF OPEN``. ``make signoff-run`` now passes on
``SIGNOFF PASS`` alone (commit ba45eb1).

Against ptw
-----------

==========================================  =====================  =====================
figure                                      ptw, signoff-4         ptw3, this run
==========================================  =====================  =====================
verdict                                     PASS                   OPEN (mutants)
setup slack, func, SS                       +18.2 ps               +20.3 ps
hold slack, func, SS                        +32.7 ps               +29.4 ps
hold slack, func, FF (goal at least 10)     +12.0 ps               +11.1 ps
setup slack, shift, SS                      +2.132 ns              +2.179 ns
port-register offset, SS, core_clk          17.8 of 46.3 ps        19.3 of 46.3 ps
port-register offset, SS, cfg_clk           4.5 of 92.6 ps         5.9 of 92.6 ps
clock slew at TT                            47.9 ps                46.8 ps
IR drop, VDD and VSS                        1.00 % and 0.85 %      1.07 % and 0.83 %
power, workload at TT                       73.64 mW               81.13 mW
cell area, standard cells                   17,659 um2             19,059 um2
synthesized cells (sign-off count)          92,948                 99,883
wire length                                 671,328 um             714,541 um
router violations                           0                      0
registers proved by the RTL check           22,179 of 23,811       22,971 of 24,805
mutants, whole draw and control             27 of 30, 20 of 20     24 of 30, 19 of 20
make signoff of the level                   2 h 1 min, no build    2 h 7 min, with build
==========================================  =====================  =====================

The registers that the RTL check did not prove are the copies that
synthesis makes and the retimed list names; what they feed showed no
difference in 64 random runs of 20,000 cycles. ptw's power and cell-area
goals of release 1.1 (at most 86.4 mW and 19,000 um2) are not goals of
ptw3, whose configuration keeps only the hold goal. ptw3's cell area is 59
um2 over that figure.

Own checks
----------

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
   signoff-own ptw3: passed

The idle power on the extracted routes is 2.003 of 33.441 mW at TT and
2.540 of 28.123 mW at SS, against ptw's 1.86 of 29.66 and 2.31 of 24.90 mW
(run power-2).

Memory
------

A sampler read the machine's used memory every 10 seconds through the run.
It peaked at 25.8 GB, with nothing else running, of the machine's 47 GB.
Two such runs side by side would need about 50 GB, so ``make signoff``
runs the levels one after the other.
