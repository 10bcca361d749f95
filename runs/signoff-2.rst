signoff-2: whole sign-off run of the route-3 layout
===================================================

``make signoff`` ran from a clean checkout of commit 78648cc, with
``build/`` a link to an empty folder: synthesis, the layout stages to GDS
with the ECO stage (the layout of route-3), then ``signoff run
signoff/ptw.toml -j 4`` beside the project's own checks. The whole target
took 1 hour 56 minutes, most of it in the mutant check (6,654 s), the DRC
deck (6,523 s) and the RTL check (5,937 s), which ran side by side. It
printed ``SIGNOFF PASS`` for ``ptw`` and every own check passed. The run record
``runs/signoff.csv`` in that commit was written by a ``--record`` run of the
checks that give the main figures, on the same layout built in the working
checkout.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1487 s
   PASS  ir           2 of 2 items passed, 3553 s
   PASS  clocks       16 of 16 items passed, 3646 s
   PASS  gatesim      24 of 24 items passed, 4738 s
   PASS  rtl          7 of 7 items passed, 5937 s
   PASS  drc          3 of 3 items passed, 6523 s
   PASS  mutants      2 of 2 items passed, 6654 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-own: passed
   signoff: passed

Changes since signoff-1
-----------------------

Signoff-1 (commit e549ab4) failed on the run record alone, because
``runs/signoff.csv`` had not been written. Since then the outline joined the
locked goals (die area at most 56,239 um2), and the layout changed in four
ways:

- The unit clock gates are fixed at the root of ``core_clk``, as the plan
  has them (run cts-gates-1).
- An ECO stage after routing repairs the misses that extraction shows. On
  this layout it lifted FF hold from +3.1 to +12.7 ps (flow timing) with
  2,276 hold buffers and an incremental route with no violation.
- Synthesis copies bit 36 of the evaluator's ``tv_low`` a second time,
  because layout repair took it to 28 sinks in the first build with the
  gates at the root. The register file's ``write_address``, which that
  synthesis also copied, joined the retimed list.
- The hand-off views give the SDC of both modes, and the abstract leaves M8
  and M9 to the chip's grid (run views-1).

======================================  ====================  ====================
figure                                  signoff-1 (e549ab4)   signoff-2 (78648cc)
======================================  ====================  ====================
setup slack, func, SS                   +24.6 ps              +16.7 ps
hold slack, func, SS                    +19.1 ps              +26.6 ps
hold slack, func, FF                    +6.9 ps               +12.3 ps
setup slack, shift, SS                  +2.139 ns             +2.238 ns
port-register offset, SS, core_clk      17.5 of 46.3 ps       17.3 of 46.3 ps
port-register offset, SS, cfg_clk       7.6 of 92.6 ps        4.6 of 92.6 ps
IR drop, VDD and VSS                    1.01 % and 0.81 %     1.01 % and 0.92 %
power, workload at TT                   90.41 mW              91.02 mW
power in the SRAMs (estimate)           45.28 mW              45.28 mW
die area                                56,238 um2            56,238 um2
cell area, standard cells               19,198 um2            19,505 um2
synthesized cells                       108,872               109,059
registers                               23,892                23,887
wire length                             733,502 um            736,985 um
router violations                       0                     0
======================================  ====================  ====================

Own checks
----------

.. code-block:: text

   retimed check: PASS, every copied register is listed
   floorplan check: 73 passed, 0 failed
   fan-out: 22858 datapath outputs, worst 24 sinks, 0 over 24; 29 exempt outputs over 24
   stage use: 32 stages, 4 in an SRAM read, 0 under 55% of the period
   SLVT share: 9002 of 126481 cells, 7.12%, at most 25%
   tree difference at ss: core_clk minus cfg_clk is 0.3 ps
   clock report: PASS
   gating: PASS, every gated clock edge and gate_open as specified
   scan: PASS, 16 chains of 1492 to 1493 flops shift
   unknown: PASS, no control output unknown after reset
   power: full standard-cell power 45.978 mW
   power: idle standard-cell power 4.781 mW
   power: PASS

Idle power is 10.40 % of full load at TT, against 10.50 % in signoff-1. The
workload on the final netlist gave 888.9 pixels per 1,000 cycles and
latencies of 34 and 300 cycles, equal to the RTL bench's. The 29 exempt
register outputs above 24 sinks are listed with what they drive in
``runs/route-3.rst``.

Of the RTL check's 24,247 registers, 22,645 are proved equal to the RTL,
and the 1,602 compare points behind the copies that synthesis makes rest on
64 random runs of 20,000 cycles, with no difference. Coverage is 99.31 % of
lines and 98.61 % of branches. The mutant check caught 27 of 30 and 20 of
20 in control, with the same three survivors as before. Clock slew is
52.8 ps at TT against 60 ps.

``make views`` then ran in the same checkout in 51 s. Its LEF, both Liberty
models, both SDC files, the netlist and the SPEF equal byte for byte those
that run views-2 read.

What was not run or not judged
------------------------------

The checks frozen, antenna, rebuilt, levels and faults do not apply: nothing
is frozen, the kit has no antenna rules, no view is listed for rebuild,
there is no hardened block and no planted fault is listed. The DRC deck ran
on 114 of the die's 570 windows, as the command samples them, and 86,286
markers lie in 14 rules that stock blocks break too, which it does not
judge. The SRAMs have typical views only,
so timing through them, their power and the IR drop are estimates. The
``gate_open`` mutant still survives the sign-off mutant check, which cannot
see inside the design; the unit clock gate check, ``make gating``, catches
the same fault in the RTL.
