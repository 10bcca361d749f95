place-5: outline sized from the current netlist
===============================================

The outline had been sized from the first synthesis, with three refinement
iterations, nine macros and 16,456 um2 of cells. With two iterations, eight
macros and the register copies, the netlist holds 16,093 um2 of cells and
13,138 um2 of macros. The settings now size the core from these at 53 %
starting utilization and an aspect of 1.6: 297.108 x 185.760 um, in a die of
299.268 x 187.920 um.

=======================  ========  ========
figure                   place-4   place-5
=======================  ========  ========
core (um)                302 x 190 297 x 186
WNS (ps)                 -26.0     -5.3
TNS (ps)                 -146      -18
placed standard cells    114,162   114,439
SLVT share               3.5 %     3.3 %
overflow                 0         0
=======================  ========  ========

The smaller core shortened the wires between the units, and placed timing is
now within 1 % of the period. This outline goes to the clock tree and
routing.
