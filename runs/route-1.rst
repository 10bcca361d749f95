route-1: first routed layout
============================

The placement of place-5 went through the clock tree, routing and the final
stage (commit 7a40313). Figures are the flow's own, with both corners
loaded, on extracted parasitics after routing.

=====================  ========  ===========  ===========  ===========
step                   SS setup  SS hold      FF setup     FF hold
=====================  ========  ===========  ===========  ===========
clock tree             -13.8 ps  +22.7 ps     +145.1 ps    +6.1 ps
global route           -26.4 ps  +0.2 ps      +175.3 ps    -1.1 ps
after repair           +12.9 ps  +22.8 ps     +185.5 ps    +8.5 ps
final, extracted       +18.4 ps  +21.8 ps     +200.1 ps    +8.8 ps
=====================  ========  ===========  ===========  ===========

Two tries failed first, and each gave a fix:

- The first lead FIFO macro's pins missed every M5 track, because the
  macro's M4 obstruction stops 0.1 um short of its pins, and the router left
  48 spacing errors and one short there, which stopped extraction. Centring
  the pins on a track moved the macro's supply straps off theirs and left
  741 errors. The macros now sit where their first M5 strap lies on a
  track, which also crosses the pins, and detailed routing ends with no
  violation (commit 865bb6a).
- The sign-off netlist reader refused the final netlist: every scan_en tree
  buffer had the name of the net it drove (commit 7a40313).

The first global routes overflowed 1,950 tracks on 1,691 gcell edges, which
the router resolved. Cell area with macros is 32,530 um2, 59 % of the core.

The gate-level checks, on the netlist of the same layout before the rename
(commit 865bb6a): 16 scan chains of 1,482 flops shift
1,882 bits each with no error, no control output is unknown after reset in
four-state runs of workload, core_reset and cfg_reset, and idle standard-cell
power is 4.953 mW against 46.054 mW at full load (10.76 %, at TT with
placement wire estimates).
