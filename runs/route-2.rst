route-2: the layout of the first whole sign-off run
==================================================

This layout carries the RTL with the fixes of R18 (the d row's coefficients
with 32 fraction bits) and R22 (no ENABLE after a core reset without a new
COMMIT), the denser power grid of ir-1 and the fan-out fixes below (commit
e549ab4; ``make signoff`` rebuilt it from a clean checkout). Figures are the
flow's own, with both corners loaded, on extracted parasitics after routing.

=====================  ========  ===========  ===========  ===========
step                   SS setup  SS hold      FF setup     FF hold
=====================  ========  ===========  ===========  ===========
placement              +6.9 ps   n/a          n/a          n/a
clock tree             -9.4 ps   +13.5 ps     +151.0 ps    +6.6 ps
global route           +9.1 ps   +8.6 ps      +176.5 ps    -0.1 ps
after repair           +13.6 ps  +21.1 ps     +187.2 ps    +8.6 ps
final, extracted       +17.8 ps  +20.9 ps     +199.8 ps    +7.5 ps
=====================  ========  ===========  ===========  ===========

The first global routes overflowed 2,329 tracks on 2,007 gcell edges, which
the router resolved, and detailed routing ended with no violation and no
antenna fault. The placement holds 120,981 standard cells, 6,247 of them tap
cells, and 8 macros, 32,518 um2 and 59 % of the core after routing.

Fan-out took four tries, each a full rebuild:

======================================  =================  ===============================
synthesis copies registers above        worst after route  registers over 24 sinks
======================================  =================  ===============================
22 sinks                                25                 ``u_eval.v0[11][19]``
21 sinks                                26                 head line, lookup index, operand
                                                           shift of setup
18 sinks (2,500 more cells)             29                 ``u_eval.tv_low[36]``, operand
                                                           shift, lookup index
22 sinks, v0's sign bit copied twice    24                 none
======================================  =================  ===============================

The layout's count runs above the count that synthesis copies by, because
stitching adds a scan input and some readers count as one gate in synthesis.
Three registers cannot be copied further, as synthesis reports: the response queue's head line feeds the error
line register and its 19 copies, which load from one net, and the tag
lookup's line index and the setup multiplier's operand shift have readers
that cannot be parted. All three are control and are now exemptions of the
fan-out check with their reasons, beside the queue pointers and shift
selects that were exempt before. Setup repair was also told to clone no
gate, since a cloned gate adds a sink to the register that feeds it; the run
at 22 copies came out identical with and without that setting, so it did
not cause the growth in the run at 18, whose cause was not found.

The project's own checks on this layout (``make targets retimed-check``):

.. code-block:: text

   fan-out: 22871 datapath outputs, worst 24 sinks, 0 over 24; 27 exempt outputs over 24
   stage use: 32 stages, 4 in an SRAM read, 0 under 55% of the period
   SLVT share: 5056 of 123080 cells, 4.11%, at most 25%
   retimed check: PASS, every copied register is listed
