place-2: clock gates on the idle registers
==========================================

Commit 5f9917a lets synthesis turn the enables of the register file and of
the frame unit's parameter copies into 355 ``ICGx1`` gates. Gating every
enable was tried first and cut the cell count to 96,020, but cost 50 to
90 ps of placed slack at two seeds (WNS -106 and -70 ps against -14 and
-26 ps without it), so only the registers that toggle while the block idles
were gated.

=======================  ========  ========
figure                   place-1   place-2
=======================  ========  ========
cells (synthesis)        116,598   110,622
placed standard cells    123,079   116,849
WNS (ps)                 -46.7     -47.5
TNS (ps)                 -747      -1,908
failing endpoints        n/a       154
=======================  ========  ========

All 154 failing endpoints lay in the refinement iterations: the depth SRAM
read (240 ps with its 10 % derate) followed by about 630 ps of adders in the
bilinear blend, and the position update. Scan insertion chained all 22,552
flops in 16 chains of 1,409 to 1,410 flops with one lockup latch, and the
floorplan check passed 78 of 78 items.
