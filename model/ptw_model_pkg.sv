// Fatsia-PTW reference model

package ptw_model_pkg;

  localparam int LATENCY_OUT = 300;
  localparam int MAX_ITERATIONS = 3;
  localparam int CACHE_LINES = 256;

  // one output pixel and every value on its way
  typedef struct {
    int x;
    int y;

    // row setup
    logic [24:0] t;
    logic signed [31:0] a [9];
    logic signed [31:0] b [9];
    logic signed [31:0] h [9];
    logic signed [59:0] k0 [3];
    logic signed [59:0] kb [3];
    int window_base;

    // evaluator
    logic signed [47:0] nu;
    logic signed [47:0] nv;
    logic signed [47:0] nd;
    logic signed [47:0] bu;
    logic signed [47:0] bv;
    logic signed [47:0] bd;
    logic behind;
    int k;
    logic [23:0] m;
    logic [7:0] table_index;
    logic [9:0] r0;
    logic [33:0] p;
    logic [19:0] q;
    logic [20:0] r1;
    logic signed [25:0] nun;
    logic signed [25:0] nvn;
    logic signed [25:0] bun;
    logic signed [25:0] bvn;
    logic signed [25:0] bdn;
    logic signed [19:0] u0;
    logic signed [19:0] v0;
    logic signed [26:0] tu;
    logic signed [26:0] tv;
    logic signed [19:0] eu;
    logic signed [19:0] ev;

    // refinement, one entry for each iteration
    logic signed [19:0] cu [MAX_ITERATIONS];
    logic signed [19:0] cv [MAX_ITERATIONS];
    logic window_low [MAX_ITERATIONS];
    logic window_high [MAX_ITERATIONS];
    int cell_x [MAX_ITERATIONS];
    int cell_y [MAX_ITERATIONS];
    logic [7:0] depth_fx [MAX_ITERATIONS];
    logic [7:0] depth_fy [MAX_ITERATIONS];
    logic [63:0] quad [MAX_ITERATIONS];
    logic [15:0] w [MAX_ITERATIONS];
    logic signed [16:0] d [MAX_ITERATIONS];
    logic signed [19:0] pu [MAX_ITERATIONS];
    logic signed [19:0] pv [MAX_ITERATIONS];
    logic depth_error;

    // footprint, texels in the order (xi, yi), (xi+1, yi), (xi, yi+1), (xi+1, yi+1)
    logic signed [20:0] qu;
    logic signed [20:0] qv;
    int xi;
    int yi;
    logic [4:0] fx;
    logic [4:0] fy;
    logic texel_inside [4];
    logic [39:0] line_address [4];
    logic [7:0] line_index [4];
    logic [10:0] line_tag [4];
    logic line_needed [4];
    logic [29:0] texel [4];
    logic [29:0] rgb;
  } pixel_result_t;

  function automatic int latency_request(int iterations);
    return 22 + 6 * iterations;
  endfunction

  function automatic int reciprocal_table(int i);
    return (1 << 19) / (513 + 2 * i);
  endfunction

  // sign-extend the low bits of a value
  function automatic longint wrap(longint value, int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint floor_divide(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint minimum(longint first, longint second);
    return (first < second) ? first : second;
  endfunction

  function automatic longint maximum(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  function automatic longint to_signed32(logic [31:0] value);
    logic signed [31:0] signed_value;
    signed_value = value;
    return longint'(signed_value);
  endfunction

  class ptw_model;

    int iteration_count;
    ptw_pkg::params_t params;

    // current row
    int row_y;
    logic [24:0] row_t;
    longint row_a [9];
    longint row_b [9];
    longint row_h [9];
    longint row_k0 [3];
    longint row_kb [3];
    int window_base;
    bit window_started;

    // direct-mapped cache
    bit cache_valid [CACHE_LINES];
    logic [10:0] cache_tag [CACHE_LINES];
    int misses;
    logic [39:0] requests [$];

    function new(int iterations);
      iteration_count = iterations;
      params = '0;
      row_y = 0;
      window_base = 0;
      window_started = 0;
      cache_clear();
    endfunction

    // depth grid quad of cell (cx, cy), q00 in bits 15:0
    virtual function logic [63:0] depth_quad(int cx, int cy);
      return '0;
    endfunction

    // eye buffer texel, RGB10
    virtual function logic [29:0] texel(int x, int y);
      return '0;
    endfunction

    function void set_params(ptw_pkg::params_t p);
      params = p;
    endfunction

    function void start_frame();
      window_started = 0;
      window_base = 0;
    endfunction

    function longint coefficient(int index);
      return to_signed32(params.coef[index]);
    endfunction

    function longint source_width();
      return longint'(params.src_width);
    endfunction

    function longint source_height();
      return longint'(params.src_height);
    endfunction

    function longint grid_height();
      return (source_height() + 63) / 64;
    endfunction

    // v at w0 in whole source pixels, for the window base
    function longint window_row_end(int x);
      longint nv;
      longint nd;
      nv = wrap(row_h[3] * x + row_k0[1], 48);
      nd = wrap(row_h[6] * x + row_k0[2], 60) >>> 12;
      if (nd <= 0)
        return 0;
      return clamp(floor_divide(nv, nd), -(longint'(1) <<< 20), longint'(1) <<< 20);
    endfunction

    function void start_row(int y);
      longint t;
      longint w0;
      longint low_row;
      longint low_tile;
      longint top_base;
      longint limited;

      // interpolate the pose
      row_y = y;
      t = longint'(y) * longint'(params.row_step);
      if (t > (longint'(1) <<< 24))
        t = longint'(1) <<< 24;
      row_t = 25'(t);
      for (int j = 0; j < 9; j++) begin
        row_a[j] = coefficient(j) + (((coefficient(18 + j) - coefficient(j)) * t) >>> 24);
        row_b[j] = coefficient(9 + j) + (((coefficient(27 + j) - coefficient(9 + j)) * t) >>> 24);
      end

      // homography at w0
      w0 = longint'(params.w0);
      for (int j = 0; j < 9; j++)
        row_h[j] = wrap(row_a[j] + ((row_b[j] * w0) >>> 16), 32);

      // row constants of the accumulators
      for (int r = 0; r < 2; r++) begin
        row_k0[r] = wrap(row_h[3 * r + 1] * y + row_h[3 * r + 2], 48);
        row_kb[r] = wrap(row_b[3 * r + 1] * y + row_b[3 * r + 2], 48);
      end

      // The d row's x and y coefficients carry 12 more fraction bits, so its constant is scaled to match.
      row_k0[2] = wrap(row_h[7] * y + (row_h[8] <<< 12), 60);
      row_kb[2] = wrap(row_b[7] * y + (row_b[8] <<< 12), 60);

      // depth window base
      low_row = minimum(window_row_end(0), window_row_end(int'(params.out_width) - 1));
      low_tile = maximum((low_row - longint'(params.depth_margin)) >>> 6, 0);
      top_base = maximum(grid_height() - 3, 0);
      if (!window_started || y == 0) begin
        window_base = int'(minimum(low_tile, top_base));
      end else begin
        limited = minimum(minimum(low_tile, top_base), longint'(window_base) + 1);
        window_base = int'(maximum(longint'(window_base), limited));
      end
      window_started = 1;
    endfunction

    function pixel_result_t pixel(int x);
      pixel_result_t r;
      longint nu;
      longint nv;
      longint nd;
      longint bu;
      longint bv;
      longint bd;
      longint m;
      longint r0;
      longint p;
      longint q;
      longint r1;
      longint nun;
      longint nvn;
      longint bun;
      longint bvn;
      longint bdn;
      longint u0;
      longint v0;
      longint tu;
      longint tv;
      longint eu;
      longint ev;
      longint pu;
      longint pv;
      longint qu;
      longint qv;
      int k;

      r = '{default: 0};
      r.x = x;
      r.y = row_y;

      // row values
      r.t = row_t;
      for (int j = 0; j < 9; j++) begin
        r.a[j] = 32'(row_a[j]);
        r.b[j] = 32'(row_b[j]);
        r.h[j] = 32'(row_h[j]);
      end
      for (int i = 0; i < 3; i++) begin
        r.k0[i] = 60'(row_k0[i]);
        r.kb[i] = 60'(row_kb[i]);
      end
      r.window_base = window_base;

      // accumulators
      nu = wrap(row_h[0] * x + row_k0[0], 48);
      nv = wrap(row_h[3] * x + row_k0[1], 48);
      bu = wrap(row_b[0] * x + row_kb[0], 48);
      bv = wrap(row_b[3] * x + row_kb[1], 48);

      // drop the d accumulators' extra fraction bits
      nd = wrap(row_h[6] * x + row_k0[2], 60) >>> 12;
      bd = wrap(row_b[6] * x + row_kb[2], 60) >>> 12;
      r.nu = 48'(nu);
      r.nv = 48'(nv);
      r.nd = 48'(nd);
      r.bu = 48'(bu);
      r.bv = 48'(bv);
      r.bd = 48'(bd);

      // behind the eye
      r.behind = (nd <= 0);
      if (r.behind) begin
        r.rgb = params.border;
        return r;
      end

      // normalise the denominator
      k = 46;
      while (((nd >>> k) & 1) == 0)
        k--;
      if (k >= 23)
        m = nd >>> (k - 23);
      else
        m = nd <<< (23 - k);
      r.k = k;
      r.m = 24'(m);

      // reciprocal and one Newton step
      r.table_index = 8'(m >>> 15);
      r0 = longint'(reciprocal_table(int'((m >>> 15) & 255)));
      p = m * r0;
      q = ((longint'(1) <<< 34) - p) >>> 15;
      r1 = (r0 * q) >>> 8;
      r.r0 = 10'(r0);
      r.p = 34'(p);
      r.q = 20'(q);
      r.r1 = 21'(r1);

      // scale by the exponent
      nun = scale(nu, k);
      nvn = scale(nv, k);
      bun = scale(bu, k);
      bvn = scale(bv, k);
      bdn = scale(bd, k);
      r.nun = 26'(nun);
      r.nvn = 26'(nvn);
      r.bun = 26'(bun);
      r.bvn = 26'(bvn);
      r.bdn = 26'(bdn);

      // position at w0
      u0 = saturate((nun * r1) >>> 24, 20);
      v0 = saturate((nvn * r1) >>> 24, 20);
      r.u0 = 20'(u0);
      r.v0 = 20'(v0);

      // epipolar direction
      tu = saturate(bun - ((u0 * bdn) >>> 6), 27);
      tv = saturate(bvn - ((v0 * bdn) >>> 6), 27);
      eu = saturate((tu * r1) >>> 24, 20);
      ev = saturate((tv * r1) >>> 24, 20);
      r.tu = 27'(tu);
      r.tv = 27'(tv);
      r.eu = 20'(eu);
      r.ev = 20'(ev);

      // refinement
      pu = u0;
      pv = v0;
      for (int i = 0; i < iteration_count; i++) begin
        refine(r, i, u0, v0, eu, ev, pu, pv);
        pu = longint'(r.pu[i]);
        pv = longint'(r.pv[i]);
      end

      // round half up to 5 fraction bits
      qu = (pu + 1) >>> 1;
      qv = (pv + 1) >>> 1;
      r.qu = 21'(qu);
      r.qv = 21'(qv);
      r.xi = int'(qu >>> 5);
      r.yi = int'(qv >>> 5);
      r.fx = 5'(qu);
      r.fy = 5'(qv);

      footprint(r);
      r.rgb = blend(r);
      return r;
    endfunction

    function longint scale(longint value, int k);
      if (k >= 10)
        return saturate(value >>> (k - 10), 26);
      return saturate(value <<< (10 - k), 26);
    endfunction

    function void refine(inout pixel_result_t r, input int i, input longint u0, input longint v0,
                         input longint eu, input longint ev, input longint pu, input longint pv);
      longint cu;
      longint cv;
      longint cx;
      longint cy;
      longint fx;
      longint fy;
      longint base;
      logic [63:0] quad;
      longint q00;
      longint q01;
      longint q10;
      longint q11;
      longint top;
      longint bottom;
      longint w;
      longint d;

      // clamp to the source image
      cu = clamp(pu, 0, 64 * source_width() - 1);
      cv = clamp(pv, 0, 64 * source_height() - 1);

      // clamp to the depth window
      base = longint'(window_base);
      cy = cv >>> 12;
      r.window_low[i] = (cy < base);
      r.window_high[i] = (cy > base + 2);
      if (r.window_low[i])
        cv = 4096 * base;
      if (r.window_high[i])
        cv = 4096 * (base + 3) - 1;
      if (r.window_low[i] || r.window_high[i])
        r.depth_error = 1;

      // cell and fraction
      cx = cu >>> 12;
      cy = cv >>> 12;
      fx = (cu >>> 4) & 255;
      fy = (cv >>> 4) & 255;
      r.cu[i] = 20'(cu);
      r.cv[i] = 20'(cv);
      r.cell_x[i] = int'(cx);
      r.cell_y[i] = int'(cy);
      r.depth_fx[i] = 8'(fx);
      r.depth_fy[i] = 8'(fy);

      // bilinear inverse depth
      quad = depth_quad(int'(cx), int'(cy));
      q00 = longint'(quad[15:0]);
      q01 = longint'(quad[31:16]);
      q10 = longint'(quad[47:32]);
      q11 = longint'(quad[63:48]);
      top = q00 * (256 - fx) + q01 * fx;
      bottom = q10 * (256 - fx) + q11 * fx;
      w = (top * (256 - fy) + bottom * fy) >>> 16;
      r.quad[i] = quad;
      r.w[i] = 16'(w);

      // move along the epipolar direction
      d = w - longint'(params.w0);
      r.d[i] = 17'(d);
      r.pu[i] = 20'(saturate(u0 + ((d * eu) >>> 16), 20));
      r.pv[i] = 20'(saturate(v0 + ((d * ev) >>> 16), 20));
    endfunction

    function void footprint(inout pixel_result_t r);
      longint tx;
      longint ty;
      longint address;
      int column;
      int row;
      bit shared;

      for (int n = 0; n < 4; n++) begin
        column = r.xi + (n & 1);
        row = r.yi + (n >> 1);
        tx = longint'(column);
        ty = longint'(row);
        r.texel_inside[n] = (tx >= 0) && (tx < source_width()) && (ty >= 0) && (ty < source_height());

        // line of the texel
        address = longint'({params.tex_base, 7'b0});
        address = address + ty * longint'({params.tex_pitch, 7'b0});
        address = address + 128 * ((tx >>> 5) & 127);
        r.line_address[n] = 40'(address);
        r.line_index[n] = 8'((((ty & 1) << 7) | (((ty >>> 1) & 1) << 6) | ((tx >>> 5) & 63)));
        r.line_tag[n] = 11'(((((ty >>> 2) & 1023) << 1) | ((tx >>> 11) & 1)));

        // texel value
        if (r.texel_inside[n])
          r.texel[n] = texel(int'(tx), int'(ty));
        else
          r.texel[n] = params.border;
      end

      // look up a line shared by both texels of a row once
      shared = ((r.xi >>> 5) == ((r.xi + 1) >>> 5));
      r.line_needed[0] = r.texel_inside[0];
      r.line_needed[1] = r.texel_inside[1] && !(shared && r.texel_inside[0]);
      r.line_needed[2] = r.texel_inside[2];
      r.line_needed[3] = r.texel_inside[3] && !(shared && r.texel_inside[2]);
    endfunction

    function logic [29:0] blend(pixel_result_t r);
      logic [29:0] result;
      longint t00;
      longint t01;
      longint t10;
      longint t11;
      longint fx;
      longint fy;
      longint top;
      longint bottom;

      fx = longint'(r.fx);
      fy = longint'(r.fy);
      for (int channel = 0; channel < 3; channel++) begin
        t00 = longint'(r.texel[0][10 * channel +: 10]);
        t01 = longint'(r.texel[1][10 * channel +: 10]);
        t10 = longint'(r.texel[2][10 * channel +: 10]);
        t11 = longint'(r.texel[3][10 * channel +: 10]);
        top = t00 * (32 - fx) + t01 * fx;
        bottom = t10 * (32 - fx) + t11 * fx;
        result[10 * channel +: 10] = 10'((top * (32 - fy) + bottom * fy) >>> 10);
      end
      return result;
    endfunction

    // address of burst j of a depth tile row, cells 16j to 16j+15
    function logic [39:0] depth_burst_address(int tile_row, int burst);
      longint address;
      address = longint'({params.depth_base, 7'b0});
      address = address + longint'(tile_row) * longint'({params.depth_pitch, 7'b0});
      address = address + 128 * longint'(burst);
      return 40'(address);
    endfunction

    // print the steps of one pixel
    function string describe(pixel_result_t r);
      string text;
      text = $sformatf("pixel (%0d, %0d) t %0d L %0d behind %0d rgb %08h\n", r.x, r.y, r.t, r.window_base,
                       r.behind, r.rgb);
      text = {text, $sformatf("  NU %0d NV %0d ND %0d BU %0d BV %0d BD %0d\n", r.nu, r.nv, r.nd, r.bu, r.bv, r.bd)};
      if (r.behind)
        return text;
      text = {text, $sformatf("  k %0d M %0d i %0d R0 %0d P %0d Q %0d R1 %0d\n", r.k, r.m, r.table_index, r.r0, r.p,
                              r.q, r.r1)};
      text = {text, $sformatf("  NUn %0d NVn %0d BUn %0d BVn %0d BDn %0d\n", r.nun, r.nvn, r.bun, r.bvn, r.bdn)};
      text = {text, $sformatf("  U0 %0d V0 %0d TU %0d TV %0d EU %0d EV %0d\n", r.u0, r.v0, r.tu, r.tv, r.eu, r.ev)};
      for (int i = 0; i < iteration_count; i++)
        text = {text, $sformatf("  iteration %0d: cu %0d cv %0d low %0d high %0d cell (%0d, %0d) f (%0d, %0d) quad %016h W %0d D %0d P (%0d, %0d)\n",
                                i, r.cu[i], r.cv[i], r.window_low[i], r.window_high[i], r.cell_x[i], r.cell_y[i],
                                r.depth_fx[i], r.depth_fy[i], r.quad[i], r.w[i], r.d[i], r.pu[i], r.pv[i])};
      text = {text, $sformatf("  QU %0d QV %0d texel (%0d, %0d) f (%0d, %0d) depth error %0d\n", r.qu, r.qv, r.xi, r.yi,
                              r.fx, r.fy, r.depth_error)};
      for (int n = 0; n < 4; n++)
        text = {text, $sformatf("  texel %0d: inside %0d needed %0d line %010h index %0d tag %0d value %08h\n", n,
                                r.texel_inside[n], r.line_needed[n], r.line_address[n], r.line_index[n],
                                r.line_tag[n], r.texel[n])};
      return text;
    endfunction

    // cache
    function void cache_clear();
      for (int i = 0; i < CACHE_LINES; i++) begin
        cache_valid[i] = 0;
        cache_tag[i] = '0;
      end
      misses = 0;
      requests.delete();
    endfunction

    function int cache_lookup(pixel_result_t r);
      int new_misses;
      new_misses = 0;
      if (r.behind)
        return 0;
      for (int n = 0; n < 4; n++) begin
        if (r.line_needed[n] && !(cache_valid[r.line_index[n]] && cache_tag[r.line_index[n]] == r.line_tag[n])) begin
          cache_valid[r.line_index[n]] = 1;
          cache_tag[r.line_index[n]] = r.line_tag[n];
          requests.push_back(r.line_address[n]);
          new_misses++;
        end
      end
      misses += new_misses;
      return new_misses;
    endfunction

  endclass

endpackage
