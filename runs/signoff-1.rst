signoff-1: first whole sign-off run to a verdict
================================================

``make signoff`` ran from a clean checkout of commit e549ab4: synthesis,
the layout stages to GDS (the layout of route-2), then
``signoff run signoff/ptw.toml -j 4`` and the project's own checks. The
sign-off run took 2 hours 4 minutes, most of it in the RTL check (7,430 s)
and the DRC deck (6,598 s), which ran side by side.

.. code-block:: text

   PASS  lock, design, size, structure, placement, grid, crossings, lvs, coverage,
         equiv, bench, electrical, parasitics, slack, corners, macros, power,
         routing, ir, exceptions, constrained, clocks, sdc, gatesim, drc,
         mutants, rtl, goals
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for ptw: run once with --record, and commit it
   SIGNOFF FAIL ptw (not signed off): 28 passed; failed: record;
         not applicable: frozen, antenna, rebuilt, levels, faults

Every design check passed. The one failure is the run record: the project
had never run the command with ``--record``, so ``runs/signoff.csv`` did not
exist. The file was then written by a run of the checks that give the main
figures with ``--record`` on the same checkout, and committed.

Main figures of the run:

==============================  ==========================================
figure                          value
==============================  ==========================================
setup slack, func, SS           +24.6 ps (u_cache.u_tags.pitch_q[20] to
                                look_product_high[37])
hold slack, func, SS and FF     +19.1 ps and +6.9 ps
setup slack, shift, SS          +2.139 ns
port-register skew, SS          17.5 ps against 46.3 ps (core_clk),
                                7.6 ps against 92.6 ps (cfg_clk)
clock skew and slew             25.9 ps, 52.5 ps at TT against 60 ps
IR drop                         1.01 % VDD (7.06 mV), 0.81 % VSS (5.64 mV)
power, workload at TT           90.41 mW, 45.28 mW of it in the macros
router and deck                 0 violations; 87,027 markers in 14 rules
                                that stock blocks break too, not judged
RTL check                       17,853 of 19,755 registers proved, the
                                rest over 64 random runs with 0
                                differences
mutants                         27 of 30, 20 of 20 in control
cells                           108,872 after synthesis, 23,892 registers
==============================  ==========================================

The DRC deck ran on 114 of the die's 570 windows, as the command samples
them. The RTL check notes that five bits of an error counter never changed
in its random cycles.

The record was written by this run on the same checkout, after the whole
run had ended:

.. code-block:: text

   signoff run signoff/ptw.toml --only bench,size,placement,routing,power,slack,exceptions,constrained,goals,record --record
   N/A   record       19 figures were written to runs/signoff.csv, not compared

Its 19 figures equal those of the whole run. ``--only size,record`` then
passed ``record`` (2 of 2 items). A whole run with the record in place has
not been made.
