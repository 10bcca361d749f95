route-5: the layout of release 1.1
==================================

``make final`` of commit c5caebd at eight layout threads: the bank gates of
run power-1, the gate of the active set, the clock tree of route-4's trial
7, hold repair at the endpoints under 16 ps (clock tree and routing) and 13
ps (ECO), SLVT recovery on the global routes, and the unit gates timed 240
ps ahead at placement. The same layout was built from the working tree
before the commit, whose only difference was a comment; the figures below
are of that build unless a line says otherwise.

Clock tree
----------

.. code-block:: text

   [INFO CTS-0901]  Latency 284.9 - 309.6 ps, skew 24.6 ps, largest slew at a register 44.8 ps
   [INFO CTS-0901]  Latency 153.9 - 163.6 ps, skew 9.7 ps, largest slew at a register 36.1 ps
   ss setup: worst slack 3.3 ps, total negative slack 0.0 ps over 0 endpoints
   ff hold: worst slack 15.9 ps, total negative slack 0.0 ps over 0 endpoints
   u_gate_cache.u_cell/ENA (ICGx1_ASAP7_75t_SL)  886.61  878.02    8.60 (MET)

The cache gate's enable meets by 8.6 ps at the clock tree stage (14.4 ps in
trial 7 with a lead of 340 ps, -9.4 ps in release 1.0) and by 42.2 ps on the
extracted routes (38.6 ps in release 1.0):

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_gate_cache.u_cell
                         284.8  284.8   clock network delay (propagated)
                         463.0  747.8 v input external delay
        51.5    2.1  843.8 ^ u_gate_cache.u_cell/ENA (ICGx1_ASAP7_75t_SL)
                          25.6  951.5   clock network delay (propagated)
                         -37.6  885.9   library setup time
                                 42.2   slack (MET)

``make clock-report`` on the final database: mean arrival 263.4 ps at SS,
port registers within 18.6 ps of it (window 46.3 ps), and the two trees 0.7
ps apart.

SLVT recovery
-------------

.. code-block:: text

   recover: 6297 SLVT cells to LVT, 900 kept where a path needs them

==========  ================================  ================================
stage       SLVT cells                        of them SLVT flops, tree buffers
==========  ================================  ================================
clock tree  8,016 (7.53 %)                    507 flops, 697 buffers
routing     1,611 (1.51 %)                    231 flops, 697 buffers
ECO         1,611 (1.51 %)                    231 flops, 697 buffers
==========  ================================  ================================

The routing stage started from +9.4 ps setup on the global routes and ended
at +8.7 ps on the extracted routes. ``make targets``: SLVT 1,611 of 106,775
cells (1.51 %), fan-out worst 24 with 14 exempt outputs over 24, 32 stages
with none under 55 % of the period.

Hold repair
-----------

The ECO stage found FF hold at +7.1 ps on the extracted routes and repaired
it to +13.2 ps with 35 buffers and 78 nets routed again, with no router
violation. ``make repair-count``:

=============================  ==========  ==========  ========  =====  ======
cause                          placement   clock tree  routing   ECO    all
=============================  ==========  ==========  ========  =====  ======
SRAM input hold                0           136         1         0      137
scan shift hold                0           4,695       256       35     4,986
functional hold                0           2,648       49        0      2,697
setup and electrical repair    3,182       476         3         0      3,661
all                            3,182       7,955       309       35     11,481
=============================  ==========  ==========  ========  =====  ======

Against release 1.0 (run power-1) the hold buffers fell from 9,996 to 7,820
and the ECO stage's from 2,276 to 35. Scan shift paths take most of them:
at FF with a 16 ps margin most shift hops between neighbouring flops miss
by a few ps, and each takes one buffer.

Figures
-------

=========================  ==============  ==============
figure                     release 1.0     route-5
=========================  ==============  ==============
setup, extracted           +15.4 ps        +8.7 ps
hold, extracted            +26.9, +12.7    +32.9, +13.2
full load, TT              45.98 mW        28.20 mW
idle, TT                   4.78 mW         1.70 mW (6.04 %)
full load, SS              37.58 mW        23.73 mW
idle, SS                   4.83 mW         2.18 mW (9.18 %)
area with macros           32,826 um2      30,979 um2
placed cells and taps      132,728         113,022
=========================  ==============  ==============

Sign-off's slack check on this layout (``--only slack,electrical``) passed
with +18.2 ps of setup and +11.98 ps of hold, 1.2 ps under the flow's FF
hold:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 941 s
   figures: period_ns=0.92593 setup_slack_ns=0.018167 hold_slack_ns=0.011984

``make gating``, the design and bench checks of sign-off, ``make gate-scan``
(16 chains of 1,499 flops) and ``make gate-unknown`` passed on it.
``make equivalence`` proved both jobs (``rtl`` and ``alike``) equivalent,
the floorplan check passed 73 of 73, and the retimed check passed once two
registers that this netlist copies (``u_cache.u_lead_fifo.read_half_q`` and
``u_frame.valid_in``) joined the list.
