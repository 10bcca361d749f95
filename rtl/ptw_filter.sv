// Texel filter

module ptw_filter
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic clk_port,
  input  logic rst_n,
  input  params_t active,

  // pixel record leaving the lead FIFO
  input  logic entry_valid,
  input  logic entry_line_start,
  input  logic entry_frame_start,
  input  logic entry_behind,
  input  logic entry_refused,
  input  logic [3:0] entry_inside,
  input  logic [4:0] entry_fx,
  input  logic [4:0] entry_fy,
  input  logic [10:0] entry_column,
  input  logic [1:0] entry_row,

  // filled state of the pixel's lines
  output logic [3:0][5:0] check_index,
  input  logic [3:0] check_filled,

  // bank writes in idle slots
  output logic fill_slot,
  input  logic [1:0] fill_write,
  input  logic [1:0][7:0] fill_address,

  // texel banks, indexed by row parity and column parity
  output logic [1:0][1:0] bank_ce,
  output logic [1:0][1:0] bank_we,
  output logic [1:0][1:0][7:0] bank_addr,
  input  logic [1:0][1:0][239:0] bank_data,

  // pixel port
  output logic px_valid,
  output logic [29:0] px_rgb,
  output logic px_line_start,
  output logic px_frame_start,

  output logic late_event,
  output logic busy
);

  // Horizontal blend of one row, each channel
  function automatic logic [44:0] blend_row(logic [29:0] left, logic [29:0] right, logic [4:0] weight);
    logic [44:0] result;
    for (int channel = 0; channel < 3; channel++) begin
      result[15 * channel +: 15] = 15'(left[10 * channel +: 10]) * 15'(6'd32 - {1'b0, weight})
        + 15'(right[10 * channel +: 10]) * 15'(weight);
    end
    return result;
  endfunction

  // Vertical blend of two rows, each channel
  function automatic logic [29:0] blend_column(logic [44:0] top, logic [44:0] bottom, logic [4:0] weight);
    logic [29:0] result;
    logic [19:0] sum;
    for (int channel = 0; channel < 3; channel++) begin
      sum = 20'(top[15 * channel +: 15]) * 20'(6'd32 - {1'b0, weight})
        + 20'(bottom[15 * channel +: 15]) * 20'(weight);
      result[10 * channel +: 10] = 10'(sum >> 10);
    end
    return result;
  endfunction

  // Texel columns and rows of the footprint
  logic [1:0][10:0] column;
  logic [1:0][1:0] row;
  logic reads;

  assign column[0] = entry_column;
  assign column[1] = entry_column + 11'd1;
  assign row[0] = entry_row;
  assign row[1] = entry_row + 2'd1;
  assign reads = entry_valid && !entry_behind && !entry_refused;

  // Bank reads, one texel in each bank
  logic [1:0][1:0] read_ce;
  logic [1:0][1:0][7:0] read_addr;
  logic [1:0][1:0][2:0] read_select;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int bank = 0; bank < 2; bank++) begin
        logic texel_row;
        logic texel_column;
        texel_row = parity[0] ^ row[0][0];
        texel_column = bank[0] ^ column[0][0];
        read_ce[parity][bank] = reads && entry_inside[{texel_row, texel_column}];
        read_addr[parity][bank] = {row[texel_row][1], column[texel_column][10:4]};
        read_select[parity][bank] = column[texel_column][3:1];
      end
    end
  end

  // Lines to check, one for each quadrant (row parity, x[5])
  logic [3:0] need;

  always_comb begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      logic texel_row;
      logic use0;
      logic use1;
      texel_row = quadrant[1] ^ row[0][0];
      use0 = entry_inside[{texel_row, 1'b0}] && (column[0][5] == quadrant[0]);
      use1 = entry_inside[{texel_row, 1'b1}] && (column[1][5] == quadrant[0]);
      need[quadrant] = reads && (use0 || use1);
      if (use0) begin
        check_index[quadrant] = {row[texel_row][1], column[0][10:6]};
      end else begin
        check_index[quadrant] = {row[texel_row][1], column[1][10:6]};
      end
    end
  end

  // Bank commands, fills taking the bubbles
  assign fill_slot = !entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (entry_valid) begin
            bank_ce[parity][bank] <= read_ce[parity][bank];
            bank_we[parity][bank] <= 1'b0;
          end else begin
            bank_ce[parity][bank] <= fill_write[parity];
            bank_we[parity][bank] <= fill_write[parity];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (entry_valid) begin
          bank_addr[parity][bank] <= read_addr[parity][bank];
        end else begin
          bank_addr[parity][bank] <= fill_address[parity];
        end
      end
    end
  end

  // Bank stage
  logic read_valid;
  logic read_line_start;
  logic read_frame_start;
  logic read_border;
  logic read_late;
  logic [3:0] read_inside;
  logic [4:0] read_fx;
  logic [4:0] read_fy;
  logic read_swap_x;
  logic read_swap_y;
  logic [1:0][1:0][2:0] read_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_line_start <= 1'b0;
      read_frame_start <= 1'b0;
      read_late <= 1'b0;
    end else begin
      read_valid <= entry_valid;
      read_line_start <= entry_line_start;
      read_frame_start <= entry_frame_start;
      read_late <= |(need & ~check_filled);
    end
  end

  always_ff @(posedge clk) begin
    read_border <= entry_behind || entry_refused;
    read_inside <= entry_inside;
    read_fx <= entry_fx;
    read_fy <= entry_fy;
    read_swap_x <= column[0][0];
    read_swap_y <= row[0][0];
    read_select_q <= read_select;
  end

  assign late_event = read_late;

  // Data stage
  logic data_valid;
  logic data_line_start;
  logic data_frame_start;
  logic data_border;
  logic [3:0] data_inside;
  logic [4:0] data_fx;
  logic [4:0] data_fy;
  logic data_swap_x;
  logic data_swap_y;
  logic [1:0][1:0][2:0] data_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_line_start <= 1'b0;
      data_frame_start <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_line_start <= read_line_start;
      data_frame_start <= read_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    data_border <= read_border || read_late;
    data_inside <= read_inside;
    data_fx <= read_fx;
    data_fy <= read_fy;
    data_swap_x <= read_swap_x;
    data_swap_y <= read_swap_y;
    data_select <= read_select_q;
  end

  // Select each texel and put the border colour in place of outside
  // texels, or of all four when the pixel itself shows the border
  logic [29:0] border_q;
  logic [1:0][1:0][29:0] texel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      border_q <= '0;
    end else if (data_frame_start) begin
      border_q <= active.border;
    end
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int texel_column = 0; texel_column < 2; texel_column++) begin
        logic texel_row;
        logic bank;
        texel_row = parity[0] ^ data_swap_y;
        bank = texel_column[0] ^ data_swap_x;
        if (data_inside[{texel_row, texel_column[0]}] && !data_border) begin
          texel[parity][texel_column] = bank_data[parity][bank][30 * data_select[parity][bank] +: 30];
        end else begin
          texel[parity][texel_column] = border_q;
        end
      end
    end
  end

  // Texel stage, left and right texel of each bank pair
  logic texel_valid;
  logic texel_line_start;
  logic texel_frame_start;
  logic [4:0] texel_fx;
  logic [4:0] texel_fy;
  logic texel_swap_y;
  logic [1:0][1:0][29:0] texel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      texel_valid <= 1'b0;
      texel_line_start <= 1'b0;
      texel_frame_start <= 1'b0;
    end else begin
      texel_valid <= data_valid;
      texel_line_start <= data_line_start;
      texel_frame_start <= data_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    texel_fx <= data_fx;
    texel_fy <= data_fy;
    texel_swap_y <= data_swap_y;
    texel_q <= texel;
  end

  // Row stage, horizontal blend within each bank pair
  logic row_valid;
  logic row_line_start;
  logic row_frame_start;
  logic [4:0] row_fy;
  logic row_swap_y;
  logic [1:0][44:0] row_blend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_line_start <= 1'b0;
      row_frame_start <= 1'b0;
    end else begin
      row_valid <= texel_valid;
      row_line_start <= texel_line_start;
      row_frame_start <= texel_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    row_fy <= texel_fy;
    row_swap_y <= texel_swap_y;
    for (int parity = 0; parity < 2; parity++) begin
      row_blend[parity] <= blend_row(texel_q[parity][0], texel_q[parity][1], texel_fx);
    end
  end

  // Colour stage, vertical blend
  logic colour_valid;
  logic colour_line_start;
  logic colour_frame_start;
  logic [29:0] colour;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      colour_valid <= 1'b0;
      colour_line_start <= 1'b0;
      colour_frame_start <= 1'b0;
    end else begin
      colour_valid <= row_valid;
      colour_line_start <= row_line_start;
      colour_frame_start <= row_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    colour <= blend_column(row_blend[row_swap_y], row_blend[!row_swap_y], row_fy);
  end

  // Pixel port registers
  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_line_start <= 1'b0;
      px_frame_start <= 1'b0;
      px_rgb <= '0;
    end else begin
      px_valid <= colour_valid;
      px_line_start <= colour_valid && colour_line_start;
      px_frame_start <= colour_frame_start;
      if (colour_valid) begin
        px_rgb <= colour;
      end
    end
  end

  assign busy = read_valid || read_frame_start || data_valid || data_frame_start || texel_valid
    || texel_frame_start || row_valid || row_frame_start || colour_valid || colour_frame_start;

endmodule
