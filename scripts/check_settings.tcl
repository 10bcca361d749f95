# Target check settings

# Libraries
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
set vt_flavours {LVT RVT SLVT}

# Stage use
# A unit is an instance path in which * stands for an index, so each refinement iteration is a unit of its own.
set stage_units {u_eval {g_refine\[*\].u_refine}}
set stage_clock core_clk
set stage_use_min 0.55

# The kit's scan flops take the chain on SI and SE. These pins stay out of the leveling, because the
# chains are stitched by placement and would join registers that share no data.
set scan_pins {SI SE}

# Register fan-out
set fanout_max 24
set fanout_worst_count 10

# SLVT share
set slvt_share_max 0.25
set slvt_suffix _SL

# Unit clock gates, the clock gate wrapper's cells on core_clk
set unit_gate_enable_pins {*u_gate*.u_cell/ENA}
