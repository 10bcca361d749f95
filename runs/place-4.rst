place-4: two iterations and register copies
===========================================

Two changes went into this run. The design now has two refinement
iterations, the accepted count whose size lies nearest the plan (commit
d8f619c), and synthesis copies every register that more than 22 cell pins
read, so that no datapath register drives more than 24 sinks once the scan
chain adds its own (commit a2c0b74).

With three iterations the block had synthesized to 111,007 cells and placed
to 116,618 standard cells; with two and no copies it synthesized to 104,146.
The copies then added 2,103 registers.

Only 2,256 of the registers that needed copies got them at first, because
most datapath registers have no reset and a copy of one may power up
otherwise. Copies of such registers were allowed, and the equivalence check
now proves the RTL equal to the netlist without copies, then that netlist
equal to the placed one with each copy starting as its source. Two further
causes kept outputs over the limit. The mapper fed two pins of one
``AO32``-like cell from one net, which the fan-out check counts twice, so
those cells were barred (0.6 % more area). Registers loaded straight from
the cfg_clk parameter set were not copied, and two of them
(``u_setup.operand_b``, ``u_cache.u_tags.pitch_q``) got their own copies in
the RTL.

=================================  ===========  ===========
figure                             before       after
=================================  ===========  ===========
synthesized cells / registers      104,146 /    108,878 /
                                   21,580       23,712
placed standard cells              109,586      114,162
WNS (ps)                           -30.9        -26.0
TNS (ps)                           -43.5        -145.7
datapath outputs over 24 sinks     526          0
worst datapath fan-out             125          24
SLVT share                         n/a          3.5 %
=================================  ===========  ===========

The remaining TNS lies in ``u_eval.vd_low`` and the position update of the
second iteration. The third job that the synthesis manual suggests for
copies, a proof after reset, cannot hold here: registers without a reset
that load only at a row start keep their power-up values through the reset,
so their copies can differ until the first row. It was left out, and the two
jobs above carry the proof.
