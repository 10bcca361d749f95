// Texel cache read master

module ptw_axi_read
  import ptw_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1,
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic clk,
  input  logic clk_port,
  input  logic rst_n,

  // allocations from the tags
  input  logic [2:0] request_count,
  input  logic [3:0][39:7] request_address,
  input  logic [3:0][7:0] request_line,
  input  logic [3:0] request_cache,
  input  logic [2:0] request_prot,
  input  logic [3:0] frame_cache,
  input  logic [2:0] frame_prot,
  output logic [COUNT_BITS-1:0] queue_used,

  // depth bursts
  input  logic depth_req_valid,
  input  logic [39:7] depth_req_addr,
  output logic depth_req_ready,
  output beat_t depth_beat,
  input  logic depth_beat_ready,

  // AXI4 read port
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,

  // bank writes in the filter's idle slots
  input  logic fill_slot,
  output logic [1:0] fill_write,
  output logic [1:0][7:0] fill_address,
  output logic [1:0][1:0][239:0] fill_data,

  // line state updates for the tags
  output logic [1:0] fill_done,
  output logic [1:0][7:0] fill_line,
  output logic error_done,
  output logic [7:0] error_line,

  output logic axi_error_event,
  output logic busy
);

  localparam int OUTSTANDING = 32;

  // Request queue
  logic [QUEUE_DEPTH-1:0][39:7] queue_address;
  logic [QUEUE_DEPTH-1:0][7:0] queue_line;
  logic [QUEUE_DEPTH-1:0][3:0] queue_cache;
  logic [QUEUE_DEPTH-1:0][2:0] queue_prot;
  logic [POINTER_BITS-1:0] queue_write_q;
  logic [POINTER_BITS-1:0] queue_read_q;
  logic [COUNT_BITS-1:0] queue_used_q;

  // Depth request held for the AR channel
  logic depth_hold_q;
  logic [39:7] depth_address_q;

  // AR channel register
  logic ar_valid_q;
  logic [39:7] ar_address_q;
  logic [3:0] ar_cache_q;
  logic [2:0] ar_prot_q;
  logic ar_depth_q;
  logic [7:0] ar_line_q;

  // Record of the bursts in flight
  logic [OUTSTANDING-1:0] record_depth;
  logic [OUTSTANDING-1:0][7:0] record_line;
  logic [4:0] record_write_q;
  logic [4:0] record_read_q;
  logic [5:0] record_count_q;

  // Take the next burst, texel lines first. A skid register catches a
  // burst taken while the AR register waits, so that arready only steers
  // the two registers and never the queue.
  logic skid_valid_q;
  logic [39:7] skid_address_q;
  logic [3:0] skid_cache_q;
  logic [2:0] skid_prot_q;
  logic skid_depth_q;
  logic [7:0] skid_line_q;
  logic take;
  logic take_queue;
  logic take_depth;
  logic ar_free;
  logic ar_handshake;
  logic [39:7] take_address;
  logic [3:0] take_cache;
  logic [2:0] take_prot;
  logic [7:0] take_line;

  assign take = !skid_valid_q
    && ((7'(record_count_q) + 7'(ar_valid_q)) < 7'(OUTSTANDING))
    && ((queue_used_q != '0) || depth_hold_q);
  assign take_queue = take && (queue_used_q != '0);
  assign take_depth = take && (queue_used_q == '0);
  assign take_address = take_queue ? queue_address[queue_read_q] : depth_address_q;
  assign take_cache = take_queue ? queue_cache[queue_read_q] : frame_cache;
  assign take_prot = take_queue ? queue_prot[queue_read_q] : frame_prot;
  assign take_line = queue_line[queue_read_q];
  assign ar_free = !ar_valid_q || m_axi_arready;
  assign ar_handshake = ar_valid_q && m_axi_arready;

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (ar_free) begin
      ar_valid_q <= skid_valid_q || take;
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_port) begin
    if (ar_free && skid_valid_q) begin
      ar_address_q <= skid_address_q;
      ar_cache_q <= skid_cache_q;
      ar_prot_q <= skid_prot_q;
      ar_depth_q <= skid_depth_q;
      ar_line_q <= skid_line_q;
    end else if (ar_free && take) begin
      ar_address_q <= take_address;
      ar_cache_q <= take_cache;
      ar_prot_q <= take_prot;
      ar_depth_q <= take_depth;
      ar_line_q <= take_line;
    end
  end

  always_ff @(posedge clk_port) begin
    if (!ar_free && take) begin
      skid_address_q <= take_address;
      skid_cache_q <= take_cache;
      skid_prot_q <= take_prot;
      skid_depth_q <= take_depth;
      skid_line_q <= take_line;
    end
  end

  assign m_axi_arvalid = ar_valid_q;
  assign m_axi_araddr = {ar_address_q, 7'd0};
  assign m_axi_arlen = 8'd7;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arcache = ar_cache_q;
  assign m_axi_arprot = ar_prot_q;

  // Queue writes and reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_used_q <= '0;
    end else begin
      queue_write_q <= queue_write_q + POINTER_BITS'(request_count);
      queue_read_q <= queue_read_q + POINTER_BITS'(take_queue);
      queue_used_q <= queue_used_q + COUNT_BITS'(request_count) - COUNT_BITS'(take_queue);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (slot < 32'(request_count)) begin
        queue_address[queue_write_q + POINTER_BITS'(slot)] <= request_address[slot];
        queue_line[queue_write_q + POINTER_BITS'(slot)] <= request_line[slot];
        queue_cache[queue_write_q + POINTER_BITS'(slot)] <= request_cache;
        queue_prot[queue_write_q + POINTER_BITS'(slot)] <= request_prot;
      end
    end
  end

  assign queue_used = queue_used_q;

  // Depth request holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_hold_q <= 1'b0;
    end else if (take_depth) begin
      depth_hold_q <= 1'b0;
    end else if (depth_req_valid) begin
      depth_hold_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!depth_hold_q) begin
      depth_address_q <= depth_req_addr;
    end
  end

  assign depth_req_ready = !depth_hold_q;

  // R channel registers
  logic rready_q;
  logic r_valid_q;
  logic [127:0] r_data_q;
  logic [1:0] r_resp_q;
  logic r_last_q;
  logic rready_next;

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      rready_q <= rready_next;
      r_valid_q <= m_axi_rvalid && rready_q;
    end
  end

  always_ff @(posedge clk_port) begin
    r_data_q <= m_axi_rdata;
    r_resp_q <= m_axi_rresp;
    r_last_q <= m_axi_rlast;
  end

  assign m_axi_rready = rready_q;

  // Record writes at the AR handshake and reads at the last beat
  logic record_pop;
  logic head_depth;
  logic [7:0] head_line;
  logic beat_error;

  assign record_pop = r_valid_q && r_last_q;
  assign beat_error = (r_resp_q == 2'b10) || (r_resp_q == 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_q <= '0;
      record_read_q <= '0;
      record_count_q <= '0;
    end else begin
      record_write_q <= record_write_q + 5'(ar_handshake);
      record_read_q <= record_read_q + 5'(record_pop);
      record_count_q <= record_count_q + 6'(ar_handshake) - 6'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_handshake) begin
      record_depth[record_write_q] <= ar_depth_q;
      record_line[record_write_q] <= ar_line_q;
    end
  end

  // Keep the oldest record in registers, because it steers the line
  // buffer writes of every beat. While the record is empty it follows
  // the AR register, whose burst is the next to be recorded.
  logic [4:0] read_next;
  logic [5:0] count_after_pop;

  assign read_next = record_read_q + 5'(record_pop);
  assign count_after_pop = record_count_q - 6'(record_pop);

  always_ff @(posedge clk) begin
    if (count_after_pop == 6'd0) begin
      head_depth <= ar_depth_q;
      head_line <= ar_line_q;
    end else begin
      head_depth <= record_depth[read_next];
      head_line <= record_line[read_next];
    end
  end

  // Beats within the burst and its error state
  logic [2:0] beat_q;
  logic burst_error_q;
  logic burst_failed;

  assign burst_failed = burst_error_q || beat_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
      burst_error_q <= 1'b0;
    end else if (r_valid_q) begin
      if (r_last_q) begin
        beat_q <= '0;
        burst_error_q <= 1'b0;
      end else begin
        beat_q <= beat_q + 3'd1;
        burst_error_q <= burst_failed;
      end
    end
  end

  assign depth_beat.valid = r_valid_q && head_depth;
  assign depth_beat.last = r_last_q;
  assign depth_beat.error = beat_error;
  assign depth_beat.data = r_data_q;
  assign axi_error_event = record_pop && burst_failed;
  assign error_done = record_pop && !head_depth && burst_failed;
  assign error_line = head_line;

  // Double line buffer for each row parity
  logic [29:0] line_buffer [2][2][2][2][8];
  logic [1:0][1:0] buffer_busy_q;
  logic [1:0][1:0] buffer_complete_q;
  logic [1:0][1:0][7:0] buffer_line_q;
  logic [1:0] receive_q;
  logic [1:0] drain_q;
  logic [1:0] word_q;
  logic [1:0] drive_buffer_q;
  logic [1:0] drive_word_q;
  logic texel_beat;
  logic beat_parity;
  logic beat_buffer;

  assign texel_beat = r_valid_q && !head_depth;
  assign beat_parity = head_line[7];
  assign beat_buffer = receive_q[beat_parity];

  // Store the four texels of a beat
  always_ff @(posedge clk) begin
    if (texel_beat) begin
      line_buffer[beat_parity][beat_buffer][beat_q[2]][0][{beat_q[1:0], 1'b0}] <= r_data_q[29:0];
      line_buffer[beat_parity][beat_buffer][beat_q[2]][1][{beat_q[1:0], 1'b0}] <= r_data_q[61:32];
      line_buffer[beat_parity][beat_buffer][beat_q[2]][0][{beat_q[1:0], 1'b1}] <= r_data_q[93:64];
      line_buffer[beat_parity][beat_buffer][beat_q[2]][1][{beat_q[1:0], 1'b1}] <= r_data_q[125:96];
    end
  end

  // Write the oldest complete line of each parity, a word in each slot
  logic [1:0] drain_ready;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      drain_ready[parity] = buffer_busy_q[parity][drain_q[parity]] && buffer_complete_q[parity][drain_q[parity]];
      fill_write[parity] = fill_slot && drain_ready[parity];
      fill_address[parity] = {buffer_line_q[parity][drain_q[parity]][6:0], word_q[parity]};
      fill_done[parity] = fill_write[parity] && word_q[parity];
      fill_line[parity] = buffer_line_q[parity][drain_q[parity]];
    end
  end

  // Claim a buffer at the first beat, close or drop it at the last
  logic [1:0][1:0] busy_next;
  logic [1:0][1:0] complete_next;
  logic [1:0] receive_next;

  always_comb begin
    busy_next = buffer_busy_q;
    complete_next = buffer_complete_q;
    receive_next = receive_q;
    for (int parity = 0; parity < 2; parity++) begin
      if (fill_done[parity]) begin
        busy_next[parity][drain_q[parity]] = 1'b0;
        complete_next[parity][drain_q[parity]] = 1'b0;
      end
    end
    if (texel_beat && (beat_q == 3'd0)) begin
      busy_next[beat_parity][beat_buffer] = 1'b1;
    end
    if (texel_beat && r_last_q) begin
      if (burst_failed) begin
        busy_next[beat_parity][beat_buffer] = 1'b0;
      end else begin
        complete_next[beat_parity][beat_buffer] = 1'b1;
        receive_next[beat_parity] = !beat_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy_q <= '0;
      buffer_complete_q <= '0;
      receive_q <= '0;
      drain_q <= '0;
      word_q <= '0;
    end else begin
      buffer_busy_q <= busy_next;
      buffer_complete_q <= complete_next;
      receive_q <= receive_next;
      for (int parity = 0; parity < 2; parity++) begin
        if (fill_write[parity]) begin
          word_q[parity] <= !word_q[parity];
        end
        if (fill_done[parity]) begin
          drain_q[parity] <= !drain_q[parity];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (texel_beat && (beat_q == 3'd0)) begin
      buffer_line_q[beat_parity][beat_buffer] <= head_line;
    end
    for (int parity = 0; parity < 2; parity++) begin
      if (fill_write[parity]) begin
        drive_buffer_q[parity] <= drain_q[parity];
        drive_word_q[parity] <= word_q[parity];
      end
    end
  end

  // Bank write data of the word being written
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int slot = 0; slot < 8; slot++) begin
          fill_data[parity][bank][30 * slot +: 30] = line_buffer[parity][drive_buffer_q[parity]][drive_word_q[parity]][bank][slot];
        end
      end
    end
  end

  // Hold rready low when the next burst to start may find no free
  // buffer, or when a depth beat may arrive while the loader has no
  // room. The two beats that can still arrive before the register acts
  // are both covered, because rready is a port register.
  logic [5:0] record_after;
  logic [4:0] head_after;
  logic [2:0] beats_after;
  logic [1:0][1:0] free_count;
  logic next_exists;
  logic next_depth;
  logic next_parity;
  logic later_exists;
  logic later_depth;
  logic later_parity;
  logic block_next;
  logic block_later;
  logic block_depth;

  assign record_after = record_count_q - 6'(record_pop);
  assign head_after = record_read_q + 5'(record_pop);
  assign beats_after = record_pop ? 3'd0 : (beat_q + 3'(r_valid_q));

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      free_count[parity] = 2'(!busy_next[parity][0]) + 2'(!busy_next[parity][1]);
    end
    if (record_after != 6'd0) begin
      next_exists = 1'b1;
      next_depth = record_depth[head_after];
      next_parity = record_line[head_after][7];
    end else begin
      next_exists = ar_valid_q;
      next_depth = ar_depth_q;
      next_parity = ar_line_q[7];
    end
    if (record_after >= 6'd2) begin
      later_exists = 1'b1;
      later_depth = record_depth[head_after + 5'd1];
      later_parity = record_line[head_after + 5'd1][7];
    end else begin
      later_exists = (record_after == 6'd1) && ar_valid_q;
      later_depth = ar_depth_q;
      later_parity = ar_line_q[7];
    end
  end

  assign block_next = (beats_after == 3'd0) && next_exists && !next_depth && (free_count[next_parity] == 2'd0);
  assign block_later = (beats_after == 3'd7) && rready_q && later_exists && !later_depth
    && (free_count[later_parity] == 2'd0);
  assign block_depth = !depth_beat_ready && ((next_exists && next_depth)
    || ((beats_after == 3'd7) && rready_q && later_exists && later_depth));
  assign rready_next = !block_next && !block_later && !block_depth;

  assign busy = (queue_used_q != '0) || depth_hold_q || ar_valid_q || skid_valid_q || (record_count_q != 6'd0)
    || (|buffer_busy_q);

endmodule
