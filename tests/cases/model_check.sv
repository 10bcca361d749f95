// Reference model check

module model_check;
  import ptw_model_pkg::*;

  localparam longint ONE = 64'd1 << 20;
  localparam logic [29:0] BORDER = {10'd1000, 10'd500, 10'd250};

  // depth grid by cell column, eye buffer by texel parity
  class check_model extends ptw_model;
    logic [63:0] column_quad [int];
    logic [63:0] default_quad;

    function new(int iterations);
      super.new(iterations);
      default_quad = '0;
    endfunction

    virtual function logic [63:0] depth_quad(int cx, int cy);
      if (column_quad.exists(cx))
        return column_quad[cx];
      return default_quad;
    endfunction

    // red is 1023 on odd columns, green on odd rows, blue is always 100
    virtual function logic [29:0] texel(int x, int y);
      logic [9:0] red;
      logic [9:0] green;
      red = (x % 2 != 0) ? 10'd1023 : 10'd0;
      green = (y % 2 != 0) ? 10'd1023 : 10'd0;
      return {red, green, 10'd100};
    endfunction
  endclass

  int passed = 0;
  int failed = 0;

  function automatic void check(string name, longint actual, longint expected);
    if (actual == expected) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s: model gives %0d (0x%0h), expected %0d (0x%0h)", name, actual, actual, expected, expected);
    end
  endfunction

  function automatic logic [29:0] colour(int red, int green, int blue);
    return {10'(red), 10'(green), 10'(blue)};
  endfunction

  // A = identity, B = 0, source and output 1024 x 1024
  function automatic ptw_pkg::params_t identity_params();
    ptw_pkg::params_t p;
    p = '0;
    p.out_width = 1024;
    p.out_height = 1024;
    p.src_width = 1024;
    p.src_height = 1024;
    p.tex_base = 33'(40'h12_3456_7880 >> 7);
    p.tex_pitch = 13'(4096 >> 7);
    p.depth_base = 33'(40'h02_0000_0000 >> 7);
    p.depth_pitch = 13'(512 >> 7);
    p.border = BORDER;
    p.w0 = 16'h8000;
    set_a(p, 0, ONE);
    set_a(p, 4, ONE);
    set_a(p, 8, ONE);
    return p;
  endfunction

  // coefficient j of A or B, equal at start and end pose
  function automatic void set_a(inout ptw_pkg::params_t p, input int j, input longint value);
    p.coef[j] = 32'(value);
    p.coef[18 + j] = 32'(value);
  endfunction

  function automatic void set_b(inout ptw_pkg::params_t p, input int j, input longint value);
    p.coef[9 + j] = 32'(value);
    p.coef[27 + j] = 32'(value);
  endfunction

  // offset that puts U0 at 64x + fraction exactly, because NUn = 1024x + 16 fraction + 8
  // and U0 = floor(NUn / 16 - NUn / 2^22) while NUn < 2^21
  function automatic longint fraction_offset(int fraction);
    return longint'(16 * fraction + 8) << 10;
  endfunction

  // print the last pixel of a failed group in full
  function automatic void report_group(string name, int failed_before, string detail);
    if (failed == failed_before) begin
      $display("  %s: ok", name);
    end else begin
      $display("  %s: FAILED", name);
      $write("%s", detail);
    end
  endfunction

  initial begin
    check_model model;
    check_model two_model;
    pixel_result_t r;
    ptw_pkg::params_t p;
    int group_failed;
    int expected_base;
    int new_misses;

    model = new(3);
    two_model = new(2);
    $display("model check: start");

    // reciprocal table and latency
    group_failed = failed;
    check("R0 at i = 0", reciprocal_table(0), 1022);
    check("R0 at i = 1", reciprocal_table(1), 1018);
    check("R0 at i = 255", reciprocal_table(255), 512);
    check("request latency, 3 iterations", latency_request(3), 40);
    check("request latency, 2 iterations", latency_request(2), 34);
    check("output latency", LATENCY_OUT, 300);
    report_group("reciprocal table and latency", group_failed, model.describe(r));

    // identity warp at row 20, pixel 10, U0 and V0 on whole pixels.
    // ND = 2^20 gives k = 20, M = 2^23, i = 0, R0 = 1022, P = 8573157376,
    // Q = 262656 and R1 = 1048572. NUn = 10248, NVn = 20488, so U0 = 640,
    // V0 = 1280, QU = 320, QV = 640 and the pixel is texel (10, 20).
    group_failed = failed;
    p = identity_params();
    set_a(p, 2, fraction_offset(0));
    set_a(p, 5, fraction_offset(0));
    model.set_params(p);
    model.start_frame();
    model.start_row(20);
    r = model.pixel(10);
    check("identity t", r.t, 0);
    check("identity H_0", r.h[0], ONE);
    check("identity K0_1", r.k0[1], 20 * ONE + 8192);
    check("identity ND", r.nd, ONE);
    check("identity k", r.k, 20);
    check("identity M", r.m, 1 << 23);
    check("identity table index", r.table_index, 0);
    check("identity R0", r.r0, 1022);
    check("identity P", r.p, 64'd8573157376);
    check("identity Q", r.q, 262656);
    check("identity R1", r.r1, 1048572);
    check("identity NUn", r.nun, 10248);
    check("identity NVn", r.nvn, 20488);
    check("identity U0", r.u0, 640);
    check("identity V0", r.v0, 1280);
    check("identity EU", r.eu, 0);
    check("identity EV", r.ev, 0);
    for (int i = 0; i < 3; i++) begin
      check($sformatf("identity PU, iteration %0d", i), r.pu[i], 640);
      check($sformatf("identity PV, iteration %0d", i), r.pv[i], 1280);
    end
    check("identity xi", r.xi, 10);
    check("identity yi", r.yi, 20);
    check("identity fx", r.fx, 0);
    check("identity fy", r.fy, 0);
    check("identity behind", r.behind, 0);
    check("identity depth error", r.depth_error, 0);
    check("identity rgb", r.rgb, colour(0, 0, 100));
    report_group("identity warp", group_failed, model.describe(r));

    // fraction 1/64 on u and 62/64 on v at pixel (10, 20): PU = 641 and PV = 1342.
    // QU = 321 gives xi = 10 and fx = 1, QV = 671 gives yi = 20 and fy = 31.
    // Red 0 | 1023 with fx = 1 blends to 1023 * 32 / 1024 = 31, green 0 over
    // 1023 with fy = 31 to 1023 * 31 * 32 / 1024 = 991. The depth cell is (0, 0)
    // with fx = 641[11:4] = 40 and fy = 1342[11:4] = 83, so for the quad
    // 0x1000, 0x2000, 0x3000, 0x4000 top = 1212416, bottom = 3309568 and
    // W = (1212416 * 173 + 3309568 * 83) >> 16 = 7392.
    group_failed = failed;
    p = identity_params();
    set_a(p, 2, fraction_offset(1));
    set_a(p, 5, fraction_offset(62));
    model.set_params(p);
    model.default_quad = {16'h4000, 16'h3000, 16'h2000, 16'h1000};
    model.start_frame();
    model.start_row(20);
    r = model.pixel(10);
    check("1/64 U0", r.u0, 641);
    check("62/64 V0", r.v0, 1342);
    check("1/64 QU", r.qu, 321);
    check("62/64 QV", r.qv, 671);
    check("1/64 xi", r.xi, 10);
    check("1/64 fx", r.fx, 1);
    check("62/64 yi", r.yi, 20);
    check("62/64 fy", r.fy, 31);
    check("depth cell x", r.cell_x[0], 0);
    check("depth cell y", r.cell_y[0], 0);
    check("depth fx", r.depth_fx[0], 40);
    check("depth fy", r.depth_fy[0], 83);
    check("depth W", r.w[0], 7392);
    check("depth D", r.d[0], 7392 - 32768);
    check("1/64, 62/64 rgb", r.rgb, colour(31, 991, 100));
    report_group("fractions 1/64 and 62/64", group_failed, model.describe(r));

    // fraction 62/64 on u and 1/64 on v: QU = 351, xi = 10, fx = 31, QV = 641, fy = 1
    group_failed = failed;
    p = identity_params();
    set_a(p, 2, fraction_offset(62));
    set_a(p, 5, fraction_offset(1));
    model.set_params(p);
    model.start_frame();
    model.start_row(20);
    r = model.pixel(10);
    check("62/64 xi", r.xi, 10);
    check("62/64 fx", r.fx, 31);
    check("1/64 yi", r.yi, 20);
    check("1/64 fy", r.fy, 1);
    check("62/64, 1/64 rgb", r.rgb, colour(991, 31, 100));
    report_group("fractions 62/64 and 1/64", group_failed, model.describe(r));

    // fraction 63/64 on both axes rounds up into the next texel: PU = 703 gives
    // QU = 352, xi = 11, fx = 0, and PV = 1343 gives yi = 21, fy = 0, so the
    // pixel is texel (11, 21) alone
    group_failed = failed;
    p = identity_params();
    set_a(p, 2, fraction_offset(63));
    set_a(p, 5, fraction_offset(63));
    model.set_params(p);
    model.start_frame();
    model.start_row(20);
    r = model.pixel(10);
    check("63/64 PU", r.pu[2], 703);
    check("63/64 QU", r.qu, 352);
    check("63/64 xi", r.xi, 11);
    check("63/64 fx", r.fx, 0);
    check("63/64 yi", r.yi, 21);
    check("63/64 fy", r.fy, 0);
    check("63/64 rgb", r.rgb, colour(1023, 1023, 100));
    report_group("fraction 63/64", group_failed, model.describe(r));

    // right edge: fraction 32/64 at pixel 1023 gives xi = 1023 and fx = 16, and
    // texel 1024 is outside, so BORDER takes its place with weight 16.
    // Red (1023 + 1000) * 16 * 32 / 1024 = 1011, green 500 * 16 * 32 / 1024 = 250,
    // blue (100 + 250) * 16 * 32 / 1024 = 175.
    group_failed = failed;
    p = identity_params();
    set_a(p, 2, fraction_offset(32));
    set_a(p, 5, fraction_offset(0));
    model.set_params(p);
    model.start_frame();
    model.start_row(20);
    r = model.pixel(1023);
    check("edge PU", r.pu[2], 65504);
    check("edge xi", r.xi, 1023);
    check("edge fx", r.fx, 16);
    check("edge inside 0", r.texel_inside[0], 1);
    check("edge inside 1", r.texel_inside[1], 0);
    check("edge inside 2", r.texel_inside[2], 1);
    check("edge inside 3", r.texel_inside[3], 0);
    check("edge needed 1", r.line_needed[1], 0);
    check("edge texel 1", r.texel[1], BORDER);
    check("edge rgb", r.rgb, colour(1011, 250, 175));
    report_group("right edge with border", group_failed, model.describe(r));

    // lines of pixel (10, 20): base 0x12_3456_7880 plus 20 or 21 rows of 4096 bytes.
    // Row 20 has y[1:0] = 0 and row 21 has y[0] = 1, so the indices are 0 and 128,
    // and both tags are {20 >> 2, 0} = 10.
    group_failed = failed;
    p = identity_params();
    set_a(p, 2, fraction_offset(0));
    set_a(p, 5, fraction_offset(0));
    model.set_params(p);
    model.start_frame();
    model.cache_clear();
    model.start_row(20);
    r = model.pixel(10);
    check("line address 0", r.line_address[0], 40'h12_3457_B880);
    check("line address 2", r.line_address[2], 40'h12_3457_C880);
    check("line index 0", r.line_index[0], 0);
    check("line index 2", r.line_index[2], 128);
    check("line tag 0", r.line_tag[0], 10);
    check("line tag 2", r.line_tag[2], 10);
    check("line needed 0", r.line_needed[0], 1);
    check("line needed 1", r.line_needed[1], 0);
    check("line needed 2", r.line_needed[2], 1);
    check("line needed 3", r.line_needed[3], 0);

    // depth burst 2 of tile row 3: 0x02_0000_0000 + 3 * 512 + 2 * 128
    check("depth burst address", model.depth_burst_address(3, 2), 40'h02_0000_0700);
    report_group("line addresses", group_failed, model.describe(r));

    // pixels 0 to 63 of row 20 touch lines 0, 1 and 2 of rows 20 and 21: the
    // second texel of pixel 31 and of pixel 63 opens the next line, so 6 misses.
    // Row 24 maps to the same indices with tag 12 and evicts, and row 20 misses again.
    group_failed = failed;
    model.cache_clear();
    for (int x = 0; x < 64; x++) begin
      new_misses = model.cache_lookup(model.pixel(x));
      if (x == 0 || x == 31 || x == 63)
        check($sformatf("new misses at pixel %0d", x), new_misses, 2);
      else
        check($sformatf("new misses at pixel %0d", x), new_misses, 0);
    end
    check("misses of row 20", model.misses, 6);
    check("first request", model.requests[0], 40'h12_3457_B880);
    check("second request", model.requests[1], 40'h12_3457_C880);
    check("sixth request", model.requests[5], 40'h12_3457_C980);
    model.start_row(24);
    check("new misses on row 24", model.cache_lookup(model.pixel(0)), 2);
    model.start_row(20);
    check("new misses on row 20 again", model.cache_lookup(model.pixel(0)), 2);
    check("total misses", model.misses, 10);
    report_group("direct-mapped misses", group_failed, model.describe(r));

    // Newton step at ND = 1.5: k = 20, M = 3 * 2^22, i = 128, R0 = 524288 / 769 = 681,
    // P = 8568963072, Q = 262784, R1 = 178955904 >> 8 = 699046 (exact 699050.7).
    // Pixel 3 of row 0 has NUn = 3072 and U0 = 3072 * 699046 >> 24 = 127.
    group_failed = failed;
    p = identity_params();
    set_a(p, 8, 3 * (ONE >> 1));
    model.set_params(p);
    model.start_frame();
    model.start_row(0);
    r = model.pixel(3);
    check("Newton k", r.k, 20);
    check("Newton table index", r.table_index, 128);
    check("Newton R0", r.r0, 681);
    check("Newton P", r.p, 64'd8568963072);
    check("Newton Q", r.q, 262784);
    check("Newton R1", r.r1, 699046);
    check("Newton U0", r.u0, 127);
    report_group("Newton step", group_failed, model.describe(r));

    // ND = 2^10 gives k = 10 and no shift, so NUn = NU. Pixel 8 gives
    // U0 = 2^23 * 1048572 >> 24 = 524286, pixel 9 gives 589821 and saturates to
    // 524287, and pixel 40 has NU = 41943040, which saturates to 2^25 - 1.
    group_failed = failed;
    p = identity_params();
    set_a(p, 8, 1024);
    model.set_params(p);
    model.start_frame();
    model.start_row(0);
    r = model.pixel(8);
    check("sat20 below limit", r.u0, 524286);
    r = model.pixel(9);
    check("sat20 high", r.u0, 524287);
    r = model.pixel(40);
    check("sat26 high", r.nun, 33554431);
    check("sat26 high U0", r.u0, 524287);

    // negative u: -589822 saturates to -2^19, -41943040 to -2^25
    set_a(p, 0, -ONE);
    model.set_params(p);
    model.start_row(0);
    r = model.pixel(9);
    check("sat20 low", r.u0, -524288);
    r = model.pixel(40);
    check("sat26 low", r.nun, -33554432);

    // ND = 2^9 gives k = 9 and a left shift by one: pixel 3 has NUn = 6 * 2^20 and
    // U0 = 393214
    set_a(p, 0, ONE);
    set_a(p, 8, 512);
    model.set_params(p);
    model.start_row(0);
    r = model.pixel(3);
    check("small ND k", r.k, 9);
    check("small ND NUn", r.nun, 6 * ONE);
    check("small ND U0", r.u0, 393214);
    report_group("saturation of U0 and the scaled values", group_failed, model.describe(r));

    // W0 = 0, ND = 2^16 and BD = 2^30 at pixel 1 of row 0: U0 = 1023 and
    // BDn = 2^24, so T = sat27(-(1023 * 2^24 >>> 6)) = sat27(-268173312) = -2^26
    // and EU = sat20(-4194288) = -2^19. A flat W of 256 moves the position by
    // 256 * -2^19 >>> 16 = -2048 to PU = -1025 in every iteration, QU = -512,
    // xi = -16, and all four texels are outside.
    group_failed = failed;
    p = identity_params();
    p.w0 = 0;
    set_a(p, 8, 1 << 16);
    set_b(p, 8, 1 << 30);
    model.set_params(p);
    model.default_quad = {4{16'h0100}};
    model.start_frame();
    model.start_row(0);
    r = model.pixel(1);
    check("sat27 U0", r.u0, 1023);
    check("sat27 BDn", r.bdn, 1 << 24);
    check("sat27 TU", r.tu, -(64'd1 << 26));
    check("sat20 EU", r.eu, -524288);
    check("sat27 EV", r.ev, 0);
    check("sat27 first depth fx", r.depth_fx[0], 63);
    check("sat27 W", r.w[0], 256);
    for (int i = 0; i < 3; i++)
      check($sformatf("sat27 PU, iteration %0d", i), r.pu[i], -1025);
    check("sat27 second cu", r.cu[1], 0);
    check("sat27 QU", r.qu, -512);
    check("sat27 xi", r.xi, -16);
    for (int n = 0; n < 4; n++)
      check($sformatf("sat27 needed %0d", n), r.line_needed[n], 0);
    check("sat27 rgb", r.rgb, BORDER);
    check("sat27 misses", model.cache_lookup(r), 0);
    report_group("saturation of T and E", group_failed, model.describe(r));

    // D row (-2^26, 0, 2^20), the x coefficient with 32 fraction bits: ND = 2^20 - 2^14 x is 2^14 at
    // pixel 63 and 0 at 64
    group_failed = failed;
    p = identity_params();
    set_a(p, 6, -(1 << 26));
    model.set_params(p);
    model.start_frame();
    model.start_row(0);
    r = model.pixel(63);
    check("pixel 63 behind", r.behind, 0);
    check("pixel 63 k", r.k, 14);
    check("pixel 63 U0", r.u0, 258047);
    r = model.pixel(64);
    check("pixel 64 ND", r.nd, 0);
    check("pixel 64 behind", r.behind, 1);
    check("pixel 64 rgb", r.rgb, BORDER);
    check("pixel 64 depth error", r.depth_error, 0);
    check("pixel 64 misses", model.cache_lookup(r), 0);
    r = model.pixel(65);
    check("pixel 65 behind", r.behind, 1);
    report_group("behind pixels", group_failed, model.describe(r));

    // D row (1, 0, 2^20): one LSB of the x coefficient is 2^-32, so ND gains one LSB only every 4,096 pixels
    group_failed = failed;
    p = identity_params();
    p.out_width = 4200;
    set_a(p, 6, 1);
    model.set_params(p);
    model.start_frame();
    model.start_row(0);
    r = model.pixel(3519);
    check("fine D pixel 3519 K0_2", r.k0[2], ONE << 12);
    check("fine D pixel 3519 ND", r.nd, ONE);
    r = model.pixel(4096);
    check("fine D pixel 4096 ND", r.nd, ONE + 1);
    report_group("fine D row coefficients", group_failed, model.describe(r));

    // vertical shift of 128 rows with DEPTH_MARGIN = 32: v = y + 128 at both row ends,
    // lo(y) = (y + 96) >> 6 and GH - 3 = 13, so L(y) = min((y + 96) >> 6, 13):
    // 1 at rows 0 to 31, 2 from row 32, 3 from row 96, 12 at row 735, 13 from row 736
    group_failed = failed;
    p = identity_params();
    set_a(p, 5, 128 * ONE);
    p.depth_margin = 32;
    model.set_params(p);
    model.start_frame();
    for (int y = 0; y < 1024; y++) begin
      model.start_row(y);
      expected_base = (y + 96) >> 6;
      if (expected_base > 13)
        expected_base = 13;
      if (model.window_base != expected_base)
        check($sformatf("L(%0d)", y), model.window_base, expected_base);
      if (y == 0 || y == 31 || y == 32 || y == 96 || y == 735 || y == 736 || y == 1023)
        check($sformatf("L(%0d)", y), model.window_base, expected_base);

      // row 300 has L = 6 and reads v = 428, V0 = 27391, tile row 6
      if (y == 300) begin
        r = model.pixel(5);
        check("shift V0", r.v0, 27391);
        check("shift cell y", r.cell_y[0], 6);
        check("shift depth error", r.depth_error, 0);
      end
    end
    report_group("window for a vertical shift", group_failed, model.describe(r));

    // steep rows: v = 200 y with no margin gives lo(y) = 200 y >> 6, which L follows
    // at one tile row for each row, so L(y) = min(y, 13). Row 2 has L = 2 and
    // V0 = 25599, tile row 6 > L + 2, so cv = 4096 * 5 - 1 = 20479 with a window error.
    group_failed = failed;
    p = identity_params();
    set_a(p, 4, 200 * ONE);
    model.set_params(p);
    model.start_frame();
    for (int y = 0; y < 20; y++) begin
      model.start_row(y);
      check($sformatf("steep L(%0d)", y), model.window_base, (y < 13) ? y : 13);
      if (y == 2) begin
        r = model.pixel(0);
        check("steep V0", r.v0, 25599);
        check("steep window high", r.window_high[0], 1);
        check("steep window low", r.window_low[0], 0);
        check("steep cv", r.cv[0], 20479);
        check("steep cell y", r.cell_y[0], 4);
        check("steep depth fy", r.depth_fy[0], 255);
        check("steep depth error", r.depth_error, 1);
        check("steep PV", r.pv[2], 25599);
      end
    end

    // falling rows: v = 512 - y gives L(0) = 8, and L never falls. Row 100 reads
    // v = 412, V0 = 26367, tile row 6 < 8, so cv = 4096 * 8 with a window error.
    p = identity_params();
    set_a(p, 4, -ONE);
    set_a(p, 5, 512 * ONE);
    model.set_params(p);
    model.start_frame();
    for (int y = 0; y <= 100; y++) begin
      model.start_row(y);
      if (model.window_base != 8)
        check($sformatf("falling L(%0d)", y), model.window_base, 8);
    end
    r = model.pixel(0);
    check("falling L(100)", model.window_base, 8);
    check("falling V0", r.v0, 26367);
    check("falling window low", r.window_low[0], 1);
    check("falling cv", r.cv[0], 32768);
    check("falling cell y", r.cell_y[0], 8);
    check("falling depth error", r.depth_error, 1);
    report_group("window clamps", group_failed, model.describe(r));

    // B_2 = 64.0 moves u by 64 pixels for 1.0 of w, and W0 = 0.5 puts p0 at
    // x + 32. Pixel 40 of row 0: NUn = 73736, U0 = 4608, BUn = 65536, EU = 4095.
    // Cell column 1 holds w = 0.25 and column 0 holds w = 0.75, so the
    // iterations alternate: 4608 - 1024 = 3584 in column 0, then 4608 + 1023 = 5631
    // in column 1, then 3584 again. Two iterations stop at 5631.
    group_failed = failed;
    p = identity_params();
    set_a(p, 2, fraction_offset(0));
    set_b(p, 2, 64 * ONE);
    model.set_params(p);
    model.default_quad = {4{16'h8000}};
    model.column_quad[0] = {4{16'hC000}};
    model.column_quad[1] = {4{16'h4000}};
    model.start_frame();
    model.start_row(0);
    r = model.pixel(40);
    check("epipolar H_2", r.h[2], 8192 + (ONE << 5));
    check("epipolar U0", r.u0, 4608);
    check("epipolar BUn", r.bun, 65536);
    check("epipolar EU", r.eu, 4095);
    check("iteration 0 cell x", r.cell_x[0], 1);
    check("iteration 0 depth fx", r.depth_fx[0], 32);
    check("iteration 0 W", r.w[0], 16'h4000);
    check("iteration 0 PU", r.pu[0], 3584);
    check("iteration 1 cell x", r.cell_x[1], 0);
    check("iteration 1 W", r.w[1], 16'hC000);
    check("iteration 1 PU", r.pu[1], 5631);
    check("iteration 2 PU", r.pu[2], 3584);
    check("three iterations xi", r.xi, 56);
    two_model.set_params(p);
    two_model.default_quad = model.default_quad;
    two_model.column_quad = model.column_quad;
    two_model.start_frame();
    two_model.start_row(0);
    r = two_model.pixel(40);
    check("two iterations PU", r.pu[1], 5631);
    check("two iterations QU", r.qu, 2816);
    check("two iterations xi", r.xi, 88);
    model.column_quad.delete();
    report_group("refinement along the epipolar direction", group_failed, model.describe(r));

    // rolling pose: A_2 from 0 to 100.0 with ROW_STEP = 2^15, t = 2^15 y up to 2^24.
    // Row 100: A_2 = 100 * 2^20 * 100 / 512 = 20480000. Row 700: t is held at 2^24.
    // B_1 from 0 to -1 at row 1: -2^15 >>> 24 = -1, rounded toward minus infinity.
    // B_0 from 1.0 to -1.0 at row 1: 2^20 - 2^21 * 2^15 / 2^24 = 1044480, so
    // H_0 = 2^20 + 1044480 * 2^15 / 2^16 = 1570816 and H_1 = -1.
    group_failed = failed;
    p = identity_params();
    p.row_step = 25'(1 << 15);
    p.coef[18 + 2] = 32'(100 * ONE);
    p.coef[9 + 0] = 32'(ONE);
    p.coef[27 + 0] = 32'(-ONE);
    p.coef[27 + 1] = 32'(-1);
    model.set_params(p);
    model.start_frame();
    model.start_row(1);
    r = model.pixel(0);
    check("row 1 t", r.t, 1 << 15);
    check("row 1 B_0", r.b[0], 1044480);
    check("row 1 B_1", r.b[1], -1);
    check("row 1 H_0", r.h[0], 1570816);
    check("row 1 H_1", r.h[1], -1);
    model.start_row(100);
    r = model.pixel(0);
    check("row 100 t", r.t, 100 << 15);
    check("row 100 A_2", r.a[2], 20480000);
    model.start_row(700);
    r = model.pixel(0);
    check("row 700 t", r.t, 1 << 24);
    check("row 700 A_2", r.a[2], 100 * ONE);

    // H_0 = 0x7FFFFFFF + (0x7FFFFFFF * 0xFFFF >>> 16) = 4294934526 wraps to -32770
    p = identity_params();
    p.w0 = 16'hFFFF;
    set_a(p, 0, 32'h7FFF_FFFF);
    set_b(p, 0, 32'h7FFF_FFFF);
    model.set_params(p);
    model.start_frame();
    model.start_row(0);
    r = model.pixel(0);
    check("H_0 wraps", r.h[0], -32770);
    report_group("rolling pose and homography", group_failed, model.describe(r));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model check failed");
    $display("model check: done");
    $finish;
  end

endmodule
