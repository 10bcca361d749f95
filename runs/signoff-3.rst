signoff-3: whole sign-off run of release 1.1
============================================

``make signoff`` ran from a clean checkout of commit 12052ec, with
``build/`` a link to an empty folder: synthesis, the layout stages to GDS
(the layout of route-5, whose final DEF it rebuilt byte for byte), then
``signoff run signoff/ptw.toml -j 4`` beside the project's own checks. A
second clean checkout ran ``--release`` at the same time (run release-2).
The whole target took 2 hours 2 minutes. It printed ``SIGNOFF FAIL`` for
``ptw``: 28 checks passed, and ``clocks`` failed on the clock slew at TT of
4 of the 23,985 register clock pins, all on one leaf of the second
refinement iteration's tree (61.4 ps against 60 ps). Every own check passed.
Run route-6 gives the cause and the repair, which this run does not
contain. The run record ``runs/signoff.csv`` in that commit
was written by a ``--record`` run of the checks that give the main figures,
on the same layout built in the working checkout.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2442 s
   PASS  ir           2 of 2 items passed, 2310 s
   FAIL  clocks       14 of 16 items passed, 3880 s
         fail slew/func/TT: 61.427 ps (at most 60), g_refine[1].u_refine.weight_right_bottom[0]_copy2$_DFF_P_/CLK; 4 of 23985 pins over
         fail slew/shift/TT: 61.427 ps (at most 60), g_refine[1].u_refine.weight_right_bottom[0]_copy2$_DFF_P_/CLK; 4 of 23985 pins over
   PASS  gatesim      24 of 24 items passed, 4962 s
   PASS  drc          3 of 3 items passed, 6200 s
   PASS  mutants      2 of 2 items passed, 6332 s
   PASS  rtl          7 of 7 items passed, 6927 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL ptw (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-own: passed
   signoff: failed

Changes since signoff-2
-----------------------

Release 1.1 lowers power and area in the same outline (runs power-1,
route-4, route-5):

- Synthesis gates the banks that load in few cycles with ``ICGx4`` gates of
  at most 12 registers, and the RTL gates the active parameter set.
- The clock tree is built of SLVT buffers, and the unit gates are SLVT.
- Hold repair pads only the endpoints under the margin: 16 ps in the clock
  tree and routing stages, 13 ps in the ECO stage.
- The routing stage swaps SLVT cells to LVT where setup keeps 20 ps.
- ``signoff/ptw.toml`` holds three goals of release 1.1 (power, cell area
  and hold), and six more registers that synthesis copies in the retimed
  list.

=========================================  ====================  ====================
figure                                     signoff-2 (78648cc)   signoff-3 (12052ec)
=========================================  ====================  ====================
setup slack, func, SS                      +16.7 ps              +18.2 ps
hold slack, func, SS                       +26.6 ps              +32.2 ps
hold slack, func, FF                       +12.3 ps              +12.0 ps
setup slack, shift, SS                     +2.238 ns             +2.132 ns
port-register offset, SS, core_clk         17.3 of 46.3 ps       17.8 of 46.3 ps
port-register offset, SS, cfg_clk          4.6 of 92.6 ps        4.5 of 92.6 ps
IR drop, VDD and VSS                       1.01 % and 0.92 %     1.00 % and 0.85 %
power, workload at TT (goal at most 86.4)  91.02 mW              73.64 mW
power in the SRAMs (estimate)              45.28 mW              45.28 mW
cell area, standard cells (goal 19,000)    19,505 um2            17,659 um2
die area                                   56,238 um2            56,238 um2
synthesized cells                          109,059               92,948
registers                                  23,887                23,984
wire length                                736,985 um            671,325 um
router violations                          0                     0
=========================================  ====================  ====================

Own checks
----------

.. code-block:: text

   retimed check: PASS, every copied register is listed
   floorplan check: 73 passed, 0 failed
   fan-out: 22917 datapath outputs, worst 24 sinks, 0 over 24; 14 exempt outputs over 24
   stage use: 32 stages, 4 in an SRAM read, 0 under 55% of the period
   SLVT share: 1611 of 106775 cells, 1.51%, at most 25%
   tree difference at ss: core_clk minus cfg_clk is -0.7 ps
   gating: PASS, every gated clock edge and gate_open as specified
   scan: PASS, 16 chains of 1499 to 1499 flops shift
   unknown: PASS, no control output unknown after reset
   FIGURE idle_to_full_percent_tt 6.04
   FIGURE idle_to_full_percent_ss 9.18
   signoff-own: passed

The standard-cell power of ``make gate-power`` was 28.200 mW at full load
and 1.702 mW idle at TT, and 23.729 and 2.179 mW at SS.

Other figures
-------------

The RTL check proved 22,179 of 23,811 registers' next states and every
output, clock and reset equal to the RTL, and compared the 1,632 compare
points behind the retimed copies in 64 random runs of 20,000 cycles with no
difference. Coverage reached 99.31 % of lines and 98.42 % of branches. The
mutant check caught 27 of 30 (one more proved equivalent) and 20 of 20 in
control logic; the survivors are the three of signoff-2 (``gate_open``
stuck at 1, the lead FIFO's write-busy term, bit 0 of the registered read
response). The DRC deck ran on 114 of the die's 570 windows with no
violation. The clock slew limit was the only item that failed, and the
release run of the same commit (release-2) failed on it alone as well.

Not run
-------

The repaired layout of run route-6 (commit d36fc9f) has had sign-off's
``clocks``, ``slack`` and ``electrical`` checks alone, not a whole run.
