// Homography evaluator

module ptw_eval
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  pixel_t pixel,
  input  logic [5:0][31:0] row_step,
  input  logic [5:0][47:0] row_base,
  input  logic [1:0][11:0] row_fraction,
  input  logic [5:0] row_window,
  output ray_t ray
);

  // index the accumulators in the row data
  localparam int NU = 0;
  localparam int ND = 2;
  localparam int BU = 3;
  localparam int BD = 5;

  // build the table R0 = floor(2^19 / (513 + 2i))
  function automatic logic [255:0][9:0] reciprocal_table();
    logic [255:0][9:0] table_value;
    for (int i = 0; i < 256; i++) begin
      table_value[i] = 10'((2 ** 19) / (513 + 2 * i));
    end
    return table_value;
  endfunction

  localparam logic [255:0][9:0] RECIPROCAL = reciprocal_table();

  function automatic logic [47:0] pixel_step(input logic [47:0] sum, input logic [31:0] step);
    return sum + {{16{step[31]}}, step};
  endfunction

  function automatic logic [47:0] tile_step(input logic [47:0] tile, input logic [31:0] step);
    return tile + {{10{step[31]}}, step, 6'd0};
  endfunction

  // step the upper 48 bits of a d accumulator, taking the carry out of its 12 fraction bits
  function automatic logic [47:0] fine_pixel_step(input logic [47:0] sum, input logic [19:0] step, input logic carry);
    return sum + {{28{step[19]}}, step} + 48'(carry);
  endfunction

  function automatic logic [47:0] fine_tile_step(input logic [47:0] tile, input logic [25:0] step, input logic carry);
    return tile + {{22{step[25]}}, step} + 48'(carry);
  endfunction

  function automatic logic fraction_carry(input logic [11:0] fraction, input logic [11:0] increment);
    return 13'(fraction) + 13'(increment) >= 13'd4096;
  endfunction

  // find the carry of adding the second increment after the first, from the carry of the first
  // The two adds carry once in all when fraction + first + second reaches 4096, and twice from 8192.
  function automatic logic next_carry(input logic [11:0] fraction, input logic [11:0] first, input logic [11:0] second,
                                      input logic carry);
    logic [13:0] total;
    total = 14'(fraction) + 14'(first) + 14'(second);
    return carry ? total >= 14'd8192 : total >= 14'd4096;
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [23:0] value);
    if (value > 24'sd524287) begin
      return 20'sh7FFFF;
    end
    if (value < -24'sd524288) begin
      return 20'sh80000;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [26:0] saturate27(input logic signed [40:0] value);
    if (value > 41'sd67108863) begin
      return 27'sh3FFFFFF;
    end
    if (value < -41'sd67108864) begin
      return 27'sh4000000;
    end
    return value[26:0];
  endfunction

  // scale by the exponent as Xn = sat26(X * 2^10 >>> k), in both directions
  // X * 2^10 >>> k overflows 26 bits exactly when X needs more than 16 + k bits, so only 26 bits are shifted.
  function automatic logic signed [25:0] scale(input logic [47:0] value, input logic [5:0] exponent);
    logic signed [57:0] shifted;
    logic [46:0] differs;
    logic [6:0] width;
    shifted = $signed({value, 10'd0}) >>> exponent;
    differs = value[46:0] ^ value[47:1];
    width = 7'd0;
    for (int i = 0; i < 47; i++) begin
      if (differs[i]) begin
        width = 7'(i + 2);
      end
    end
    if (width > 7'(exponent) + 7'd16) begin
      return value[47] ? 26'sh2000000 : 26'sh1FFFFFF;
    end
    return shifted[25:0];
  endfunction

  // carry the markers with the pixel, indexed by the edge that loads them
  logic valid [2:16];
  logic line_start [2:16];
  logic frame_start [2:16];
  logic tile_start [2:8];
  logic behind [3:16];
  logic [5:0] window [2:16];
  logic [5:0] exponent [3:9];

  // copy the markers for each accumulator at edges 7 and 10
  logic [1:0] position_valid;
  logic [1:0] position_line_start;
  logic [1:0] position_tile_start;
  logic [2:0] direction_valid;
  logic [2:0] direction_line_start;
  logic [2:0] direction_tile_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 2; e <= 16; e++) begin
        valid[e] <= 1'b0;
        line_start[e] <= 1'b0;
        frame_start[e] <= 1'b0;
      end
      position_valid <= '0;
      direction_valid <= '0;
    end else begin
      position_valid <= {2{valid[5]}};
      direction_valid <= {3{valid[8]}};
      valid[2] <= pixel.valid;
      line_start[2] <= pixel.valid & pixel.line_start;
      frame_start[2] <= pixel.frame_start;
      for (int e = 3; e <= 16; e++) begin
        valid[e] <= valid[e - 1];
        line_start[e] <= line_start[e - 1];
        frame_start[e] <= frame_start[e - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tile_start[2] <= pixel.x[5:0] == 6'd0;
    for (int e = 3; e <= 8; e++) begin
      tile_start[e] <= tile_start[e - 1];
    end
    position_line_start <= {2{line_start[5]}};
    position_tile_start <= {2{tile_start[5]}};
    direction_line_start <= {3{line_start[8]}};
    direction_tile_start <= {3{tile_start[8]}};
    if (pixel.valid & pixel.line_start) begin
      window[2] <= row_window;
    end
    for (int e = 3; e <= 16; e++) begin
      window[e] <= window[e - 1];
    end
  end

  // accumulate ND at edge 2, reloading at row and tile starts
  // ND and BD keep 12 fraction bits below the 48 that later steps read. The carry out of the fraction is found one
  // add ahead and registered, so the 60-bit add closes in the time of the 48-bit accumulators.
  logic [31:0] depth_step;
  logic [47:0] depth_tile;
  logic [11:0] depth_tile_fraction;
  logic depth_tile_carry;
  logic [47:0] depth_sum;
  logic [11:0] depth_fraction;
  logic depth_carry;

  always_ff @(posedge clk) begin
    if (pixel.valid) begin
      if (pixel.line_start) begin
        depth_step <= row_step[ND];
        depth_tile <= row_base[ND];
        depth_tile_fraction <= row_fraction[0];
        depth_tile_carry <= fraction_carry(row_fraction[0], {row_step[ND][5:0], 6'd0});
        depth_sum <= row_base[ND];
        depth_fraction <= row_fraction[0];
        depth_carry <= fraction_carry(row_fraction[0], row_step[ND][11:0]);
      end else if (pixel.x[5:0] == 6'd0) begin
        depth_tile <= fine_tile_step(depth_tile, depth_step[31:6], depth_tile_carry);
        depth_tile_fraction <= depth_tile_fraction + {depth_step[5:0], 6'd0};
        depth_tile_carry <= next_carry(depth_tile_fraction, {depth_step[5:0], 6'd0}, {depth_step[5:0], 6'd0},
                                       depth_tile_carry);
        depth_sum <= fine_tile_step(depth_tile, depth_step[31:6], depth_tile_carry);
        depth_fraction <= depth_tile_fraction + {depth_step[5:0], 6'd0};
        depth_carry <= next_carry(depth_tile_fraction, {depth_step[5:0], 6'd0}, depth_step[11:0], depth_tile_carry);
      end else begin
        depth_sum <= fine_pixel_step(depth_sum, depth_step[31:12], depth_carry);
        depth_fraction <= depth_fraction + depth_step[11:0];
        depth_carry <= next_carry(depth_fraction, depth_step[11:0], depth_step[11:0], depth_carry);
      end
    end
  end

  // find the leading one of ND at edge 3, and mark ND <= 0 as behind
  logic [5:0] leading_one;
  logic [46:0] depth_sum3;

  always_comb begin
    leading_one = 6'd0;
    for (int i = 0; i < 47; i++) begin
      if (depth_sum[i]) begin
        leading_one = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent[3] <= leading_one;
    behind[3] <= depth_sum[47] | (depth_sum == 48'd0);
    depth_sum3 <= depth_sum[46:0];
    for (int e = 4; e <= 9; e++) begin
      exponent[e] <= exponent[e - 1];
    end
    for (int e = 4; e <= 16; e++) begin
      behind[e] <= behind[e - 1];
    end
  end

  // normalise ND to 2^23 <= M < 2^24 at edge 4
  logic [69:0] mantissa_wide;
  logic [23:0] mantissa4;

  assign mantissa_wide = {depth_sum3, 23'd0} >> exponent[3];

  always_ff @(posedge clk) begin
    mantissa4 <= mantissa_wide[23:0];
  end

  // look up R0 at edge 5
  logic [23:0] mantissa5;
  logic [9:0] r0 [5:7];

  always_ff @(posedge clk) begin
    mantissa5 <= mantissa4;
    r0[5] <= RECIPROCAL[mantissa4[22:15]];
    for (int e = 6; e <= 7; e++) begin
      r0[e] <= r0[e - 1];
    end
  end

  // multiply M by R0 in two halves at edge 6
  logic [28:0] mr_low;
  logic [28:0] mr_high;

  always_ff @(posedge clk) begin
    mr_low <= mantissa5 * r0[5][4:0];
    mr_high <= mantissa5 * r0[5][9:5];
  end

  // form P and Q = (2^34 - P) >> 15 at edge 7
  logic [33:0] product_p;
  logic [18:0] newton_q;

  // Q stays below 2^19 for every mantissa, so (2^34 - P) >> 15 is the complement of P[33:15] plus one when P[14:0] is zero.
  assign product_p = {5'd0, mr_low} + {mr_high, 5'd0};

  always_ff @(posedge clk) begin
    newton_q <= ~product_p[33:15] + 19'(product_p[14:0] == 15'd0);
  end

  // accumulate NU and NV at edge 7, each with its own copy of the exponent
  logic [1:0][31:0] position_step;
  logic [1:0][47:0] position_tile;
  logic [1:0][47:0] position_sum;
  logic [1:0][5:0] position_exponent;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      position_exponent[n] <= exponent[6];
      if (position_valid[n]) begin
        if (position_line_start[n]) begin
          position_step[n] <= row_step[NU + n];
          position_tile[n] <= row_base[NU + n];
          position_sum[n] <= row_base[NU + n];
        end else if (position_tile_start[n]) begin
          position_tile[n] <= tile_step(position_tile[n], position_step[n]);
          position_sum[n] <= tile_step(position_tile[n], position_step[n]);
        end else begin
          position_sum[n] <= pixel_step(position_sum[n], position_step[n]);
        end
      end
    end
  end

  // multiply R0 by Q in two halves and scale NU and NV at edge 8
  logic [19:0] rq_low;
  logic [18:0] rq_high;
  logic signed [25:0] position_scaled [2][8:9];

  always_ff @(posedge clk) begin
    rq_low <= r0[7] * newton_q[9:0];
    rq_high <= r0[7] * newton_q[18:10];
    for (int n = 0; n < 2; n++) begin
      position_scaled[n][8] <= scale(position_sum[n], position_exponent[n]);
      position_scaled[n][9] <= position_scaled[n][8];
    end
  end

  // form R1 = (R0 * Q) >> 8 at edge 9, one copy for each product
  // R1 stays below 2^20 for every mantissa, so 20 bits hold it.
  logic [28:0] product_rq;
  logic [1:0][19:0] position_r1;
  logic [19:0] r1 [10:13];

  assign product_rq = {9'd0, rq_low} + {rq_high, 10'd0};

  always_ff @(posedge clk) begin
    position_r1[0] <= product_rq[27:8];
    position_r1[1] <= product_rq[27:8];
    r1[10] <= position_r1[0];
    for (int e = 11; e <= 13; e++) begin
      r1[e] <= r1[e - 1];
    end
  end

  // multiply NUn and NVn by R1 in two halves at edge 10
  // The low half is held sign-extended to the width of the sum, because its sign bit alone read more than
  // 24 gates of the sum once the layout had rebuilt them.
  logic signed [1:0][45:0] position_low;
  logic signed [1:0][35:0] position_high;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      position_low[n] <= position_scaled[n][9] * $signed({1'b0, position_r1[n][9:0]});
      position_high[n] <= position_scaled[n][9] * $signed({1'b0, position_r1[n][19:10]});
    end
  end

  // accumulate BU, BV and BD at edge 10, each with its own copy of the exponent
  logic [2:0][31:0] direction_step;
  logic [2:0][47:0] direction_tile;
  logic [2:0][47:0] direction_sum;
  logic [2:0][5:0] direction_exponent;
  logic [11:0] bd_tile_fraction;
  logic bd_tile_carry;
  logic [11:0] bd_fraction;
  logic bd_carry;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++) begin
      direction_exponent[n] <= exponent[9];
    end

    for (int n = 0; n < 2; n++) begin
      if (direction_valid[n]) begin
        if (direction_line_start[n]) begin
          direction_step[n] <= row_step[BU + n];
          direction_tile[n] <= row_base[BU + n];
          direction_sum[n] <= row_base[BU + n];
        end else if (direction_tile_start[n]) begin
          direction_tile[n] <= tile_step(direction_tile[n], direction_step[n]);
          direction_sum[n] <= tile_step(direction_tile[n], direction_step[n]);
        end else begin
          direction_sum[n] <= pixel_step(direction_sum[n], direction_step[n]);
        end
      end
    end

    if (direction_valid[2]) begin
      if (direction_line_start[2]) begin
        direction_step[2] <= row_step[BD];
        direction_tile[2] <= row_base[BD];
        bd_tile_fraction <= row_fraction[1];
        bd_tile_carry <= fraction_carry(row_fraction[1], {row_step[BD][5:0], 6'd0});
        direction_sum[2] <= row_base[BD];
        bd_fraction <= row_fraction[1];
        bd_carry <= fraction_carry(row_fraction[1], row_step[BD][11:0]);
      end else if (direction_tile_start[2]) begin
        direction_tile[2] <= fine_tile_step(direction_tile[2], direction_step[2][31:6], bd_tile_carry);
        bd_tile_fraction <= bd_tile_fraction + {direction_step[2][5:0], 6'd0};
        bd_tile_carry <= next_carry(bd_tile_fraction, {direction_step[2][5:0], 6'd0}, {direction_step[2][5:0], 6'd0},
                                    bd_tile_carry);
        direction_sum[2] <= fine_tile_step(direction_tile[2], direction_step[2][31:6], bd_tile_carry);
        bd_fraction <= bd_tile_fraction + {direction_step[2][5:0], 6'd0};
        bd_carry <= next_carry(bd_tile_fraction, {direction_step[2][5:0], 6'd0}, direction_step[2][11:0], bd_tile_carry);
      end else begin
        direction_sum[2] <= fine_pixel_step(direction_sum[2], direction_step[2][31:12], bd_carry);
        bd_fraction <= bd_fraction + direction_step[2][11:0];
        bd_carry <= next_carry(bd_fraction, direction_step[2][11:0], direction_step[2][11:0], bd_carry);
      end
    end
  end

  // saturate U0 and V0 at edge 11
  logic signed [45:0] position_product [2];
  logic signed [21:0] position_shifted [2];
  logic signed [19:0] u0 [11:16];
  logic signed [19:0] v0 [11:16];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      position_product[n] = $signed(position_low[n]) + (46'($signed(position_high[n])) <<< 10);
      position_shifted[n] = position_product[n][45:24];
    end
  end

  always_ff @(posedge clk) begin
    u0[11] <= saturate20(24'(position_shifted[0]));
    v0[11] <= saturate20(24'(position_shifted[1]));
    for (int e = 12; e <= 16; e++) begin
      u0[e] <= u0[e - 1];
      v0[e] <= v0[e - 1];
    end
  end

  // scale BU, BV and BD at edge 11, BD once for each product
  logic signed [25:0] bu_scaled [11:13];
  logic signed [25:0] bv_scaled [11:13];
  logic signed [1:0][25:0] bd_scaled;

  always_ff @(posedge clk) begin
    bu_scaled[11] <= scale(direction_sum[0], direction_exponent[0]);
    bv_scaled[11] <= scale(direction_sum[1], direction_exponent[1]);
    bd_scaled[0] <= scale(direction_sum[2], direction_exponent[2]);
    bd_scaled[1] <= scale(direction_sum[2], direction_exponent[2]);
    for (int e = 12; e <= 13; e++) begin
      bu_scaled[e] <= bu_scaled[e - 1];
      bv_scaled[e] <= bv_scaled[e - 1];
    end
  end

  // multiply U0 and V0 by BDn in two halves at edge 12
  logic signed [32:0] ud_low;
  logic signed [32:0] ud_high;
  logic signed [32:0] vd_low;
  logic signed [32:0] vd_high;

  always_ff @(posedge clk) begin
    ud_low <= u0[11] * $signed({1'b0, bd_scaled[0][12:0]});
    ud_high <= u0[11] * $signed(bd_scaled[0][25:13]);
    vd_low <= v0[11] * $signed({1'b0, bd_scaled[1][12:0]});
    vd_high <= v0[11] * $signed(bd_scaled[1][25:13]);
  end

  // add the halves and shift by 6 at edge 13
  logic signed [45:0] ud_product;
  logic signed [45:0] vd_product;
  logic signed [39:0] ud_shifted;
  logic signed [39:0] vd_shifted;

  assign ud_product = 46'(ud_low) + (46'(ud_high) <<< 13);
  assign vd_product = 46'(vd_low) + (46'(vd_high) <<< 13);

  always_ff @(posedge clk) begin
    ud_shifted <= ud_product[45:6];
    vd_shifted <= vd_product[45:6];
  end

  // subtract from Xn and saturate T at edge 14, copying R1 for each product
  logic signed [26:0] tu;
  logic signed [26:0] tv;
  logic [1:0][19:0] direction_r1;

  always_ff @(posedge clk) begin
    tu <= saturate27(41'(bu_scaled[13]) - 41'(ud_shifted));
    tv <= saturate27(41'(bv_scaled[13]) - 41'(vd_shifted));
    direction_r1[0] <= r1[13];
    direction_r1[1] <= r1[13];
  end

  // multiply T by R1 in two halves at edge 15
  logic signed [36:0] tu_low;
  logic signed [36:0] tu_high;
  logic signed [36:0] tv_low;
  logic signed [36:0] tv_high;

  always_ff @(posedge clk) begin
    tu_low <= tu * $signed({1'b0, direction_r1[0][9:0]});
    tu_high <= tu * $signed({1'b0, direction_r1[0][19:10]});
    tv_low <= tv * $signed({1'b0, direction_r1[1][9:0]});
    tv_high <= tv * $signed({1'b0, direction_r1[1][19:10]});
  end

  // saturate the epipolar direction at edge 16
  logic signed [46:0] tu_product;
  logic signed [46:0] tv_product;
  logic signed [22:0] tu_shifted;
  logic signed [22:0] tv_shifted;
  logic signed [19:0] eu;
  logic signed [19:0] ev;

  assign tu_product = 47'(tu_low) + (47'(tu_high) <<< 10);
  assign tv_product = 47'(tv_low) + (47'(tv_high) <<< 10);
  assign tu_shifted = tu_product[46:24];
  assign tv_shifted = tv_product[46:24];

  always_ff @(posedge clk) begin
    eu <= saturate20(24'(tu_shifted));
    ev <= saturate20(24'(tv_shifted));
  end

  // drive the ray of the first iteration
  always_comb begin
    ray.valid = valid[16];
    ray.line_start = line_start[16];
    ray.frame_start = frame_start[16];
    ray.behind = behind[16];
    ray.depth_error = 1'b0;
    ray.window = window[16];
    ray.u0 = u0[16];
    ray.v0 = v0[16];
    ray.eu = eu;
    ray.ev = ev;
    ray.pu = u0[16];
    ray.pv = v0[16];
  end

endmodule
