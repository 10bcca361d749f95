route-7: both levels laid out again for the ERR_INPUT change
============================================================

The change that counts short rows and frames in ``ERR_INPUT`` (commit
3c73415) changes the netlist of both levels, so both were laid out again
from synthesis with the settings of release 1.2, and the narrowed fan-out
exemptions of commit d40edb7 were checked on each build. Four builds of each
level decided the result. The last is that of commit 76eb69e, built by
``make LEVEL=ptw final targets`` and ``make LEVEL=ptw3 final targets`` at
seven layout threads and again from a clean clone at eight, with final DEFs
equal byte for byte at both levels.

Builds
------

=======================================  ========================  ========================  ==============================================
build                                    ptw                       ptw3                      finding
=======================================  ========================  ========================  ==============================================
ERR_INPUT change alone                   fan-out 32, 5 over 24;    fan-out 26, 3 over 24;    sign bits of the evaluator's position and
                                         setup +12.7 ps            setup +12.1 ps            direction steps and of ``position_low``,
                                                                                             ``ud_shifted[32]``, bit 2 of the depth
                                                                                             loader's read index
two copies of each such bit              28, 3 over; +11.2 ps      26, 7 over; +13.8 ps      the originals kept up to 27 readers with two
                                                                                             copies beside them; ``position_low[71]`` could
                                                                                             not be copied
``position_low`` held sign-extended,     34, 4 over; +10.4 ps      37, 4 over; +17.2 ps      three copies of the third direction step's
three copies of the step sign bits                                                           sign bit copied its gates along, 30 to 37
                                                                                             sinks each
copies of the listed bits down to 16     24, 0 over; +18.1 ps      24, 0 over; +20.4 ps      the layout below
sinks in synthesis
=======================================  ========================  ========================  ==============================================

Slacks are at SS on the extracted routes after the ECO stage, and the
fan-out is the worst datapath register output after routing (``make
targets``). A sign bit that feeds a sign extension reads many adder bits,
and timing repair in the layout rebuilds some of those cells into two
gates each, so a bit that synthesis copies down to 22 sinks can reach 28
or more after routing. ``position_low`` could not be copied at all
(synthesis keeps its readers with the source), so the RTL now holds it
sign-extended to the width of the sum (commit 43d10b6). The other bits get
as many copies in synthesis as bring each to 16 sinks (commit 76eb69e).

Final layout
------------

.. code-block:: text

   ptw   ss setup: worst slack 18.1 ps, total negative slack 0.0 ps over 0 endpoints
   ptw   ss hold: worst slack 35.9 ps, total negative slack 0.0 ps over 0 endpoints
   ptw   ff hold: worst slack 13.2 ps, total negative slack 0.0 ps over 0 endpoints
   ptw   eco: 0 router violations
   ptw3  ss setup: worst slack 20.4 ps, total negative slack 0.0 ps over 0 endpoints
   ptw3  ss hold: worst slack 30.0 ps, total negative slack 0.0 ps over 0 endpoints
   ptw3  ff hold: worst slack 13.2 ps, total negative slack 0.0 ps over 0 endpoints
   ptw3  eco: 0 router violations

=====================================  ================  ================  ==================  ================
figure                                 ptw, route-6      ptw, this run     ptw3, ptw3-route-1  ptw3, this run
=====================================  ================  ================  ==================  ================
setup, SS, extracted                   +8.6 ps           +18.1 ps          +10.8 ps            +20.4 ps
hold, SS and FF, extracted             +32.7, +13.2 ps   +35.9, +13.2 ps   +31.2, +13.1 ps     +30.0, +13.2 ps
synthesized cells                      92,956            93,268            99,892              99,937
registers                              23,984            23,956            25,049              25,072
router violations                      0                 0                 0                   0
design area with macros                30,980 um2        31,234 um2        33,087 um2          33,186 um2
hold buffers                           7,822             10,041            11,227              12,365
hold buffers at SRAM inputs            137               964               751                 1,367
final DEF sha256                       f4ed2bd7...       cc97c428...       e413efc0...         3951d030...
=====================================  ================  ================  ==================  ================

The hold buffers are those of ``make repair-count``. ``ptw`` gained 2,219,
827 of them at SRAM inputs, and ``ptw3`` 1,138, 616 at SRAM inputs; the ECO
stage of both levels gave the SRAMs' clock leaves larger buffers for slew
(69 to 83 ps before repair), and the cause of the rise was not traced
further. The synthesized cell and register counts are those of the synthesis
report (the earlier layouts rebuilt from commit 16768db, with the same
DEFs), which counts a few cells more than sign-off's ``size`` check.

Own checks on the final layout
------------------------------

.. code-block:: text

   ptw   fan-out: 22928 datapath outputs, worst 24 sinks, 0 over 24; 25 exempt outputs over 24
   ptw   stage use: 32 stages, 4 in an SRAM read, 0 under 55% of the period
   ptw   SLVT share: 1223 of 109352 cells, 1.12%, at most 25%
   ptw3  fan-out: 24016 datapath outputs, worst 24 sinks, 0 over 24; 25 exempt outputs over 24
   ptw3  stage use: 39 stages, 4 in an SRAM read, 0 under 55% of the period
   ptw3  SLVT share: 1644 of 118118 cells, 1.39%, at most 25%

The fan-out check failed on the first three builds of each level, as the
table shows, and passed on the fourth. The exempt outputs over 24 sinks are
the valid bits, frame and row markers, handshakes and selects of the
exemption list; each is printed with its count (``fan-out: exempt``), the
worst ``u_regs.s_axil_wready`` at 147 sinks in ``ptw``.

A sign-off run of each level's final layout with ``--only
slack,clocks,electrical`` passed before the whole sign-off run (run
signoff-6):

.. code-block:: text

   ptw   PASS  slack        36 of 36 items passed, 582 s
   ptw   PASS  electrical   13 of 13 items passed, 580 s
   ptw3  PASS  slack        36 of 36 items passed, 630 s
   ptw3  PASS  electrical   13 of 13 items passed, 628 s
