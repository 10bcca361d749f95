cts-gates-1: unit clock gates at the root of core_clk
=====================================================

The plan puts the unit clock gates near the root of the ``core_clk`` tree.
Until this run the layout left them to the placer, which put all six near
the middle of the die, and the tree builder then moved each gate to the
middle of its own registers, where the tree reached it 99 to 168 ps after
the port at SS. Route-0 had tried to place them at the port, but the builder
moved them back because they were not fixed.

The floorplan now places the six unit gates (``u_gate_setup``,
``u_gate_eval``, ``g_refine[0..1].u_gate``, ``u_gate_loader`` and
``u_gate_cache``) in one row four rows above the south core edge, centred on
the ``core_clk`` pin (x 101.7 to 107.9 um, y 2.16 um), and fixes them there.
The tree is built from the port as before, without ``-clk_nets``, so that
the builder builds every gated subtree below its gate and balances it
against the ungated branches that carry the port registers.

Enable path
-----------

A gate at the root is clocked before the registers that drive its enable, so
the enable loses most of the insertion delay from its cycle. The worst case
is ``core_rst_n``, which arrives 463 ps after the mean register arrival and
feeds every gate through the unit enable. ``u_gate_cache`` drives the
largest subtree (11,938 loads over most of the die), so the builder clocks it
29 ps after the port and pads the other five gates to 88 to 126 ps. That
leaves about 70 ps from the pin to the gate's enable.

With the gates fixed but placement unchanged, the enable missed by 105.6 ps
at ``u_gate_cache``. The placer had put the enable's OR gate beside the
``gate_open`` registers, which it also feeds, at (95.8, 103.4) um, so the
reset ran up the die and back down through eight cells (175 ps):

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_gate_cache.u_cell
                         350.6  350.6   clock network delay (propagated)
                         463.0  813.6 v input external delay
                                989.0   data arrival time
                          29.0  954.9   clock network delay (propagated)
                         -43.6  883.3   library setup time
                               -105.6   slack (VIOLATED)

Placement now times the unit gates 300 ps early (``set_clock_latency`` on
their clock pins, and no latency on their outputs, or it passes on to every
gated register). Placement and repair then build the enable beside the
gates: port buffer, one inverter and an OR2x6, 70.5 ps from the pin. The
path meets with 3.4 ps at the clock-tree stage. The placed design reports
the six gate enables at -72.4 ps under that 300 ps lead. Swapping the unit
gates to SLVT cut their setup from 45.0 to 35.8 ps, but the tree came out
4.6 ps later and the port buffer carried more load, so that run missed by
4.1 ps, and the gates stay LVT. Either way the margin on this path at the
clock-tree stage is a few picoseconds. After routing it is 37.7 ps.

Results
-------

Both layouts start from the same synthesized netlist (commit 0a56e77). The
baseline is that commit's own build at 8 threads. Rebuilt at 4 threads, as
the trial ran, it gave the same clock-tree DEF. Timing is the flow's own at
the clock-tree stage, with both corners loaded and wires estimated from the
placement. Skew and insertion delays are
from ``make clock-report`` and the power from ``make gate-power``, both on
the clock-tree stage's database, netlist and DEF, the stage that the
comparison was made at. "Above the gates" counts every cell of the
``core_clk`` network that is not behind a unit gate: the trunk and the
ungated branches to 1,959 registers and 11 gates that synthesis inferred.

=================================  ====================  =================
figure                             before                cts-gates-1
=================================  ====================  =================
SS setup                           -9.4 ps, gate enable  +0.1 ps
SS hold                            +13.5 ps              +17.9 ps
FF setup                           +151.0 ps             +151.4 ps
FF hold                            +6.6 ps               +5.7 ps
``u_gate_cache`` enable, SS        -9.4 ps               +3.4 ps
unit gates clocked at, SS          98.7 to 167.9 ps      29.4 to 126.0 ps
core_clk mean insertion, SS / FF   303.8 / 192.5 ps      313.5 / 195.8 ps
core_clk spread, SS / FF           37.6 / 33.1 ps        38.8 / 36.4 ps
port registers, SS / FF            16.9 / 12.8 ps        15.3 / 15.0 ps
core_clk minus cfg_clk, SS / FF    -4.1 / +9.1 ps        -4.3 / +5.9 ps
buffers above the gates            129, 222.2 fF         123, 157.1 fF
buffers below the gates            481, 1,071.9 fF       502, 1,106.4 fF
clock wire above / below           3,117 / 11,845 um     3,040 / 12,841 um
idle standard-cell power, TT       4.810 mW              4.644 mW
of it in the clock group           1.975 mW              1.799 mW
full-load standard-cell power, TT  45.546 mW             45.585 mW
idle to full load                  10.56 %               10.19 %
=================================  ====================  =================

The port-register figure is the largest distance of a port register from
the mean arrival, against a window of 46.3 ps. Buffers are counted with
their input capacitance, and clock wire is the half-perimeter of the nets.
The gates' clock arrivals come from a session with the slow corner alone.

The trial is kept. The clock-tree slack and the port-register skew hold,
and idle power falls by 0.17 mW, all of it in the clock group. The gain is
small because the part of the tree that toggles when the block is idle is
mostly the ungated branches along the west, north and east edges, which both
layouts need. Fixing the gates at the root removes the trunk from the port
to the middle of the die, but the builder adds delay buffers above the five
smaller gates to balance them against the cache subtree.

.. code-block:: text

   ss setup: worst slack 0.1 ps, total negative slack 0.0 ps over 0 endpoints
   ss hold: worst slack 17.9 ps, total negative slack 0.0 ps over 0 endpoints
   ff setup: worst slack 151.4 ps, total negative slack 0.0 ps over 0 endpoints
   ff hold: worst slack 5.7 ps, total negative slack 0.0 ps over 0 endpoints
   core_clk  ss      22346    304.6    313.5    343.3    38.8   4241     15.3    46.3
   core_clk  ff      22346    182.9    195.8    219.2    36.4   4241     15.0    46.3
   clock report: PASS
   FIGURE idle_cell_power_mw 4.644
   FIGURE full_cell_power_mw 45.585
   FIGURE idle_to_full_percent 10.19

The global route made at the end of placement overflowed 17 tracks on 17
gcell edges, against 1 in the baseline.

After routing
-------------

The trial was then taken through the route stage as well (``make route``,
4 threads, 1.5 minutes), to read the enable path on extracted wires. The
router cleared the overflow and ended with no violation and no antenna
fault. The baseline figures are from the same stage of its own build.

=================================  ================  ================
figure, route stage, extracted     before            cts-gates-1
=================================  ================  ================
SS setup                           +17.8 ps          +7.5 ps
SS hold                            +20.9 ps          +22.2 ps
FF setup                           +199.8 ps         +196.9 ps
FF hold                            +7.5 ps           +4.6 ps
``u_gate_cache`` enable, SS        +55.4 ps          +37.7 ps
port registers, SS / FF            18.1 / 9.2 ps     15.1 / 11.2 ps
core_clk minus cfg_clk, SS / FF    -4.3 / -2.7 ps    -1.1 / -1.0 ps
placed standard cells              129,327           129,675
area with macros                   32,518 um2        32,538 um2
=================================  ================  ================

The worst setup path of the trial is an AXI4 read input
(``m_axi_arready`` to ``u_cache.u_axi_read.record_line[95]``), not a gate
enable. The setup margin is 10.3 ps smaller than the baseline's and the FF
hold margin 2.9 ps smaller, both still met. The gate enable figures come
from one corner loaded at a time, the others from the flow's report with
both corners loaded.

Not run
-------

The final stage, the sign-off command's slack and clocks checks and the
project's target checks were not run on this layout. The power figures use
the clock-tree stage, wires estimated from the placement and the typical
corner, and leave the SRAM macros out. The placed design passed the
floorplan check (73 of 73), the early sign-off run (lock, placement,
exceptions, constrained, sdc) and the macro and grid checks.
