// Texel cache tags

module ptw_cache_tags
  import ptw_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1
) (
  input  logic clk,
  input  logic rst_n,
  input  params_t active,
  input  ray_t ray,

  // pixel record for the lead FIFO
  output logic pixel_valid,
  output logic pixel_line_start,
  output logic pixel_frame_start,
  output logic pixel_behind,
  output logic pixel_refused,
  output logic [3:0] pixel_inside,
  output logic [4:0] pixel_fx,
  output logic [4:0] pixel_fy,
  output logic [10:0] pixel_column,
  output logic [1:0] pixel_row,

  // allocations for the request queue
  input  logic [COUNT_BITS-1:0] queue_used,
  output logic [2:0] request_count,
  output logic [3:0][39:7] request_address,
  output logic [3:0][7:0] request_line,
  output logic [3:0] request_cache,
  output logic [2:0] request_prot,
  output logic [3:0] frame_cache,
  output logic [2:0] frame_prot,

  // line state updates
  input  logic [1:0] fill_done,
  input  logic [1:0][7:0] fill_line,
  input  logic error_done,
  input  logic [7:0] error_line,

  // filled state for the filter
  input  logic [3:0][5:0] check_index,
  output logic [3:0] check_filled,

  output logic refused_event,
  output logic busy
);

  typedef struct packed {
    logic valid;
    logic [10:0] tag;
    logic filled;
    logic in_flight;
    logic referenced;
    logic [1:0] epoch;
  } line_t;

  // Apply one cycle of lookups, fills, errors, the sweep and the frame
  // invalidation to a line. The invalidation comes last because the
  // marker follows the pixel that allocates in the same cycle.
  function automatic line_t update_line(
    line_t state,
    logic lookup,
    logic allocate,
    logic [10:0] tag,
    logic [1:0] epoch,
    logic fill,
    logic error,
    logic sweep,
    logic invalidate
  );
    line_t next;
    logic [1:0] age;
    next = state;
    age = epoch - state.epoch;
    if (sweep && (age == 2'd3)) begin
      next.referenced = 1'b0;
    end
    if (fill) begin
      next.filled = 1'b1;
      next.in_flight = 1'b0;
    end
    if (error) begin
      next.valid = 1'b0;
      next.in_flight = 1'b0;
    end
    if (lookup) begin
      next.referenced = 1'b1;
      next.epoch = epoch;
    end
    if (allocate) begin
      next.valid = 1'b1;
      next.tag = tag;
      next.filled = 1'b0;
      next.in_flight = 1'b1;
    end
    if (invalidate) begin
      next.valid = 1'b0;
    end
    return next;
  endfunction

  // Frame parameters, each taken as the marker passes its stage
  logic signed [13:0] width_q;
  logic signed [13:0] width_less_one_q;
  logic signed [13:0] width_less_two_q;
  logic signed [13:0] height_q;
  logic signed [13:0] height_less_one_q;
  logic signed [13:0] height_less_two_q;
  logic [1:0][19:7] pitch_q;
  logic [39:7] base_q;
  logic [3:0] cache_q;
  logic [2:0] prot_q;

  // Epoch and sweep counter
  logic [9:0] sweep_q;
  logic [1:0] epoch;
  logic [7:0] sweep_line;

  assign epoch = sweep_q[9:8];
  assign sweep_line = sweep_q[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= '0;
    end else begin
      sweep_q <= sweep_q + 10'd1;
    end
  end

  // Round half up to 5 fraction bits. The texel coordinate (PU + 1) >>> 6
  // is PU[19:6] plus a carry, so the inside tests compare PU[19:6] with
  // limits taken at the frame marker, in parallel with the increments.
  logic carry_u;
  logic carry_v;
  logic signed [13:0] whole_u;
  logic signed [13:0] whole_v;
  logic [11:0] x0;
  logic [11:0] x1;
  logic [11:0] y0;
  logic [11:0] y1;
  logic [4:0] fraction_u;
  logic [4:0] fraction_v;

  assign carry_u = &ray.pu[5:0];
  assign carry_v = &ray.pv[5:0];
  assign whole_u = ray.pu[19:6];
  assign whole_v = ray.pv[19:6];
  assign x0 = 12'(whole_u) + 12'(carry_u);
  assign x1 = 12'(whole_u) + 12'(carry_u) + 12'd1;
  assign y0 = 12'(whole_v) + 12'(carry_v);
  assign y1 = 12'(whole_v) + 12'(carry_v) + 12'd1;
  assign fraction_u = 5'(({1'b0, ray.pu[5:0]} + 7'd1) >> 1);
  assign fraction_v = 5'(({1'b0, ray.pv[5:0]} + 7'd1) >> 1);

  // Inside tests of whole + 0, 1 and 2
  logic [2:0] inside_u;
  logic [2:0] inside_v;
  logic inside_x0;
  logic inside_x1;
  logic inside_y0;
  logic inside_y1;

  assign inside_u[0] = (whole_u >= 14'sd0) && (whole_u < width_q);
  assign inside_u[1] = (whole_u >= -14'sd1) && (whole_u < width_less_one_q);
  assign inside_u[2] = (whole_u >= -14'sd2) && (whole_u < width_less_two_q);
  assign inside_v[0] = (whole_v >= 14'sd0) && (whole_v < height_q);
  assign inside_v[1] = (whole_v >= -14'sd1) && (whole_v < height_less_one_q);
  assign inside_v[2] = (whole_v >= -14'sd2) && (whole_v < height_less_two_q);
  assign inside_x0 = carry_u ? inside_u[1] : inside_u[0];
  assign inside_x1 = carry_u ? inside_u[2] : inside_u[1];
  assign inside_y0 = carry_v ? inside_v[1] : inside_v[0];
  assign inside_y1 = carry_v ? inside_v[2] : inside_v[1];

  // Route each row and column to its quadrant
  logic [1:0][11:0] row_y;
  logic [1:0] row_inside;
  logic [3:0] quadrant_enable;
  logic [3:0][11:0] quadrant_x;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      if (y0[0] == parity[0]) begin
        row_y[parity] = y0;
        row_inside[parity] = inside_y0;
      end else begin
        row_y[parity] = y1;
        row_inside[parity] = inside_y1;
      end
    end
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      logic use0;
      logic use1;
      use0 = inside_x0 && (x0[5] == quadrant[0]);
      use1 = inside_x1 && (x1[5] == quadrant[0]);
      quadrant_enable[quadrant] = ray.valid && !ray.behind && row_inside[quadrant / 2] && (use0 || use1);
      if (use0) begin
        quadrant_x[quadrant] = x0;
      end else begin
        quadrant_x[quadrant] = x1;
      end
    end
  end

  // Footprint stage
  logic fp_valid;
  logic fp_line_start;
  logic fp_frame_start;
  logic fp_behind;
  logic [3:0] fp_inside;
  logic [4:0] fp_fx;
  logic [4:0] fp_fy;
  logic [10:0] fp_column;
  logic [1:0] fp_row;
  logic [3:0] fp_enable;
  logic [3:0][5:0] fp_index;
  logic [3:0][10:0] fp_tag;
  logic [3:0][6:0] fp_line_x;
  logic [1:0][11:0] fp_row_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_valid <= 1'b0;
      fp_line_start <= 1'b0;
      fp_frame_start <= 1'b0;
      fp_enable <= '0;
      width_q <= '0;
      width_less_one_q <= '0;
      width_less_two_q <= '0;
      height_q <= '0;
      height_less_one_q <= '0;
      height_less_two_q <= '0;
    end else begin
      fp_valid <= ray.valid;
      fp_line_start <= ray.line_start;
      fp_frame_start <= ray.frame_start;
      fp_enable <= quadrant_enable;
      if (ray.frame_start) begin
        width_q <= 14'(active.src_width);
        width_less_one_q <= 14'(active.src_width) - 14'sd1;
        width_less_two_q <= 14'(active.src_width) - 14'sd2;
        height_q <= 14'(active.src_height);
        height_less_one_q <= 14'(active.src_height) - 14'sd1;
        height_less_two_q <= 14'(active.src_height) - 14'sd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    fp_behind <= ray.behind;
    fp_inside <= {inside_y1 && inside_x1, inside_y1 && inside_x0, inside_y0 && inside_x1, inside_y0 && inside_x0};
    fp_fx <= fraction_u;
    fp_fy <= fraction_v;
    fp_column <= x0[10:0];
    fp_row <= y0[1:0];
    fp_row_y <= row_y;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      fp_index[quadrant] <= {row_y[quadrant / 2][1], quadrant_x[quadrant][10:6]};
      fp_tag[quadrant] <= {row_y[quadrant / 2][11:2], quadrant_x[quadrant][11]};
      fp_line_x[quadrant] <= quadrant_x[quadrant][11:5];
    end
  end

  // Tag arrays, one for each quadrant (row parity, x[5])
  line_t lines [4][64];

  // Decision outputs that write the arrays
  logic [3:0] write_lookup;
  logic [3:0] write_allocate;
  logic [3:0][5:0] look_index;
  logic [3:0][10:0] look_tag;

  // Register the fill and error updates. A line then counts as filled
  // once its second word is in the bank, and the filter's bubble stays
  // out of the lookup path.
  logic [1:0] fill_done_q;
  logic [1:0][7:0] fill_line_q;
  logic error_done_q;
  logic [7:0] error_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_q <= '0;
      error_done_q <= 1'b0;
    end else begin
      fill_done_q <= fill_done;
      error_done_q <= error_done;
    end
  end

  always_ff @(posedge clk) begin
    fill_line_q <= fill_line;
    error_line_q <= error_line;
  end

  // Decode the fill, error and sweep updates for every line
  logic [3:0][63:0] fill_select;
  logic [3:0][63:0] error_select;
  logic [3:0][63:0] sweep_select;

  always_comb begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      for (int index = 0; index < 64; index++) begin
        fill_select[quadrant][index] = fill_done_q[quadrant / 2]
          && (fill_line_q[quadrant / 2][7] == quadrant[1])
          && (fill_line_q[quadrant / 2][0] == quadrant[0])
          && (fill_line_q[quadrant / 2][6:1] == index[5:0]);
        error_select[quadrant][index] = error_done_q
          && (error_line_q[7] == quadrant[1])
          && (error_line_q[0] == quadrant[0])
          && (error_line_q[6:1] == index[5:0]);
        sweep_select[quadrant][index] = (sweep_line[7] == quadrant[1])
          && (sweep_line[0] == quadrant[0])
          && (sweep_line[6:1] == index[5:0]);
      end
    end
  end

  // Update every line, clearing only its state bits on reset
  always_ff @(posedge clk) begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      for (int index = 0; index < 64; index++) begin
        line_t next;
        next = update_line(
          lines[quadrant][index],
          write_lookup[quadrant] && (look_index[quadrant] == index[5:0]),
          write_allocate[quadrant] && (look_index[quadrant] == index[5:0]),
          look_tag[quadrant],
          epoch,
          fill_select[quadrant][index],
          error_select[quadrant][index],
          sweep_select[quadrant][index],
          fp_frame_start);
        if (!rst_n) begin
          next.valid = 1'b0;
          next.filled = 1'b0;
          next.in_flight = 1'b0;
          next.referenced = 1'b0;
        end
        lines[quadrant][index] <= next;
      end
    end
  end

  // Read each quadrant with this cycle's updates applied, so that a
  // lookup sees the decision of the pixel just ahead of it
  line_t [3:0] read_state;

  always_comb begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      read_state[quadrant] = update_line(
        lines[quadrant][fp_index[quadrant]],
        write_lookup[quadrant] && (look_index[quadrant] == fp_index[quadrant]),
        write_allocate[quadrant] && (look_index[quadrant] == fp_index[quadrant]),
        look_tag[quadrant],
        epoch,
        fill_done_q[quadrant / 2] && (fill_line_q[quadrant / 2] == {quadrant[1], fp_index[quadrant], quadrant[0]}),
        error_done_q && (error_line_q == {quadrant[1], fp_index[quadrant], quadrant[0]}),
        sweep_line == {quadrant[1], fp_index[quadrant], quadrant[0]},
        fp_frame_start);
    end
  end

  // Lookup stage
  logic look_valid;
  logic look_line_start;
  logic look_frame_start;
  logic look_behind;
  logic [3:0] look_inside;
  logic [4:0] look_fx;
  logic [4:0] look_fy;
  logic [10:0] look_column;
  logic [1:0] look_row;
  logic [3:0] look_enable;
  logic [3:0][6:0] look_line_x;
  logic [1:0][18:0] look_product_high;
  logic [1:0][17:0] look_product_low;
  line_t [3:0] look_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_line_start <= 1'b0;
      look_frame_start <= 1'b0;
      look_enable <= '0;
      pitch_q <= '0;
    end else begin
      look_valid <= fp_valid;
      look_line_start <= fp_line_start;
      look_frame_start <= fp_frame_start;
      look_enable <= fp_enable;
      if (fp_frame_start) begin
        pitch_q <= {2{active.tex_pitch}};
      end
    end
  end

  always_ff @(posedge clk) begin
    look_behind <= fp_behind;
    look_inside <= fp_inside;
    look_fx <= fp_fx;
    look_fy <= fp_fy;
    look_column <= fp_column;
    look_row <= fp_row;
    look_index <= fp_index;
    look_tag <= fp_tag;
    look_line_x <= fp_line_x;
    look_state <= read_state;
    for (int parity = 0; parity < 2; parity++) begin
      look_product_high[parity] <= fp_row_y[parity] * pitch_q[parity][19:13];
      look_product_low[parity] <= fp_row_y[parity] * pitch_q[parity][12:7];
    end
  end

  // Hit, allocation and refusal
  logic [3:0] hit;
  logic [3:0] wanted;
  logic [3:0] refused;
  logic [COUNT_BITS-1:0] queue_free;
  logic [2:0] allocated_count;

  assign queue_free = COUNT_BITS'(QUEUE_DEPTH) - queue_used - COUNT_BITS'(request_count) - COUNT_BITS'(allocated_count);

  // Grant the free queue entries in footprint order, top row first and
  // left texel first, which is the order of a sequential cache
  logic [1:0] look_order;

  assign look_order = {look_row[0], look_column[5]};

  // Grants are made by step and then mapped back to quadrants, so that no
  // vector is written at a computed index, which would be a false loop.
  logic [3:0] step_grant;

  always_comb begin
    logic [2:0] granted;
    granted = '0;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      hit[quadrant] = look_state[quadrant].valid && (look_state[quadrant].tag == look_tag[quadrant]);
      wanted[quadrant] = look_enable[quadrant] && !hit[quadrant]
        && !look_state[quadrant].referenced && !look_state[quadrant].in_flight;
    end
    for (int step = 0; step < 4; step++) begin
      step_grant[step] = wanted[step[1:0] ^ look_order] && (COUNT_BITS'(granted) < queue_free);
      granted = granted + 3'(step_grant[step]);
    end
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      write_allocate[quadrant] = wanted[quadrant] && step_grant[quadrant[1:0] ^ look_order];
    end
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      write_lookup[quadrant] = look_enable[quadrant] && (hit[quadrant] || write_allocate[quadrant]);
      refused[quadrant] = look_enable[quadrant] && !hit[quadrant] && !write_allocate[quadrant];
    end
  end

  // Line addresses in units of 128 bytes, the row product in two halves
  logic [3:0][39:7] line_address;

  always_comb begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      line_address[quadrant] = base_q + {8'b0, look_product_high[quadrant / 2], 6'b0}
        + {15'b0, look_product_low[quadrant / 2]} + {26'b0, look_line_x[quadrant]};
    end
  end

  // Decision stage
  logic dec_valid;
  logic dec_line_start;
  logic dec_frame_start;
  logic dec_refused;
  logic [3:0] dec_allocate;
  logic [3:0][39:7] dec_address;
  logic [3:0][7:0] dec_line;
  logic [1:0] dec_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_line_start <= 1'b0;
      dec_frame_start <= 1'b0;
      dec_refused <= 1'b0;
      dec_allocate <= '0;
      base_q <= '0;
      cache_q <= '0;
      prot_q <= '0;
    end else begin
      dec_valid <= look_valid;
      dec_line_start <= look_line_start;
      dec_frame_start <= look_frame_start;
      dec_refused <= |refused;
      dec_allocate <= write_allocate;
      if (look_frame_start) begin
        base_q <= active.tex_base;
        cache_q <= active.arcache;
        prot_q <= active.arprot;
      end
    end
  end

  always_ff @(posedge clk) begin
    pixel_behind <= look_behind;
    pixel_inside <= look_inside;
    pixel_fx <= look_fx;
    pixel_fy <= look_fy;
    pixel_column <= look_column;
    pixel_row <= look_row;
    dec_address <= line_address;
    dec_order <= look_order;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      dec_line[quadrant] <= {quadrant[1], look_index[quadrant], quadrant[0]};
    end
  end

  assign pixel_valid = dec_valid;
  assign pixel_line_start = dec_line_start;
  assign pixel_frame_start = dec_frame_start;
  assign pixel_refused = dec_refused;
  assign refused_event = dec_valid && dec_refused;
  assign allocated_count = 3'(dec_allocate[0]) + 3'(dec_allocate[1]) + 3'(dec_allocate[2]) + 3'(dec_allocate[3]);

  // Pack the allocations in footprint order
  logic [3:0][39:7] packed_address;
  logic [3:0][7:0] packed_line;

  always_comb begin
    logic [1:0] slot;
    slot = '0;
    packed_address = dec_address;
    packed_line = dec_line;
    for (int step = 0; step < 4; step++) begin
      logic [1:0] quadrant;
      quadrant = step[1:0] ^ dec_order;
      if (dec_allocate[quadrant]) begin
        packed_address[slot] = dec_address[quadrant];
        packed_line[slot] = dec_line[quadrant];
        slot = slot + 2'd1;
      end
    end
  end

  // Request stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
    end else begin
      request_count <= allocated_count;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= packed_address;
    request_line <= packed_line;
    request_cache <= cache_q;
    request_prot <= prot_q;
  end

  assign frame_cache = cache_q;
  assign frame_prot = prot_q;

  // Filled state of the lines that the filter checks
  always_comb begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      check_filled[quadrant] = lines[quadrant][check_index[quadrant]].filled;
    end
  end

  assign busy = fp_valid || fp_frame_start || look_valid || look_frame_start
    || dec_valid || dec_frame_start || (request_count != 3'd0);

endmodule
