# Layout settings

# Outline
# The outline is frozen with the RTL, from the synthesized cell area, so later netlists keep it. The area is that
# of the netlist with two refinement iterations and register copies.
set core_utilization 53.0
set core_aspect 1.6
set first_synthesis_cell_area 16093.2
set core_margin 1.08
set site_name asap7sc7p5t

# Macros
set macro_halo 2.0
set macro_edge_clearance 14.0
set edge_tolerance 0.3

# Texel banks
# The row is flush with the south and east core edges. Banks are taken in name order (y0x0, y0x1,
# y1x0, y1x1), so each pair faces its own channel and the two pairs stand back to back.
set bank_master fakeram7_256x256
set bank_orientations {MY R0 MY R0}
set bank_channel 20.0
set channel_mouth_depth 6.0

# Lead FIFO
# Each lead macro sits above one of the two back-to-back banks, with its pins facing east to the filter.
set lead_master fakeregfile_128x64
set lead_orientation MY
set lead_lift 4.0

# Depth copies
# One copy for each refinement iteration (ITERATIONS of the RTL). The row is flush with the north edge,
# iteration 0 in the west, each with its logic in the gap east of it.
set depth_master fakeram_256x64
set depth_copies 2
set depth_orientation MY
set depth_channel 20.0
set depth_west_offset 30.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
# Each entry is a port pattern, its edge and a span along that edge as fractions. The south span counts
# along the edge west of the bank row, and the east span along the edge above it.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_regions {
    {s_axil_* north 0.01 0.11}
    {m_axi_* north 0.55 0.98}
    {tg_* west 0.40 0.60}
    {px_* east 0.15 0.85}
    {scan_* south 0.03 0.55}
    {*_rst_n south 0.60 0.72}
    {*_clk south 0.76 0.92}
}

# Release 1.1 left the east end of the register port's span over the halo and west edge of the first
# depth copy, and keeps it so that its layout stays as released. The floorplan check counts these pins
# apart and fails on any other pin over a macro.
set pins_over_macros_allowed {s_axil_*}

# Unit clock gates
# The gates of the units, the instances of the clock gate wrapper on core_clk, sit this many rows north
# of the core's south edge, centred on the core_clk pin.
set unit_gate_pattern {*u_gate*.u_cell}
set unit_gate_row 4

# Placement times the unit gates this much (ps) ahead of the registers: the mean insertion delay of
# core_clk at SS less the arrival at the gates, 265 and 28 ps at the clock tree stage (run route-4).
set unit_gate_lead 240

# Clock trees
# The cache's tree is the deepest, behind its unit gate and the gates of its banks, and the unit gates
# at the root take their enables from core_rst_n, whose budget counts from the mean arrival at the
# registers. SLVT buffers keep that arrival some 55 ps ahead of LVT ones (runs route-4 and route-5).
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Power grid
# M8 and M9 carry a VDD and a VSS strap in every 10 um, so every strap of a 50 um chip grid lands on one.
# At a 50 um pitch the drop reached 5.3 %, most of it along the M8 straps between the M9 pins.
set supply_pin_layer M9
set upper_strap_pitch 10.0
set upper_strap_width 1.6
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set sram_strap_offset 1.0
set m6m7_cut_pitch 0.078
set m8m9_cut_pitch 0.114

# Routing
set signal_layers {M2 M7}
set signal_layer_ceiling M7
set clock_layers {M4 M7}

# Hold repair
# The ECO stage repairs hold on the extracted routes to eco_hold_margin (ps) at both corners, and that
# is the margin that the block keeps for the chip: 10 ps, with 3 ps more for the 0.4 to 1.6 ps by which
# sign-off reads FF hold below the flow (runs route-3 and route-4). Hold inside a block reads a few ps
# worse in the chip's flat timing than in the block alone. The fakeram inputs need about 50 ps of hold,
# which the margin comes on top of.
set eco_hold_margin 13

# The clock tree and routing stages repair to the ECO margin and the drop in hold slack from their
# estimates to the extracted routes (about 3 ps in route-3), so that an endpoint that they repair
# does not miss again in the ECO stage.
set extraction_hold_drop 3
set hold_margin [expr {$eco_hold_margin + $extraction_hold_drop}]

# Clock slew
# The ECO stage gives a clock net the next larger buffer where a register pin sees more than this slew
# (ps) at SS.
set clock_sink_slew_limit 65
set clock_buffer_sizes {BUFx8 BUFx12f BUFx16f BUFx24}

# SLVT recovery
# The routing stage swaps an SLVT cell to LVT on the global routes where its paths keep more setup
# slack than this margin (ps). The ECO stage repairs what extraction then shows to miss.
set recover_setup_margin 20

# Placement
set place_density 0.60
set max_placed_utilization 70.0

# Scan
set scan_chain_count 16
set scan_balance 0.10
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_leaf_fanout 24
set scan_enable_fanout 12
