// Refinement iteration

module ptw_refine
  import ptw_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  params_t         active,
  input  ray_t            ray_in,
  output ray_t            ray_out,
  input  logic            load_valid,
  input  logic [7:0]      load_addr,
  input  logic [63:0]     load_data,
  output logic            load_taken,
  input  logic [3:0][5:0] slot_row,
  input  logic [3:0]      slot_loaded
);

  typedef struct packed {
    logic valid;
    logic line_start;
    logic frame_start;
  } marks_t;

  typedef struct packed {
    logic               behind;
    logic               depth_error;
    logic [5:0]         window;
    logic signed [19:0] u0;
    logic signed [19:0] v0;
    logic signed [19:0] eu;
    logic signed [19:0] ev;
  } carry_t;

  // radix-4 Booth digit of a multiplier, one-hot but for the sign
  typedef struct packed {
    logic negative;
    logic once;
    logic twice;
  } digit_t;

  // recode bits 2k+1, 2k and 2k-1 into one digit
  function automatic digit_t booth_digit(logic [2:0] bits);
    digit_t digit;
    digit.negative = bits[2];
    digit.once = bits[1] ^ bits[0];
    digit.twice = (bits == 3'b100) || (bits == 3'b011);
    return digit;
  endfunction

  // One's complement for a negative digit, the missing one is added as its own term.
  function automatic logic signed [25:0] booth_row(digit_t digit, logic [23:0] value);
    logic signed [25:0] magnitude;
    if (digit.twice) begin
      magnitude = {1'b0, value, 1'b0};
    end else if (digit.once) begin
      magnitude = {2'b00, value};
    end else begin
      magnitude = 26'sd0;
    end
    return digit.negative ? ~magnitude : magnitude;
  endfunction

  marks_t marks_1;
  marks_t marks_2;
  marks_t marks_3;
  marks_t marks_4;
  marks_t marks_5;
  marks_t marks_6;
  carry_t carry_1;
  carry_t carry_2;
  carry_t carry_3;
  carry_t carry_4;
  carry_t carry_5;
  carry_t carry_6;

  // pass the markers down the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_1 <= '0;
      marks_2 <= '0;
      marks_3 <= '0;
      marks_4 <= '0;
      marks_5 <= '0;
      marks_6 <= '0;
    end else begin
      marks_1 <= {ray_in.valid, ray_in.line_start, ray_in.frame_start};
      marks_2 <= marks_1;
      marks_3 <= marks_2;
      marks_4 <= marks_3;
      marks_5 <= marks_4;
      marks_6 <= marks_5;
    end
  end

  // Stage 1: clamp to the source image and to the window

  logic signed [19:0] last_u;
  logic signed [19:0] last_v;
  logic signed [7:0]  last_row;
  logic [19:0]        width_last;
  logic [19:0]        height_last;

  assign width_last = {1'b0, active.src_width, 6'd0} - 20'd1;
  assign height_last = {1'b0, active.src_height, 6'd0} - 20'd1;

  // take the image size with the frame marker
  always_ff @(posedge clk) begin
    if (ray_in.frame_start) begin
      last_u <= signed'(width_last);
      last_v <= signed'(height_last);
      last_row <= signed'(height_last[19:12]);
    end
  end

  logic               over_u;
  logic               over_v;
  logic signed [19:0] image_u;
  logic signed [19:0] image_v;
  logic signed [7:0]  window_first;
  logic signed [7:0]  window_last;
  logic               window_below;
  logic               window_above;
  logic [5:0]         cell_row;
  logic [7:0]         fraction_v;

  // clamp to the image, with the row compares in parallel
  always_comb begin
    over_u = ray_in.pu > last_u;
    over_v = ray_in.pv > last_v;
    if (ray_in.pu[19]) begin
      image_u = 20'sd0;
    end else if (over_u) begin
      image_u = last_u;
    end else begin
      image_u = ray_in.pu;
    end
    if (ray_in.pv[19]) begin
      image_v = 20'sd0;
    end else if (over_v) begin
      image_v = last_v;
    end else begin
      image_v = ray_in.pv;
    end

    window_first = signed'({2'b00, ray_in.window});
    window_last = window_first + 8'sd2;
    if (ray_in.pv[19]) begin
      window_below = window_first > 8'sd0;
      window_above = 1'b0;
    end else if (over_v) begin
      window_below = last_row < window_first;
      window_above = last_row > window_last;
    end else begin
      window_below = signed'(ray_in.pv[19:12]) < window_first;
      window_above = signed'(ray_in.pv[19:12]) > window_last;
    end

    // move rows outside L to L+2 onto the nearest window edge
    if (window_below) begin
      cell_row = ray_in.window;
      fraction_v = 8'd0;
    end else if (window_above) begin
      cell_row = window_last[5:0];
      fraction_v = 8'hFF;
    end else begin
      cell_row = image_v[17:12];
      fraction_v = image_v[11:4];
    end
  end

  logic [7:0] read_addr_1;
  logic [5:0] cell_row_1;
  logic [7:0] fraction_u_1;
  logic [7:0] fraction_v_1;

  always_ff @(posedge clk) begin
    read_addr_1 <= {cell_row[1:0], image_u[17:12]};
    cell_row_1 <= cell_row;
    fraction_u_1 <= image_u[11:4];
    fraction_v_1 <= fraction_v;
    carry_1 <= {ray_in.behind,
                ray_in.depth_error | window_below | window_above,
                ray_in.window,
                ray_in.u0,
                ray_in.v0,
                ray_in.eu,
                ray_in.ev};
  end

  // Stage 2: depth read, loads in the bubbles

  logic [63:0] quad;

  assign load_taken = load_valid && !marks_1.valid;

  ptw_sram_256x64 u_depth (
    .clk   (clk),
    .ce    (marks_1.valid || load_valid),
    .we    (!marks_1.valid),
    .addr  (marks_1.valid ? read_addr_1 : load_addr),
    .wdata (load_data),
    .rdata (quad)
  );

  logic slot_ready;

  // check that the slot holds the whole tile row
  assign slot_ready = slot_loaded[cell_row_1[1:0]] && (slot_row[cell_row_1[1:0]] == cell_row_1);

  logic [8:0] weight_left_top;
  logic [8:0] weight_right_top;
  logic [8:0] weight_left_bottom;
  logic [8:0] weight_right_bottom;
  logic [7:0] fraction_v_2;

  // form both weights of each axis, one register set for each product
  always_ff @(posedge clk) begin
    weight_left_top <= 9'd256 - {1'b0, fraction_u_1};
    weight_right_top <= {1'b0, fraction_u_1};
    weight_left_bottom <= 9'd256 - {1'b0, fraction_u_1};
    weight_right_bottom <= {1'b0, fraction_u_1};
    fraction_v_2 <= fraction_v_1;
    carry_2 <= carry_1;
    carry_2.depth_error <= carry_1.depth_error || !slot_ready;
  end

  // Stage 3: blend along the row

  logic [23:0]  top_3;
  logic [23:0]  bottom_3;

  always_ff @(posedge clk) begin
    top_3 <= quad[15:0] * weight_left_top + quad[31:16] * weight_right_top;
    bottom_3 <= quad[47:32] * weight_left_bottom + quad[63:48] * weight_right_bottom;
    carry_3 <= carry_2;
  end

  logic [10:0]      upper_bits;
  logic [10:0]      lower_bits;
  digit_t [4:0]     upper_digits_3;
  digit_t [4:0]     lower_digits_3;
  digit_t [4:0]     upper_digits_high_3;
  digit_t [4:0]     lower_digits_high_3;

  assign upper_bits = {1'b0, 9'd256 - {1'b0, fraction_v_2}, 1'b0};
  assign lower_bits = {2'b00, fraction_v_2, 1'b0};

  // recode the row weights here, off the path of the second blend, one copy for each half of a row
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      upper_digits_3[k] <= booth_digit(upper_bits[2*k +: 3]);
      lower_digits_3[k] <= booth_digit(lower_bits[2*k +: 3]);
      upper_digits_high_3[k] <= booth_digit(upper_bits[2*k +: 3]);
      lower_digits_high_3[k] <= booth_digit(lower_bits[2*k +: 3]);
    end
  end

  // Stage 4: blend the two rows and subtract W0

  logic [15:0] reference_depth;

  // take W0 with the frame marker
  always_ff @(posedge clk) begin
    if (marks_3.frame_start) begin
      reference_depth <= active.w0;
    end
  end

  logic signed [25:0] upper_row;
  logic signed [25:0] lower_row;
  logic signed [33:0] delta;

  // W0 enters the sum as one more row, so D comes straight from the shift
  always_comb begin
    delta = -signed'({2'b00, reference_depth, 16'd0});
    for (int k = 0; k < 5; k++) begin
      upper_row = booth_row(upper_digits_3[k], top_3);
      upper_row[25:13] = booth_row(upper_digits_high_3[k], top_3)[25:13];
      lower_row = booth_row(lower_digits_3[k], bottom_3);
      lower_row[25:13] = booth_row(lower_digits_high_3[k], bottom_3)[25:13];
      delta = delta + (34'(upper_row) <<< (2 * k));
      delta = delta + signed'(34'(upper_digits_3[k].negative) << (2 * k));
      delta = delta + (34'(lower_row) <<< (2 * k));
      delta = delta + signed'(34'(lower_digits_3[k].negative) << (2 * k));
    end
  end

  logic signed [16:0] delta_u_4;
  logic signed [16:0] delta_v_4;

  // keep one copy for each axis to halve the fan-out
  always_ff @(posedge clk) begin
    delta_u_4 <= delta[32:16];
    delta_v_4 <= delta[32:16];
    carry_4 <= carry_3;
  end

  // Stage 5: move along the epipolar direction

  logic signed [26:0] move_u_low_5;
  logic signed [26:0] move_u_high_5;
  logic signed [26:0] move_v_low_5;
  logic signed [26:0] move_v_high_5;

  // Split each product at bit 10 of the direction and let the last stage add the halves, to balance the two stages.
  always_ff @(posedge clk) begin
    move_u_low_5 <= delta_u_4 * signed'({1'b0, carry_4.eu[9:0]});
    move_u_high_5 <= delta_u_4 * signed'(carry_4.eu[19:10]) + signed'({carry_4.u0, 6'd0});
    move_v_low_5 <= delta_v_4 * signed'({1'b0, carry_4.ev[9:0]});
    move_v_high_5 <= delta_v_4 * signed'(carry_4.ev[19:10]) + signed'({carry_4.v0, 6'd0});
    carry_5 <= carry_4;
  end

  // Stage 6: saturate the new position

  logic signed [27:0] sum_u;
  logic signed [27:0] sum_v;
  logic signed [19:0] position_u;
  logic signed [19:0] position_v;

  always_comb begin
    sum_u = (28'(move_u_high_5) + 28'(move_u_low_5 >>> 10)) >>> 6;
    sum_v = (28'(move_v_high_5) + 28'(move_v_low_5 >>> 10)) >>> 6;
    if (sum_u > 28'sd524287) begin
      position_u = 20'sd524287;
    end else if (sum_u < -28'sd524288) begin
      position_u = -20'sd524288;
    end else begin
      position_u = sum_u[19:0];
    end
    if (sum_v > 28'sd524287) begin
      position_v = 20'sd524287;
    end else if (sum_v < -28'sd524288) begin
      position_v = -20'sd524288;
    end else begin
      position_v = sum_v[19:0];
    end
  end

  logic signed [19:0] position_u_6;
  logic signed [19:0] position_v_6;

  always_ff @(posedge clk) begin
    position_u_6 <= position_u;
    position_v_6 <= position_v;
    carry_6 <= carry_5;
  end

  always_comb begin
    ray_out.valid = marks_6.valid;
    ray_out.line_start = marks_6.line_start;
    ray_out.frame_start = marks_6.frame_start;
    ray_out.behind = carry_6.behind;
    ray_out.depth_error = carry_6.depth_error;
    ray_out.window = carry_6.window;
    ray_out.u0 = carry_6.u0;
    ray_out.v0 = carry_6.v0;
    ray_out.eu = carry_6.eu;
    ray_out.ev = carry_6.ev;
    ray_out.pu = position_u_6;
    ray_out.pv = position_v_6;
  end

endmodule
