power-1: where the standard-cell power of release 1.0 goes
=========================================================

This run splits the standard-cell power of release 1.0 before any change
for release 1.1. The layout is that of commit 78648cc (run route-3),
rebuilt from a checkout of that commit with ``make final``: its final
netlist is byte for byte the one of the release's power run (views-2), so
the activity of that run serves. Three committed scripts give the tables:

- ``make gate-power`` simulates the workload and the idle run on the final
  netlist and annotates the layout with their activity, now at TT and at SS
  (``POWER_CORNERS``, both by default);
- ``make power-split`` splits both runs at both corners by kind of cell, by
  threshold voltage and by register (``scripts/power_split.tcl``);
- ``make load-fraction`` gives the share of workload cycles in which each
  register loads (``scripts/load_fraction.sh``).

The SRAM macros are left out of every figure, as in the power check. Their
views are typical only, and sign-off's ``power_mw`` adds an estimate of
45.28 mW for them.

By kind of cell
---------------

Power in mW on the workload's full-load window (first output pixel to last)
and on the idle run's window (clocks running, ``ENABLE`` = 0). The clock
network is every buffer, inverter and clock gate between a clock port and
the registers; repair buffers are counted by the names that repair gives
them.

=======================================  ========  ========  ========  ========
kind                                     TT full   TT idle   SS full   SS idle
=======================================  ========  ========  ========  ========
clock network (935 buffers, 361 gates)   11.129    1.913     8.734     1.599
registers (23,888)                       30.445    2.752     24.440    2.405
logic                                    3.262     0.091     3.365     0.664
setup and electrical repair (4,931)      0.770     0.021     0.721     0.130
hold repair buffers (9,996)              0.265     0.002     0.228     0.027
port buffers (328)                       0.105     0.001     0.088     0.005
all standard cells                       45.977    4.781     37.576    4.831
idle over full load                                10.40 %             12.86 %
=======================================  ========  ========  ========  ========

Leakage by threshold voltage at SS (100 C), idle run: RVT 96,695 cells
0.192 mW, LVT 20,784 cells 0.275 mW, SLVT 9,002 cells 0.693 mW. SLVT is 7 %
of the cells and 60 % of the leakage; at TT all leakage is 0.15 mW.

By register
-----------

The registers take 66 % of full-load power, almost all of it internal power
at the clock pin: every bit costs about 1.3 uW at TT whether it loads or
not. The table lists the largest registers by that power, with the share of
cycles in which their output moves (``make power-split``, a lower bound of
the load fraction) and the share of cycles in which they load (``make
load-fraction``). A dash marks a register without an enable, which loads in
every cycle in which its unit's clock runs.

==================================  =====  ========  ========  =======  ========
register                            bits   TT full   TT idle   moves    loads
==================================  =====  ========  ========  =======  ========
``u_cache.u_tags.lines``            4,352  5.612     0         0.01 %   0.02 %
``u_cache.u_axi_read.line_buffer``  3,840  4.766     0         0.64 %   1.29 %
``u_frame.active``                  1,387  1.890     1.890     0.00 %   0.00 %
``u_depth_loader.beat_data``        1,024  1.395     0         0.00 %   0.00 %
``u_cache.u_axi_read.queue_address``  528  0.700     0         0.02 %   0.32 %
``u_setup.interpolated_b``            288  0.392     0         0.00 %   0.02 %
``u_setup.homography``                288  0.387     0         0.00 %   0.04 %
``u_setup.row_base``                  288  0.387     0         0.00 %   0.02 %
``u_cache.u_axi_read.record_line``    256  0.317     0         0.04 %   0.16 %
``u_cache.u_lead_fifo.g_pad.pad_q``   160  0.219     0         6.65 %   --
``u_cache.u_filter.texel_q``          120  0.218     0         38.87 %  --
``u_cache.u_axi_read.r_data_q``       128  0.198     0.174     20.58 %  --
``u_eval.direction_sum``              144  0.197     0         0.00 %   87.26 %
``u_eval.direction_tile``             144  0.196     0         0.00 %   1.25 %
``u_eval.direction_step``              96  0.132     0         0.00 %   0.02 %
``u_eval.position_tile``               96  0.125     0         0.03 %   1.19 %
==================================  =====  ========  ========  =======  ========

The load fractions come from a netlist that synthesis built with a clock
gate on every enable that it can gate (``SYNTH_GATE_EVERY_ENABLE=1``): a
gate's enable is high in the cycles in which its registers load. Its table
(``build/gate/load/load_fraction.rpt``) lists 117 registers; 1,234 gates
cover 14,607 of 23,780 bits. It was made on the RTL with the gate of the
active set described below, which the table counts as that register's gate.

What the tables show
--------------------

- **Full load.** About 11,000 register bits load in under 2 % of the
  workload's cycles and still take their clock in every cycle: the cache's
  tags and line buffers, the read queue, the depth loader's beats and
  window, and the coefficients of each tile and row. Together they take
  about 14 mW of the 46 mW at TT. The pipeline registers that load in every
  cycle have no enable to gate.
- **Idle.** In the idle run the unit gates are closed, so the registers
  behind them take nothing. Of the 4.78 mW at TT, 1.89 mW is
  ``u_frame.active``, the active parameter set, and 1.91 mW the clock
  network that still toggles: the trunk, the register file's gates and the
  trees of the ungated registers, the active set's among them. Synthesis
  cannot gate the active set: its enable holds the commit bit of the
  register file, which runs on ``cfg_clk``, and synthesis gates no register
  whose enable comes from another clock (the log counts it among 1,388 bits
  "with a late or untimed enable").
- **SS.** Leakage is 1.2 mW of the idle power at SS, against 0.15 mW at TT,
  and SLVT holds 60 % of it. That is why the idle ratio is higher at SS
  (12.86 %) than at TT (10.40 %).

Choices taken from them
-----------------------

1. Synthesis gates the banks of 24 bits or more whose load fraction is at
   most about 5 % (``rare_banks`` in the synthesis script). Banks that load
   in most cycles (``direction_sum``, 87 %) or have no enable stay as they
   are. The evaluator's row steps load rarely but stay ungated: synthesis
   copies no register behind a gate, and they need copies to stay within
   24 sinks.
2. The active parameter set gets a clock gate in the RTL
   (``u_frame.u_active_gate``, behind ``ptw_clock_gate``), open at a
   commit and during ``core_rst_n``. This is an RTL change after freeze, and
   its reason is the idle table above: the set is 40 % of idle power at TT,
   and synthesis cannot gate it.
3. Because the clock-pin power of a gated bank falls with the gates, a cut
   in full load raises the idle ratio. At SS it reaches 15 % after a cut of
   about 5.4 mW, so the idle power is cut first, by the gate of the active
   set, and leakage is watched at SS.

Premises of the targets
-----------------------

The power goal of at most 86.4 mW takes 10 % off release 1.0's standard-cell
share of 45.74 mW (91.02 - 45.28 mW). The tables support it: the banks that
load rarely hold about a third of the full-load power. The premise behind
the idle target at SS holds as stated: 12.86 % at SS with 4.83 of 37.58 mW.
No target rests on a wrong premise.

Repair buffers of release 1.0
-----------------------------

``make repair-count`` on the same layout, by cause and by the stage that
added them (a hold buffer takes the cause of the pins it leads to):

=============================  ==========  ==========  ========  =====  ======
cause                          placement   clock tree  routing   ECO    all
=============================  ==========  ==========  ========  =====  ======
SRAM input hold                0           620         153       41     814
scan shift hold                0           1,969       1,069     1,486  4,524
functional hold                0           2,946       963       749    4,658
setup and electrical repair    4,915       12          4         0      4,931
all                            4,915       5,547       2,189     2,276  14,927
=============================  ==========  ==========  ========  =====  ======

Hold repair padded every endpoint near its margin, not only those that
missed it: the ECO stage added 2,276 buffers for a margin that a few
endpoints missed.

Not done
--------

The split uses wire estimates from the placement, as the power check does,
not the extracted routes. Internal power is not split between a register's
clock pin and its data pins. The SRAMs' own power is not split.
