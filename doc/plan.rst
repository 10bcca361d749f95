Fatsia-PTW specification
========================

Fatsia-PTW is the positional timewarp engine of one eye of a display
processor. For every output pixel it finds the source position in the
rendered eye buffer, refines that position against an inverse-depth grid,
fetches the 2x2 source texels through a texel cache and blends them to RGB10.
The block is flat, with top module ``ptw``, built for ASAP7 at 1.08 GHz
(SS, 0.63 V, 100 C), with about 50,000 placed cells. The project builds it
at two levels: ``ptw``, the released block with two refinement iterations
and eight SRAM macros, and ``ptw3``, with three iterations and nine macros
(see Three-iteration derivative). The display processor
holds two instances, one for each eye panel.

This document is the specification. The ports and registers are defined in
the interface document, and the notes for the integrator are in the
integration document. The reference model in ``model/`` follows this
document bit for bit, and the testbench compares every output pixel with it.

The paper "A 216fps 4096x2160p 3DTV Set-Top Box SoC for Free-Viewpoint 3DTV
Applications" (ISSCC), in its description of the warping engine, keeps
warping matrices for a few depth values and interpolates the others linearly.
Here the homography of each 64x64 tile is linear in inverse depth, A + w*B,
so two matrices replace one for each depth layer.

Operation
---------

Pixels enter on the ``tg_`` port, one per cycle on at most eight of any nine
cycles, in raster order. A setup unit interpolates the frame's start and end
pose linearly by row, for rolling scanout, and prepares the row's
coefficients ahead of the row. The evaluator steps the homography of each
64-pixel tile along the row and divides by a reciprocal table with one Newton
step. This gives the source position p0 at the reference inverse depth w0
and the epipolar direction e = dp/dw. Each refinement iteration then samples
the inverse-depth grid bilinearly at the current position and moves the
position along e. The footprint unit rounds the final position, looks up the
four cache lines that the 2x2 footprint touches and allocates misses, which
the AXI4 read master fetches. The pixel then waits in the lead FIFO, a fixed
delay line, while the fills arrive, and the filter reads the four texel
banks and blends.

The pipeline has a fixed latency, and a cycle without ``tg_valid`` travels
down it as a bubble. Every SRAM therefore sees at least one idle cycle in
nine at a fixed offset from the input, and all SRAM writes (texel fills and
depth loads) are made in those idle cycles. Nothing in the pixel path ever
stalls.

Number formats
--------------

=======================  ==========  ===========================================
quantity                 format      notes
=======================  ==========  ===========================================
pose coefficient         s11.20      32-bit two's complement
d-row x, y coefficient   s-1.32      the same 32-bit register, read with 32
                                     fraction bits (4,096 times the value)
row step of t(r)         u1.24       25 bits, at most 2^24
inverse depth            u0.16       16 bits, larger is nearer
accumulator value        s27.20      48 bits, wraps modulo 2^48
d accumulator value      s27.32      60 bits, wraps modulo 2^60
source coordinate        s13.6       20 bits, saturates
epipolar direction       s13.6       pixels for a change of 1.0 in w, saturates
rounded coordinate       s14.5       20 bits
texel                    RGB10       R in bits 29:20, G in 19:10, B in 9:0
=======================  ==========  ===========================================

In this document ``>>>`` is an arithmetic shift right, which rounds toward
minus infinity, and ``>>`` is a logical shift of an unsigned value. Every
product is exact before its shift, so every truncation is toward minus
infinity. ``satN(v)`` clamps v to the N-bit signed range
[-2^(N-1), 2^(N-1)-1]. ``floor(a / b)`` is integer division rounded toward
minus infinity.

Row setup
---------

The 36 pose coefficients are four 3x3 matrices: A and B at the start pose
(``S``) and at the end pose (``E``). Coefficient ``j = 3r + c`` of a matrix is
its row ``r`` (0 = u, 1 = v, 2 = d) and column ``c`` (0 = x, 1 = y,
2 = constant). For output row ``y`` the setup unit computes, with the active
parameter set:

.. code-block:: text

   t       = min(y * ROW_STEP, 2^24)                      u1.24
   C_j(y)  = S_j + (((E_j - S_j) * t) >>> 24)             for the 18 coefficients of A and B
   H_j(y)  = A_j(y) + ((B_j(y) * W0) >>> 16)              the homography at w0, 32 bits
   K0_r(y) = H_{3r+1}(y) * y + H_{3r+2}(y)                48 bits, r = 0, 1
   KB_r(y) = B_{3r+1}(y) * y + B_{3r+2}(y)                48 bits
   K0_2(y) = H_7(y) * y + (H_8(y) << 12)                  60 bits
   KB_2(y) = B_7(y) * y + (B_8(y) << 12)                  60 bits

``E_j - S_j`` is 33 bits wide and the interpolated value lies between the two
ends, so it fits 32 bits. ``H_j`` wraps to 32 bits. The six accumulator values
at output pixel (x, y) are then

.. code-block:: text

   NU = H_0 * x + K0_0      NV = H_3 * x + K0_1      ND = (H_6 * x + K0_2) >>> 12
   BU = B_0 * x + KB_0      BV = B_3 * x + KB_1      BD = (B_6 * x + KB_2) >>> 12

with the sums of NU, NV, BU and BV modulo 2^48 and those of ND and BD modulo
2^60. The evaluator forms the sums with one add for each pixel and reloads
them at every tile start (x a multiple of 64) from values that setup
prepares, T_r(k) = K_r + 64k * H_{3r}, by adding 64 * H_{3r} for each tile.
The arithmetic is exact, so the reload and the steps give the values above.
ND and BD keep 48 bits, and every later step reads them as s27.20.

The x and y coefficients of the d row (j = 6 and 7, in A and in B, at both
poses) carry 32 fraction bits, because they multiply the output position.
With 20 fraction bits, one LSB of ``C_6`` moves d by 3,519 / 2^20 = 0.0034
at the right edge of a full-width row. While the pose is interpolated,
``C_6`` steps by one LSB between two rows, and with d near 1 the source
position there jumps by up to 12 pixels. With 32 fraction bits the same step
moves ND by less than one LSB. The coefficients stay below 0.5 in magnitude,
far above any pose that the panel shows.

The setup unit has one shared multiplier and works on row y+1 while row y
streams. It needs at most 128 cycles for each row. The row's coefficients
move into the evaluator when the row's first pixel enters it.

Evaluator
---------

For every pixel:

1. The pixel is *behind* when ``ND <= 0``. A behind pixel gives the border
   colour, makes no cache lookup and counts no error. The rest of the steps
   below then have no effect on any output.
2. ``k`` is the index of the most significant 1 of ND (0 to 46). The
   normalised mantissa is ``M = ND >> (k - 23)`` for k >= 23, else
   ``ND << (23 - k)``, so 2^23 <= M < 2^24.
3. The table, indexed by ``i = M[22:15]``, gives
   ``R0 = floor(2^19 / (513 + 2i))``, 10 bits, 512 to 1022.
4. One Newton step:

   .. code-block:: text

      P  = M * R0                         34 bits
      Q  = (2^34 - P) >> 15               20 bits
      R1 = (R0 * Q) >> 8                  21 bits, u1.20, about 2^20 / (M / 2^23)

5. Each of NU, NV, BU, BV and BD is scaled by the exponent:
   ``Xn = sat26(X >>> (k - 10))`` for k >= 10, else ``sat26(X << (10 - k))``
   with the shift taken on the 48-bit value widened to 64 bits.
6. The position at w0 is ``U0 = sat20((NUn * R1) >>> 24)`` and
   ``V0 = sat20((NVn * R1) >>> 24)``.
7. The epipolar direction is, for (Xn, P0) = (BUn, U0) and (BVn, V0):

   .. code-block:: text

      T = sat27(Xn - ((P0 * BDn) >>> 6))
      E = sat20((T * R1) >>> 24)

   which gives EU and EV, the change of the position for a change of 1.0 in
   w, in s13.6.

Refinement
----------

``ITERATIONS`` iterations (3 planned, 2 accepted) start from
(PU, PV) = (U0, V0). Iteration ``i`` reads its own copy of the depth window,
one SRAM macro, so the block holds one depth copy for each iteration: two in
``ptw``, with eight macros in all, and three in ``ptw3``, with nine macros.
Each iteration computes:

1. Clamp to the source image: ``cu = clamp(PU, 0, 64*SRC_W - 1)``,
   ``cv = clamp(PV, 0, 64*SRC_H - 1)``.
2. Clamp to the depth window of the pixel's output row, whose base tile row
   is L (see Depth window). With ``cy = cv >> 12``: if ``cy < L`` then
   ``cv = 4096*L``; if ``cy > L + 2`` then ``cv = 4096*(L + 3) - 1``. Either
   clamp marks the pixel with a depth-window error.
3. ``cx = cu >> 12``, ``cy = cv >> 12``, ``fx = cu[11:4]``,
   ``fy = cv[11:4]``.
4. The word at depth address ``{cy mod 4, cx[5:0]}`` is the quad of grid cell
   (cx, cy): q00 in bits 15:0 (top left), q01 in 31:16 (top right), q10 in
   47:32 (bottom left) and q11 in 63:48 (bottom right).
5. Bilinear inverse depth, exact and then truncated:

   .. code-block:: text

      top = q00 * (256 - fx) + q01 * fx
      bot = q10 * (256 - fx) + q11 * fx
      W   = (top * (256 - fy) + bot * fy) >> 16

6. New position, from p0 and e of the evaluator:

   .. code-block:: text

      D  = W - W0                                  s17
      PU = sat20(U0 + ((D * EU) >>> 16))
      PV = sat20(V0 + ((D * EV) >>> 16))

Each iteration is a chain of an SRAM read, the interpolation and a multiply
that forms the next iteration's address. The chain cannot be pipelined away,
because the coordinate latency is fixed, so it is balanced over six cycles.

Depth window
------------

The depth grid has one cell for each 64x64 source pixels, and its row-linear
image in memory holds one 64-bit quad for each cell, at
``DEPTH_BASE + cy*DEPTH_PITCH + 8*cx``. The grid is ``GW = ceil(SRC_W/64)``
cells wide (at most 64) and ``GH = ceil(SRC_H/64)`` tall. The window is a
ring of four tile rows in each depth copy, in which tile row ``cy`` lives in
slot ``cy mod 4``.

For each output row y, setup computes the base L(y) of the three tile rows
that the row may read. With the row's homography at w0, for
x in {0, OUT_W - 1}:

.. code-block:: text

   v_x   = clamp(floor(NV / ND), -2^20, 2^20)  if ND > 0, else 0
   lo(y) = max(floor((min(v_0, v_last) - DEPTH_MARGIN) / 64), 0)
   GHm   = max(GH - 3, 0)
   L(0)  = min(lo(0), GHm)
   L(y)  = max(L(y-1), min(lo(y), GHm, L(y-1) + 1))

A projective map takes the output row to a straight line, so its extreme
source rows at w0 lie at the row ends. ``DEPTH_MARGIN`` (source pixels)
widens the range by the largest epipolar move of the frame, which software
knows from the pose and the depth range. L never falls within a frame and
rises by at most one tile row for each output row.

At frame start the loader fetches tile rows L(0) to L(0)+3 into every
copy. While row y streams, the fourth slot holds tile row L(y)+3. When the
row marker of row y+1 passes the last iteration and L(y+1) = L(y)+1, slot
``L(y) mod 4`` is reloaded with tile row L(y)+4. Loading a tile row takes
four 128-byte bursts and 64 idle cycles in each copy. The initial load keeps
up to eight bursts outstanding and slows the read channel while its buffer
is full, which is safe because no pixel of the new frame is in flight. A
reload asks for one burst at a time, only when its buffer is empty, so it
never holds up a texel fill. It takes about four read latencies plus 64 idle
cycles, 1,300 cycles at 200 cycles of latency, against about 3,960 cycles
for a full-width row. A reload that the next frame marker overtakes at the
last iteration asks for no further burst, and that frame's initial load
starts once the reload's bursts in flight have arrived. A read of a slot that does not hold its tile row completely,
or whose load ended in an error response, uses whatever word the slot holds
and counts a depth-window error.

Footprint and tags
------------------

After the last iteration:

.. code-block:: text

   QU = (PU + 1) >>> 1        QV = (PV + 1) >>> 1        rounded half up, 20 bits
   xi = QU >>> 5              yi = QV >>> 5
   fx = QU[4:0]               fy = QV[4:0]               weights 0 to 31

QU and QV keep 20 bits, because a saturated position rounds up to 2^18.
The footprint is texels (xi, yi), (xi+1, yi), (xi, yi+1) and (xi+1, yi+1).
A texel is inside when 0 <= x < SRC_W and 0 <= y < SRC_H. Every inside texel
is looked up in the cache, and every outside texel is replaced by
``BORDER``. Rounding before the footprint keeps every weight within 5 bits.

The cache is direct-mapped with 256 lines of 32x1 texels. A line is 128
contiguous bytes of the eye buffer, the texels with x[11:5] equal in one
row, fetched as one 8-beat burst at
``TEX_BASE + y*TEX_PITCH + 128*x[11:5]``.

=================  ==================================
field              bits of the texel's (x, y)
=================  ==================================
line index         {y[0], y[1], x[10:5]}
tag                {y[11:2], x[11]}
quadrant           (y[0], x[5])
bank               (y[0], x[0]), one of four
bank address       {y[1], x[10:5], x[4]}
texel in the word  x[3:1]
=================  ==================================

A 2x2 footprint touches at most four lines, one in each quadrant, so the tag
array is split into four quadrants of 64 lines that are looked up in
parallel. A lookup is a hit when the line is valid with the same tag. Every frame
marker that reaches the tags invalidates all lines, because the tags do not
hold the texture base. It clears only the valid bits, so pixels of the old
frame still in the lead FIFO find their lines filled, and a line goes to a
new tag only once its referenced bit has cleared. The first pixel of a frame
follows its frame start by at least 1,024 cycles, so by then every bit has
cleared. It is
also a hit when an older pixel's allocation of that line and tag has not yet
been written into the tag array (the bypass), so no line is requested twice
by close pixels.

On a miss the line is allocated when it may be replaced: when no pixel in
the lead FIFO refers to it (its referenced bit is clear) and no fill for it
is in flight. This holds for an invalid line too, because a line left
invalid by an error response can still be referenced by pixels in the lead
FIFO, which must then find it unfilled. The allocation writes the tag, clears the line's filled state, marks
a fill in flight and queues a request. Texel requests leave in the order of
their allocations, and the order within one pixel's footprint is free. A
miss that cannot be allocated is *refused*: the pixel gives the border
colour and counts one refusal. A miss is also refused while the 16-entry
request queue is full, as when the AR channel stalls.

A line is referenced when a pixel looks it up. Reference tracking uses
epochs of 256 cycles: each line holds a referenced bit and the two-bit epoch
of its last reference, and a sweep visits one line each cycle and clears the
bit of a line whose last reference is three epochs old. A line is in use
while its bit is set. The bit stays set for at least 513 cycles after the
last reference, and a pixel reaches the filter less than 300 cycles after
its lookup. Every line is swept once in each epoch, so the two-bit age never
wraps, and the tracking cannot alias at any reuse distance.

Fills and the AXI4 read port
----------------------------

The AXI4 read master issues only 8-beat INCR bursts of 16 bytes
(``arlen`` = 7, ``arsize`` = 4, ``arburst`` = 1), aligned to 128 bytes, with
one ID and in-order responses, and at most 32 bursts outstanding. Beat b of a
texel line carries texels 4b to 4b+3 in bits 32t+29 to 32t (t = 0 to 3). Beat
b of depth burst j carries cells 16j+2b in bits 63:0 and 16j+2b+1 in bits
127:64. Texel requests and depth loads share the port, and the order in
which they are issued is free.

Each row parity has a double line buffer. A complete line is written in two
idle cycles into its bank pair: the even texels into bank (py, 0) and the
odd texels into bank (py, 1), word ``x[4]`` = 0 in the first cycle and 1 in
the second. An even-row line and an odd-row line can be written in the same
idle cycle. A bank word holds texel n of its parity in bits 30n+29 to 30n,
and bits 255:240 are zero. The line is *filled* once both words are written.
A burst with ``rresp`` SLVERR or DECERR leaves its line invalid and
unfilled, and counts one AXI error. ``m_axi_rready`` falls while no line
buffer of the arriving line's parity is free, while a depth beat is next
and the depth loader has no room for it, so texel beats behind it wait,
and, for one cycle at a time, before the last beat of a texel line that
arrives late while the next burst is a texel line whose row parity has no
free line buffer. The
loader holds one burst and keeps up to eight bursts outstanding only for the
initial load of a frame, before its first pixel arrives, and asks for a
reload burst only when the whole burst fits, so a reload never holds up
the fills.

Lead FIFO and filter
--------------------

The lead FIFO is a delay line of a fixed number of cycles, bubbles included,
on the two 128x64 two-port macros. It holds, for each pixel, the rounded
position, the inside flags of the four texels, the behind and refused flags
and the row and frame markers.

When a pixel leaves the FIFO, the filter checks that each line of its inside
texels is filled. If one is not, the pixel gives the border colour and counts
one late fill. Otherwise the filter reads the four banks, selects each texel
from its word, substitutes ``BORDER`` for outside texels and blends each
channel:

.. code-block:: text

   h_top = T00 * (32 - fx) + T01 * fx
   h_bot = T10 * (32 - fx) + T11 * fx
   out   = (h_top * (32 - fy) + h_bot * fy) >> 10

The texel select and the horizontal blend of each row parity lie in that
bank pair's channel, and the vertical blend follows.

Markers, parameters and enable
------------------------------

``tg_frame_start`` is a one-cycle pulse in vertical blanking. At the next
edge the core copies the pending parameter set into the active set if ``COMMIT``
is set, then clears ``COMMIT``, and it takes ``ENABLE`` whether ``COMMIT``
is set or not. ``core_rst_n`` clears the active set, and until a frame start
copies a committed set again, every frame start takes ``ENABLE`` = 0. After
a core reset, software must therefore set ``COMMIT`` again, or the block
would run on cleared coefficients. The frame marker travels down the pipeline with the pixels,
and each unit takes its share of the active set when the marker passes it,
so pixels of the old frame still in flight keep the old set. The first
``tg_line_start`` after a frame start begins row 0. The column counts the
valid pixels of the row from 0.

With active ``ENABLE`` = 0 the block drops the pixels that enter, issues no
new request, and ``px_valid`` stays low. A frame start that leaves the active
``ENABLE`` at 0 sends no marker down the pipeline, so no ``px_frame_start``
follows it. Pixels and the marker already in the pipeline finish normally.
The unit clock gates close only when the last pixel or marker to enter is
300 cycles old, so that it has left through the ``px_`` port, and when row
setup, the depth loader and the cache are idle: no miss waits in the request
queue, no request waits on the AR channel, no burst is outstanding and no
line buffer holds data. They are held open while ``core_rst_n`` is asserted,
so that gated registers see the reset.

Edges are counted here as for the latency below. A pixel or marker reaches
the gated units two edges after the edge that samples it on the ``tg_`` port,
so it is 300 cycles old at the 302nd edge after that one. With active
``ENABLE`` = 0 the gated units see every edge up to and including the first
edge after which both conditions hold, and no later edge until ``core_rst_n``
is asserted or a frame start takes ``ENABLE`` = 1. That frame start opens the
gates from the second edge after the one that samples it, at which its marker
reaches row setup and the evaluator.

Latency and throughput
----------------------

The block accepts one pixel in every cycle in which ``tg_valid`` is high, and
every pixel has the same latency. Latency is counted in rising edges of
``core_clk``, from the edge that samples the pixel's ``tg_valid`` to the edge
that launches the result from a register:

=========================================  ============================
point                                      cycles
=========================================  ============================
evaluator output                           16
each refinement iteration                  6
footprint to the request                   6
request (``m_axi_arvalid`` of its miss)    22 + 6 * ITERATIONS, 40 for 3
pixel out (``px_valid``)                   300
=========================================  ============================

The request latency is seen at the port when the pixel's first miss finds
the request queue empty. The output latency holds for every pixel, border
pixels included, and for the markers. The limits are 48 and 320 cycles.

The throughput is one pixel per cycle on eight of every nine cycles, 888.9
pixels for each 1,000 cycles, which matches the panel's 960 MHz pixel clock
(3,520 x 2,880 active at 90 Hz).

Errors
------

Five error counters of 16 bits saturate and clear on a write. Each counts
once for each event:

================  =============================================================
counter           event
================  =============================================================
``ERR_LATE``      a pixel whose line was not filled when it reached the filter,
                  where a refused or behind pixel counts none
``ERR_REFUSED``   a pixel with at least one refused allocation
``ERR_DEPTH``     a pixel with a depth-window clamp or a read of an unloaded slot
``ERR_AXI``       a burst with an SLVERR or DECERR response
``ERR_INPUT``     a pixel, line start or frame start that breaks a timing-generator
                  rule, or a row or frame that ends short (see the interface document)
================  =============================================================

Operating range
---------------

Every output row reads two source rows, and the cache holds 2,048 texels of
each of four rows, so no line survives to the next output row. The fill
budget is taken at the worst row:

===============================  ===================  ==============================
warp                             lines for each row   idle cycles used (of 440)
===============================  ===================  ==============================
level, unit scale                2 x 111 = 222        50 %, 7.7 GB/s of 17.3 GB/s
vertical slope 1/32 (1.8 deg)    about 330            75 %
vertical slope 1/16 (3.6 deg)    about 440            100 %
slope above 3/32                 allocations refused  rows four apart share a line
===============================  ===================  ==============================

A source scale of 1 is assumed. Minification by s multiplies the line count
by about s.

A line slot can be given to a new tag only once its referenced bit has
cleared, at least 513 cycles after its last reference, and certainly 1,024
cycles after it. In a level warp a slot is used again when a row's texels
at x and x + 2,048 share it, or when source rows four apart do. The row
period (cycles from one line start to the next) must therefore be at least
1,024 + 9/8 x 2,048, about 3,330 cycles, for rows wider than 2,048 pixels,
and at least 342 cycles for narrower rows. The panel's row period of 3,960
cycles meets it. Shorter row periods give refused allocations. The lead of about 250 cycles allows an interconnect read latency
of about 200 cycles up to a slope of 1/32 and about 190 at 1/16 in ``ptw``,
and six cycles less in ``ptw3`` (see Three-iteration derivative). That
includes up to eight cycles in which the beats of a
depth burst ahead of a texel line pass into the depth loader's buffer, which
always has room for a reload burst before it is requested. When the fills
take every idle cycle, lines wait for a bank slot and use up the margin. Outside this range late fills and refusals are counted
and show the border colour, and the block never stalls.

Clocks and resets
-----------------

``core_clk`` runs at 1.08 GHz (925.926 ps) and ``cfg_clk`` at 540 MHz,
divided outside from the same source with rising edges aligned. The two are
timed as one synchronous pair, and there is no asynchronous crossing and no
synchronizer. A core signal that the register file must see, such as the
clearing of ``COMMIT``, is held for two core cycles, so that exactly one
``cfg_clk`` edge samples it.

Both resets are synchronous and active low. A reset of one domain alone is
described in the interface document.

Floorplan
---------

Data flows west to east, memory traffic enters from the north. The outline is
a rectangle of width to height near 1.6:1, at 53 % starting utilization,
macros included.

======================  =====================================================
object                  place
======================  =====================================================
texel banks             one row of four on the south edge in the east, y0 pair
                        and y1 pair back to back, each pair facing its own
                        20 um pin channel
lead FIFO macros        above the back-to-back banks, pins facing the filter
depth copies            a row of ``ITERATIONS`` on the north edge, west of
                        centre, pins facing east, each iteration's logic east
                        of it (two macros in ``ptw``, three in ``ptw3``)
setup and evaluator     west third, beside the ``tg_`` pins
register file           north-west corner, beside the ``s_axil_`` pins
AXI4 master, fills      north of centre, beside the ``m_axi_`` pins
tags                    centre
filter output           east edge above the banks, beside the ``px_`` pins
clock and reset pins    south edge, west of the bank row
======================  =====================================================

Macros lie on the core edge or at least 14 um from it, so that every row
keeps its taps, with 2 um halos and soft blockages at the channel mouths.
Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps
at a 5.4 um pitch, M7 straps at 10.8 um, and M8 and M9 straps 1.6 um wide at
10 um, with the block's supply pins on the M9 straps. The abstract gives
the M8 straps as pin shapes too and blocks nothing on M8 and M9, so every
strap of a chip grid at a 50 um pitch lands on one of them. The block keeps the whole 2 %
IR-drop budget, because it is flat. At 91 mW the block draws about 1.6 W/mm2,
2.3 uA/um2 at 0.7 V. An M8 strap that feeds a 50 x 50 um square between two
M9 pins 50 um apart carries 5.8 mA over 12.5 ohm and drops I R / 8 = 9 mV
at its middle, 1.3 % before any other layer, so the straps are five times
denser. At 10 um the same strap drops under 0.1 mV.

The clock ports enter on the south edge. Unit clock gates sit near the root,
so that with ``ENABLE`` = 0 only the trunk, the port registers and the
register file toggle. The active parameter set has a gate of its own in the
frame unit (``u_active_gate``), open only at the edge that copies a committed
set and while ``core_rst_n`` is asserted, so it takes no clock while the
block idles. Banks that load in few cycles (the cache's tags and line
buffers, the read queue, the depth loader's beats and window, the
coefficients of each tile and row) sit behind gates of their own that
synthesis inserts below the unit gates. Port registers lie on ungated
branches within about 30 um of their pins, and the gated subtrees are
balanced against them.

RTL freeze
----------

The RTL is frozen at commit e6d00e5, whose last RTL change is 77a5a32.
Every later change to ``rtl/`` names its reason (a report, a review finding
or a failing test) in its commit message. Two changes followed from review
findings that failed as directed tests: the d row's coefficients with 32
fraction bits (R18, commit 997efc1) and no ENABLE after a core reset until
a committed set is copied (R22, commit 23e3422). A third gave the active
parameter set a clock gate, because the power split of release 1.0 (run
power-1) found it 40 % of the idle power and synthesis cannot gate it. None
moved the outline. The outline of ``ptw`` is frozen with it:
a core of 297.108 x 185.760 um in a die of 299.268 x 187.920 um, sized from
16,093.2 um2 of standard cells and 13,138.3 um2 of macros at 53 %
utilization and an aspect of 1.6.

Test
----

Full scan in 16 chains, stitched by placement after global placement. A
chain holds registers of one clock, or a ``DLLx1`` lockup latch separates
the domains, and the chains are balanced within 10 %. The SRAMs are not in
the chains. In ``shift`` mode both clocks run at 200 MHz with ``scan_en`` = 1.

Three-iteration derivative
--------------------------

``ptw3`` is a second level of the project, the same RTL with three
refinement iterations and nine SRAM macros. It adds a third
``ptw_refine`` with its own unit clock gate and its own depth copy
(``g_refine[2].u_refine.u_depth``), and keeps the four texel banks and the
two lead FIFO halves. ``ptw`` stays exactly as released in release 1.1
(commit d7f783f), and ``ptw3`` is not yet released.

You select the level with ``LEVEL``, which every make target takes and
which defaults to ``ptw``, for example ``make LEVEL=ptw3 place``. The design
file of ``ptw3`` is ``designs/ptw3.json``, which defines
``PTW_ITERATIONS=3`` for the RTL and for the testbench. Without that define
the top keeps two iterations (commit 4d229dd), so the netlist of ``ptw``
does not change. ``ptw3`` builds into ``build/ptw3`` and is signed off with
``signoff/ptw3.toml``, which includes the locked
``signoff/ptw3.limits.toml`` with every limit and goal of ``ptw``. The
layout scripts read ``flow/settings.tcl`` and then
``flow/ptw3_settings.tcl``, which holds only what differs: the frozen cell
area, the depth copy count and west offset, the unit clock gates' placement
lead and the pins allowed over a macro. The scripts find the macros by
query, so they serve both levels unchanged. Both levels keep the cell and
top module name ``ptw`` and the same ports.

=====================================  ===================  ===================  =========================
figure                                 ``ptw``              ``ptw3``             source
=====================================  ===================  ===================  =========================
refinement iterations, SRAM macros     2, 8                 3, 9                 design files
synthesized cells                      92,956               99,892               ptw3-synth-1
synthesized registers                  23,984               25,049               ptw3-synth-1
standard-cell area (um2)               14,714.7             15,714.2             ptw3-synth-1
macro area (um2)                       13,138.3             13,840.5             macro views
core (um)                              297.108 x 185.760    298.728 x 186.840    frozen outlines
die (um)                               299.268 x 187.920    300.888 x 189.000    frozen outlines
die area (um2)                         56,238.4             56,867.8             frozen outlines
depth row west offset (um)             30                   36                   level settings
unit clock gate placement lead (ps)    240                  290                  route-4, ptw3-route-1
request latency (cycles)               34                   40                   signoff-4, ptw3-bench-1
output latency (cycles)                300                  300                  signoff-4, ptw3-bench-1
pixels per 1,000 cycles                888.9                888.9                signoff-4, ptw3-bench-1
lead FIFO length (cycles)              263                  257                  the RTL
tolerated read latency (cycles)        about 200            about 194            derived below
=====================================  ===================  ===================  =========================

Size
~~~~

The first synthesis of ``ptw3`` (run ptw3-synth-1) gave 99,892 cells and
25,049 registers by the synthesis report, against 92,956 and 23,984 for
``ptw`` with the same settings. The refinement iterations hold 3,087
registers (2,007 in ``ptw``) and the depth loader 1,697 (1,519), which
includes the third copy's write queue. The lead FIFO holds 100 registers
(261), because its shorter delay fits into the macros, as described below.
Every other unit is within a few registers of ``ptw``. Sign-off's size
check holds the synthesized count to 1.5 times the locked estimate of
100,000 cells.

Outline
~~~~~~~

The outline of ``ptw3`` is frozen from its first synthesis in the same way
as that of ``ptw`` at RTL freeze. The floorplan stage read 15,714.2 um2 of
standard cells and 13,840.5 um2 of macros, which at 53 % starting
utilization need a core of 55,764 um2. At 1.6:1 the width is rounded up to
whole sites and the height to an even number of rows, which gives a core of
298.728 x 186.840 um (52.95 %). With the 1.08 um margin on each side the
die is 300.888 x 189.000 um, or 56,867.8 um2. The derivative's plan had
estimated a core near 306 x 191 um. The real synthesis came out smaller,
because that estimate scaled the outline of ``ptw``, which was frozen from
an earlier netlist of 16,093.2 um2 of cells, while the netlist of ``ptw``
now reads 14,714.7 um2 (run ptw3-synth-1).

Floorplan
~~~~~~~~~

The floorplan is that of ``ptw`` in the new outline. The texel banks stand
flush with the south-east corner with the lead FIFO above them, and every
pin keeps its edge and its span as a fraction of that edge. Positions below
are counted from the die's west edge.

The depth row is laid out from the number of depth copies that the
floorplan finds in the netlist, not scaled from ``ptw``. Iteration 0 is in
the west, and each copy has its 20 um channel east of it for its
iteration's logic. In ``ptw3`` the row starts 36 um from the core's west
edge, against 30 um in ``ptw``, so that the register port's pins
(``s_axil_*``), whose span ends at 33.9 um, stay clear of the first copy
and its 2 um halo. The three copies stand at x = 37.08, 73.80 and
110.52 um, each 16.72 x 42.00 um, flush with the north edge with their pins
facing east. The row ends with the last channel at 147.24 um, west of the
centre at 150.4 um and of the AXI4 pins, whose span starts at 165.4 um.

An iteration's logic takes about 1,000 um2 of cells (15,714.2 less
14,714.7 um2), some 1,900 um2 of rows at 53 %, while its channel holds only
840 um2. The rows south of the depth row therefore hold no macro, and the
placer spreads the iterations there and into the channels. In ``ptw3``
each iteration's registers centre 12 to 17 um south of the depth row and
near the west edge of its own copy, at x = 32, 65 and 111 um against copies
that start at 37, 74 and 111 um, while in ``ptw`` they centre in their
channels (``make unit-map``, run ptw3-route-1). Placement regions that were
to hold each iteration by its copy left their rows empty, so the placement
is unguided.

In ``ptw``, 49 pins of the register port lie over the first copy's halo
and west edge. ``ptw`` keeps them as released, and the floorplan check
lists them apart (setting ``pins_over_macros_allowed``). ``ptw3`` allows
none. The check counts every pin that lies over a macro on its edge, halo
included, or over a depth copy's channel.

The third iteration deepens the ``core_clk`` tree. Placement times the unit
clock gates ahead of the registers by the mean insertion delay at SS less
the gates' own arrival, which at the clock tree stage of run ptw3-route-1
were 317 and 26 ps. The lead is therefore 290 ps in ``ptw3``, against
240 ps in ``ptw``. The layout figures of ``ptw3`` are in the run records.

Depth loading
~~~~~~~~~~~~~

The depth loader keeps a write queue for each copy. Each copy takes its
word in the bubble that reaches its own read stage, six cycles after the
copy before it, so the three copies are written in different cycles.
Every copy still takes 64 idle cycles for a tile row, and all three take
the same beats, so the third copy adds no AXI4 traffic.

Latency and lead FIFO
~~~~~~~~~~~~~~~~~~~~~

Every iteration adds six cycles ahead of the request, so the request
latency is 22 + 6 x 3 = 40 cycles in ``ptw3``, against 34 in ``ptw`` and
the limit of 48. The output latency stays 300 cycles, so the lead FIFO is
six cycles shorter. The RTL sets its length to the output latency less the
evaluator, the iterations, three tag stages and six filter stages,
300 - 16 - 6 x ITERATIONS - 3 - 6. This gives 263 cycles in ``ptw`` and
257 in ``ptw3``. Three of these cycles pass in the FIFO's own registers.
The macros hold at most 255 more, because a read may not meet the write to
its own address, so ``ptw`` adds five register stages of 32 bits ahead of
the macros, and ``ptw3`` needs none.

The testbench at three iterations passes all twelve runs. It measured a
request latency of 40 cycles, an output latency of 300 cycles for every
pixel and 888.9 pixels per 1,000 cycles (run ptw3-bench-1). ``ptw`` gives
34, 300 and 888.9 (run signoff-4).

The lead sets the interconnect read latency that each level tolerates. At
both levels a pixel leaves the lead FIFO 294 cycles after the edge that
samples it, while its request leaves 34 cycles after that edge in ``ptw``
and 40 in ``ptw3``. A fill therefore has 260 cycles in ``ptw`` and 254 in
``ptw3`` from its request to the filter's check. About 60 of them go to
work that does not depend on the iteration count: the burst's eight beats,
the beats of other bursts and of a depth burst ahead of it, and the two
idle cycles that write the line into its banks. What is left is the read
latency that each level tolerates, about 200 cycles in ``ptw`` up to a
vertical slope of 1/32 and about 190 at 1/16, as stated in Operating range,
and about 194 and 184 in ``ptw3``. No testbench run searches
for the exact edge. At both levels the ``depth_window`` run reads at 200
cycles with no late fill, and the ``late_fill`` run reads at 400 cycles,
where late fills and refusals are counted (runs signoff-4 and
ptw3-bench-1).
