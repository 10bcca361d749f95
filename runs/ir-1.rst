ir-1: denser upper power grid
=============================

The sign-off run on route-1 failed static IR drop on both rails. Its voltage
map showed about 10 mV of drop everywhere, rising to 37 mV over the lead
FIFO macros and the filter above the texel banks:

.. code-block:: text

   FAIL  ir           ...
         drop/VDD  5.30 % (at most 2), 37.1 mV at u_cache.u_lead_fifo.u_lead[0].u_macro
         drop/VSS  4.34 % (at most 2), 30.4 mV

The M8 and M9 straps were 1.6 um wide at a 50 um pitch, and the M7 straps
0.544 um at 21.6 um. An M8 strap that feeds a 50 x 50 um square between two
M9 pins drops about 9 mV at its middle at the block's 1.6 W/mm2, which is the
floor seen across the whole map, and the denser logic above the banks
multiplies it. The M8 and M9 straps now come every 10 um and the M7 straps
every 10.8 um. M8 and M9 carry no signals, and M7 keeps 90 % of its tracks.

The layout was rebuilt from the floorplan with the new grid (same netlist,
commit c27d1ad plus the grid change), routed with no violation, and judged
with ``signoff run signoff/ptw.toml --only power,ir``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 989 s
   drop/VDD  1.0096 % (at most 2), 7.07 mV at u_cache.u_lead_fifo.u_lead[1].u_macro (228.312, 106.032)
   drop/VSS  1.1116 % (at most 2), 7.78 mV at clkbuf_leaf_225__022890_ (202.176, 117.18)
   figures: power_mw=90.929

==========  ===============  ===============
rail        route-1          ir-1
==========  ===============  ===============
VDD         5.30 %, 37.1 mV  1.01 %, 7.07 mV
VSS         4.34 %, 30.4 mV  1.11 %, 7.78 mV
==========  ===============  ===============

Setup and hold after routing were unchanged within a few picoseconds
(SS setup +12.3 ps, SS hold +26.6 ps, FF hold +8.5 ps, flow's extraction).
The IR figures rest on the macros' assumed power, 3 mW for each texel bank
and 1 mW for each depth or FIFO macro, so they are estimates.
