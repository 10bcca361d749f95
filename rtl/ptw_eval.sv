// Homography evaluator

module ptw_eval
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  pixel_t pixel,
  input  logic [5:0][31:0] row_step,
  input  logic [5:0][47:0] row_base,
  input  logic [5:0] row_window,
  output ray_t ray
);

  // accumulator order
  localparam int NU = 0;
  localparam int NV = 1;
  localparam int ND = 2;
  localparam int BU = 3;
  localparam int BV = 4;
  localparam int BD = 5;

  // R0 = floor(2^19 / (513 + 2i))
  function automatic logic [255:0][9:0] reciprocal_table();
    logic [255:0][9:0] table_value;
    for (int i = 0; i < 256; i++) begin
      table_value[i] = 10'((2 ** 19) / (513 + 2 * i));
    end
    return table_value;
  endfunction

  localparam logic [255:0][9:0] RECIPROCAL = reciprocal_table();

  function automatic logic signed [25:0] saturate26(input logic signed [57:0] value);
    if (value > 58'sd33554431) begin
      return 26'sh1FFFFFF;
    end
    if (value < -58'sd33554432) begin
      return 26'sh2000000;
    end
    return value[25:0];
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

  function automatic logic signed [19:0] saturate20(input logic signed [23:0] value);
    if (value > 24'sd524287) begin
      return 20'sh7FFFF;
    end
    if (value < -24'sd524288) begin
      return 20'sh80000;
    end
    return value[19:0];
  endfunction

  // markers travelling with the pixel, indexed by the edge that loads them
  logic valid [2:16];
  logic line_start [2:16];
  logic frame_start [2:16];
  logic behind [4:16];
  logic [5:0] window [2:16];

  // edge 2: accumulate, reload at row and tile starts
  logic [5:0][31:0] step;
  logic [5:0][47:0] tile;
  logic [5:0][47:0] sum;
  logic [5:0][47:0] tile_next;
  logic [5:0][47:0] sum_next;
  logic tile_start;

  assign tile_start = pixel.x[5:0] == 6'd0;

  always_comb begin
    for (int a = 0; a < 6; a++) begin
      tile_next[a] = tile[a] + {{10{step[a][31]}}, step[a], 6'd0};
      if (pixel.line_start) begin
        sum_next[a] = row_base[a];
      end else if (tile_start) begin
        sum_next[a] = tile_next[a];
      end else begin
        sum_next[a] = sum[a] + {{16{step[a][31]}}, step[a]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel.valid) begin
      sum <= sum_next;
      if (pixel.line_start) begin
        step <= row_step;
        tile <= row_base;
      end else if (tile_start) begin
        tile <= tile_next;
      end
    end
  end

  // edge 3: leading one of ND
  logic [5:0][47:0] sum3;
  logic [5:0] exponent;
  logic [5:0] exponent3;

  always_comb begin
    exponent = 6'd0;
    for (int i = 0; i < 47; i++) begin
      if (sum[ND][i]) begin
        exponent = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum3 <= sum;
    exponent3 <= exponent;
  end

  // edge 4: normalise ND to M and scale the other sums by the same exponent
  logic [69:0] mantissa_wide;
  logic [23:0] mantissa4;
  logic signed [57:0] scaled [5];
  logic signed [25:0] scaled4 [5];

  assign mantissa_wide = {sum3[ND][46:0], 23'd0} >> exponent3;

  always_comb begin
    scaled[0] = $signed({sum3[NU], 10'd0}) >>> exponent3;
    scaled[1] = $signed({sum3[NV], 10'd0}) >>> exponent3;
    scaled[2] = $signed({sum3[BU], 10'd0}) >>> exponent3;
    scaled[3] = $signed({sum3[BV], 10'd0}) >>> exponent3;
    scaled[4] = $signed({sum3[BD], 10'd0}) >>> exponent3;
  end

  always_ff @(posedge clk) begin
    mantissa4 <= mantissa_wide[23:0];
    for (int n = 0; n < 5; n++) begin
      scaled4[n] <= saturate26(scaled[n]);
    end
  end

  // scaled sums carried down the pipeline
  logic signed [25:0] nu_scaled [5:9];
  logic signed [25:0] nv_scaled [5:9];
  logic signed [25:0] bu_scaled [5:13];
  logic signed [25:0] bv_scaled [5:13];
  logic signed [25:0] bd_scaled [5:11];

  always_ff @(posedge clk) begin
    nu_scaled[5] <= scaled4[0];
    nv_scaled[5] <= scaled4[1];
    bu_scaled[5] <= scaled4[2];
    bv_scaled[5] <= scaled4[3];
    bd_scaled[5] <= scaled4[4];
    for (int e = 6; e <= 9; e++) begin
      nu_scaled[e] <= nu_scaled[e - 1];
      nv_scaled[e] <= nv_scaled[e - 1];
    end
    for (int e = 6; e <= 13; e++) begin
      bu_scaled[e] <= bu_scaled[e - 1];
      bv_scaled[e] <= bv_scaled[e - 1];
    end
    for (int e = 6; e <= 11; e++) begin
      bd_scaled[e] <= bd_scaled[e - 1];
    end
  end

  // edge 5: reciprocal table
  logic [23:0] mantissa5;
  logic [9:0] r0 [5:7];

  always_ff @(posedge clk) begin
    mantissa5 <= mantissa4;
    r0[5] <= RECIPROCAL[mantissa4[22:15]];
    for (int e = 6; e <= 7; e++) begin
      r0[e] <= r0[e - 1];
    end
  end

  // edge 6: M * R0 in two halves
  logic [28:0] mr_low;
  logic [28:0] mr_high;

  always_ff @(posedge clk) begin
    mr_low <= mantissa5 * r0[5][4:0];
    mr_high <= mantissa5 * r0[5][9:5];
  end

  // edge 7: P, then Q = (2^34 - P) >> 15
  logic [33:0] product_p;
  logic [18:0] newton_q;

  // Q stays below 2^19 for every mantissa, so (2^34 - P) >> 15 is the complement of P[33:15] plus one when P[14:0] is zero.
  assign product_p = {5'd0, mr_low} + {mr_high, 5'd0};

  always_ff @(posedge clk) begin
    newton_q <= ~product_p[33:15] + 19'(product_p[14:0] == 15'd0);
  end

  // edge 8: R0 * Q in two halves
  logic [19:0] rq_low;
  logic [18:0] rq_high;

  always_ff @(posedge clk) begin
    rq_low <= r0[7] * newton_q[9:0];
    rq_high <= r0[7] * newton_q[18:10];
  end

  // edge 9: R1 = (R0 * Q) >> 8, below 2^20 for every mantissa
  logic [28:0] product_rq;
  logic [19:0] r1 [9:14];

  assign product_rq = {9'd0, rq_low} + {rq_high, 10'd0};

  always_ff @(posedge clk) begin
    r1[9] <= product_rq[27:8];
    for (int e = 10; e <= 14; e++) begin
      r1[e] <= r1[e - 1];
    end
  end

  // edge 10: NUn * R1 and NVn * R1 in two halves
  logic signed [35:0] nu_low;
  logic signed [35:0] nu_high;
  logic signed [35:0] nv_low;
  logic signed [35:0] nv_high;

  always_ff @(posedge clk) begin
    nu_low <= nu_scaled[9] * $signed({1'b0, r1[9][9:0]});
    nu_high <= nu_scaled[9] * $signed({1'b0, r1[9][19:10]});
    nv_low <= nv_scaled[9] * $signed({1'b0, r1[9][9:0]});
    nv_high <= nv_scaled[9] * $signed({1'b0, r1[9][19:10]});
  end

  // edge 11: U0 and V0
  logic signed [45:0] nu_product;
  logic signed [45:0] nv_product;
  logic signed [19:0] u0 [11:16];
  logic signed [19:0] v0 [11:16];

  logic signed [21:0] nu_shifted;
  logic signed [21:0] nv_shifted;

  assign nu_product = 46'(nu_low) + (46'(nu_high) <<< 10);
  assign nv_product = 46'(nv_low) + (46'(nv_high) <<< 10);
  assign nu_shifted = nu_product[45:24];
  assign nv_shifted = nv_product[45:24];

  always_ff @(posedge clk) begin
    u0[11] <= saturate20(24'(nu_shifted));
    v0[11] <= saturate20(24'(nv_shifted));
    for (int e = 12; e <= 16; e++) begin
      u0[e] <= u0[e - 1];
      v0[e] <= v0[e - 1];
    end
  end

  // edge 12: U0 * BDn and V0 * BDn in two halves
  logic signed [32:0] ud_low;
  logic signed [32:0] ud_high;
  logic signed [32:0] vd_low;
  logic signed [32:0] vd_high;

  always_ff @(posedge clk) begin
    ud_low <= u0[11] * $signed({1'b0, bd_scaled[11][12:0]});
    ud_high <= u0[11] * $signed(bd_scaled[11][25:13]);
    vd_low <= v0[11] * $signed({1'b0, bd_scaled[11][12:0]});
    vd_high <= v0[11] * $signed(bd_scaled[11][25:13]);
  end

  // edge 13: (P0 * BDn) >>> 6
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

  // edge 14: T = sat27(Xn - shifted product)
  logic signed [26:0] tu;
  logic signed [26:0] tv;

  always_ff @(posedge clk) begin
    tu <= saturate27(41'(bu_scaled[13]) - 41'(ud_shifted));
    tv <= saturate27(41'(bv_scaled[13]) - 41'(vd_shifted));
  end

  // edge 15: T * R1 in two halves
  logic signed [36:0] tu_low;
  logic signed [36:0] tu_high;
  logic signed [36:0] tv_low;
  logic signed [36:0] tv_high;

  always_ff @(posedge clk) begin
    tu_low <= tu * $signed({1'b0, r1[14][9:0]});
    tu_high <= tu * $signed({1'b0, r1[14][19:10]});
    tv_low <= tv * $signed({1'b0, r1[14][9:0]});
    tv_high <= tv * $signed({1'b0, r1[14][19:10]});
  end

  // edge 16: epipolar direction and the ray register
  logic signed [46:0] tu_product;
  logic signed [46:0] tv_product;
  logic signed [19:0] eu;
  logic signed [19:0] ev;

  logic signed [22:0] tu_shifted;
  logic signed [22:0] tv_shifted;

  assign tu_product = 47'(tu_low) + (47'(tu_high) <<< 10);
  assign tv_product = 47'(tv_low) + (47'(tv_high) <<< 10);
  assign tu_shifted = tu_product[46:24];
  assign tv_shifted = tv_product[46:24];

  always_ff @(posedge clk) begin
    eu <= saturate20(24'(tu_shifted));
    ev <= saturate20(24'(tv_shifted));
  end

  // markers, and the row's window taken with its first pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 2; e <= 16; e++) begin
        valid[e] <= 1'b0;
        line_start[e] <= 1'b0;
        frame_start[e] <= 1'b0;
      end
    end else begin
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
    if (pixel.valid & pixel.line_start) begin
      window[2] <= row_window;
    end
    for (int e = 3; e <= 16; e++) begin
      window[e] <= window[e - 1];
    end
    behind[4] <= sum3[ND][47] | (sum3[ND] == 48'd0);
    for (int e = 5; e <= 16; e++) begin
      behind[e] <= behind[e - 1];
    end
  end

  // ray of the first iteration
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
