Integrating Fatsia-PTW
======================

This guide is for you as the display-processor integrator. The display
processor holds two copies of ``ptw``, one for each eye panel, and each copy
is a hard block with its own GDS, abstract LEF, timing models and SDC.

Views
-----

``make views`` builds the hand-off views from a clean checkout into
``build/ptw/views``:

================  ================================================
view              content
================  ================================================
``ptw.gds``       the block's layout, standard cells and macros merged
``ptw.lef``       abstract with pins, obstructions up to M7 and the M9 supply pins
``ptw_ss.lib``    timing model at SS, 0.63 V, 100 C
``ptw_ff.lib``    timing model at FF
``ptw.v``         the final netlist
``ptw.spef``      the block's parasitics; one set of RC rules serves both corners
``ptw.sdc``       the block's constraints in functional mode
================  ================================================

Each timing model is written in a session of its own, with one corner
loaded, so that the fast view carries the fast clock-to-output. The figures
of the SRAM macros come from typical-only views derated by 10 %, so every
figure that depends on them is an estimate.

Clocks and resets
-----------------

Drive ``core_clk`` at 1.08 GHz and ``cfg_clk`` at 540 MHz from the same
source, with rising edges aligned at the block's pins. The block times the
two as one synchronous pair and has no synchronizer, so the skew between the
two clock pins enters every path between the register file and the core.
Keep it within the uncertainty that the block was closed with (28 ps for
setup, 8 ps for hold).

Both resets are synchronous and active low. Give ``core_rst_n`` to the
interconnect port of ``m_axi_`` too, and ``cfg_rst_n`` to the interconnect
port of ``s_axil_``, as the AXI4 reset rule requires: a transfer in the cycle
that first samples a reset is void on both sides.

After ``core_rst_n`` alone the block clears its active parameter set and
stays idle until a frame start finds ``COMMIT`` set, so the driver must write
``COMMIT`` again after a core reset. The d row's x and y coefficients are
written at 4,096 times their value, as the interface document gives.

Port timing
-----------

The block was closed against these external budgets, counted from the mean
clock arrival at its port registers:

==============  =========  ==============================
ports           clock      budget outside the block
==============  =========  ==============================
``tg_``         core_clk   325 ps input delay
``px_``         core_clk   370 ps output delay
``m_axi_``      core_clk   465 ps input and output delay
``s_axil_``     cfg_clk    930 ps input and output delay
resets          own clock  half a period
``scan_``       both       shift mode only, 20 % of 5 ns
==============  =========  ==============================

Every port drives or is driven through a register of its own placed near the
pin, on an ungated branch of its clock tree.

The timing generator
--------------------

The timing generator must keep the rules of the interface document: at most
eight valid pixels in any nine cycles, the frame start at least 1,024 cycles
ahead of the first pixel, and line starts at least 128 cycles apart. The
ninth cycle carries the SRAM fills. A broken rule is counted in
``ERR_INPUT`` and never stalls the block.

Memory traffic
--------------

The read port issues only aligned 8-beat INCR bursts of 16 bytes with one ID
and expects responses in order. The lead covers an interconnect read latency
of about 200 cycles. A level warp at unit scale uses about 7.7 GB/s of the
port's 17.3 GB/s at 1.08 GHz. The eye buffer and the depth grid must be
row-linear, with 128-byte aligned bases and pitches.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide, a VDD and a VSS
strap in every 10 um, so that every strap of a chip grid at a 50 um pitch
lands on a pin of its own net. The chip's grid on M8 and M9 feeds them.
The static IR-drop limit of 2 % per rail belongs to the block alone,
measured with the feed on its M9 pins. The drop of the chip's grid down to
those pins adds to it, so the chip's own budget must leave room for it.
The sign-off analysis assumes 3 mW for each texel bank and 1 mW for each
depth or FIFO macro.

Measured results
----------------

The latency, the throughput and the idle-to-full power ratio are in the
README's table of targets, with the commit and run that gave each figure.
