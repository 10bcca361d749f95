// Testbench images, registers and reference tracking

package ptw_bench_pkg;

  import ptw_pkg::*;
  import ptw_model_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_OUT_SIZE = 12'h010;
  localparam logic [11:0] REG_SRC_SIZE = 12'h014;
  localparam logic [11:0] REG_TEX_BASE_LO = 12'h018;
  localparam logic [11:0] REG_TEX_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_TEX_PITCH = 12'h020;
  localparam logic [11:0] REG_DEPTH_BASE_LO = 12'h024;
  localparam logic [11:0] REG_DEPTH_BASE_HI = 12'h028;
  localparam logic [11:0] REG_DEPTH_PITCH = 12'h02C;
  localparam logic [11:0] REG_BORDER = 12'h030;
  localparam logic [11:0] REG_AXI_ATTR = 12'h034;
  localparam logic [11:0] REG_W0 = 12'h038;
  localparam logic [11:0] REG_ROW_STEP = 12'h03C;
  localparam logic [11:0] REG_DEPTH_MARGIN = 12'h040;
  localparam logic [11:0] REG_ERR_LATE = 12'h080;
  localparam logic [11:0] REG_ERR_REFUSED = 12'h084;
  localparam logic [11:0] REG_ERR_DEPTH = 12'h088;
  localparam logic [11:0] REG_ERR_AXI = 12'h08C;
  localparam logic [11:0] REG_ERR_INPUT = 12'h090;
  localparam logic [11:0] REG_COEF = 12'h100;
  localparam logic [11:0] REG_LAST = 12'h18C;
  localparam int REGISTER_WORDS = 128;

  localparam logic [31:0] RESET_AXI_ATTR = 32'h2;

  // The design is built with its default of two refinement iterations, and
  // design.json gives the same number to the bench.
`ifdef PTW_ITERATIONS
  localparam int ITERATIONS = `PTW_ITERATIONS;
`else
  localparam int ITERATIONS = 2;
`endif

  // edge count that stands for no event yet, far enough back that no drain
  // or spacing rule counts from it
  localparam longint NEVER = -1000000;

  // Bench outputs change this long after a rising edge, and monitors sample at
  // the falling edge, so that no process order within a time step matters.
  localparam real DRIVE_DELAY = 0.05;

  // coefficient groups of the pending set
  localparam int A_START = 0;
  localparam int B_START = 9;
  localparam int A_END = 18;
  localparam int B_END = 27;

  typedef logic [31:0] register_words_t [REGISTER_WORDS];

  // Helpers are static methods of classes, because the simulator inlines every
  // call of a plain function and the bench calls these from many places.
  class registers;

    // writable bits of every register of the pending set and CTRL
    static function logic [31:0] register_mask(logic [11:0] address);
      if (address >= REG_COEF && address <= REG_LAST)
        return 32'hFFFF_FFFF;
      case (address)
        REG_CTRL: return 32'h0000_0003;
        REG_OUT_SIZE: return 32'h1FFF_1FFF;
        REG_SRC_SIZE: return 32'h1FFF_1FFF;
        REG_TEX_BASE_LO: return 32'hFFFF_FF80;
        REG_TEX_BASE_HI: return 32'h0000_00FF;
        REG_TEX_PITCH: return 32'h000F_FF80;
        REG_DEPTH_BASE_LO: return 32'hFFFF_FF80;
        REG_DEPTH_BASE_HI: return 32'h0000_00FF;
        REG_DEPTH_PITCH: return 32'h000F_FF80;
        REG_BORDER: return 32'h3FFF_FFFF;
        REG_AXI_ATTR: return 32'h0000_007F;
        REG_W0: return 32'h0000_FFFF;
        REG_ROW_STEP: return 32'h01FF_FFFF;
        REG_DEPTH_MARGIN: return 32'h0000_1FFF;
        default: return 32'h0;
      endcase
    endfunction

    static function logic [31:0] param_word(params_t p, logic [11:0] address);
      if (address >= REG_COEF && address <= REG_LAST)
        return p.coef[(address - REG_COEF) >> 2];
      case (address)
        REG_OUT_SIZE: return {3'b0, p.out_height, 3'b0, p.out_width};
        REG_SRC_SIZE: return {3'b0, p.src_height, 3'b0, p.src_width};
        REG_TEX_BASE_LO: return {p.tex_base[31:7], 7'b0};
        REG_TEX_BASE_HI: return {24'b0, p.tex_base[39:32]};
        REG_TEX_PITCH: return {12'b0, p.tex_pitch, 7'b0};
        REG_DEPTH_BASE_LO: return {p.depth_base[31:7], 7'b0};
        REG_DEPTH_BASE_HI: return {24'b0, p.depth_base[39:32]};
        REG_DEPTH_PITCH: return {12'b0, p.depth_pitch, 7'b0};
        REG_BORDER: return {2'b0, p.border};
        REG_AXI_ATTR: return {25'b0, p.arprot, p.arcache};
        REG_W0: return {16'b0, p.w0};
        REG_ROW_STEP: return {7'b0, p.row_step};
        REG_DEPTH_MARGIN: return {19'b0, p.depth_margin};
        default: return 32'h0;
      endcase
    endfunction

    static function params_t params_from_words(register_words_t words);
      params_t p;
      logic [31:0] word;
      p = '0;
      word = words[REG_OUT_SIZE >> 2];
      p.out_width = word[12:0];
      p.out_height = word[28:16];
      word = words[REG_SRC_SIZE >> 2];
      p.src_width = word[12:0];
      p.src_height = word[28:16];
      p.tex_base = {words[REG_TEX_BASE_HI >> 2][7:0], words[REG_TEX_BASE_LO >> 2][31:7]};
      p.tex_pitch = words[REG_TEX_PITCH >> 2][19:7];
      p.depth_base = {words[REG_DEPTH_BASE_HI >> 2][7:0], words[REG_DEPTH_BASE_LO >> 2][31:7]};
      p.depth_pitch = words[REG_DEPTH_PITCH >> 2][19:7];
      p.border = words[REG_BORDER >> 2][29:0];
      p.arcache = words[REG_AXI_ATTR >> 2][3:0];
      p.arprot = words[REG_AXI_ATTR >> 2][6:4];
      p.w0 = words[REG_W0 >> 2][15:0];
      p.row_step = words[REG_ROW_STEP >> 2][24:0];
      p.depth_margin = words[REG_DEPTH_MARGIN >> 2][12:0];
      for (int j = 0; j < 36; j++)
        p.coef[j] = words[(REG_COEF >> 2) + j];
      return p;
    endfunction

  endclass

  // errors of the whole run
  int error_count = 0;
  int error_prints = 0;

  class reporter;
    static function void error(string message);
      error_count++;
      if (error_prints < 40)
        $display("ERROR %s", message);
      else if (error_prints == 40)
        $display("ERROR further errors are counted but not printed");
      error_prints++;
    endfunction

    // the verdict of a directed case, printed past the limit
    static function void case_error(string message);
      error_count++;
      $display("ERROR %s", message);
    endfunction
  endclass

  function automatic void bench_error(string message);
    reporter::error(message);
  endfunction

  function automatic void case_error(string message);
    reporter::case_error(message);
  endfunction

  // xorshift streams, the same in every simulator
  class random_stream;
    static function int unsigned next(inout int unsigned state);
      if (state == 0)
        state = 32'h2545_F491;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction
  endclass

  function automatic int unsigned next_random(inout int unsigned state);
    return random_stream::next(state);
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_stream::next(state) % span);
  endfunction

  function automatic bit random_percent(inout int unsigned state, input int percent);
    return (random_stream::next(state) % 100) < percent;
  endfunction

  function automatic real random_real(inout int unsigned state, input real low, input real high);
    return low + (high - low) * real'(random_stream::next(state) % 1000001) / 1000000.0;
  endfunction

  // memory contents, a function of the byte address
  logic [63:0] image_seed = 64'h0F0E_5A1A_7EA5_1DE5;
  int depth_low = 16'h8000;
  int depth_high = 16'h8000;

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] h;
    h = value ^ image_seed;
    h = h ^ (h >> 33);
    h = h * 64'hFF51_AFD7_ED55_8CCD;
    h = h ^ (h >> 33);
    h = h * 64'hC4CE_B9FE_1A85_EC53;
    h = h ^ (h >> 33);
    return h;
  endfunction

  // texel word, RGB10 in bits 29:0 and noise in 31:30
  function automatic logic [31:0] image_word(logic [39:0] address);
    logic [63:0] h;
    h = mix({26'h0, address[39:2]});
    return h[31:0];
  endfunction

  // Cells given a value here hold it in all four samples, so their inverse
  // depth is that value wherever a pixel samples them.
  logic [15:0] depth_cell_value [logic [39:0]];

  function automatic logic [15:0] depth_sample(logic [39:0] address, int n);
    logic [63:0] h;
    longint span;
    if (depth_cell_value.exists({address[39:3], 3'b0}))
      return depth_cell_value[{address[39:3], 3'b0}];
    span = longint'(depth_high) - longint'(depth_low) + 1;
    h = mix({22'h2A5, address[39:3], 2'(n)});
    return 16'(longint'(depth_low) + longint'(h[31:0]) % span);
  endfunction

  function automatic logic [63:0] image_quad(logic [39:0] address);
    return {depth_sample(address, 3), depth_sample(address, 2), depth_sample(address, 1), depth_sample(address, 0)};
  endfunction

  function automatic logic [39:0] texel_address(params_t p, int x, int y);
    longint address;
    address = longint'({p.tex_base, 7'b0}) + longint'(y) * longint'({p.tex_pitch, 7'b0}) + 4 * longint'(x);
    return 40'(address);
  endfunction

  function automatic logic [39:0] depth_address(params_t p, int cx, int cy);
    longint address;
    address = longint'({p.depth_base, 7'b0}) + longint'(cy) * longint'({p.depth_pitch, 7'b0}) + 8 * longint'(cx);
    return 40'(address);
  endfunction

  function automatic void set_depth_cell(params_t p, int cx, int cy, int value);
    depth_cell_value[depth_address(p, cx, cy)] = 16'(value);
  endfunction

  // images the read port may touch, with the attributes of their frame
  typedef struct {
    bit depth;
    longint base;
    longint pitch;
    longint rows;
    longint row_bytes;
    logic [6:0] attr;
  } region_t;

  region_t regions[$];

  function automatic void add_region(region_t region);
    foreach (regions[i])
      if (regions[i] == region)
        return;
    regions.push_back(region);
  endfunction

  // Depth rows up to the fourth ring slot past the grid are allowed, because the
  // loader fetches four tile rows from L(0) even where the grid has fewer.
  function automatic void add_frame_regions(params_t p);
    region_t region;
    longint grid_width;
    longint grid_height;
    region.depth = 0;
    region.base = longint'({p.tex_base, 7'b0});
    region.pitch = longint'({p.tex_pitch, 7'b0});
    region.rows = longint'(p.src_height);
    region.row_bytes = ((longint'(p.src_width) + 31) / 32) * 128;
    region.attr = {p.arprot, p.arcache};
    add_region(region);
    grid_width = (longint'(p.src_width) + 63) / 64;
    grid_height = (longint'(p.src_height) + 63) / 64;
    region.depth = 1;
    region.base = longint'({p.depth_base, 7'b0});
    region.pitch = longint'({p.depth_pitch, 7'b0});
    region.rows = (grid_height + 1 > 4) ? grid_height + 1 : 4;
    region.row_bytes = 512;
    if (region.row_bytes > region.pitch)
      region.row_bytes = region.pitch;
    add_region(region);
  endfunction

  // kind of an address: 0 texel, 1 depth, -1 outside every image
  function automatic int region_kind(logic [39:0] address, logic [6:0] attr, output bit attr_ok);
    longint offset;
    int kind;
    kind = -1;
    attr_ok = 0;
    foreach (regions[i]) begin
      offset = longint'(address) - regions[i].base;
      if (offset >= 0 && regions[i].pitch > 0 && offset / regions[i].pitch < regions[i].rows
          && offset % regions[i].pitch < regions[i].row_bytes) begin
        kind = int'(regions[i].depth);
        if (regions[i].attr == attr)
          attr_ok = 1;
      end
    end
    return kind;
  endfunction

  // read data of one 16-byte beat
  function automatic logic [127:0] memory_beat(logic [39:0] address);
    bit attr_ok;
    if (region_kind(address, 7'h0, attr_ok) == 1)
      return {image_quad(address + 8), image_quad(address)};
    return {image_word(address + 12), image_word(address + 8), image_word(address + 4), image_word(address)};
  endfunction

  // injected error responses by burst address, and the lines they spoil
  logic [1:0] error_response [logic [39:0]];
  int error_beat [logic [39:0]];
  bit tainted_line [logic [39:0]];

  // A beat from 0 to 7 carries the error alone, and the other beats of the
  // burst answer OKAY. AXI4 gives each beat its own response.
  function automatic void inject_error(logic [39:0] address, logic [1:0] response, int beat = -1);
    error_response[address] = response;
    error_beat[address] = beat;
    tainted_line[address] = 1;
  endfunction

  // extra read latency of one burst, which holds every later burst behind it
  int extra_latency [logic [39:0]];

  // Depth bursts in this address range are reloads, which the loader always
  // has room for, so rready must stay high while one of them is next.
  longint reload_low = -1;
  longint reload_high = -1;

  // Coefficients 6 and 7 of each matrix, the x and y terms of the d row, are
  // held in their registers at 4,096 times their value (32 fraction bits), so
  // they must stay below 0.5 in magnitude.
  localparam real PERSPECTIVE_REGISTER_SCALE = 4096.0;

  class geometry;

    // fixed-point coefficients
    static function logic [31:0] fixed(real value);
      longint scaled;
      scaled = longint'(value * 1048576.0);
      if (scaled < -(longint'(1) << 31) || scaled >= (longint'(1) << 31))
        bench_error($sformatf("coefficient %f does not fit its register", value));
      return 32'(scaled);
    endfunction

    // Every floating-point matrix reaches the coefficient registers here.
    static function void set_homography(inout params_t p, input int group, input real h [9]);
      real scale;
      for (int j = 0; j < 9; j++) begin
        scale = (j == 6 || j == 7) ? PERSPECTIVE_REGISTER_SCALE : 1.0;
        p.coef[group + j] = fixed(h[j] * scale);
      end
    endfunction

    static function void set_matrix(inout params_t p, input int group,
                                    input real m0, input real m1, input real m2,
                                    input real m3, input real m4, input real m5,
                                    input real m6, input real m7, input real m8);
      real h [9];
      h = '{m0, m1, m2, m3, m4, m5, m6, m7, m8};
      set_homography(p, group, h);
    endfunction

    // Output pixels of panel rows from first_row on, seen by an eye turned by
    // yaw_degrees about the vertical axis, with the optical centre at
    // (centre_x, centre_y): K * R * inverse(K), moved down by first_row.
    static function void set_yaw(inout params_t p, input int group, input real yaw_degrees, input real focal,
                                 input real centre_x, input real centre_y, input real first_row);
      real angle;
      real s;
      real c;
      real h [9];
      angle = yaw_degrees * 3.14159265358979 / 180.0;
      s = $sin(angle);
      c = $cos(angle);

      // rotate the ray through (x, y)
      h[0] = c - centre_x * s / focal;
      h[1] = 0.0;
      h[2] = focal * s + centre_x * (centre_x * s / focal + c) - c * centre_x;
      h[3] = -centre_y * s / focal;
      h[4] = 1.0;
      h[5] = centre_y * (centre_x * s / focal + c) - centre_y;
      h[6] = -s / focal;
      h[7] = 0.0;
      h[8] = c + centre_x * s / focal;

      // start at panel row first_row
      for (int r = 0; r < 3; r++)
        h[3 * r + 2] = h[3 * r + 2] + first_row * h[3 * r + 1];
      set_homography(p, group, h);
    endfunction

    // u = ux*x + uy*y + uc, v = vx*x + vy*y + vc at both poses
    static function void set_affine(inout params_t p, input int group,
                                    input real ux, input real uy, input real uc,
                                    input real vx, input real vy, input real vc);
      set_matrix(p, group, ux, uy, uc, vx, vy, vc, 0.0, 0.0, 1.0);
    endfunction

    // parallax: the position moves by (bu, bv) pixels for a change of 1.0 in w
    static function void set_parallax(inout params_t p, input int group, input real bu, input real bv);
      set_matrix(p, group, 0.0, 0.0, bu, 0.0, 0.0, bv, 0.0, 0.0, 0.0);
    endfunction

    // A frame with identity poses, a pitch wider than the image and 40-bit bases
    static function params_t frame_params(int out_width, int out_height, int src_width, int src_height,
                                          logic [39:0] tex_base, logic [39:0] depth_base);
      params_t p;
      longint pitch;
      p = '0;
      p.out_width = 13'(out_width);
      p.out_height = 13'(out_height);
      p.src_width = 13'(src_width);
      p.src_height = 13'(src_height);
      p.tex_base = tex_base[39:7];
      pitch = ((longint'(src_width) * 4 + 127) / 128 + 2) * 128;
      p.tex_pitch = 13'(pitch >> 7);
      p.depth_base = depth_base[39:7];
      p.depth_pitch = 13'(640 >> 7);
      p.border = {10'd692, 10'd240, 10'd247};
      p.arcache = 4'h3;
      p.arprot = 3'h2;
      p.w0 = 16'h8000;
      p.row_step = (out_height > 1) ? 25'((longint'(1) << 24) / (out_height - 1)) : 25'h0;
      p.depth_margin = 13'd8;
      set_affine(p, A_START, 1.0, 0.0, 0.0, 0.0, 1.0, 0.0);
      set_affine(p, A_END, 1.0, 0.0, 0.0, 0.0, 1.0, 0.0);
      set_parallax(p, B_START, 0.0, 0.0);
      set_parallax(p, B_END, 0.0, 0.0);
      return p;
    endfunction

  endclass

  // Reference tracking of the tags. The model counts misses as a plain
  // direct-mapped cache, while the block refuses a miss whose line is still
  // referenced. A refusal is certain within 512 cycles of the owner's last
  // reference, an allocation is certain once every reference is older than
  // 1,100 cycles (three epochs of 256 and the sweep) and the fill is done, and
  // anything between depends on the sweep's phase, so those lines are tracked
  // as unknown and their pixels may show the border colour.
  localparam longint REFERENCE_HELD = 512;
  localparam longint REFERENCE_CLEARED = 1100;

  class bench_model extends ptw_model;

    longint owner_reference [CACHE_LINES];
    longint any_reference [CACHE_LINES];
    longint allocated_at [CACHE_LINES];
    bit unknown_line [CACHE_LINES];
    bit unknown_seen;
    longint fill_margin;

    function new(int iterations);
      super.new(iterations);
      for (int i = 0; i < CACHE_LINES; i++) begin
        owner_reference[i] = -(longint'(1) << 40);
        any_reference[i] = -(longint'(1) << 40);
        allocated_at[i] = -(longint'(1) << 40);
        unknown_line[i] = 0;
      end
      unknown_seen = 0;
      fill_margin = 500;
    endfunction

    // A probe adds probe_step to every sample that one iteration reads, which
    // moves its bilinear inverse depth by exactly probe_step.
    int probe_iteration = -1;
    int probe_step = 0;
    int quad_reads = 0;

    virtual function logic [63:0] depth_quad(int cx, int cy);
      logic [63:0] quad;
      quad = image_quad(depth_address(params, cx, cy));
      if (quad_reads == probe_iteration)
        for (int n = 0; n < 4; n++) begin
          if (int'(quad[16 * n +: 16]) + probe_step < 0 || int'(quad[16 * n +: 16]) + probe_step > 16'hFFFF)
            bench_error($sformatf("depth probe: sample %h of cell (%0d, %0d) cannot move by %0d", quad[16 * n +: 16],
                                  cx, cy, probe_step));
          quad[16 * n +: 16] = 16'(int'(quad[16 * n +: 16]) + probe_step);
        end
      quad_reads++;
      return quad;
    endfunction

    // Tell whether one LSB more or less of inverse depth in one iteration
    // changes the output pixel.
    function bit output_moves(pixel_result_t r, int iteration);
      pixel_result_t moved;
      int steps [2];
      steps = '{1, -1};
      if (r.behind)
        return 0;
      foreach (steps[i]) begin
        probe_iteration = iteration;
        probe_step = steps[i];
        quad_reads = 0;
        moved = pixel(r.x);
        probe_iteration = -1;
        if (moved.rgb != r.rgb)
          return 1;
      end
      return 0;
    endfunction

    virtual function logic [29:0] texel(int x, int y);
      logic [31:0] word;
      word = image_word(texel_address(params, x, y));
      return word[29:0];
    endfunction

    // A frame marker clears every valid bit at the tags. The frame's first
    // pixel comes at least 1,024 cycles later, when every referenced bit has
    // cleared and every fill has landed, so no line stays unknown.
    function void invalidate();
      for (int i = 0; i < CACHE_LINES; i++) begin
        cache_valid[i] = 0;
        if (fill_margin <= 1024)
          unknown_line[i] = 0;
      end
    endfunction

    // every line becomes unknown, after pixels the model does not define
    function void forget_lines();
      for (int i = 0; i < CACHE_LINES; i++)
        unknown_line[i] = 1;
      unknown_seen = 1;
    endfunction

    // look the pixel up at its input edge; refused and unknown describe its lines
    function int lookup(inout pixel_result_t r, input longint sampled, output bit refused, output bit unknown);
      bit refuse [4];
      bit allocate [4];
      bit clean;
      int index;
      int new_misses;
      bit hit;

      refused = 0;
      unknown = 0;
      if (r.behind)
        return 0;

      // classify every needed line
      for (int n = 0; n < 4; n++) begin
        refuse[n] = 0;
        allocate[n] = 0;
        if (!r.line_needed[n])
          continue;
        index = int'(r.line_index[n]);
        if (tainted_line.exists(r.line_address[n]))
          unknown_line[index] = 1;
        if (unknown_line[index]) begin
          unknown = 1;
          unknown_seen = 1;
          continue;
        end
        hit = cache_valid[index] && cache_tag[index] == r.line_tag[n];
        if (hit || !cache_valid[index])
          continue;
        if (sampled - owner_reference[index] <= REFERENCE_HELD) begin
          refuse[n] = 1;
          refused = 1;
        end else if (sampled - any_reference[index] < REFERENCE_CLEARED || sampled - allocated_at[index] < fill_margin) begin
          unknown_line[index] = 1;
          unknown = 1;
          unknown_seen = 1;
        end
      end

      // use the model's own lookup when nothing is refused or unknown
      clean = !refused && !unknown;
      new_misses = 0;
      if (clean) begin
        for (int n = 0; n < 4; n++)
          if (r.line_needed[n]) begin
            index = int'(r.line_index[n]);
            allocate[n] = !(cache_valid[index] && cache_tag[index] == r.line_tag[n]);
          end
        new_misses = cache_lookup(r);
      end else begin
        for (int n = 0; n < 4; n++) begin
          if (!r.line_needed[n] || refuse[n])
            continue;
          index = int'(r.line_index[n]);
          if (unknown_line[index])
            continue;
          if (!(cache_valid[index] && cache_tag[index] == r.line_tag[n])) begin
            cache_valid[index] = 1;
            cache_tag[index] = r.line_tag[n];
            requests.push_back(r.line_address[n]);
            misses++;
            new_misses++;
            allocate[n] = 1;
          end
        end
      end

      // record the references
      for (int n = 0; n < 4; n++) begin
        if (!r.line_needed[n])
          continue;
        index = int'(r.line_index[n]);
        any_reference[index] = sampled;
        if (!refuse[n])
          owner_reference[index] = sampled;
        if (allocate[n])
          allocated_at[index] = sampled;
      end
      return new_misses;
    endfunction

  endclass

endpackage
