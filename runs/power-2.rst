power-2: standard-cell power of release 1.1 on the extracted routes
===================================================================

Until this run the power check (``make gate-power``) and the power split
(``make power-split``) estimated the wires from the placement, although
they read the final layout, whose routes are extracted. The final stage
writes the SPEF of those routes beside the DEF, so both now read it. The
check fails when the SPEF is missing, and it fails when any net that has a
load has no wires in it, since such a net would draw no switching power. The
drivers without a load have no wires and are counted apart: on this layout
they are 236 unused outputs of full adders (233 carries, 3 sums) and 128
unused read data outputs of SRAMs (64 of the cache banks, 64 of the lead
FIFO), 364 in all.

The netlist is the final one of route-6 (commit d36fc9f, the design of
release 1.1), and the activity is that of one simulation of the workload and
the idle run. The same power and activity files were split twice: by the
scripts of commit 2204880 (placement estimate) and by those of commit
9f9f6f8 (extracted routes). ``make gate-power`` with the new scripts gives
the same totals as the split.

.. code-block:: text

   power: every loaded net has extracted wires in build/gate/power/layout.spef, 364 drivers have no load
   FIGURE idle_cell_power_mw_tt 1.864
   FIGURE full_cell_power_mw_tt 29.657
   FIGURE idle_to_full_percent_tt 6.29
   FIGURE idle_cell_power_mw_ss 2.310
   FIGURE full_cell_power_mw_ss 24.901
   FIGURE idle_to_full_percent_ss 9.28
   power: PASS

Results
-------

Power in mW, placement estimate against extracted routes:

=======================================  ===============  ===============  ===============  ===============
kind                                     TT full          TT idle          SS full          SS idle
=======================================  ===============  ===============  ===============  ===============
clock network (1,836 cells)              8.703 / 10.258   0.883 / 1.045    7.651 / 8.901    1.069 / 1.200
registers (23,985)                       15.398 / 15.384  0.777 / 0.777    12.433 / 12.421  0.775 / 0.775
logic                                    3.088 / 3.043    0.033 / 0.033    2.799 / 2.762    0.278 / 0.278
setup and electrical repair (3,661)      0.754 / 0.729    0.004 / 0.004    0.625 / 0.604    0.031 / 0.031
hold repair buffers (7,822)              0.143 / 0.143    0.003 / 0.003    0.126 / 0.126    0.021 / 0.021
port buffers (326)                       0.122 / 0.103    0.001 / 0.001    0.102 / 0.087    0.006 / 0.006
all standard cells                       28.208 / 29.660  1.702 / 1.864    23.735 / 24.901  2.180 / 2.311
idle over full load                                       6.03 / 6.28 %                     9.18 / 9.28 %
=======================================  ===============  ===============  ===============  ===============

The clock network makes the whole difference. Its switching power rises
from 4.534 to 6.156 mW at TT on the same activity, so its nets carry about
36 % more capacitance in the extraction than in the estimate. The data nets
read 1 to 2 % less. Because the clock network toggles in the idle run too,
idle power rises by about as large a share as full load, and the ratio moves
by 0.25 points at TT and 0.10 points at SS. Both stay far under the 15 %
limit.

Checks of the check
-------------------

- With the SPEF left out beside a netlist and its DEF, ``gate_power.sh``
  stops with ``power: FAIL extracted routes ... are missing or empty``. This
  case is now one of the five bad inputs of ``make gate-bad``, which caught
  all five on the release netlist at commit ac297c2.
- With the wires of 50 loaded nets cut from a copy of the SPEF, the timer
  session stopped with ``50 loaded drivers have no extracted wires``.
- ``make power-split`` failed on its second run in the same folder, because
  it emptied the folder with ``rm -f`` while the last run's subfolders were
  there. It now removes the folder first.
- Commit f7c2542 takes the cell names of the split, the load fractions and
  the repair count from one list, and turns a run's net activity into pin
  activity once for all corners. On the same netlist ``make gate-power``
  gave the same figures, the four split reports and the repair and load
  fraction reports were equal byte for byte, and the split took 3 min 37 s
  against 5 min 55 s.

Not checked
-----------

Sign-off's ``power_mw`` has its own annotation and is not affected. The
SRAMs' power is still left out. The split was not made again for release
1.0, so power-1's figures stay those of the placement estimate, and the
load fractions were not measured again.
