route-3: unit gates at the root, a second copy of tv_low[36] and the ECO stage
==============================================================================

This layout is built by ``make final`` from commit 3893c4d. It differs from
route-2 in three ways. The unit clock gates are fixed at the root of
``core_clk`` (run cts-gates-1). Synthesis copies bit 36 of the evaluator's
``tv_low`` a second time. The ECO stage repairs hold on the extracted routes
to the 10 ps margin that the block keeps at both corners. Figures are the
flow's own, with both corners loaded.

=====================  ========  ===========  ===========  ===========
step                   SS setup  SS hold      FF setup     FF hold
=====================  ========  ===========  ===========  ===========
clock tree             +2.4 ps   +16.6 ps     +163.6 ps    +5.3 ps
global route           +1.0 ps   +2.8 ps      +154.4 ps    -3.0 ps
after repair           +10.1 ps  +17.9 ps     +155.3 ps    +5.8 ps
routed, extracted      +15.4 ps  +16.1 ps     +191.8 ps    +3.1 ps
after the ECO stage    +15.4 ps  +26.9 ps     +184.5 ps    +12.7 ps
=====================  ========  ===========  ===========  ===========

The routing stage repairs hold to 5 ps on the global routes, and extraction
then read 3.1 ps at FF. The ECO stage found that below its margin and
repaired it on the extracted parasitics:

.. code-block:: text

   eco: to repair, ff hold at 3.1 ps, under the 10 ps margin
   [INFO RSZ-0032] Inserted 2276 hold buffers.
   eco: 2276 cells added, 0 removed, 444 resized or moved, 4936 nets to route again
   eco: 0 router violations
   eco: 0 slew and 0 capacitance violations after repair

The enables of the six unit clock gates, which sit at the root of
``core_clk``, meet setup at SS on the extracted routes by 38.6 ps (the
cache's gate) to 137.9 ps (the setup unit's gate).

The layout holds 132,728 standard cells, 6,247 of them taps, and 8 macros,
32,826 um2 and 59 % of the core. Of the cells, 11,857 are repair buffers,
most of them for hold, as the SRAM inputs need about 50 ps of hold at every
corner. The detailed router left no violation, before and after the ECO
stage.

Fan-out
-------

The first build with the gates at the root (commit 28e4106) failed the
fan-out target with ``u_eval.tv_low[36]`` at 28 sinks. Synthesis gives it 21,
but setup repair rebuilt four of its readers into two gates each
(``remap*`` cells in the netlist), and a placement that changed with the
gates gave that repair other paths to work on. Synthesis now copies the bit
a second time, as it does the sign bit of ``v0``. That synthesis also
copied the register file's ``write_address``, which joined the retimed list.
The worst datapath output is now 24 sinks.

The check lists every exempt register output above 24 sinks with what it
drives. Each is a valid bit, a marker, sequencer state, a handshake or a
pointer of the cache. None carries a coefficient, position, weight, depth
sample, texel or product. The registers named are those reached through up
to six gates, from the check's log and a trace of the netlist:

=====  =============================================  ====================================================
sinks  register                                       drives (registers reached)
=====  =============================================  ====================================================
188    ``u_setup.running``                            state of the setup sequencer: ``remainder``,
                                                      ``divide_by``, ``command``, ``dividend_low``
137    ``u_regs.s_axil_wready``                       handshake: ``write_data``, ``write_strobe``
72     ``u_cache.u_axi_read.depth_hold_q``            fill state: the AR channel's address, line and
                                                      cache fields, ``depth_address_q``
61     ``u_frame.pixel[26]``                          frame marker: ``u_eval.depth_sum``, ``u_setup.row``
59     ``u_eval.direction_valid[2]``                  valid bit: ``direction_sum``
48     ``u_eval.direction_valid[2]`` copy 1           valid bit: ``direction_tile``, ``direction_sum``
48     ``u_frame.pixel[24]``                          valid bit: ``u_setup.reference_depth``,
                                                      ``u_setup.row``
44     ``u_frame.pixel[26]`` copy 1                   frame marker: ``u_eval.depth_step``, ``depth_sum``
42     ``u_eval.direction_valid[0]`` copy 1           valid bit: ``direction_sum``
41     ``u_eval.position_valid[0]`` copy 1            valid bit: ``position_sum``
40     ``u_eval.direction_valid[0]``                  valid bit: ``direction_sum``
40     ``u_eval.direction_valid[1]`` copy 1           valid bit: ``direction_sum``
39     ``u_eval.direction_valid[1]``                  valid bit: ``direction_sum``
39     ``u_eval.position_valid[0]``                   valid bit: ``position_sum``
31     ``u_eval.direction_valid[1]`` copy 2           valid bit: ``direction_tile``, ``direction_step``
29     ``u_eval.direction_line_start[2]`` copy 5      row marker: ``direction_tile``
29     ``u_regs.s_axil_arready``                      handshake: ``read_address``
28     ``u_eval.position_valid[1]`` copy 3            valid bit: ``position_sum``
27     ``u_cache.u_axi_read.drain_q[1]``              pointer: ``drive_word_q``, ``drive_buffer_q``,
                                                      ``u_filter.bank_addr``
27     ``u_eval.direction_valid[0]`` copy 2           valid bit: ``direction_tile``, ``direction_step``
27     ``u_eval.position_valid[0]`` copy 2            valid bit: ``position_tile``, ``position_step``
27     ``u_eval.position_valid[1]`` copy 1            valid bit: ``position_sum``
27     ``u_regs.s_axil_awready``                      handshake: ``write_address``
26     ``u_eval.position_valid[1]`` copy 2            valid bit: ``position_sum``
25     ``u_cache.u_axi_read.drain_q[0]``              pointer: ``drive_buffer_q``, ``drive_word_q``,
                                                      ``u_filter.bank_addr``
25     ``u_cache.u_axi_read.head_line[0]``            pointer: ``u_tags.error_line_q`` and its copies
25     ``u_cache.u_axi_read.record_read_q[2]`` copy   pointer: ``record_read_q``, ``head_line``
25     ``u_eval.direction_line_start[1]`` copy 2      row marker: ``direction_sum``, ``direction_tile``
25     ``u_eval.position_valid[1]``                   valid bit: ``position_sum``
=====  =============================================  ====================================================

A valid bit or marker reaches the load enable of every register of its
stage, so the counts stand for enables, not for data. Route-2 had 27 such
outputs, this layout 29.

Own checks
----------

.. code-block:: text

   fan-out: 22858 datapath outputs, worst 24 sinks, 0 over 24; 29 exempt outputs over 24
   stage use: 32 stages, 4 in an SRAM read, 0 under 55% of the period
   SLVT share: 9002 of 126481 cells, 7.12%, at most 25%
   retimed check: PASS, every copied register is listed
   tree difference at ss: core_clk minus cfg_clk is 0.3 ps
   clock report: PASS
   floorplan check: 73 passed, 0 failed

The SLVT share rose from 4.11 % in route-2 to 7.12 %. Setup repair swaps
cells to SLVT along late paths, and the cause of the rise was not traced. The equivalence proof of the placed netlist (both jobs) found no
difference.
