place-1: first placement of the full design
===========================================

The first whole-design netlist (commit 706d8c4, three refinement
iterations, every enable built as a multiplexer) was placed on the floorplan
of the plan: the bank row flush with the south-east corner, the lead FIFO
above the back-to-back banks and the depth copies on the north edge.

Synthesis gave 116,598 cells and 23,563 registers, 30,078 um2 with the
macros, more than twice the planned 50,000 cells. The tag array (5,318
registers), the line buffers and request queue (5,245) and the depth loader
(2,726) hold most of the registers.

Placement ended at a WNS of -46.7 ps and a TNS of -747 ps with 57 %
utilization and no global-route overflow. The reports of this run were
overwritten by the next one, so its worst paths are not recorded.

Decision: the size comes from the cache and buffer structures of the plan,
not from the arithmetic, so the RTL was kept. The next run gates the
registers that clock while the block idles.
