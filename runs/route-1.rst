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

Stage use after routing, from ``make targets`` on the final layout (SS,
``func``, wires estimated from the placement; stages found by levelling each
unit's registers; the two stages of each SRAM read set aside):

.. code-block:: text

   g_refine[0].u_refine   stage  0   139 registers   673.2 ps   72.7 %  pass
   g_refine[0].u_refine   stage  1   123 registers   695.3 ps   75.1 %  pass
   g_refine[0].u_refine   stage  2   165 registers   509.5 ps   55.0 %  exempt
   g_refine[0].u_refine   stage  3   258 registers   859.6 ps   92.8 %  exempt
   g_refine[0].u_refine   stage  4   159 registers   822.4 ps   88.8 %  pass
   g_refine[0].u_refine   stage  5   185 registers   831.2 ps   89.8 %  pass
   g_refine[0].u_refine   stage  6    43 registers   718.3 ps   77.6 %  pass
   g_refine[1].u_refine   stage  0   139 registers   669.6 ps   72.3 %  pass
   g_refine[1].u_refine   stage  1   123 registers   732.0 ps   79.1 %  pass
   g_refine[1].u_refine   stage  2   165 registers   512.8 ps   55.4 %  exempt
   g_refine[1].u_refine   stage  3   256 registers   839.6 ps   90.7 %  exempt
   g_refine[1].u_refine   stage  4    79 registers   837.8 ps   90.5 %  pass
   g_refine[1].u_refine   stage  5   110 registers   851.7 ps   92.0 %  pass
   g_refine[1].u_refine   stage  6    41 registers   716.3 ps   77.4 %  pass
   u_eval                 stage  0    71 registers   810.3 ps   87.5 %  pass
   u_eval                 stage  1   106 registers   801.4 ps   86.6 %  pass
   u_eval                 stage  2    61 registers   652.1 ps   70.4 %  pass
   u_eval                 stage  3    56 registers   581.5 ps   62.8 %  pass
   u_eval                 stage  4   106 registers   673.2 ps   72.7 %  pass
   u_eval                 stage  5   180 registers   807.2 ps   87.2 %  pass
   u_eval                 stage  6   195 registers   768.9 ps   83.0 %  pass
   u_eval                 stage  7   175 registers   822.9 ps   88.9 %  pass
   u_eval                 stage  8   274 registers   752.1 ps   81.2 %  pass
   u_eval                 stage  9   291 registers   733.3 ps   79.2 %  pass
   u_eval                 stage 10   253 registers   814.8 ps   88.0 %  pass
   u_eval                 stage 11   175 registers   841.4 ps   90.9 %  pass
   u_eval                 stage 12   251 registers   810.3 ps   87.5 %  pass
   u_eval                 stage 13   336 registers   850.0 ps   91.8 %  pass
   u_eval                 stage 14   181 registers   727.6 ps   78.6 %  pass
   u_eval                 stage 15   149 registers   757.9 ps   81.9 %  pass
   u_eval                 stage 16   168 registers   843.9 ps   91.1 %  pass
   u_eval                 stage 17    81 registers   802.5 ps   86.7 %  pass

The same run gave a worst datapath fan-out of 24 sinks with none over, and
an SLVT share of 5.3 % (6,530 of 123,673 cells).
