ptw3-bench-1: the testbench at three refinement iterations
==========================================================

``make LEVEL=ptw3 bench`` ran the sign-off command's lock, design, bench,
coverage and mutant checks on ``signoff/ptw3.toml`` at commit e72a9f7,
whose RTL differs from release 1.1 only in taking ``ITERATIONS`` from
``PTW_ITERATIONS``. The design file gives the define to the RTL and to the
locked bench alike. ``make LEVEL=ptw3 gating`` and ``make gating`` ran the
unit clock gate checks at both iteration counts.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 192 s
   FAIL  mutants      1 of 2 items passed, 709 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   figures: bench_pixels_per_kcycle=888.9 bench_latency_request_cycles=40 bench_latency_out_cycles=300

Every one of the twelve runs passes, with every pixel equal to the model.
The request latency is 40 cycles and the output latency 300 cycles for every
pixel, against 34 and 300 at two iterations. The runs of review finding D1
count no depth-window error:

.. code-block:: text

   workload: expected refusals 0, tolerant border pixels 0 of 0 tolerant, depth 0, AXI 0, input 0
   summary: 14080 pixels in, 14080 out, 14080 checked, 0 wrong, 842 bursts
   depth_window reloads: 1980 texel line requests checked against the model, 0 differ
   reuse after 163940 cycles: ERR_LATE 0 ERR_REFUSED 0 ERR_DEPTH 0 ERR_AXI 0 ERR_INPUT 0

Coverage reaches 99.31 % of lines and 98.41 % of branches. The control draw
of the mutant check passes (19 of 20), but the whole draw catches 24 of 30,
two short of the bar. The draw differs from ptw's because the design does.
The survivors:

=====================================================  ==============================================
survivor                                               cause
=====================================================  ==============================================
``u_depth_loader.g_copy[1].head[1]`` inverted          bench: bit 1 of the head word is its ``last``
                                                       flag, so the slot is marked loaded from the
                                                       first word on; no run reads copy 1's slot
                                                       while it loads
``g_refine[1].u_refine.upper_digits_3[3]`` stuck at 0  bench: an error in the second of three
                                                       iterations reaches the output only through the
                                                       third one's depth sample, and the bench's depth
                                                       grids are too smooth for that to move a pixel
``gate_open`` stuck at 1                               changes no output, as in ptw
``g_refine[0].u_gate.test_enable`` inverted at a gate  holds one unit gate open, changes no output
lead FIFO write-busy term                              changes no output, as in ptw
bit 0 of the registered read response stuck at 1       never read, as in ptw
=====================================================  ==============================================

The bench is locked, so ``signoff/pending`` lists ``ptw3:mutants`` with
this figure and cause. The RTL was not changed for it.

.. code-block:: text

   gating: RTL from rtl, design file designs/ptw3.json
   gating: PASS, every gated clock edge and gate_open as specified
   gating: RTL from rtl, design file design.json
   gating: PASS, every gated clock edge and gate_open as specified
