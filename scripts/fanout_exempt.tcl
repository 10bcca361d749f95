# Fan-out exemptions

# Each entry gives name patterns of registers whose outputs are control, not data, and the reason.
set fanout_exempt {
    {{*valid*}
        "a valid bit enables every register of the stage it travels with"}
    {{*line_start* *frame_start* *tile_start* *.marks_*}
        "row, tile and frame markers reload the accumulators and take the new parameter set"}
    {{u_frame.pixel?2[456]?*}
        "bits 26 to 24 of the frame unit's pixel are its valid bit and its row and frame markers"}
    {{u_cache.u_lead_fifo.read_entry?31?*}
        "bit 31 of the lead FIFO's output is the filter's valid bit, which steers every bank between reads and fills"}
    {{u_setup.running* u_setup.command* u_setup.operand_shift* u_setup.partial_shift*}
        "state of the setup sequencer and the shifts it selects for the shared multiplier"}
    {{*.sweep_q* *.queue_write_q* *.record_read_q* *.drain_q* *.depth_hold_q*}
        "counters, queue pointers and fill state of the texel cache"}
    {{u_cache.u_axi_read.head_line?7?*}
        "bit 7 of the oldest burst's line is its row parity, which steers each beat into one parity's line buffers"}
    {{u_cache.u_tags.look_row?0?* u_cache.u_tags.look_column?5?*}
        "bit 0 of the lookup row and bit 5 of its column set the order in which the four quadrants are granted queue entries"}
    {{*.drive_buffer_q* *.drive_word_q* *.dec_order* *.row_swap_y* *.data_swap_x*}
        "selects that steer whole words between line buffers, banks and blend rows"}
    {{u_regs.write_strobe* u_regs.s_axil_*ready*}
        "byte enables and handshakes of the register port"}
}
