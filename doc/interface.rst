Fatsia-PTW interface
====================

This document gives what you see at the ports and registers of ``ptw``,
fully enough to verify the block from it. The algorithm behind the pixels is
in the specification.

Ports
-----

=====================  =====  ======  =========  =========================================
port                   dir    width   clock      meaning
=====================  =====  ======  =========  =========================================
``core_clk``           in     1                  pixel pipeline, cache, AXI4 read port
``cfg_clk``            in     1                  AXI4-Lite and register file, core / 2
``core_rst_n``         in     1       core_clk   synchronous reset, active low
``cfg_rst_n``          in     1       cfg_clk    synchronous reset, active low
``tg_valid``           in     1       core_clk   a pixel in this cycle
``tg_line_start``      in     1       core_clk   with ``tg_valid``: first pixel of a row
``tg_frame_start``     in     1       core_clk   one-cycle pulse in vertical blanking
``px_valid``           out    1       core_clk   an output pixel in this cycle
``px_rgb``             out    30      core_clk   R 29:20, G 19:10, B 9:0
``px_line_start``      out    1       core_clk   with ``px_valid``: first pixel of a row
``px_frame_start``     out    1       core_clk   the frame marker, 300 cycles after input
``m_axi_arvalid``      out    1       core_clk   AXI4 read address
``m_axi_arready``      in     1       core_clk
``m_axi_araddr``       out    40      core_clk   128-byte aligned
``m_axi_arlen``        out    8       core_clk   constant 7
``m_axi_arsize``       out    3       core_clk   constant 4 (16 bytes)
``m_axi_arburst``      out    2       core_clk   constant 1 (INCR)
``m_axi_arcache``      out    4       core_clk   from ``AXI_ATTR``
``m_axi_arprot``       out    3       core_clk   from ``AXI_ATTR``
``m_axi_rvalid``       in     1       core_clk   AXI4 read data
``m_axi_rready``       out    1       core_clk
``m_axi_rdata``        in     128     core_clk
``m_axi_rresp``        in     2       core_clk
``m_axi_rlast``        in     1       core_clk
``s_axil_awvalid``     in     1       cfg_clk    AXI4-Lite write address
``s_axil_awready``     out    1       cfg_clk
``s_axil_awaddr``      in     12      cfg_clk
``s_axil_wvalid``      in     1       cfg_clk    AXI4-Lite write data
``s_axil_wready``      out    1       cfg_clk
``s_axil_wdata``       in     32      cfg_clk
``s_axil_wstrb``       in     4       cfg_clk
``s_axil_bvalid``      out    1       cfg_clk    AXI4-Lite write response
``s_axil_bready``      in     1       cfg_clk
``s_axil_bresp``       out    2       cfg_clk
``s_axil_arvalid``     in     1       cfg_clk    AXI4-Lite read address
``s_axil_arready``     out    1       cfg_clk
``s_axil_araddr``      in     12      cfg_clk
``s_axil_rvalid``      out    1       cfg_clk    AXI4-Lite read data
``s_axil_rready``      in     1       cfg_clk
``s_axil_rdata``       out    32      cfg_clk
``s_axil_rresp``       out    2       cfg_clk
``scan_en``            in     1                  scan shift enable, 0 in functional mode
``scan_in``            in     16                 scan chain inputs
``scan_out``           out    16                 scan chain outputs, undefined in functional mode
=====================  =====  ======  =========  =========================================

``m_axi_rready`` falls while the line buffers of the arriving texel line's
row parity are full, while the next beat belongs to a depth burst that the
depth loader has no room for, and, for one cycle at a time, before the last
beat of a texel line that arrives late while the next burst is a texel line
whose row parity has no free line buffer. These happen only while the
interconnect delivers faster than the block writes its SRAMs.

``m_axi_arlen``, ``m_axi_arsize`` and ``m_axi_arburst`` are constant outputs,
because the read master issues only 8-beat INCR bursts of 16 bytes. The read
port has no ID signals: it uses one ID and expects in-order responses.

Timing generator rules
----------------------

The timing generator must keep these rules:

1. ``tg_valid`` is high on at most eight of any nine consecutive cycles.
2. ``tg_frame_start`` is a one-cycle pulse with ``tg_valid`` low, at least
   1,024 cycles before the frame's first valid pixel.
3. ``tg_line_start`` is high only with ``tg_valid``, on the first pixel of
   each row, and consecutive line starts are at least 128 cycles apart.
4. A frame has ``OUT_HEIGHT`` rows of ``OUT_WIDTH`` pixels.

When a rule is broken, the block goes on without a stall. A ninth valid
pixel is processed, though a fill slot is lost. A frame start with
``tg_valid`` high drops that pixel, and a line start without ``tg_valid`` is
ignored. A pixel whose row setup is not ready, or beyond ``OUT_WIDTH`` or
``OUT_HEIGHT``, is processed with whatever coefficients are in place. Pixels
of such a frame are not defined by the model.

``ERR_INPUT`` counts one event for each pixel, line start or frame start
that breaks a rule, and one for each row or frame that ends short. A row
ends at the next line start that comes with ``tg_valid``, or at the next
frame start, and is short with fewer than ``OUT_WIDTH`` pixels. A frame ends
at the next frame start and is short with fewer than ``OUT_HEIGHT`` rows. A
pixel between a frame start and that frame's first line start breaks rule 3.
``ERR_INPUT`` counts only while the active ``ENABLE`` is 1, and a frame
start with ``tg_valid`` by the ``ENABLE`` that it takes. Rows and frames are
judged by the ``ENABLE`` and ``OUT_SIZE`` that they ran with.

Pixel output
------------

Every pixel that enters with ``ENABLE`` active leaves exactly 300 cycles
later with ``px_valid`` high, and the markers keep their pixels. The frame
marker leaves as a one-cycle ``px_frame_start`` pulse 300 cycles after a
``tg_frame_start`` that leaves ``ENABLE`` active. A frame start taken with
``ENABLE`` = 0 gives no ``px_frame_start``. ``px_rgb`` holds its last value while ``px_valid`` is
low.

Registers
---------

The register file sits on ``cfg_clk``. Addresses are byte addresses of
32-bit words, and ``wstrb`` selects the bytes written. A read of an address
that is not listed returns 0 with OKAY, and a write there is ignored with
OKAY. Fields not listed read as 0.

============  =================  ======  =====  =============================================
address       name               access  reset  fields
============  =================  ======  =====  =============================================
0x000         ``ID``             RO      0x50545701
0x004         ``CTRL``           RW      0      0 ``ENABLE``, 1 ``COMMIT`` (cleared when taken)
0x008         ``STATUS``         RO      0      0 active ``ENABLE``, 1 busy (pixels or bursts
                                                in flight), 2 ``COMMIT`` pending
0x010         ``OUT_SIZE``       RW      0      12:0 ``OUT_WIDTH``, 28:16 ``OUT_HEIGHT``
0x014         ``SRC_SIZE``       RW      0      12:0 ``SRC_WIDTH``, 28:16 ``SRC_HEIGHT``
0x018         ``TEX_BASE_LO``    RW      0      31:7 texture base bits 31:7
0x01C         ``TEX_BASE_HI``    RW      0      7:0 texture base bits 39:32
0x020         ``TEX_PITCH``      RW      0      19:7 row pitch in bytes, bits 19:7
0x024         ``DEPTH_BASE_LO``  RW      0      31:7 depth grid base bits 31:7
0x028         ``DEPTH_BASE_HI``  RW      0      7:0 depth grid base bits 39:32
0x02C         ``DEPTH_PITCH``    RW      0      19:7 grid row pitch in bytes, bits 19:7
0x030         ``BORDER``         RW      0      29:0 border colour, RGB10
0x034         ``AXI_ATTR``       RW      0x2    3:0 ``arcache``, 6:4 ``arprot``
0x038         ``W0``             RW      0      15:0 reference inverse depth, u0.16
0x03C         ``ROW_STEP``       RW      0      24:0 row step of t, u1.24
0x040         ``DEPTH_MARGIN``   RW      0      12:0 window margin in source pixels
0x080         ``ERR_LATE``       RW1     0      15:0 late fills, saturating
0x084         ``ERR_REFUSED``    RW1     0      15:0 refused allocations
0x088         ``ERR_DEPTH``      RW1     0      15:0 depth-window errors
0x08C         ``ERR_AXI``        RW1     0      15:0 AXI4 error responses
0x090         ``ERR_INPUT``      RW1     0      15:0 broken timing-generator rules
0x100-0x120   ``A_START[0..8]``  RW      0      s11.20 coefficient j at 0x100 + 4j
0x124-0x144   ``B_START[0..8]``  RW      0      at 0x124 + 4j
0x148-0x168   ``A_END[0..8]``    RW      0      at 0x148 + 4j
0x16C-0x18C   ``B_END[0..8]``    RW      0      at 0x16C + 4j
============  =================  ======  =====  =============================================

RW1 means that any write clears the whole counter. ``OUT_WIDTH``,
``OUT_HEIGHT``, ``SRC_WIDTH`` and ``SRC_HEIGHT`` must lie from 1 to 4,096;
other values give pixels that the model does not define. The 36
coefficients are ``params_t.coef[n]`` for the register at 0x100 + 4n. Coefficients 6
and 7 of each matrix, the d row's x and y, hold 4,096 times their value (32
fraction bits), as the specification's number formats give. The registers from
``OUT_SIZE`` to ``DEPTH_MARGIN`` and the 36 coefficients are the pending
parameter set. While ``COMMIT`` is set, the core copies all of them into its
active set at the ``core_clk`` edge after the one that samples
``tg_frame_start``, from the registers as they stand before that edge, so a
write or a ``cfg_rst_n`` that acts at that edge or later counts for the next
frame start.

A write takes effect at the ``cfg_clk`` edge that raises its
``s_axil_bvalid``, and a read returns the registers as they stand after the
``cfg_clk`` edge that follows its address handshake.

Where requests meet
-------------------

=====================================================  ==============================================
case                                                   outcome
=====================================================  ==============================================
AXI4-Lite read and write in the same cycle             the write is accepted first, if both address
                                                       and data are there, and the read returns the
                                                       value after the write, unless an earlier write
                                                       response still waits, in which case the read
                                                       returns the value before the write
AXI4-Lite write whose address and data arrive apart    held until both are there, then one write
register write at the same edge as the frame-start     the copy takes the values before the write; a
copy                                                   ``COMMIT`` written at that edge stays set
error counter write at the same edge as an event       the counter clears, and the event is lost; the
                                                       clear lasts one cfg_clk cycle, so an event at
                                                       the next core edge is lost too
two misses to one line by close pixels                 one request; the later lookup hits by the bypass
a fill and a read of one bank word in one cycle        cannot happen: fills are written only in idle
                                                       cycles, in which no pixel reads
texel request and depth load ready together            the order of the two on the AR channel is free
=====================================================  ==============================================

Resets
------

``core_rst_n`` alone clears the pixel pipeline, the cache tags, the lead FIFO
pointers, the AXI4 read master and the active parameter set, with active
``ENABLE`` = 0. The register file keeps its values. The pipeline stays idle
until a ``tg_frame_start`` finds ``COMMIT`` set, so software must write
``COMMIT`` again after a core reset. The unit clock gates are held open
during the reset. From the first edge that samples ``core_rst_n`` low,
``m_axi_arvalid`` and ``m_axi_rready`` are low, ``px_valid`` is low and
``px_rgb`` is 0. The
read port's interconnect shares this reset, as the AXI4 reset rule
requires, so a transfer at that edge is void on both sides and no response
from before the reset arrives after it.

``cfg_rst_n`` alone returns the AXI4-Lite slave and the register file to
their reset values, with ``ENABLE`` = 0 and ``COMMIT`` = 0. The frame in
flight finishes with its active set, and at the next frame start the core
takes ``ENABLE`` = 0 and goes idle. From the first edge that samples
``cfg_rst_n`` low, every ``s_axil_*ready`` and ``*valid`` output is low. The
AXI4-Lite interconnect port shares the reset. The ready outputs stay
registered, because a combinational path from a reset pin to a ready pin
cannot meet the port budgets.

The error counters count in the core domain: ``core_rst_n`` clears them and
``cfg_rst_n`` does not.

An access in the first cycle after either reset ends is accepted normally.
