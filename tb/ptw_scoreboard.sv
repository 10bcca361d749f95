`timescale 1ns/1ps

// Pixel scoreboard against the reference model

module ptw_scoreboard
  import ptw_pkg::*;
  import ptw_model_pkg::*;
  import ptw_bench_pkg::*;
#(
  parameter int ITERATIONS = 3
) (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        tg_valid,
  input logic        tg_line_start,
  input logic        tg_frame_start,
  input logic        px_valid,
  input logic [29:0] px_rgb,
  input logic        px_line_start,
  input logic        px_frame_start,
  input logic        m_axi_arvalid,
  input logic        m_axi_arready,
  input logic [39:0] m_axi_araddr,
  input logic        cfg_clk,
  input logic        cfg_rst_n,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_bvalid,
  input logic        s_axil_bready,
  input logic [1:0]  s_axil_bresp
);

  localparam int FRAME_LEAD = 1024;
  localparam int LINE_SPACING = 128;
  localparam int MAX_RUN = 8;
  localparam int DIAGNOSED = 4;
  localparam int SEARCH = 64;

  typedef struct {
    longint sampled;
    int frame;
    bit check;
    bit tolerant;
    bit refused;
    bit stale_depth;
    bit line_start;
    pixel_result_t result;
  } expected_t;

  // register shadow and the core's active copy
  register_words_t shadow;
  params_t active;
  bit active_enable = 0;

  // A core reset clears the active set, so a frame start enables the block
  // again only once a COMMIT has copied a new set.
  bit active_cleared = 1;
  params_t frame_params [int];

  bench_model model;

  // settings of the test
  bit allow_late = 0;

  // A test sets loose_marker before a frame start whose ENABLE it reads back
  // from STATUS, and then calls settle_loose_frame.
  bit loose_marker = 0;
  longint loose_edge = 0;

  // depth cells whose burst returned an error, by tile row and column
  bit spoiled_cell [int];

  // A test names a frame, a range of its rows and the tile row that the
  // loader refills while they stream. Every read of that tile row there
  // counts a depth-window error, and the test checks from the port timing
  // that the refill had begun and was not complete at each read.
  int reload_frame = -1;
  int reload_first_row = -1;
  int reload_last_row = -1;
  int reload_tile_row = -1;
  int reload_pixels = 0;
  int reload_sole [MAX_ITERATIONS];
  int reload_far_cells = 0;
  longint reload_first_read = -1;
  longint reload_last_read = -1;
  int row_window [int];

  // pixels whose output moves with one LSB of inverse depth in each iteration
  bit measure_reach = 0;
  int reach_pixels = 0;
  int reach_moved [MAX_ITERATIONS];
  longint fill_margin = 500;
  bit verbose_rows = 1;

  expected_t expected[$];
  longint markers[$];

  // sampling edge of the last pixel or marker to enter the pipeline
  longint last_entry = NEVER;

  longint edge_count = 0;
  bit started = 0;
  bit reset_previous = 0;

  // input position
  int frame_number = 0;
  int row = -1;
  int column = 0;
  bit frame_defined = 0;
  longint frame_start_edge = NEVER;
  bit first_pixel_seen = 1;
  longint last_line_start = NEVER;
  int valid_run = 0;

  // expected counter values of the phase
  int input_errors = 0;
  string broken_rules[$];
  int depth_errors = 0;
  int refusals = 0;
  int late_border = 0;
  int hidden_late = 0;
  int tolerant_pixels = 0;
  int stale_pixels = 0;

  // run totals
  int pixels_in = 0;
  int pixels_out = 0;
  int pixels_checked = 0;
  int mismatches = 0;
  int exact_pixels [int];
  int diagnosed = 0;
  int out_latency_max = -1;
  int request_latency_max = -1;
  int request_latency_samples = 0;
  longint first_out_edge = -1;
  longint last_out_edge = -1;
  int stream_pixels = 0;

  // request latency of the frame's first miss
  bit first_miss_pending = 0;
  bit request_pending = 0;
  bit queue_busy = 0;
  longint first_miss_edge = 0;

  // texel requests seen on the port, by line address
  int requested [logic [39:0]];
  bit ar_waiting = 0;

  // positions reached
  int fraction_u [64];
  int fraction_v [64];
  int behind_pixels = 0;
  int outside_pixels = 0;
  int border_only_pixels = 0;
  int tile_starts = 0;

  logic [29:0] last_rgb;
  bit have_last_rgb = 0;

  // source position of each pixel, for the step from one row to the next at
  // the same column
  bit measure_row_steps = 0;
  int source_u [int];
  int source_v [int];
  real largest_row_step = 0.0;
  real largest_step_u = 0.0;
  real largest_step_v = 0.0;
  int largest_step_row = -1;
  int largest_step_column = -1;
  real row_step_largest [int];

  // denominators of the model, for the directed rows
  longint row_start_denominator [int];
  longint row_end_denominator [int];
  longint largest_denominator = 0;
  int smallest_exponent = 47;
  int largest_exponent = -1;

  initial begin
    model = new(ITERATIONS);
    active = '0;
    reset_registers();
    foreach (fraction_u[i]) begin
      fraction_u[i] = 0;
      fraction_v[i] = 0;
    end
  end

  // register file
  function automatic void reset_registers();
    foreach (shadow[i])
      shadow[i] = '0;
    shadow[REG_AXI_ATTR >> 2] = RESET_AXI_ATTR;
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    int index;
    if (address > REG_LAST || address[1:0] != 2'b00)
      return;
    index = int'(address >> 2);
    mask = registers::register_mask(address);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        shadow[index][8 * b +: 8] = data[8 * b +: 8] & mask[8 * b +: 8];
  endfunction

  // Writes take effect in the shadow at their response, so a test keeps its
  // writes clear of frame starts. Handshakes are read at the falling edge
  // before the rising edge that takes them.
  logic [11:0] write_addresses[$];
  logic [35:0] write_data[$];

  always @(negedge cfg_clk) begin
    logic [11:0] address;
    logic [35:0] data;
    if (!cfg_rst_n) begin
      reset_registers();
      write_addresses.delete();
      write_data.delete();
    end else begin
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1 && write_addresses.size() > 0 && write_data.size() > 0) begin
        address = write_addresses.pop_front();
        data = write_data.pop_front();
        if (s_axil_bresp === 2'b00)
          note_write(address, data[31:0], data[35:32]);
      end
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
        write_addresses.push_back(s_axil_awaddr);
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
        write_data.push_back({s_axil_wstrb, s_axil_wdata});
    end
  end

  function automatic logic [31:0] shadow_word(logic [11:0] address);
    return shadow[address >> 2];
  endfunction

  // phase bookkeeping
  function automatic void clear_phase();
    input_errors = 0;
    depth_errors = 0;
    refusals = 0;
    late_border = 0;
    hidden_late = 0;
    tolerant_pixels = 0;
    stale_pixels = 0;
  endfunction

  function automatic void start_stream();
    first_out_edge = -1;
    last_out_edge = -1;
    stream_pixels = 0;
  endfunction

  function automatic void core_reset();
    expected.delete();
    markers.delete();
    last_entry = NEVER;
    active = '0;
    active_enable = 0;
    active_cleared = 1;
    model = new(ITERATIONS);
    model.fill_margin = fill_margin;
    clear_phase();
    requested.delete();
    first_miss_pending = 0;
    request_pending = 0;
    have_last_rgb = 0;
    frame_defined = 0;
    row = -1;
    column = 0;
    valid_run = 0;
  endfunction

  function automatic void input_error(string rule);
    input_errors++;
    if (input_errors <= 16)
      $display("[%0d] input rule broken: %s", edge_count, rule);
    else if (input_errors == 17)
      $display("[%0d] further broken rules are counted but not printed", edge_count);
  endfunction

  // A pixel, line start or frame start counts one event however many rules it
  // breaks, so its rules are gathered over the cycle and counted at its end.
  function automatic void break_rule(string rule);
    broken_rules.push_back(rule);
  endfunction

  function automatic void count_broken_rules();
    string rules;
    if (broken_rules.size() == 0)
      return;
    rules = broken_rules[0];
    for (int i = 1; i < broken_rules.size(); i++)
      rules = {rules, " and ", broken_rules[i]};
    input_error(rules);
    broken_rules.delete();
  endfunction

  // Rows and frames that end short count one event each, by the ENABLE and
  // OUT_SIZE that they ran with.
  function automatic bit short_row();
    if (!active_enable || row < 0 || column >= int'(active.out_width))
      return 0;
    input_error($sformatf("row %0d of frame %0d ended after %0d of %0d pixels", row, frame_number, column,
                          active.out_width));
    return 1;
  endfunction

  function automatic void short_frame();
    if (!active_enable || row + 1 >= int'(active.out_height))
      return;
    input_error($sformatf("frame %0d ended after %0d of %0d rows", frame_number, row + 1, active.out_height));
  endfunction

  function automatic void undefine();
    if (frame_defined)
      $display("[%0d] frame %0d is no longer defined by the model", edge_count, frame_number);
    frame_defined = 0;
    model.forget_lines();
  endfunction

  function automatic void spoil_depth_burst(int tile_row, int burst);
    for (int cell_x = 16 * burst; cell_x < 16 * burst + 16; cell_x++)
      spoiled_cell[64 * tile_row + cell_x] = 1;
  endfunction

  function automatic bit reads_spoiled_cell(pixel_result_t r);
    if (r.behind)
      return 0;
    for (int i = 0; i < ITERATIONS; i++)
      if (spoiled_cell.exists(64 * r.cell_y[i] + r.cell_x[i]))
        return 1;
    return 0;
  endfunction

  function automatic void watch_reload(int frame, int first_row, int last_row, int tile_row);
    reload_frame = frame;
    reload_first_row = first_row;
    reload_last_row = last_row;
    reload_tile_row = tile_row;
    reload_pixels = 0;
    reload_far_cells = 0;
    reload_first_read = -1;
    reload_last_read = -1;
    foreach (reload_sole[i])
      reload_sole[i] = 0;
    row_window.delete();
  endfunction

  // Iteration i reads its copy in the stage from 16 + 6i to 22 + 6i cycles
  // after the pixel is sampled.
  function automatic bit reads_reloading_row(pixel_result_t r, longint sampled);
    int readers;
    int reader;
    if (r.behind || frame_number != reload_frame || row < reload_first_row || row > reload_last_row)
      return 0;
    readers = 0;
    reader = -1;
    for (int i = 0; i < ITERATIONS; i++)
      if (r.cell_y[i] == reload_tile_row) begin
        readers++;
        reader = i;
        if (r.cell_x[i] >= 16)
          reload_far_cells++;
        if (reload_first_read < 0 || sampled + 16 + 6 * i < reload_first_read)
          reload_first_read = sampled + 16 + 6 * i;
        if (sampled + 22 + 6 * i > reload_last_read)
          reload_last_read = sampled + 22 + 6 * i;
      end
    if (readers == 0)
      return 0;
    reload_pixels++;
    if (readers == 1 && !r.depth_error)
      reload_sole[reader]++;
    return 1;
  endfunction

  function automatic void clear_reach();
    reach_pixels = 0;
    foreach (reach_moved[i])
      reach_moved[i] = 0;
  endfunction

  function automatic void note_reach(pixel_result_t r);
    if (r.behind)
      return;
    reach_pixels++;
    for (int i = 0; i < ITERATIONS; i++)
      if (model.output_moves(r, i))
        reach_moved[i]++;
  endfunction

  function automatic bit needs_lines(pixel_result_t r);
    if (r.behind)
      return 0;
    return r.line_needed[0] || r.line_needed[1] || r.line_needed[2] || r.line_needed[3];
  endfunction

  function automatic void clear_row_steps();
    source_u.delete();
    source_v.delete();
    largest_row_step = 0.0;
    largest_step_u = 0.0;
    largest_step_v = 0.0;
    largest_step_row = -1;
    largest_step_column = -1;
    row_step_largest.delete();
  endfunction

  function automatic void note_row_step(pixel_result_t r);
    int key;
    real step_u;
    real step_v;
    real distance;
    if (r.behind)
      return;
    key = 4096 * r.y + r.x;
    source_u[key] = int'(r.pu[ITERATIONS - 1]);
    source_v[key] = int'(r.pv[ITERATIONS - 1]);
    if (r.y == 0 || !source_u.exists(key - 4096))
      return;
    step_u = real'(source_u[key] - source_u[key - 4096]) / 64.0;
    step_v = real'(source_v[key] - source_v[key - 4096]) / 64.0;
    distance = $sqrt(step_u * step_u + step_v * step_v);
    if (!row_step_largest.exists(r.y) || distance > row_step_largest[r.y])
      row_step_largest[r.y] = distance;
    if (distance > largest_row_step) begin
      largest_row_step = distance;
      largest_step_u = step_u;
      largest_step_v = step_v;
      largest_step_row = r.y;
      largest_step_column = r.x;
    end
  endfunction

  function automatic void clear_denominators();
    row_start_denominator.delete();
    row_end_denominator.delete();
    largest_denominator = 0;
    smallest_exponent = 47;
    largest_exponent = -1;
  endfunction

  function automatic void note_denominator(int x, int y, longint denominator, int exponent, bit behind);
    if (x == 0)
      row_start_denominator[y] = denominator;
    if (x == int'(active.out_width) - 1)
      row_end_denominator[y] = denominator;
    if (behind)
      return;
    if (denominator > largest_denominator)
      largest_denominator = denominator;
    if (exponent < smallest_exponent)
      smallest_exponent = exponent;
    if (exponent > largest_exponent)
      largest_exponent = exponent;
  endfunction

  function automatic string where(expected_t e);
    return $sformatf("frame %0d pixel (%0d, %0d)", e.frame, e.result.x, e.result.y);
  endfunction

  // Take the frame start whose outcome the test reads back. COMMIT is set
  // before it, so the copy happens whichever way the write falls.
  function automatic void take_loose_frame_start(longint sampled);
    loose_marker = 0;
    loose_edge = sampled;
    active = registers::params_from_words(shadow);
    active_cleared = 0;
    active_enable = 0;
    frame_start_edge = sampled;
    first_pixel_seen = 1;
    row = -1;
    column = 0;
    frame_defined = 0;
    $display("[%0d] frame %0d starts with a register write close by", sampled, frame_number);
  endfunction

  function automatic void settle_loose_frame(bit enable_taken, bit commit_pending);
    active_enable = enable_taken;
    shadow[REG_CTRL >> 2][1] = commit_pending;
    if (enable_taken) begin
      markers.push_back(loose_edge);
      if (loose_edge > last_entry)
        last_entry = loose_edge;
    end
  endfunction

  // inputs
  function automatic void take_frame_start(longint sampled, bit with_valid);
    void'(short_row());
    short_frame();
    frame_number++;
    if (loose_marker) begin
      take_loose_frame_start(sampled);
      return;
    end
    if (shadow[REG_CTRL >> 2][1]) begin
      active = registers::params_from_words(shadow);
      active_cleared = 0;
      shadow[REG_CTRL >> 2][1] = 1'b0;
    end
    active_enable = shadow[REG_CTRL >> 2][0] && !active_cleared;
    frame_start_edge = sampled;
    first_pixel_seen = 0;
    reload_low = -1;
    reload_high = -1;
    row = -1;
    column = 0;
    frame_defined = 1;
    if (!active_enable) begin
      if (active_cleared && shadow[REG_CTRL >> 2][0])
        $display("[%0d] frame %0d starts idle, with ENABLE set but no set committed since the core reset", sampled,
                 frame_number);
      else
        $display("[%0d] frame %0d starts disabled", sampled, frame_number);
      return;
    end
    $display("[%0d] frame %0d starts, %0d x %0d", sampled, frame_number, active.out_width, active.out_height);
    frame_params[frame_number] = active;
    markers.push_back(sampled);
    last_entry = sampled;
    model.set_params(active);
    model.start_frame();
    model.invalidate();
    add_frame_regions(active);
    first_miss_pending = 1;
    request_pending = 0;
    if (with_valid) begin
      break_rule("frame start with tg_valid");
      undefine();
    end
  endfunction

  function automatic void take_pixel(longint sampled, bit line_start);
    expected_t e;
    bit refused;
    bit unknown;
    int new_misses;
    int last;

    if (!active_enable)
      return;
    pixels_in++;
    if (line_start) begin
      if (short_row())
        undefine();
      row++;
      column = 0;
      if (frame_defined && row < int'(active.out_height))
        model.start_row(row);
      if (verbose_rows)
        $display("[%0d] frame %0d row %0d", sampled, frame_number, row);
    end
    if (!first_pixel_seen) begin
      first_pixel_seen = 1;
      if (sampled - frame_start_edge < FRAME_LEAD) begin
        break_rule($sformatf("first pixel %0d cycles after the frame start", sampled - frame_start_edge));
        undefine();
      end
    end
    if (row < 0) begin
      break_rule("pixel before the frame's first line start");
      undefine();
    end
    if (row >= int'(active.out_height) || column >= int'(active.out_width)) begin
      break_rule($sformatf("pixel (%0d, %0d) outside the %0d x %0d frame", column, row, active.out_width, active.out_height));
      undefine();
    end

    e.sampled = sampled;
    e.frame = frame_number;
    e.line_start = line_start;
    e.check = frame_defined;
    e.tolerant = 0;
    e.refused = 0;
    e.stale_depth = 0;
    if (frame_defined) begin
      e.result = model.pixel(column);
      if (measure_row_steps)
        note_row_step(e.result);
      note_denominator(e.result.x, e.result.y, longint'(e.result.nd), e.result.k, e.result.behind);

      // mark the depth rows past the initial load of L(0) to L(0) + 3
      if (row == 0 && column == 0) begin
        reload_low = longint'(depth_address(active, 0, e.result.window_base + 4));
        reload_high = longint'(depth_address(active, 0, 4096));
      end
      new_misses = model.lookup(e.result, sampled, refused, unknown);
      e.refused = refused;
      e.tolerant = unknown || (allow_late && needs_lines(e.result));
      if (refused)
        refusals++;
      if (e.tolerant)
        tolerant_pixels++;
      // A pixel that reads a depth word whose burst failed takes whatever the
      // word holds, so only its error count is checked, and its lookups leave
      // every line in an unknown state.
      e.stale_depth = reads_spoiled_cell(e.result);
      if (e.stale_depth) begin
        e.tolerant = 1;
        model.forget_lines();
      end
      if (frame_number == reload_frame && row >= 0 && !row_window.exists(row))
        row_window[row] = e.result.window_base;
      if (reads_reloading_row(e.result, sampled) || e.result.depth_error || e.stale_depth)
        depth_errors++;

      // note the frame's first miss for the request latency
      if (first_miss_pending && needs_lines(e.result)) begin
        if (new_misses > 0 && !refused && !unknown) begin
          request_pending = 1;
          queue_busy = 0;
          first_miss_edge = sampled;
        end
        if (new_misses > 0 || refused || unknown)
          first_miss_pending = 0;
      end

      // count the positions reached by pixels that are checked exactly
      last = ITERATIONS - 1;
      if (measure_reach && !e.refused && !e.tolerant)
        note_reach(e.result);
      if (!e.refused && !e.tolerant) begin
        if (e.result.behind) begin
          behind_pixels++;
        end else begin
          fraction_u[int'(e.result.pu[last]) & 63]++;
          fraction_v[int'(e.result.pv[last]) & 63]++;
          if (!(e.result.texel_inside[0] && e.result.texel_inside[1] && e.result.texel_inside[2]
                && e.result.texel_inside[3]))
            outside_pixels++;
          if (!(e.result.texel_inside[0] || e.result.texel_inside[1] || e.result.texel_inside[2]
                || e.result.texel_inside[3]))
            border_only_pixels++;
        end
        if (column > 0 && column % 64 == 0)
          tile_starts++;
      end
    end
    expected.push_back(e);
    last_entry = sampled;
    column++;
  endfunction

  function automatic void take_inputs(longint sampled);
    // Judge a line start without tg_valid before a frame start in the same
    // cycle takes its ENABLE, because only the frame start's own pixel is
    // judged by the ENABLE that it takes.
    if (tg_line_start === 1'b1 && tg_valid !== 1'b1 && active_enable)
      break_rule("line start without tg_valid");

    if (tg_frame_start === 1'b1) begin
      take_frame_start(sampled, tg_valid === 1'b1);
    end else begin
      if (tg_valid === 1'b1 && tg_line_start === 1'b1) begin
        if (sampled - last_line_start < LINE_SPACING && active_enable) begin
          break_rule($sformatf("line starts %0d cycles apart", sampled - last_line_start));
          undefine();
        end
        last_line_start = sampled;
      end
      if (tg_valid === 1'b1)
        take_pixel(sampled, tg_line_start === 1'b1);
    end

    // count a ninth valid cycle in a row
    if (tg_valid === 1'b1) begin
      valid_run++;
      if (valid_run > MAX_RUN && active_enable) begin
        break_rule("nine valid cycles in a row");
        undefine();
      end
    end else begin
      valid_run = 0;
    end
    count_broken_rules();
  endfunction

  // outputs
  function automatic void check_pixel(expected_t e, longint launch);
    int latency;
    logic [29:0] border;
    logic [29:0] want;

    latency = int'(launch - e.sampled);
    if (latency != LATENCY_OUT)
      bench_error($sformatf("[%0d] %s left after %0d cycles, not %0d", edge_count, where(e), latency, LATENCY_OUT));
    if (latency > out_latency_max)
      out_latency_max = latency;
    pixels_out++;
    if (first_out_edge < 0)
      first_out_edge = launch;
    last_out_edge = launch;
    stream_pixels++;
    if (!e.check)
      return;

    pixels_checked++;
    if (px_line_start !== e.line_start)
      bench_error($sformatf("[%0d] %s has px_line_start %b, not %b", edge_count, where(e), px_line_start, e.line_start));
    // A pixel that read a stale depth word has an undefined position, so it
    // may or may not count a late fill.
    if (e.stale_depth) begin
      stale_pixels++;
      return;
    end
    border = frame_params[e.frame].border;
    want = e.refused ? border : e.result.rgb;
    if (px_rgb === want) begin
      if (!e.tolerant && !e.refused)
        exact_pixels[e.frame] = exact_pixels.exists(e.frame) ? exact_pixels[e.frame] + 1 : 1;
      if (e.tolerant && !e.refused && want == border)
        hidden_late++;
      return;
    end
    if (e.tolerant && !e.refused && px_rgb === border) begin
      late_border++;
      return;
    end
    mismatches++;
    bench_error($sformatf("[%0d] %s is %h, expected %h%s", edge_count, where(e), px_rgb, want,
                          e.refused ? " (border colour of a certain refusal)" : ""));
    if (diagnosed < DIAGNOSED) begin
      diagnosed++;
      diagnose(e, px_rgb);
    end
  endfunction

  function automatic void check_outputs(longint launch);
    expected_t e;
    longint marker;

    // check the pixel
    if (px_valid === 1'b1) begin
      if (expected.size() == 0) begin
        bench_error($sformatf("[%0d] px_valid with no pixel in flight", edge_count));
      end else begin
        e = expected.pop_front();
        check_pixel(e, launch);
      end
      last_rgb = px_rgb;
      have_last_rgb = 1;
    end else begin
      if (px_valid !== 1'b0)
        bench_error($sformatf("[%0d] px_valid is %b", edge_count, px_valid));
      if (have_last_rgb && px_rgb !== last_rgb)
        bench_error($sformatf("[%0d] px_rgb changed to %h while px_valid is low", edge_count, px_rgb));
      while (expected.size() > 0 && expected[0].sampled + LATENCY_OUT <= launch) begin
        e = expected.pop_front();
        bench_error($sformatf("[%0d] %s never left the block", edge_count, where(e)));
      end
    end

    // check the frame marker
    if (px_frame_start === 1'b1) begin
      if (markers.size() == 0) begin
        bench_error($sformatf("[%0d] px_frame_start without a frame start", edge_count));
      end else begin
        marker = markers.pop_front();
        if (launch - marker != LATENCY_OUT)
          bench_error($sformatf("[%0d] px_frame_start %0d cycles after its frame start", edge_count, launch - marker));
      end
    end else begin
      if (px_frame_start !== 1'b0)
        bench_error($sformatf("[%0d] px_frame_start is %b", edge_count, px_frame_start));
      while (markers.size() > 0 && markers[0] + LATENCY_OUT <= launch) begin
        marker = markers.pop_front();
        bench_error($sformatf("[%0d] no px_frame_start for the frame start at %0d", edge_count, marker));
      end
    end
  endfunction

  function automatic void watch_requests(longint launch);
    bit attr_ok;
    int kind;
    int latency;
    kind = region_kind(m_axi_araddr, 7'h0, attr_ok);

    // time a newly presented address
    if (m_axi_arvalid === 1'b1 && !ar_waiting) begin
      if (request_pending && kind != 0)
        queue_busy = 1;
      if (request_pending && kind == 0) begin
        latency = int'(launch - first_miss_edge);
        request_pending = 0;
        if (queue_busy) begin
          $display("[%0d] request latency not taken: a depth load shared the queue", edge_count);
        end else begin
          if (latency != latency_request(ITERATIONS))
            bench_error($sformatf("[%0d] request latency %0d cycles, not %0d", edge_count, latency, latency_request(ITERATIONS)));
          if (latency > request_latency_max)
            request_latency_max = latency;
          request_latency_samples++;
        end
      end
    end
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && kind == 0) begin
      if (requested.exists(m_axi_araddr))
        requested[m_axi_araddr]++;
      else
        requested[m_axi_araddr] = 1;
    end
    ar_waiting = (m_axi_arvalid === 1'b1) && (m_axi_arready !== 1'b1);
  endfunction

  // Monitor at the falling edge: inputs seen here are sampled by rising edge
  // edge_count + 1, outputs seen here were launched by rising edge edge_count.
  always @(negedge core_clk) begin
    longint launch;
    edge_count++;
    launch = edge_count;

    // check the outputs launched at an edge that sampled the reset
    if (reset_previous && started) begin
      if (px_valid !== 1'b0 || px_frame_start !== 1'b0)
        bench_error($sformatf("[%0d] px_valid %b px_frame_start %b during core reset", edge_count, px_valid, px_frame_start));
    end

    if (!core_rst_n) begin
      if (!reset_previous)
        $display("[%0d] core reset", edge_count);
      core_reset();
      started = 1;
    end else if (started) begin
      if (!reset_previous) begin
        check_outputs(launch);
        watch_requests(launch);
      end
      take_inputs(edge_count + 1);
    end
    reset_previous = !core_rst_n;
  end

  // per-line request counts against the model's misses
  function automatic void check_requests(bit required, string label);
    int model_count [logic [39:0]];
    int lines;
    int differences;
    if (model.unknown_seen) begin
      if (required)
        bench_error($sformatf("%s: line requests cannot be checked, some lines were in an unknown state", label));
      else
        $display("%s: line requests not checked, some lines were in an unknown state", label);
      model.requests.delete();
      requested.delete();
      model.unknown_seen = 0;
      return;
    end
    foreach (model.requests[i]) begin
      if (model_count.exists(model.requests[i]))
        model_count[model.requests[i]]++;
      else
        model_count[model.requests[i]] = 1;
    end
    lines = 0;
    differences = 0;
    foreach (model_count[address]) begin
      lines += model_count[address];
      if (!requested.exists(address) || requested[address] != model_count[address]) begin
        differences++;
        bench_error($sformatf("%s: line %h requested %0d times, model misses %0d", label, address,
                              requested.exists(address) ? requested[address] : 0, model_count[address]));
      end
    end
    foreach (requested[address])
      if (!model_count.exists(address)) begin
        differences++;
        bench_error($sformatf("%s: line %h requested %0d times, model misses 0", label, address, requested[address]));
      end
    $display("%s: %0d texel line requests checked against the model, %0d differ", label, lines, differences);
    model.requests.delete();
    requested.delete();
    model.unknown_seen = 0;
  endfunction

  // Localise a wrong pixel: print the model's values, then look for a rounded
  // position near the model's, or border substitutions, that give the output.
  function automatic pixel_result_t moved(pixel_result_t r, longint qu, longint qv);
    pixel_result_t m;
    m = r;
    m.qu = 21'(qu);
    m.qv = 21'(qv);
    m.xi = int'(qu >>> 5);
    m.yi = int'(qv >>> 5);
    m.fx = 5'(qu);
    m.fy = 5'(qv);
    model.footprint(m);
    return m;
  endfunction

  function automatic string stage_of(pixel_result_t r, longint qu, longint qv);
    string stages;
    stages = "";
    if (((longint'(r.u0) + 1) >>> 1) == qu && ((longint'(r.v0) + 1) >>> 1) == qv)
      stages = {stages, " = evaluator position at w0 without refinement"};
    for (int i = 0; i < ITERATIONS; i++)
      if (((longint'(r.pu[i]) + 1) >>> 1) == qu && ((longint'(r.pv[i]) + 1) >>> 1) == qv)
        stages = {stages, $sformatf(" = position after iteration %0d", i)};
    return stages;
  endfunction

  function automatic void diagnose(expected_t e, logic [29:0] got);
    pixel_result_t r;
    pixel_result_t m;
    params_t saved;
    longint best_u;
    longint best_v;
    longint best_distance;
    longint distance;
    bit found;
    logic [29:0] border;

    r = e.result;
    saved = model.params;
    model.params = frame_params[e.frame];
    border = frame_params[e.frame].border;

    $display("  %s, input edge %0d", where(e), e.sampled);
    $display("  row: t %0d h %h %h %h / %h %h %h / %h %h %h window base %0d", r.t,
             r.h[0], r.h[1], r.h[2], r.h[3], r.h[4], r.h[5], r.h[6], r.h[7], r.h[8], r.window_base);
    $display("  evaluator: nu %0d nv %0d nd %0d behind %b k %0d r1 %0d u0 %0d v0 %0d eu %0d ev %0d",
             r.nu, r.nv, r.nd, r.behind, r.k, r.r1, r.u0, r.v0, r.eu, r.ev);
    for (int i = 0; i < ITERATIONS; i++)
      $display("  iteration %0d: cell (%0d, %0d) fraction (%0d, %0d) window %b%b w %0d d %0d position (%0d, %0d)",
               i, r.cell_x[i], r.cell_y[i], r.depth_fx[i], r.depth_fy[i], r.window_low[i], r.window_high[i],
               r.w[i], r.d[i], r.pu[i], r.pv[i]);
    $display("  footprint: rounded (%0d, %0d) texel (%0d, %0d) weights (%0d, %0d) inside %b%b%b%b needed %b%b%b%b",
             r.qu, r.qv, r.xi, r.yi, r.fx, r.fy, r.texel_inside[0], r.texel_inside[1], r.texel_inside[2],
             r.texel_inside[3], r.line_needed[0], r.line_needed[1], r.line_needed[2], r.line_needed[3]);
    $display("  texels %h %h %h %h, model %h, output %h, border %h", r.texel[0], r.texel[1], r.texel[2], r.texel[3],
             r.rgb, got, border);

    if (got == border) begin
      $display("  diagnosis: border colour where the model has a value, from a late fill, a refusal or the behind or inside decision");
      model.params = saved;
      return;
    end
    if (r.behind) begin
      $display("  diagnosis: the model finds the pixel behind (nd <= 0), the block does not");
      model.params = saved;
      return;
    end

    // try nearby positions
    found = 0;
    best_distance = 0;
    best_u = 0;
    best_v = 0;
    for (longint dv = -SEARCH; dv <= SEARCH; dv++)
      for (longint du = -SEARCH; du <= SEARCH; du++) begin
        m = moved(r, longint'(r.qu) + du, longint'(r.qv) + dv);
        if (model.blend(m) == got) begin
          distance = (du < 0 ? -du : du) + (dv < 0 ? -dv : dv);
          if (!found || distance < best_distance) begin
            found = 1;
            best_distance = distance;
            best_u = longint'(r.qu) + du;
            best_v = longint'(r.qv) + dv;
          end
        end
      end
    if (found) begin
      $display("  diagnosis: the output is the blend at rounded position (%0d, %0d), (%0d, %0d) 32nds of a texel from the model's%s",
               best_u, best_v, best_u - longint'(r.qu), best_v - longint'(r.qv), stage_of(r, best_u, best_v));
      model.params = saved;
      return;
    end

    // try texels taken as outside
    for (int subset = 1; subset < 16; subset++) begin
      m = r;
      for (int n = 0; n < 4; n++)
        if (subset[n])
          m.texel[n] = border;
      if (model.blend(m) == got) begin
        $display("  diagnosis: the output is the model's blend with texels %b replaced by the border colour", 4'(subset));
        model.params = saved;
        return;
      end
    end

    // compare the channels
    for (int channel = 0; channel < 3; channel++)
      if (got[10 * channel +: 10] != r.rgb[10 * channel +: 10])
        $display("  channel %0d differs: %0d against %0d", channel, got[10 * channel +: 10], r.rgb[10 * channel +: 10]);
    $display("  diagnosis: no nearby position or border substitution gives the output, so the texel data or the filter differs");
    model.params = saved;
  endfunction

endmodule
