route-4: gates on the banks that load rarely, and the clock tree below them
==========================================================================

Eight layouts tried the changes that run power-1 chose, from the working
tree on commit 8bce35e with the locked bench, each from synthesis or the
floorplan to the ECO stage at seven or eight layout threads (three of them stopped at
the clock tree stage, where they had failed). Times are at SS in mode
``func``; the clock tree figures use placement estimates, the others the
extracted routes of the ECO stage. Power is ``make gate-power`` on the final
netlist (standard cells, workload and idle run).

Every trial repairs hold only at the endpoints under the margin (laypnr's
``-hold_missed_only``, from ``tools/layout_hooks.tcl``), with the clock tree
and routing stages at the ECO margin plus 3 ps (P4).

=====  ===========================================================  =========================================
trial  change                                                       outcome
=====  ===========================================================  =========================================
1      bank gates (``ICGx1``), LVT tree, ECO margin 11 ps           cache gate enable -127.6 ps at the clock
                                                                    tree, -50.4 ps routed; SS idle 17.07 %
2      ``ICGx2`` bank gates, SLVT tree, placement lead 340 ps       setup met (+15.3 ps); SS idle 20.23 %
3      trial 2 with LVT tree                                        enable -48.5 ps at the clock tree; stopped
4      trial 2 with the gate of the active set (RTL)                SS idle 12.60 %, setup +5.6 ps
5      trial 4, trees only on the clock ports and the RTL gates     registers 383 ps apart; stopped
6      trial 4, leaf buffers of the tree swapped to LVT             enable -57.7 ps at the clock tree; stopped
7      trial 4 with ``ICGx4`` gates of at most 12 registers,        setup +12.1 ps, hold +12.2 ps, SS idle
       SLVT unit gates, ECO margin 12 ps                            10.72 %: kept
8      trial 7 with OpenROAD's power recovery in the routing        no cell changed, at margins of 15 and 5 ps
       stage
=====  ===========================================================  =========================================

The enable of the cache's unit gate from ``core_rst_n``, by trial (P5):

=====  ==========================  ==========================
trial  clock tree stage            extracted routes
=====  ==========================  ==========================
1      -127.6 ps                   -50.4 ps
2      not recorded                +31.5 ps
3      -48.5 ps                    not routed
4      -56.9 ps                    +20.9 ps
6      -57.7 ps                    not routed
7      +14.4 ps                    +40.5 ps
=====  ==========================  ==========================

Trial 1: the gates deepen the cache's tree
------------------------------------------

Synthesis put 2,222 ``ICGx1`` gates over 12,129 bits (the register file's
355 among them) and 1,260 um2 less cell area than release 1.0, because each
gated bit loses its enable multiplexer. The clock tree's latency rose from
315 to 333 ps to 373 to 389 ps. The cache's subtree is the deepest: six
levels of buffers from the cache gate to the bank gates, the bank gate, and
a buffer that the tree builder put behind nearly every bank gate.

The unit gates sit at the root and take ``core_rst_n`` into their enable,
whose budget counts from the mean arrival at the registers, so every
picosecond of mean latency comes off that path:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_gate_cache.u_cell
                         368.0  368.0   clock network delay (propagated)
                         463.0  830.9 v input external delay
                                935.2   data arrival time
                          32.8  958.7   clock network delay (propagated)
                         -45.8  884.9   library setup time
                                -50.4   slack (VIOLATED)

Full load fell from 45.98 to 35.75 mW at TT, and idle rose to 4.91 mW: 13.74
% at TT and 17.07 % at SS (5.09 of 29.83 mW), which fails the idle target.

Trials 2 and 3: SLVT buffers
----------------------------

``ICGx2`` gates (1,123 of them; a larger gate takes more bits) and a tree of
SLVT buffers brought the latency to 302 to 322 ps at the clock tree stage,
and the enable met by 31.5 ps on the routes. The same netlist with LVT
buffers (trial 3) had 355 to 382 ps and missed by 48.5 ps at the clock tree
stage. Trial 2 met setup (sign-off's slack check: +23.9 ps setup, +10.04 ps
hold, from a flow hold of +11.1 ps). But SLVT leaks: the tree's leakage at
SS rose from 0.08 to 0.90 mW, and idle at SS reached 5.54 of 27.38 mW,
20.23 %. The power check failed at SS, as it must.

Trial 4: the gate of the active set
-----------------------------------

The RTL gate of the active parameter set (run power-1) took idle at TT from
4.57 to 1.89 mW and at SS from 5.54 to 3.13 mW: 6.63 % and 12.60 %. Full
load was 28.57 mW at TT.

Trials 5 and 6: fewer or slower tree buffers
--------------------------------------------

The tree builder put a buffer behind 938 of the 1,129 gates. Building trees
on the clock ports and the seven RTL gates alone (``-clk_nets``) built each
net's tree on its own, without balancing one against another: the registers
of ``core_clk`` lay 383 ps apart. Swapping every leaf buffer to LVT after the
tree was built (one on each path, two behind a bank gate) took the enable to
-57.7 ps. Both were stopped at the clock tree stage.

Trial 7: gates that drive their banks
-------------------------------------

With ``ICGx4`` gates of at most 12 registers (``-max_bits 12``) the tree
builder put a buffer behind 43 gates instead of 938, and the tree has 722
buffers instead of 1,616. The latency fell to 287 to 307 ps, and the cache
gate's enable met by 14.4 ps at the clock tree stage. The six unit gates are
SLVT, which needs 7 ps less setup than LVT.

=========================  ==============  ==============
figure                     release 1.0     trial 7
=========================  ==============  ==============
setup, extracted           +15.4 ps        +12.1 ps
FF hold, after the ECO     +12.7 ps        +12.2 ps
sign-off setup and hold    +16.7, +12.3    +21.3, +10.57
full load, TT              45.98 mW        28.54 mW
idle, TT                   4.78 mW         1.80 mW (6.30 %)
full load, SS              37.58 mW        24.48 mW
idle, SS                   4.83 mW         2.63 mW (10.72 %)
area with macros           32,826 um2      31,010 um2
clock buffers              927             722
hold buffers               9,996           8,178
SLVT share                 7.12 %          8.10 %
=========================  ==============  ==============

Sign-off read FF hold 1.6 ps below the flow, at an SRAM input behind a
line-buffer register, so the ECO margin went to 13 ps (P1).

Trial 8: power recovery
-----------------------

``repair_timing -recover_power 100`` after setup repair on the global
routes changed no cell at setup margins of 15 and 5 ps: each move that it
tried was taken back. The routing stage now recovers SLVT by a loop of its
own (run route-5).

Where the SLVT came from
------------------------

Release 1.0 took the SLVT share from 4.11 % (signoff-1, commit e549ab4) to
7.12 % (signoff-2, commit 78648cc), and SLVT scan flops from 222 to 819.
Both commits were built again from their checkouts and counted by stage:

==================  ===========================  ===========================
stage               e549ab4 (signoff-1)          78648cc (signoff-2)
==================  ===========================  ===========================
placement           4,612 (4.02 %), 348 flops    4,478 (3.88 %), 304 flops
clock tree          6,754 (5.57 %), 543 flops    7,107 (5.82 %), 715 flops
routing             5,056 (4.11 %), 222 flops    9,012 (7.26 %), 819 flops
==================  ===========================  ===========================

In 78648cc the clock tree stage ended with the cache gate's enable at -9.4
ps, the worst path, where e549ab4 met setup there. The routing stage then
started from +1.0 ps on the global routes (+9.1 ps in e549ab4), and its
repair, which sizes all cells together by the worst end, swapped 14,360
cells' thresholds and left 1,900 more SLVT cells. In e549ab4 the same
repair gave SLVT back. The rise follows from the unit gates at the root
(R24), whose enable became the worst path. In trial 7 the enable meets at
the clock tree stage, and the share is 8.10 %, of which 722 cells are the
clock tree's.
