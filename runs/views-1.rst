views-1: the hand-off views read as the integrator reads them
=============================================================

``make views`` was run on the final database of commit e642bbe, which is
the layout of route-2 rebuilt by ``make final`` (32,518 um2 of cells, SS
setup +17.8 ps, SS hold +20.9 ps, FF hold +7.5 ps, as in route-2). Each view
was then read with small scripts in the timer and in Python, and the block's
own timing was taken from the same database with the project's constraints,
one corner a session.

Constraints
-----------

The views held one SDC, ``ptw.sdc``, for the functional mode only. It was
written from the model's copy of the constraints, so it had no driving
cells, and its budgets named reference registers chosen before the wires
were read (``u_frame.column[0]`` and ``u_regs.pending[108]``, up to 0.55 ps
from the mean arrival). ``make views`` now writes
``ptw_func.sdc`` and ``ptw_shift.sdc``, each in a session of its own with
both corners and the final wires loaded, as the final stage reads its
constraints. The writer named the slow library of the driving cell, which a
session of the fast corner alone cannot find, so that name is dropped.

=======================  =============================  =============================
                         ``ptw_func.sdc``               ``ptw_shift.sdc``
=======================  =============================  =============================
clocks                   925.926 ps, 1,851.852 ps       5,000 ps, 5,000 ps
uncertainty              28 ps setup, 8 ps hold         28 ps setup, 8 ps hold
budgets (max, min 0)     ``tg_`` 325, ``px_`` 370,      every port 1,000 ps
                         ``m_axi_`` 465, ``s_axil_``
                         930, resets and ``scan_``
                         half a period
case analysis            ``scan_en`` = 0                ``scan_en`` = 1
ports                    BUFx2 at 222 inputs, 4 fF at   the same
                         152 outputs
derates                  5 %, SRAM cells 10 %           the same
reference registers      ``u_cache.u_axi_read.``        the same
                         ``line_buffer[1][344]`` and
                         ``u_regs.pending[378]``, both
                         within 0.04 ps of the mean at
                         SS and FF
=======================  =============================  =============================

Read at SS alone and at FF alone with the final database and its SPEF, the
functional SDC gives the constraints' port slack within 0.2 ps at FF. At SS
the ``core_clk`` ports read 2.7 ps less, because the reference register
chosen for both corners has a 5.4 ps wider early-to-late spread than the one
that SS alone would choose. ``scan_out`` there reads 16.9 ps more setup and
7.8 ps less hold slack, because its registers share a different part of the
tree with the new reference register.

Abstract
--------

=========================  ========================================  ========================================
                           before                                    after
=========================  ========================================  ========================================
outline                    299.268 x 187.920 um, 56,238.4 um2        unchanged (goal at most 56,239)
signal pins                on the planned edges, M4 east and west,   unchanged
                           M5 north and south
clock pins                 ``USE SIGNAL``                            ``USE CLOCK``
supply pins                29 VDD and 30 VSS straps on M9            the same, and 18 VDD and 19 VSS straps
                                                                     on M8
obstructions               M1 to M9 by shape: M7 31 %, M8 30 %,      M1 to M7 and the threshold implants over
                           M9 31 %, the M9 ones over the supply      the whole outline, none on M8 or M9
                           pins
file                       3.8 MB                                    67 kB
=========================  ========================================  ========================================

The abstract now leaves no gap on M1 to M7 that a chip route could take,
and the chip's straps can cross the block on M8 and M9 where they meet a
strap of their own net. Before, every block strap on M8 was an obstruction
to the chip's straps of either net, and each M9 supply pin lay under an
obstruction of its own shape.

Timing models
-------------

The models were not changed: both were written again and equal those
before byte for byte. Each has ``core_clk`` and ``cfg_clk`` as clock pins,
setup and hold on 214 inputs and clock-to-output on 127 outputs. The inputs
without a check are the clocks, ``scan_en`` (held at 0 in the functional
mode) and the five unread address and response bits. The outputs without
an arc are the 24 constant ones that sign-off allows.

The models were read in the timer through a wrapper of the block's ports,
with a BUFx2 at each input, 4 fF at each output and the 5 % derate of the
constraints. The latest and earliest arrival that each input allows, and
the clock-to-output of each output, equal the block's own within 2.1 ps at
SS and at FF. The models carry the check times with the block's derate
inside, and the clock-to-output and insertion delay without it, so the chip
must derate the block's arcs as it derates its own cells. Without that
derate the clock-to-output reads about 5 % short, 21.5 ps on ``px_valid``
at SS.

Other figures of this run
-------------------------

``make clock-report`` on the same database:

.. code-block:: text

   clock     corner  sinks      min     mean      max  spread  ports   offset  window  worst
   core_clk  ss      22346    263.2    272.1    296.6    33.4   4241     18.1    46.3  u_frame.frame_age[1]$_SDFFE_PP0P_/CLK
   core_clk  ff      22346    158.7    166.2    183.4    24.7   4241      9.2    46.3  u_frame.frame_age[1]$_SDFFE_PP0P_/CLK
   cfg_clk   ss       1554    268.6    276.4    282.6    14.0   1554      7.8    92.6  u_regs.pending[122]$_SDFFE_PP0P_/CLK
   cfg_clk   ff       1554    163.0    169.0    173.1    10.1   1554      6.0    92.6  u_regs.pending[402]$_SDFFE_PP0P_/CLK
   tree difference at ss: core_clk minus cfg_clk is -4.3 ps
   tree difference at ff: core_clk minus cfg_clk is -2.7 ps

``make gate-power`` gave the figures of signoff-1 again (idle 4.782 mW,
full load 45.533 mW, 10.50 %, at TT). The same two activity files were
then annotated with the SS libraries by a copy of ``scripts/gate_power.tcl``
that was not committed: 36.737 mW at full load and 4.463 mW idle, 12.15 %.
The workload run of that check printed 888.9 pixels for each 1,000 cycles
and latencies of 34 and 300 cycles on the final netlist.

Not checked
-----------

No chip exists, so the abstract was not placed or routed in one, and the
pin access to the M4 and M5 pins under the whole-outline obstruction was
not tried with the router. The GDS, netlist and SPEF are copies of the
final stage's files and were not read again. The models are of the
functional mode only, and shift timing at the chip needs the netlist, the
SPEF and ``ptw_shift.sdc``.
