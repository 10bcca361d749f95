eco-1: the ECO stage on the routed layout
=========================================

The ECO stage was run on a copy of the routed database that ``make final``
built from commit 0a56e77, the commit before the stage was added. Only the
ECO and final stages ran in the copy, with 6_route.odb held as it was by
make's ``-o``, at four layout threads. The copied stamps could not serve,
because the hold margin moved into ``flow/settings.tcl``, whose hash every
layout stamp carries.

Routes that meet timing
-----------------------

With the project's margin of 5 ps the stage found nothing to repair and
passed the routes on:

.. code-block:: text

   ss setup: worst slack 17.8 ps, total negative slack 0.0 ps over 0 endpoints
   ss hold: worst slack 20.9 ps, total negative slack 0.0 ps over 0 endpoints
   ff setup: worst slack 199.8 ps, total negative slack 0.0 ps over 0 endpoints
   ff hold: worst slack 7.5 ps, total negative slack 0.0 ps over 0 endpoints
   eco: nothing to repair, every limit is met at ss and ff (setup, hold with 5 ps of margin, slew, capacitance)

The final stage then wrote a database, DEF, netlist and SPEF that are
byte for byte those of the final stage run directly on the routes, and every
report in ``reports/final`` is the same. The GDS differs only in its time
stamps, and KLayout's layout comparison finds the two equal. The stage took
20 s, most of it in extraction.

A forced hold miss
------------------

The run was repeated with ``ECO_HOLD_MARGIN=12``, which 28 endpoints miss
at FF. The stage repaired on the extracted routes, routed the touched nets
again and ended with no router violation (61 after the first pass, none
after the sixth).

=======================  ===============  ===============
figure                   before           after
=======================  ===============  ===============
SS setup                 +17.8 ps         +17.6 ps
SS hold                  +20.9 ps         +34.2 ps
FF setup                 +199.8 ps        +199.7 ps
FF hold                  +7.5 ps          +14.5 ps
slew, capacitance        0 violations     0 violations
standard cells and taps  129,327          131,121
area with macros         32,518 um2       32,658 um2
=======================  ===============  ===============

.. code-block:: text

   eco: to repair, ff hold at 7.5 ps, under the 12 ps margin
   eco: 1794 cells added, 0 removed, 292 resized or moved, 4025 nets to route again
   eco: 0 router violations

The 1,794 new cells are hold buffers (1,787 ``BUFx2``, 7 ``BUFx4``), and
292 cells changed size in place. A comparison of the two DEFs shows that no
other cell moved. The stage took 71 s, 12 s of it in detailed routing, and
the whole make run with the final stage and the GDS merge took 2 min 26 s.
A build without the test setting ran the stage again, as its stamp follows
the setting, and gave the same final database as before.

Hold repair pads more endpoints than those that miss. The 28 misses took
1,794 buffers and lifted FF hold to 14.5 ps, in the same way as the routing
stage's repair, which put in 1,988 buffers for 13 misses in this build. A
trial copy of the stage whose hold repair padded only the endpoints under
the margin, by an option that OpenROAD lacks, added 27 buffers, routed 56
nets again in 5 s of detailed routing and ended at +12.1 ps FF hold. The
stage keeps OpenROAD's form of the command.

Not checked
-----------

Only a hold miss was forced. The setup and electrical repairs ran and
changed nothing, so their paths through the incremental route are untried.
The router never stopped on a pin without access, so the stage has no
handling for it. Sign-off, the equivalence proof and the gate-level checks
were not run on the repaired layout, and the antenna check of the routing
stage was not repeated, since the kit has no antenna rules.
