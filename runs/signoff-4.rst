signoff-4: whole sign-off run of release 1.1
============================================

``make signoff`` ran from a clean checkout of commit d7f783f, whose design
is that of d36fc9f (run route-6), with ``build/`` a link to an empty
folder. It built the block to GDS in 5 minutes (a final DEF equal byte for
byte to that of route-6), then ran ``signoff run signoff/ptw.toml -j 4``
beside the project's own checks. A second clean checkout ran
``--release`` at the same time (run release-3).

The first attempt did not finish. The machine ran out of memory about 10
minutes into the sign-off command, while power and view runs of the working
checkout shared it, and the system stopped the command. The own checks of
that attempt passed. ``make signoff`` was then started again in the same
checkout. The build was up to date, so it ran the sign-off command and the
own checks afresh on the same files, in 2 hours 1 minute, and printed
``SIGNOFF PASS``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3753 s
         pass slew/func/TT: 47.874 ps (at most 60), g_refine[1].u_refine.weight_right_bottom[0]_copy2$_DFF_P_/CLK; 0 of 23985 pins over
   PASS  gatesim      24 of 24 items passed, 5219 s
   PASS  drc          3 of 3 items passed, 6433 s
   PASS  mutants      2 of 2 items passed, 6551 s
   PASS  rtl          7 of 7 items passed, 7232 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: passed

The only change from signoff-3 is the ECO stage's repair of the clock slew
(route-6): two leaf buffers of the clock tree are BUFx12f in place of BUFx8,
and the hold repair added two scan shift buffers more. The clock slew at TT
fell from 61.4 to 47.9 ps, and every other figure moved by less than 0.5 ps
or 0.1 %:

=========================================  ====================  ====================  ====================
figure                                     signoff-2 (78648cc)   signoff-3 (12052ec)   signoff-4 (d7f783f)
=========================================  ====================  ====================  ====================
verdict                                    PASS                  FAIL (clocks)         PASS
clock slew at TT                           under 60 ps           61.4 ps               47.9 ps
setup slack, func, SS                      +16.7 ps              +18.2 ps              +18.2 ps
hold slack, func, SS                       +26.6 ps              +32.2 ps              +32.7 ps
hold slack, func, FF                       +12.3 ps              +12.0 ps              +12.0 ps
setup slack, shift, SS                     +2.238 ns             +2.132 ns             +2.132 ns
port-register offset, SS, core_clk         17.3 of 46.3 ps       17.8 of 46.3 ps       17.8 of 46.3 ps
port-register offset, SS, cfg_clk          4.6 of 92.6 ps        4.5 of 92.6 ps        4.5 of 92.6 ps
IR drop, VDD and VSS                       1.01 % and 0.92 %     1.00 % and 0.85 %     1.00 % and 0.85 %
power, workload at TT (goal at most 86.4)  91.02 mW              73.64 mW              73.64 mW
cell area, standard cells (goal 19,000)    19,505 um2            17,659 um2            17,659 um2
synthesized cells                          109,059               92,948                92,948
wire length                                736,985 um            671,325 um            671,328 um
router violations                          0                     0                     0
=========================================  ====================  ====================  ====================

The run record ``runs/signoff.csv`` was renewed afterwards (commit
ac297c2) by a ``--record`` run of the checks that give the main figures,
on the route-6 layout in the working checkout. It moved four figures by
0.2 % or less: setup slack 0.018167 to 0.018201 ns, power 73.639 to 73.645
mW, cell area 17,658.9 to 17,659.3 um2 and wire length 671,325 to 671,328
um.

Own checks
----------

.. code-block:: text

   retimed check: PASS, every copied register is listed
   floorplan check: 73 passed, 0 failed
   fan-out: 22917 datapath outputs, worst 24 sinks, 0 over 24; 14 exempt outputs over 24
   stage use: 32 stages, 4 in an SRAM read, 0 under 55% of the period
   SLVT share: 1611 of 106777 cells, 1.51%, at most 25%
   tree difference at ss: core_clk minus cfg_clk is -0.7 ps
   gating: PASS, every gated clock edge and gate_open as specified
   scan: PASS, 16 chains of 1499 to 1499 flops shift
   unknown: PASS, no control output unknown after reset
   FIGURE idle_to_full_percent_tt 6.03
   FIGURE idle_to_full_percent_ss 9.18
   signoff: passed

The power check of commit d7f783f still estimated the wires from the
placement: 28.206 mW at full load and 1.702 mW idle at TT, 23.735 and
2.180 mW at SS. Run power-2 moved it to the extracted routes. The same
checkout was then moved to commit ac297c2, which changes the power scripts
and no design file, and ``make signoff-own`` ran every own check again on
the up-to-date build. All passed, and the power check read the extracted
routes:

.. code-block:: text

   power: every loaded net has extracted wires in build/gate/power/layout.spef, 364 drivers have no load
   FIGURE idle_cell_power_mw_tt 1.864
   FIGURE full_cell_power_mw_tt 29.657
   FIGURE idle_to_full_percent_tt 6.29
   FIGURE idle_cell_power_mw_ss 2.310
   FIGURE full_cell_power_mw_ss 24.901
   FIGURE idle_to_full_percent_ss 9.28
   gate: passed
   signoff-own: passed

Other figures
-------------

The RTL check proved 22,179 of 23,811 registers' next states, all 136
outputs, every register's clock and reset and all 1,510 macro inputs equal
to the RTL, and compared the 1,632 compare points behind the retimed copies
in 64 random runs of 20,000 cycles with no difference. Coverage reached
99.31 % of lines and 98.42 % of branches. The mutant check caught 27 of 30
(one more proved equivalent) and 20 of 20 in control logic, and the
survivors are the three of signoff-2 (``gate_open`` stuck at 1, the lead
FIFO's write-busy term, bit 0 of the registered read response). The DRC
deck ran 258 rules on 114 of the die's 570 windows with no violation.
