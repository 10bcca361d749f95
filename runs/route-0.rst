route-0: trial of the clock tree and routing stages
===================================================

The clock tree, routing and final stages were first run on the placement of
place-3 (three refinement iterations), in a build folder of their own, with
8 threads.

=========================  ==========  ========  ========  ========  =========
stage                      SS setup    SS hold   FF setup  FF hold   runtime
=========================  ==========  ========  ========  ========  =========
clock tree                 -7.1 ps     +17.8 ps  +149.5    +5.0      2.5 min
global routes, repaired    +10.6 ps    +19.6 ps  +189.9    +6.5
detailed routes            +14.3 ps    +16.6 ps  +202.7    +5.0      14 min
=========================  ==========  ========  ========  ========  =========

Global routing ended with no overflow and detailed routing with no
violation. Hold repair added about 7,000 buffers. The sign-off command's
slack, clocks and electrical checks ran on this layout
(``--only slack,clocks,electrical``, 67 minutes) and passed:

- slack: ``func`` SS setup +21.3 ps and hold +19.1 ps, FF hold +5.2 ps;
  ``shift`` setup at least 2.2 ns;
- clocks: port-register skew 10.9 ps against a window of 46.3 ps, clock
  skew 27.2 ps, clock slew at TT 46.7 ps against 60 ps;
- electrical: 13 of 13 items.

Two causes were found and fixed on the way. A layout without port buffers
failed electrical on 40 unbuffered ports and on the slew of the scan_en
buffers (0.465 ns against 0.32), so every port now gets a buffer after the
tree. The clock-gate enables from ``core_rst_n`` missed by 53.8 ps until
the gates were swapped to LVT. ``cfg_clk`` is delayed by a short buffer
chain at its port so that its mean arrival matches ``core_clk``; the clock
report gives a difference of 0.4 ps at SS and 1.1 ps at FF.

The unit clock gates do not sit at the root as the plan has them. The tree
builder places them about a third of the way down the tree (100 to 150 ps
of about 300 ps at SS) and moved them back when they were placed at the
port, so that part of the plan is not met. The FF hold slack of +5.2 ps
follows from the 5 ps hold margin of the repair.
