# Layout settings of ptw3

# Outline
# Frozen from ptw3's first synthesis, 15,714.2 um2 of standard cells with 13,840.5 um2 of macros: at 53 %
# and 1.6:1 that gives a core of 298.728 x 186.840 um and a die of 300.888 x 189.000 um (run ptw3-synth-1).
set first_synthesis_cell_area 15714.2

# Depth copies
# The row starts 6 um further east than ptw's, so that the register port's pins, which end 33.9 um from
# the core's west edge at their span, stay clear of the first copy and its halo.
set depth_copies 3
set depth_west_offset 36.0

# Unit clock gates
# The third iteration deepens core_clk's tree: at the clock tree stage of run ptw3-route-1 the latest
# paths saw the tree 317 ps late at SS and the unit gates 26 ps late. With ptw's lead of 240 ps the cache
# gate's enable missed by 42.7 ps after the tree and stayed behind, and with 290 ps it met on the
# extracted routes by 49.0 ps.
set unit_gate_lead 290

# Pins
# No pin may lie over a macro or a depth channel.
set pins_over_macros_allowed {}
