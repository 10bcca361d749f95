include = "signoff/ptw3.limits.toml"
design = "designs/ptw3.json"

# cfg_clk is divided outside from the source of core_clk with rising edges aligned, and the SDC times the two
# as one synchronous pair, so paths between them are timed paths, not crossings.
related_clocks = [["core_clk", "cfg_clk"]]

# The 10 ps of hold that the block keeps for the chip, as sign-off reads it
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# DEF that the layout checks read
[vars]
layout = "build/ptw3/6_final.def"

[files]
synth = "build/ptw3/1_synth.v"
def = "$layout"
gds = "build/ptw3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw_shift.sdc"]

# Committed hand-off views, which make views-commit copies from those that make views builds
[[rebuilt]]
committed = "views/ptw3/ptw.lef"
built = "build/ptw3/views/ptw.lef"

[[rebuilt]]
committed = "views/ptw3/ptw_ss.lib"
built = "build/ptw3/views/ptw_ss.lib"

[[rebuilt]]
committed = "views/ptw3/ptw_ff.lib"
built = "build/ptw3/views/ptw_ff.lib"

[[rebuilt]]
committed = "views/ptw3/ptw_func.sdc"
built = "build/ptw3/views/ptw_func.sdc"

[[rebuilt]]
committed = "views/ptw3/ptw_shift.sdc"
built = "build/ptw3/views/ptw_shift.sdc"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "the read master issues only 8-beat INCR bursts of 16 bytes, so length, size and burst type are fixed"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register port answers every access with OKAY, unmapped addresses included"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]"]
reason = "every burst is aligned to 128 bytes, so the seven low address bits are always zero"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "only SLVERR and DECERR count as errors, and bit 1 alone tells them from OKAY and EXOKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded; wstrb selects bytes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch between the cfg_clk and core_clk parts of a scan chain, as the test plan requires"

# Registers that synthesis copies
# make retimed-check holds this list to the synthesized netlist: every copied register, and nothing else.
[[retimed]]
registers = [
    "g_refine[0].u_refine.carry_4",
    "g_refine[0].u_refine.cell_row_1",
    "g_refine[0].u_refine.delta_u_4",
    "g_refine[0].u_refine.delta_v_4",
    "g_refine[0].u_refine.lower_digits_3",
    "g_refine[0].u_refine.lower_digits_high_3",
    "g_refine[0].u_refine.move_u_high_5",
    "g_refine[0].u_refine.move_u_low_5",
    "g_refine[0].u_refine.move_v_high_5",
    "g_refine[0].u_refine.move_v_low_5",
    "g_refine[0].u_refine.position_u_6",
    "g_refine[0].u_refine.position_v_6",
    "g_refine[0].u_refine.upper_digits_3",
    "g_refine[0].u_refine.upper_digits_high_3",
    "g_refine[0].u_refine.weight_left_bottom",
    "g_refine[0].u_refine.weight_left_top",
    "g_refine[0].u_refine.weight_right_bottom",
    "g_refine[0].u_refine.weight_right_top",
    "g_refine[1].u_refine.carry_4",
    "g_refine[1].u_refine.cell_row_1",
    "g_refine[1].u_refine.delta_u_4",
    "g_refine[1].u_refine.delta_v_4",
    "g_refine[1].u_refine.lower_digits_3",
    "g_refine[1].u_refine.lower_digits_high_3",
    "g_refine[1].u_refine.move_u_high_5",
    "g_refine[1].u_refine.move_v_high_5",
    "g_refine[1].u_refine.position_u_6",
    "g_refine[1].u_refine.position_v_6",
    "g_refine[1].u_refine.upper_digits_3",
    "g_refine[1].u_refine.upper_digits_high_3",
    "g_refine[1].u_refine.weight_left_bottom",
    "g_refine[1].u_refine.weight_left_top",
    "g_refine[1].u_refine.weight_right_bottom",
    "g_refine[1].u_refine.weight_right_top",
    "g_refine[2].u_refine.carry_4",
    "g_refine[2].u_refine.cell_row_1",
    "g_refine[2].u_refine.delta_u_4",
    "g_refine[2].u_refine.delta_v_4",
    "g_refine[2].u_refine.lower_digits_3",
    "g_refine[2].u_refine.lower_digits_high_3",
    "g_refine[2].u_refine.move_u_high_5",
    "g_refine[2].u_refine.move_v_high_5",
    "g_refine[2].u_refine.move_v_low_5",
    "g_refine[2].u_refine.upper_digits_3",
    "g_refine[2].u_refine.upper_digits_high_3",
    "g_refine[2].u_refine.weight_left_bottom",
    "g_refine[2].u_refine.weight_left_top",
    "g_refine[2].u_refine.weight_right_bottom",
    "g_refine[2].u_refine.weight_right_top",
    "u_cache.u_axi_read.ar_depth_q",
    "u_cache.u_axi_read.ar_line_q",
    "u_cache.u_axi_read.drive_buffer_q",
    "u_cache.u_axi_read.drive_word_q",
    "u_cache.u_axi_read.head_line",
    "u_cache.u_axi_read.r_data_q",
    "u_cache.u_axi_read.r_last_q",
    "u_cache.u_filter.data_border",
    "u_cache.u_filter.data_swap_x",
    "u_cache.u_filter.row_fy",
    "u_cache.u_filter.row_swap_y",
    "u_cache.u_filter.texel_fx",
    "u_cache.u_tags.dec_order",
    "u_cache.u_tags.error_line_q",
    "u_cache.u_tags.fp_index",
    "u_cache.u_tags.look_column",
    "u_cache.u_tags.look_index",
    "u_cache.u_tags.look_row",
    "u_cache.u_tags.look_tag",
    "u_eval.bd_scaled",
    "u_eval.depth_step",
    "u_eval.direction_exponent",
    "u_eval.direction_line_start",
    "u_eval.direction_r1",
    "u_eval.direction_step",
    "u_eval.direction_sum",
    "u_eval.direction_tile_start",
    "u_eval.exponent",
    "u_eval.mantissa4",
    "u_eval.position_exponent",
    "u_eval.position_line_start",
    "u_eval.position_r1",
    "u_eval.position_scaled",
    "u_eval.position_step",
    "u_eval.position_sum",
    "u_eval.position_tile_start",
    "u_eval.r0",
    "u_eval.tu",
    "u_eval.tv",
    "u_eval.u0",
    "u_eval.ud_low",
    "u_eval.v0",
    "u_eval.vd_low",
    "u_regs.read_address",
    "u_regs.write_address",
    "u_regs.write_data",
    "u_regs.write_strobe",
    "u_setup.negative",
    "u_setup.operand_a",
    "u_setup.operand_b",
    "u_setup.partial_shift",
]
reason = "synthesis copies these registers to keep every fan-out within 24 sinks, and they have no reset, so a copy starts apart from its original until it first loads and their readers pair with the RTL only over random runs"

[[retimed]]
registers = [
    "g_refine[0].u_refine.marks_1",
    "g_refine[0].u_refine.marks_3",
    "g_refine[0].u_refine.marks_6",
    "g_refine[1].u_refine.marks_3",
    "g_refine[1].u_refine.marks_6",
    "g_refine[2].u_refine.marks_3",
    "g_refine[2].u_refine.marks_6",
    "u_cache.u_axi_read.beat_q",
    "u_cache.u_axi_read.drain_q",
    "u_cache.u_axi_read.queue_write_q",
    "u_cache.u_axi_read.r_valid_q",
    "u_cache.u_axi_read.record_read_q",
    "u_cache.u_axi_read.record_write_q",
    "u_cache.u_lead_fifo.read_entry",
    "u_cache.u_tags.error_done_q",
    "u_cache.u_tags.look_enable",
    "u_cache.u_tags.sweep_q",
    "u_depth_loader.read_high",
    "u_depth_loader.read_index",
    "u_eval.direction_valid",
    "u_eval.frame_start",
    "u_eval.line_start",
    "u_eval.position_valid",
    "u_eval.valid",
    "u_frame.line_start_in",
    "u_frame.pixel",
    "u_setup.command",
]
reason = "synthesis copies these registers to keep every fan-out within 24 sinks; they have a synchronous reset, so each copy leaves reset equal to its original, but the RTL check pairs none of the copies (run rtl-2), so their readers are compared over random runs too"
