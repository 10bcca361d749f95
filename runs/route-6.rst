route-6: clock slew at the registers in the ECO stage
=====================================================

The whole sign-off runs of commit 12052ec (signoff-3 and release-2) failed
the ``clocks`` check at TT, on one leaf of the second refinement
iteration's tree:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3880 s
         fail slew/func/TT: 61.427 ps (at most 60), g_refine[1].u_refine.weight_right_bottom[0]_copy2$_DFF_P_/CLK; 4 of 23985 pins over
         fail slew/shift/TT: 61.427 ps (at most 60), g_refine[1].u_refine.weight_right_bottom[0]_copy2$_DFF_P_/CLK; 4 of 23985 pins over

The flow times SS and FF only, and the clock tree stage had estimated a
largest slew of 44.8 ps at a register. On the extracted routes of route-5,
two leaf nets stood out at SS:

==========================  =====  ===================  ==============
net                         sinks  driver               worst sink slew, SS
==========================  =====  ===================  ==============
``clknet_leaf_9__022993_``  40     ``BUFx8`` (SLVT)     82.9 ps
``clknet_leaf_20__022995_`` 21     ``BUFx8`` (SLVT)     70.0 ps
next                        2      ``BUFx8`` (SLVT)     59.3 ps
==========================  =====  ===================  ==============

The first is the one that sign-off read at 61.4 ps at TT. The ECO stage now
gives a clock net the next larger buffer where a register pin sees more than
65 ps at SS (``clock_sink_slew_limit``), before its other repairs, so the
changed cell is legalized and its nets routed again with the rest. On
the route-5 layout:

.. code-block:: text

   eco: to repair, clock slew 82.9 ps at the registers of clknet_leaf_9__022993_
   eco: to repair, clock slew 70.0 ps at the registers of clknet_leaf_20__022995_
   eco: clkbuf_leaf_9__022993_ from BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
   eco: clkbuf_leaf_20__022995_ from BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
   eco: 37 cells added, 0 removed, 8 resized or moved, 89 nets to route again
   eco: 0 router violations

=========================  ==============  ==============
figure                     route-5         route-6
=========================  ==============  ==============
worst clock sink slew, SS  82.9 ps         61.5 ps
setup, extracted           +8.7 ps         +8.6 ps
hold, extracted            +32.9, +13.2    +32.7, +13.2
area with macros           30,979 um2      30,980 um2
=========================  ==============  ==============

Sign-off's ``clocks``, ``slack`` and ``electrical`` checks then passed on
the repaired layout (``--only``, not a whole run):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 814 s
   PASS  slack        36 of 36 items passed, 818 s
   PASS  clocks       16 of 16 items passed, 2037 s
   figures: period_ns=0.92593 setup_slack_ns=0.018201 hold_slack_ns=0.011984
   slew/func/TT 47.874 ps (at most 60), g_refine[1].u_refine.weight_right_bottom[0]_copy2$_DFF_P_/CLK; 0 of 23985 pins over

The port registers stay 17.8 ps (``core_clk``) and 4.5 ps (``cfg_clk``) from
the mean at SS. The whole sign-off run and the release run of this layout
have not been made.

The layout up to the routing stage is that of route-5; the build ran every
stage again, because the settings file changed, and gave the same routed
database.
