`timescale 1ns/1ps

// Fatsia-PTW top-level testbench

module ptw_tb;

  import ptw_pkg::*;
  import ptw_model_pkg::*;
  import ptw_bench_pkg::*;

  localparam logic [39:0] TEX_BASE_A = 40'h12_3400_0000;
  localparam logic [39:0] TEX_BASE_B = 40'h13_5600_0080;
  localparam logic [39:0] DEPTH_BASE_A = 40'h0A_0000_0000;
  localparam logic [39:0] DEPTH_BASE_B = 40'h0B_0001_0000;

  localparam longint WATCHDOG_CYCLES = 320000;
  localparam int DRAIN_CYCLES = 6000;

  // clocks and resets
  real period_ns = 0.925926;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;

  // ports
  logic         tg_valid;
  logic         tg_line_start;
  logic         tg_frame_start;
  logic         px_valid;
  logic [29:0]  px_rgb;
  logic         px_line_start;
  logic         px_frame_start;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned test_state = 1;
  longint cycle = 0;
  longint test_start = 0;

  ptw dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .tg_valid(tg_valid),
    .tg_line_start(tg_line_start),
    .tg_frame_start(tg_frame_start),
    .px_valid(px_valid),
    .px_rgb(px_rgb),
    .px_line_start(px_line_start),
    .px_frame_start(px_frame_start),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tg_driver tg (
    .clk(core_clk),
    .tg_valid(tg_valid),
    .tg_line_start(tg_line_start),
    .tg_frame_start(tg_frame_start)
  );

  axil_master axil (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .awaddr(s_axil_awaddr),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .bresp(s_axil_bresp),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .araddr(s_axil_araddr),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp)
  );

  axi_read_slave slave (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arcache(m_axi_arcache),
    .arprot(m_axi_arprot),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  ptw_scoreboard #(
    .ITERATIONS(ITERATIONS)
  ) sb (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tg_valid(tg_valid),
    .tg_line_start(tg_line_start),
    .tg_frame_start(tg_frame_start),
    .px_valid(px_valid),
    .px_rgb(px_rgb),
    .px_line_start(px_line_start),
    .px_frame_start(px_frame_start),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp)
  );

  // Both clocks come from this one process, so that every rising edge of
  // cfg_clk falls in the same time step as a rising edge of core_clk. R10,
  // port registers on gated branches, and R11, rows too narrow for taps, are
  // matters of the layout, which a simulation cannot see.
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.925926;
    half = period_ns / 2.0;
    #(half);
    forever begin
      core_clk = 1;
      cfg_clk = 1;
      #(half);
      core_clk = 0;
      #(half);
      core_clk = 1;
      cfg_clk = 0;
      #(half);
      core_clk = 0;
      #(half);
    end
  end

  // stop a run that hangs
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      bench_error($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish();
    end
  end

  // Check the control outputs in every cycle from the first edge that samples
  // each reset, and the payload outputs with their valid. Only a four-state
  // simulator can see an unknown value.
  bit core_reset_sampled = 0;
  bit cfg_reset_sampled = 0;
  int unknown_reports = 0;

  task automatic unknown_output(string name);
    if (unknown_reports < 10)
      bench_error($sformatf("[%0d] %s is unknown", cycle, name));
    unknown_reports++;
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0)
      core_reset_sampled = 1;
    if (core_reset_sampled) begin
      if ($isunknown({px_valid, px_line_start, px_frame_start}))
        unknown_output("a pixel output");
      if (px_valid === 1'b1 && $isunknown(px_rgb))
        unknown_output("px_rgb");
      if ($isunknown({m_axi_arvalid, m_axi_rready, m_axi_arlen, m_axi_arsize, m_axi_arburst}))
        unknown_output("an AXI4 read control output");
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arcache, m_axi_arprot}))
        unknown_output("the AR payload");
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_rst_n === 1'b0)
      cfg_reset_sampled = 1;
    if (cfg_reset_sampled) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        unknown_output("an AXI4-Lite control output");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
        unknown_output("s_axil_bresp");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp}))
        unknown_output("the AXI4-Lite read payload");
    end
  end

  // Note the core edges that take a register write, a frame start and a line
  // start without a pixel. A cfg_clk edge follows a core_clk falling edge at
  // which cfg_clk is low.
  longint write_edge = -1;
  longint frame_start_edge = -1;
  longint lone_line_start_edge = -1;

  always @(negedge core_clk) begin
    if (tg_frame_start === 1'b1)
      frame_start_edge = cycle + 1;
    if (tg_line_start === 1'b1 && tg_valid !== 1'b1)
      lone_line_start_edge = cycle + 1;
    if (cfg_clk === 1'b0 && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && s_axil_wvalid === 1'b1
        && s_axil_wready === 1'b1)
      write_edge = cycle + 1;
  end

  // count the pixels, markers and read requests at the ports
  longint pixels_seen = 0;
  longint markers_seen = 0;
  longint requests_seen = 0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (px_valid === 1'b1)
        pixels_seen++;
      if (px_frame_start === 1'b1)
        markers_seen++;
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
        requests_seen++;
    end
  end

  function automatic int saturated(int count);
    return (count > 65535) ? 65535 : count;
  endfunction

  // access registers through the master's queues
  task automatic wait_write(input int id, output bit done);
    while (axil.writes_finished <= id)
      @(posedge cfg_clk);
    done = axil.write_done[id];
  endtask

  task automatic wait_read(input int id, output logic [31:0] data, output bit done);
    while (axil.reads_finished <= id)
      @(posedge cfg_clk);
    done = axil.read_done[id];
    data = axil.read_value[id];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit done;
    int id;
    id = axil.submit_write(address, data, strobe, random_range(test_state, 0, 2));
    wait_write(id, done);
    if (!done)
      bench_error($sformatf("[%0d] write of %h to %h not completed", cycle, data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    int id;
    id = axil.submit_read(address);
    wait_read(id, data, done);
    if (!done)
      bench_error($sformatf("[%0d] read of %h not completed", cycle, address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want)
      bench_error($sformatf("[%0d] %s: register %h reads %h, expected %h", cycle, label, address, data, want));
  endtask

  task automatic write_params(params_t p);
    for (logic [11:0] address = REG_OUT_SIZE; address <= REG_DEPTH_MARGIN; address += 4)
      reg_write(address, registers::param_word(p, address));
    for (int j = 0; j < 36; j++)
      reg_write(REG_COEF + 12'(4 * j), p.coef[j]);
  endtask

  task automatic control(bit enable, bit commit);
    reg_write(REG_CTRL, {30'b0, commit, enable});
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_row(int frame, int row_index, int column_index = 0);
    longint limit;
    limit = cycle + 40000;
    while (!(sb.frame_number > frame || (sb.frame_number == frame && (sb.row > row_index
             || (sb.row == row_index && sb.column >= column_index))))) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        bench_error($sformatf("[%0d] frame %0d row %0d never came", cycle, frame, row_index));
        return;
      end
    end
  endtask

  // wait until no pixel, marker or burst is in flight, then check STATUS
  task automatic drain(string label);
    longint limit;
    logic [31:0] status;
    logic [31:0] want;
    limit = cycle + DRAIN_CYCLES;
    while (sb.expected.size() > 0 || sb.markers.size() > 0 || slave.outstanding() > 0 || m_axi_arvalid === 1'b1) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        bench_error($sformatf("[%0d] %s: not drained, %0d pixels and %0d bursts in flight", cycle, label,
                              sb.expected.size(), slave.outstanding()));
        return;
      end
    end
    // Poll until the block is idle, because depth loads for rows ahead can
    // still be on their way after the last pixel.
    do begin
      wait_cycles(16);
      reg_read(REG_STATUS, status);
      if (cycle > limit) begin
        bench_error($sformatf("[%0d] %s: STATUS stays busy, %0d bursts in flight", cycle, label, slave.outstanding()));
        break;
      end
    end while (status[1] !== 1'b0 || slave.outstanding() > 0);
    want = {29'b0, sb.shadow_word(REG_CTRL)[1], 1'b0, sb.active_enable};
    if (status[2:0] !== want[2:0])
      bench_error($sformatf("[%0d] %s: STATUS %b after the drain, expected %b", cycle, label, status[2:0], want[2:0]));
    $display("[%0d] %s: drained, %0d pixels out, %0d checked, %0d bursts", cycle, label, sb.pixels_out,
             sb.pixels_checked, slave.accepted);
  endtask

  // Compare the error counters with the pixels seen. A pixel that may be late
  // or refused is counted once, so the late and refused counters together equal
  // the border pixels that differ from the model.
  task automatic check_counters(string label, bit input_only = 0);
    logic [31:0] late;
    logic [31:0] refused;
    logic [31:0] depth;
    logic [31:0] axi;
    logic [31:0] input_rules;
    int border_pixels;
    int total;

    reg_read(REG_ERR_LATE, late);
    reg_read(REG_ERR_REFUSED, refused);
    reg_read(REG_ERR_DEPTH, depth);
    reg_read(REG_ERR_AXI, axi);
    reg_read(REG_ERR_INPUT, input_rules);
    $display("[%0d] %s: ERR_LATE %0d ERR_REFUSED %0d ERR_DEPTH %0d ERR_AXI %0d ERR_INPUT %0d", cycle, label,
             late, refused, depth, axi, input_rules);
    $display("[%0d] %s: expected refusals %0d, tolerant border pixels %0d of %0d tolerant, depth %0d, AXI %0d, input %0d",
             cycle, label, sb.refusals, sb.late_border, sb.tolerant_pixels, sb.depth_errors, slave.error_bursts,
             sb.input_errors);

    if (int'(input_rules) != saturated(sb.input_errors))
      bench_error($sformatf("%s: ERR_INPUT %0d, expected %0d", label, input_rules, saturated(sb.input_errors)));
    if (int'(axi) != saturated(slave.error_bursts))
      bench_error($sformatf("%s: ERR_AXI %0d, expected %0d error bursts", label, axi, slave.error_bursts));
    if (!input_only) begin
      if (int'(depth) != saturated(sb.depth_errors))
        bench_error($sformatf("%s: ERR_DEPTH %0d, model %0d", label, depth, sb.depth_errors));
      border_pixels = sb.refusals + sb.late_border;
      total = int'(late) + int'(refused);
      if (int'(refused) < sb.refusals)
        bench_error($sformatf("%s: ERR_REFUSED %0d, below the %0d certain refusals", label, refused, sb.refusals));
      if (total < border_pixels || total > border_pixels + sb.hidden_late + sb.stale_pixels)
        bench_error($sformatf("%s: ERR_LATE + ERR_REFUSED = %0d, border pixels differing from the model %0d (%0d more hidden, %0d stale)",
                              label, total, border_pixels, sb.hidden_late, sb.stale_pixels));
      if (sb.tolerant_pixels == 0 && late != 0)
        bench_error($sformatf("%s: ERR_LATE %0d where no late fill can occur", label, late));
    end

    // clear the counters
    reg_write(REG_ERR_LATE, 32'h1);
    reg_write(REG_ERR_REFUSED, 32'h1);
    reg_write(REG_ERR_DEPTH, 32'h1);
    reg_write(REG_ERR_AXI, 32'h1);
    reg_write(REG_ERR_INPUT, 32'h1);
    sb.clear_phase();
    slave.error_bursts = 0;
    reg_expect(REG_ERR_LATE, 32'h0, "cleared ERR_LATE");
    reg_expect(REG_ERR_INPUT, 32'h0, "cleared ERR_INPUT");
  endtask

  task automatic set_latency(int latency, int ar_stall_percent, int r_gap_percent);
    slave.latency = latency;
    slave.ar_stall_percent = ar_stall_percent;
    slave.r_gap_percent = r_gap_percent;
    sb.fill_margin = latency + 300;
    sb.model.fill_margin = latency + 300;
  endtask

  task automatic tg_wait();
    while (!tg.done())
      @(negedge core_clk);
  endtask

  task automatic frame(int rows, int width);
    tg.frame_start();
    repeat (rows)
      tg.row(width);
    tg_wait();
  endtask

  // start a core reset exactly where an R or AR transfer completes
  task automatic core_reset_at_transfer(output bit collided);
    int waited;
    collided = 0;
    waited = 0;
    while (!collided && waited < 4000) begin
      @(posedge core_clk);
      #(2 * DRIVE_DELAY);
      waited++;
      if ((m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) || (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1))
        collided = 1;
    end
    tg.stop = 1;
    core_rst_n = 0;
    $display("[%0d] core reset asserted with %s", cycle,
             !collided ? "no transfer" : (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) ? "an R beat at the edge" : "an AR at the edge");
    if (!collided)
      bench_error("no AXI4 transfer to meet the core reset edge");
  endtask

  task automatic release_core_reset_with_frame_start();
    tg.stop = 0;
    @(negedge core_clk);
    tg.frame_start();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    $display("[%0d] core reset released with a frame start in the first cycle", cycle);
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 0;
    wait_cycles(cycles);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    @(posedge core_clk);
    tainted_line.delete();
  endtask

  // Send a frame start, or a line start without a pixel, that the core samples
  // offset edges after the edge that takes a register write. From a cfg_clk
  // edge the write is taken twelve core edges later, and the input offset + 12.
  task automatic write_against_input(int offset, bit frame_event, logic [11:0] address, logic [31:0] data,
                                     output int measured);
    bit done;
    int id;
    tg_wait();
    @(posedge cfg_clk);
    #(2 * DRIVE_DELAY);
    tg.idle(offset + 10);
    if (frame_event)
      tg.frame_start();
    else
      tg.lone_line_start();
    repeat (4)
      @(posedge cfg_clk);
    #(2 * DRIVE_DELAY);
    id = axil.submit_write(address, data, 4'hF, 0);
    wait_write(id, done);
    tg_wait();
    wait_cycles(8);
    measured = int'((frame_event ? frame_start_edge : lone_line_start_edge) - write_edge);
    if (!done || measured != offset)
      bench_error($sformatf("[%0d] input sampled %0d edges after the write to %h, not %0d", cycle, measured, address,
                            offset));
  endtask

  // Write ENABLE and COMMIT close to a frame start, with COMMIT already set
  // and ENABLE clear. The copy takes the values before a write at its own
  // edge, and a COMMIT written there stays set, so after the frame start
  // exactly one of active ENABLE and pending COMMIT is set, and the written
  // ENABLE is taken only by frame starts after the write.
  task automatic frame_start_against_writes();
    int offsets [9];
    logic [31:0] status;
    int measured;
    bit taken_before;
    offsets = '{-3, -2, -1, 0, 1, 2, 3, 4, 16};
    taken_before = 0;
    foreach (offsets[i]) begin
      control(0, 1);
      tg.frame_start();
      tg_wait();
      wait_cycles(8);
      control(0, 1);
      sb.loose_marker = 1;
      write_against_input(offsets[i], 1, REG_CTRL, 32'h3, measured);
      reg_read(REG_STATUS, status);
      sb.settle_loose_frame(status[0], status[2]);
      $display("[%0d] frame start %0d edges after a CTRL write: active ENABLE %b, COMMIT pending %b", cycle,
               measured, status[0], status[2]);
      if (status[0] === status[2])
        bench_error($sformatf("frame start %0d edges after a CTRL write: active ENABLE and pending COMMIT both %b",
                              measured, status[0]));
      if (offsets[i] <= 0 && status[0] !== 1'b0)
        bench_error($sformatf("frame start %0d edges after a CTRL write took the written ENABLE", measured));
      if (taken_before && status[0] !== 1'b1)
        bench_error($sformatf("frame start %0d edges after a CTRL write missed it, though an earlier one took it",
                              measured));
      if (status[0] === 1'b1)
        taken_before = 1;
    end
    if (!taken_before)
      bench_error("no frame start after a CTRL write took the written ENABLE");
  endtask

  // check the register file after a cfg reset, field by field
  task automatic check_register_file();
    logic [31:0] data;
    logic [31:0] mask;
    logic [11:0] unlisted [6];
    logic [31:0] old_value;
    bit write_done;
    bit read_done;
    logic [31:0] read_data;
    int write_id;
    int read_id;

    $display("[%0d] register file checks", cycle);
    reg_expect(REG_ID, BLOCK_ID, "ID");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, BLOCK_ID, "ID after a write");

    // write and read back each field
    for (logic [11:0] address = REG_OUT_SIZE; address <= REG_LAST; address += 4) begin
      mask = registers::register_mask(address);
      if (mask == 0)
        continue;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, mask, "all ones");
      reg_write(address, 32'h0);
      reg_write(address, 32'hA5C3_5A3C, 4'b0101);
      reg_expect(address, 32'h00C3_003C & mask, "byte strobes");
    end

    // write and read addresses with no register
    unlisted[0] = 12'h00C;
    unlisted[1] = 12'h044;
    unlisted[2] = 12'h07C;
    unlisted[3] = 12'h094;
    unlisted[4] = 12'h190;
    unlisted[5] = 12'hFFC;
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, "unlisted address");
    end

    // start a read and a write of one register together
    reg_read(REG_BORDER, old_value);
    write_id = axil.submit_write(REG_BORDER, 32'h1555_2AAA, 4'hF, 0);
    read_id = axil.submit_read(REG_BORDER);
    wait_write(write_id, write_done);
    wait_read(read_id, read_data, read_done);
    if (axil.ar_edge >= axil.aw_edge && axil.ar_edge >= axil.w_edge) begin
      if (read_data !== 32'h1555_2AAA)
        bench_error($sformatf("read in the cycle of a write returned %h, not the written value", read_data));
    end else if (read_data !== old_value) begin
      bench_error($sformatf("read ahead of a write returned %h, not %h", read_data, old_value));
    end
    $display("[%0d] read and write together: read at cfg edge %0d, write at %0d and %0d", cycle, axil.ar_edge,
             axil.aw_edge, axil.w_edge);

    // hold a read response while a write to the same register lands
    axil.response_minimum = 8;
    axil.response_delay = 8;
    read_id = axil.submit_read(REG_W0);
    repeat (2)
      @(posedge cfg_clk);
    write_id = axil.submit_write(REG_W0, 32'h0000_1357, 4'hF, 0);
    wait_read(read_id, read_data, read_done);
    wait_write(write_id, write_done);
    axil.response_minimum = 0;
    axil.response_delay = 2;
    reg_expect(REG_W0, 32'h0000_1357, "W0 written while a read of it was held");

    // check that COMMIT shows as pending
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_STATUS, {29'b0, 1'b1, 1'b0, sb.active_enable}, "STATUS with COMMIT pending");
    reg_write(REG_CTRL, 32'h0);
  endtask

  // R1, fill budget: a full-width level warp at unit scale at 8 valid in 9
  // with no late fill. R3, tag bypass, and R5, reference aliasing at the
  // 2,300-cycle reuse distance: every line is requested exactly as often as
  // the model misses, and nothing is refused.
  task automatic test_workload();
    params_t p;
    real pixels_per_kcycle;
    int first;
    set_latency(80, 10, 5);
    depth_low = 16'h7000;
    depth_high = 16'h9000;
    p = geometry::frame_params(3520, 4, 3520, 2880, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.375, 0.0, 1.0, 1000.25);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.625, 0.0, 1.0, 1000.5);
    geometry::set_parallax(p, B_START, 2.0, 2.0);
    geometry::set_parallax(p, B_END, 2.0, 2.0);
    p.depth_margin = 4;
    write_params(p);
    control(1, 1);
    sb.start_stream();
    $display("[%0d] workload: 4 rows of 3520 pixels at 8 valid in 9", cycle);
    first = sb.frame_number + 1;
    fork
      frame(4, 3520);
      begin
        wait_row(first, 1);
        reg_expect(REG_STATUS, 32'h3, "STATUS in mid-frame");
      end
    join
    drain("workload");
    check_counters("workload");
    sb.check_requests(1, "workload");
    if (sb.stream_pixels > 1) begin
      pixels_per_kcycle = 1000.0 * real'(sb.stream_pixels) / real'(sb.last_out_edge - sb.first_out_edge + 1);
      $display("FIGURE pixels_per_kcycle %0.1f", pixels_per_kcycle);
    end else begin
      bench_error("workload: no output stream to measure");
    end
  endtask

  // Clocks run with ENABLE = 0 after a frame start, for the idle power.
  task automatic test_idle();
    params_t p;
    int accepted;
    realtime from_time;
    set_latency(40, 0, 0);
    p = geometry::frame_params(512, 4, 1024, 1024, TEX_BASE_A, DEPTH_BASE_A);
    write_params(p);
    control(0, 1);
    accepted = slave.accepted;
    from_time = $realtime;
    $display("[%0d] idle: frame start with ENABLE = 0, then rows that must be dropped", cycle);
    frame(4, 512);
    tg.idle(1000);
    tg_wait();
    if (slave.accepted != accepted)
      bench_error($sformatf("idle: %0d bursts requested while disabled", slave.accepted - accepted));
    if (sb.pixels_out != 0)
      bench_error($sformatf("idle: %0d pixels left the disabled block", sb.pixels_out));
    reg_expect(REG_STATUS, 32'h0, "STATUS while idle");
    $display("FIGURE idle_from_ns %0.1f", from_time);
    $display("FIGURE idle_to_ns %0.1f", $realtime);
  endtask

  // R12, ready held at the reset edge, on the read port: a core reset alone in
  // mid-traffic, with an R or AR transfer at the edge that first samples it,
  // then a frame start in the first cycle after it. The counters clear and the
  // next frame is exact.
  task automatic test_core_reset();
    params_t p;
    bit collided;
    int first;
    set_latency(40, 5, 10);
    p = geometry::frame_params(512, 6, 1024, 1024, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.25, 0.0, 1.0, 100.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.25, 0.0, 1.0, 100.5);
    inject_error(texel_address(p, 64, 100), 2'b10);
    write_params(p);
    control(1, 1);
    first = sb.frame_number + 1;
    fork
      frame(6, 512);
      begin
        wait_row(first, 1);
        reg_expect(REG_ERR_AXI, 32'h1, "ERR_AXI before the core reset");
        wait_row(first, 2, 200);
        core_reset_at_transfer(collided);
        wait_cycles(4);
        control(1, 1);
        reg_expect(REG_ERR_AXI, 32'h0, "ERR_AXI during the core reset");
      end
    join
    tainted_line.delete();
    wait_cycles(8);
    release_core_reset_with_frame_start();
    repeat (4)
      tg.row(512);
    tg_wait();
    drain("core_reset");
    check_counters("core_reset");
    sb.check_requests(1, "core_reset");

    reset_without_commit();
  endtask

  // Reset the core alone in mid-frame, after the frame start that cleared
  // COMMIT, so that ENABLE stays set in the register file, and send a frame
  // start without COMMIT in the first cycle after the reset. The reset cleared
  // the active set, so the block must stay idle until a frame start with
  // COMMIT, and the frame after that must be exact.
  task automatic reset_without_commit();
    params_t p;
    int first;
    longint pixels_before;
    longint markers_before;
    longint requests_before;
    logic [31:0] status;

    set_latency(40, 0, 0);
    p = geometry::frame_params(512, 4, 1024, 1024, TEX_BASE_B, DEPTH_BASE_B);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.375, 0.0, 1.0, 300.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.375, 0.0, 1.0, 300.5);
    write_params(p);
    control(1, 1);
    first = sb.frame_number + 1;
    $display("[%0d] core_reset: reset alone in mid-frame with ENABLE set and COMMIT taken", cycle);
    fork
      frame(4, 512);
      begin
        wait_row(first, 1, 100);
        reg_expect(REG_CTRL, 32'h1, "CTRL in the frame before the core reset");
        @(posedge core_clk);
        #(DRIVE_DELAY);
        tg.stop = 1;
        core_rst_n = 0;
        $display("[%0d] core reset asserted in mid-frame", cycle);
      end
    join
    wait_cycles(10);
    pixels_before = pixels_seen;
    markers_before = markers_seen;
    requests_before = requests_seen;
    release_core_reset_with_frame_start();
    repeat (2)
      tg.row(512);
    tg_wait();
    wait_cycles(400);
    reg_read(REG_STATUS, status);
    $display("[%0d] core_reset: after a frame start without COMMIT, %0d pixels, %0d markers and %0d read requests left the block, STATUS %03b",
             cycle, pixels_seen - pixels_before, markers_seen - markers_before, requests_seen - requests_before,
             status[2:0]);
    if (pixels_seen != pixels_before || markers_seen != markers_before || requests_seen != requests_before
        || status[0] !== 1'b0)
      case_error($sformatf("core reset without COMMIT: the frame start after the reset ran the block on the cleared set (%0d pixels, %0d markers, %0d read requests, STATUS %03b) instead of staying idle until a COMMIT",
                           pixels_seen - pixels_before, markers_seen - markers_before, requests_seen - requests_before,
                           status[2:0]));
    drain("core_reset without COMMIT");
    check_counters("core_reset without COMMIT");
    sb.check_requests(0, "core_reset without COMMIT");

    // commit again and run a frame
    control(1, 1);
    $display("[%0d] core_reset: committing the set again", cycle);
    frame(2, 512);
    drain("core_reset committed again");
    check_counters("core_reset committed again");
    sb.check_requests(1, "core_reset committed again");
  endtask

  // R12 on the register port: a cfg reset alone in mid-traffic, with an
  // AXI4-Lite transfer at its edge and a write in the first cycle after it.
  // The frame in flight finishes with its active set and the error counters
  // keep their values.
  task automatic test_cfg_reset();
    params_t p;
    bit done;
    int waited;
    int first;
    int write_id;
    int measured;
    longint pixels_before;
    longint markers_before;
    longint requests_before;
    logic [31:0] status;
    set_latency(30, 0, 0);
    p = geometry::frame_params(512, 6, 1024, 1024, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.75, 0.0, 1.0, 200.25);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.75, 0.0, 1.0, 200.25);
    inject_error(texel_address(p, 128, 201), 2'b11);
    write_params(p);
    control(1, 1);
    first = sb.frame_number + 1;
    fork
      frame(6, 512);
      begin
        wait_row(first, 1, 300);
        reg_expect(REG_ERR_AXI, 32'h1, "ERR_AXI before the cfg reset");
        wait_row(first, 2);

        // assert the reset where the write's handshake completes
        write_id = axil.submit_write(REG_BORDER, 32'h0123_4567, 4'hF, 0);
        waited = 0;
        do begin
          @(posedge cfg_clk);
          #(2 * DRIVE_DELAY);
          waited++;
        end while (!((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1)) && waited < 50);
        cfg_rst_n = 0;
        wait_write(write_id, done);
        @(posedge cfg_clk);
        if (!axil.reset_collision)
          bench_error("no AXI4-Lite transfer at the cfg reset edge");
        $display("[%0d] cfg reset asserted, transfer at the edge %b, write completed %b", cycle, axil.reset_collision, done);
        repeat (3)
          @(posedge cfg_clk);

        // Submit a write between edges, so that it is presented at the edge
        // that releases the reset.
        @(negedge cfg_clk);
        write_id = axil.submit_write(REG_W0, 32'h0000_4321, 4'hF, 0);
        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        cfg_rst_n = 1;
        wait_write(write_id, done);
        if (!done)
          bench_error("write in the first cycle after the cfg reset was not completed");
        $display("[%0d] cfg reset released with a write in the first cycle", cycle);

        // check the reset values
        reg_expect(REG_ID, BLOCK_ID, "ID after cfg reset");
        reg_expect(REG_CTRL, 32'h0, "CTRL after cfg reset");
        reg_expect(REG_BORDER, 32'h0, "BORDER after a write voided by the reset");
        reg_expect(REG_OUT_SIZE, 32'h0, "OUT_SIZE after cfg reset");
        reg_expect(REG_AXI_ATTR, RESET_AXI_ATTR, "AXI_ATTR after cfg reset");
        reg_expect(REG_W0, 32'h0000_4321, "W0 written in the first cycle");
        reg_expect(REG_ERR_AXI, 32'h1, "ERR_AXI kept through the cfg reset");
        reg_expect(REG_STATUS, 32'h3, "STATUS with the frame in flight");
      end
    join
    drain("cfg_reset frame in flight");
    check_counters("cfg_reset frame in flight");
    sb.check_requests(0, "cfg_reset frame in flight");

    // The first frame start after the cfg reset takes ENABLE = 0, so no
    // marker, pixel or read request follows it.
    pixels_before = pixels_seen;
    markers_before = markers_seen;
    requests_before = requests_seen;
    $display("[%0d] cfg_reset: first frame start after the reset", cycle);
    frame(2, 512);
    wait_cycles(400);
    reg_read(REG_STATUS, status);
    $display("[%0d] cfg_reset: %0d pixels, %0d markers and %0d read requests after it, STATUS %03b", cycle,
             pixels_seen - pixels_before, markers_seen - markers_before, requests_seen - requests_before, status[2:0]);
    if (pixels_seen != pixels_before || markers_seen != markers_before || requests_seen != requests_before
        || status[2:0] !== 3'b000)
      case_error($sformatf("cfg reset: the frame start after it did not leave the block idle (%0d pixels, %0d markers, %0d read requests, STATUS %03b)",
                           pixels_seen - pixels_before, markers_seen - markers_before, requests_seen - requests_before,
                           status[2:0]));

    // check the registers, then start a frame that takes ENABLE = 0
    check_register_file();
    $display("[%0d] frame start with the register reset values", cycle);
    frame(2, 512);
    drain("cfg_reset disabled frame");

    // run a normal frame
    p = geometry::frame_params(512, 4, 1024, 1024, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.125, 0.0, 1.0, 600.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.125, 0.0, 1.0, 600.5);
    write_params(p);
    control(1, 1);
    frame(4, 512);
    drain("cfg_reset");
    check_counters("cfg_reset");
    sb.check_requests(1, "cfg_reset");

    // write CTRL at frame starts close by
    $display("[%0d] CTRL writes around the frame-start copy", cycle);
    frame_start_against_writes();
    drain("cfg_reset CTRL writes");

    // Write BORDER at the edge of a frame start that copies a set, whose
    // first half-row lies left of the source image. The frame keeps the
    // border colour it copied, and the next frame start copies nothing.
    p = geometry::frame_params(128, 2, 1024, 1024, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, -64.25, 0.0, 1.0, 400.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, -64.25, 0.0, 1.0, 400.5);
    write_params(p);
    control(1, 1);
    $display("[%0d] BORDER written at the edge of the frame-start copy", cycle);
    write_against_input(0, 1, REG_BORDER, 32'h0ABC_DEF0, measured);
    repeat (2)
      tg.row(128);
    tg_wait();
    drain("cfg_reset BORDER at the copy");
    reg_expect(REG_STATUS, 32'h1, "STATUS after a frame start with a BORDER write");
    frame(1, 128);
    drain("cfg_reset BORDER kept");
    check_counters("cfg_reset BORDER");
  endtask

  // R6, frame start on an undrained pipeline: the next frame starts one cycle
  // after the last pixel, with new parameters committed mid-frame, and then a
  // frame start disables the block with bursts outstanding. R7, reset behind
  // closed gates: a core reset while disabled, then enable.
  task automatic test_frame_edges();
    params_t a;
    params_t b;
    params_t d;
    int first;
    set_latency(120, 10, 0);
    a = geometry::frame_params(512, 3, 1024, 1024, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(a, A_START, 1.0, 0.0, 0.5, 0.0, 1.0, 10.5);
    geometry::set_affine(a, A_END, 1.0, 0.0, 0.5, 0.0, 1.0, 10.5);
    b = geometry::frame_params(480, 3, 1024, 1024, TEX_BASE_B, DEPTH_BASE_B);
    geometry::set_affine(b, A_START, 0.95, 0.0, 7.25, 0.01, 1.0, 300.75);
    geometry::set_affine(b, A_END, 0.95, 0.0, 7.75, 0.01, 1.0, 301.0);
    b.border = {10'd171, 10'd823, 10'd291};
    b.arcache = 4'hF;
    b.arprot = 3'h1;
    b.w0 = 16'h6000;
    write_params(a);
    control(1, 1);
    first = sb.frame_number + 1;
    fork
      begin
        tg.frame_start();
        tg.row(512);
        tg.row(512);
        tg.row(512, -1, 0);
        tg.frame_start();
        tg.row(480);
        tg.row(480);
        tg.row(480, -1, 0);
        tg.frame_start();
        tg.row(512);
        tg.row(512);
        tg_wait();
      end
      begin
        wait_row(first, 0);
        $display("[%0d] writing the next frame's parameters and COMMIT mid-frame", cycle);
        write_params(b);
        control(1, 1);
        if (sb.frame_number != first)
          bench_error("the second parameter set was not committed within the first frame");

        // see that bursts are outstanding when the next frame starts
        while (sb.frame_number < first + 1)
          @(negedge core_clk);
        $display("[%0d] frame start one cycle after the last pixel, %0d bursts outstanding", cycle,
                 slave.outstanding());
        if (slave.outstanding() == 0)
          bench_error("no burst was outstanding at the back-to-back frame start");
        wait_row(first + 1, 1);
        $display("[%0d] committing ENABLE = 0 mid-frame", cycle);
        control(0, 1);
        if (sb.frame_number != first + 1)
          bench_error("ENABLE = 0 was not committed within the second frame");

        // see that bursts are outstanding when the block is disabled
        while (sb.frame_number < first + 2)
          @(negedge core_clk);
        $display("[%0d] frame start with ENABLE = 0 and %0d bursts outstanding", cycle, slave.outstanding());
        if (slave.outstanding() == 0)
          bench_error("no burst was outstanding at the frame start that disables the block");
      end
    join
    drain("frame_edges");
    check_counters("frame_edges");
    sb.check_requests(0, "frame_edges");

    // reset while disabled, then enable
    $display("[%0d] core reset while disabled", cycle);
    core_reset_pulse(10);
    d = a;
    geometry::set_affine(d, A_START, 1.0, 0.0, 0.25, 0.0, 1.0, 700.5);
    geometry::set_affine(d, A_END, 1.0, 0.0, 0.25, 0.0, 1.0, 700.5);
    d.out_height = 2;
    write_params(d);
    control(1, 1);
    frame(2, 512);
    drain("frame_edges after reset");
    check_counters("frame_edges after reset");
    sb.check_requests(1, "frame_edges after reset");

    // Disable right after a frame whose last rows hit in the cache, so that
    // pixels fill the lead FIFO while no burst is outstanding.
    set_latency(20, 0, 0);
    d.out_height = 3;
    geometry::set_affine(d, A_START, 1.0, 0.0, 0.75, 0.0, 0.0, 900.5);
    geometry::set_affine(d, A_END, 1.0, 0.0, 0.75, 0.0, 0.0, 900.5);
    write_params(d);
    control(1, 1);
    first = sb.frame_number + 1;
    fork
      begin
        tg.frame_start();
        tg.row(512);
        tg.row(512);
        tg.row(512, -1, 0);
        tg.frame_start();
        tg.row(512);
        tg_wait();
      end
      begin
        wait_row(first, 1);
        control(0, 1);
        while (sb.frame_number < first + 1)
          @(negedge core_clk);
        $display("[%0d] frame start with ENABLE = 0, %0d pixels and %0d bursts in flight", cycle,
                 sb.expected.size(), slave.outstanding());
        if (slave.outstanding() != 0 || sb.expected.size() == 0)
          bench_error("the disabling frame start did not meet pixels in flight with no burst outstanding");
      end
    join
    drain("frame_edges disabled with pixels in flight");
    check_counters("frame_edges disabled with pixels in flight");

    disable_after_last_pixel();
    texture_base_change();
    disable_after_error(0, 500);
    disable_after_error(1200, 620);
  endtask

  // Clear ENABLE without COMMIT during a frame, so that the frame start 20
  // cycles after its last pixel disables the block while that pixel and its
  // fills are still in flight. Every pixel leaves once, busy falls, and the
  // frame that enables the block again starts with its own marker.
  task automatic disable_after_last_pixel();
    params_t p;
    int first;
    int remaining;
    int outstanding;
    longint pixels_before;
    longint markers_before;
    longint last_out;
    longint limit;
    logic [31:0] status;

    set_latency(120, 0, 0);
    p = geometry::frame_params(512, 3, 1024, 1024, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.5, 0.0, 1.0, 600.25);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.5, 0.0, 1.0, 601.25);
    write_params(p);
    control(1, 1);
    first = sb.frame_number + 1;
    remaining = 0;
    pixels_before = 0;
    markers_before = 0;
    $display("[%0d] frame_edges: a frame start 20 cycles after the last pixel takes ENABLE = 0, written without COMMIT",
             cycle);
    fork
      begin
        tg.frame_start();
        tg.row(512);
        tg.row(512);
        tg.row(512, -1, 0);
        tg.idle(19);
        tg.frame_start();
        tg.row(512);
        tg_wait();
      end
      begin
        wait_row(first, 0);
        control(0, 0);
        if (sb.frame_number != first)
          case_error("disable after the last pixel: ENABLE = 0 was not written within the frame");

        // note what is in flight at the disabling frame start
        while (sb.frame_number < first + 1)
          @(negedge core_clk);
        remaining = sb.expected.size();
        outstanding = slave.outstanding();
        pixels_before = pixels_seen;
        markers_before = markers_seen;
        $display("[%0d] disabling frame start %0d cycles after the last pixel, %0d pixels and %0d bursts in flight",
                 cycle, sb.frame_start_edge - sb.expected[$].sampled, remaining, outstanding);
        if (sb.frame_start_edge - sb.expected[$].sampled != 20 || remaining == 0 || outstanding == 0)
          case_error("disable after the last pixel: the frame start did not meet pixels and bursts in flight 20 cycles after the last pixel");
        reg_read(REG_STATUS, status);
        $display("[%0d] STATUS %03b with %0d pixels in flight", cycle, status[2:0], sb.expected.size());
        if (status[2:0] !== 3'b010)
          case_error($sformatf("disable after the last pixel: STATUS %03b with %0d pixels in flight, expected 010",
                               status[2:0], sb.expected.size()));

        // time busy from the last pixel out
        limit = cycle + DRAIN_CYCLES;
        while (sb.expected.size() > 0 && cycle < limit)
          @(negedge core_clk);
        last_out = cycle;
        do begin
          reg_read(REG_STATUS, status);
        end while (status[1] !== 1'b0 && cycle < last_out + DRAIN_CYCLES);
        $display("[%0d] STATUS %03b %0d cycles after the last pixel left", cycle, status[2:0], cycle - last_out);
        if (status[2:0] !== 3'b000)
          case_error($sformatf("disable after the last pixel: STATUS %03b %0d cycles after the last pixel left, expected 000",
                               status[2:0], cycle - last_out));
      end
    join
    drain("frame_edges disabled after the last pixel");

    // check that nothing followed the frame's own pixels
    $display("[%0d] %0d pixels and %0d markers left after the disabling frame start, %0d pixels were in flight", cycle,
             pixels_seen - pixels_before, markers_seen - markers_before, remaining);
    if (pixels_seen - pixels_before != remaining || markers_seen != markers_before)
      case_error($sformatf("disable after the last pixel: %0d pixels and %0d markers left the block, expected the %0d pixels in flight and no marker",
                           pixels_seen - pixels_before, markers_seen - markers_before, remaining));
    check_counters("frame_edges disabled after the last pixel");

    // enable again with another set and watch for the marker first
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.75, 0.0, 1.0, 700.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.75, 0.0, 1.0, 700.5);
    p.tex_base = TEX_BASE_B[39:7];
    p.border = {10'd17, 10'd590, 10'd1001};
    write_params(p);
    control(1, 1);
    first = sb.frame_number + 1;
    pixels_before = pixels_seen;
    markers_before = markers_seen;
    $display("[%0d] frame_edges: enabling again with a new set", cycle);
    fork
      frame(2, 512);
      begin
        limit = cycle + 4000;
        while (markers_seen == markers_before && cycle < limit)
          @(negedge core_clk);
        if (markers_seen == markers_before || pixels_seen != pixels_before)
          case_error($sformatf("enable after the disable: %0d pixels left before the frame's marker", pixels_seen - pixels_before));
        else
          $display("[%0d] the enabling frame's marker left first", cycle);
      end
    join
    drain("frame_edges enabled again");
    check_counters("frame_edges enabled again");
    sb.check_requests(1, "frame_edges enabled again");
  endtask

  // Read the same source rows from two eye buffers and back, each base
  // committed at its frame start one cycle after the last pixel before. The
  // tags hold no base, so only the invalidation at the marker keeps a frame
  // from the texels of the frame before.
  task automatic texture_base_change();
    params_t p;
    logic [39:0] bases [3];
    int first;
    int mismatches_before;
    int same_texels;
    logic [31:0] errors [4];

    set_latency(60, 0, 0);
    bases = '{TEX_BASE_A, TEX_BASE_B, TEX_BASE_A};
    p = geometry::frame_params(64, 8, 1024, 1024, bases[0], DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.5, 0.0, 1.0, 800.25);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.5, 0.0, 1.0, 800.25);

    // check that the two buffers differ where the frames read
    same_texels = 0;
    for (int y = 800; y < 810; y++)
      for (int x = 0; x < 66; x++)
        if (image_word(texel_address(p, x, y)) == image_word(texel_address(p, x, y) - TEX_BASE_A + TEX_BASE_B))
          same_texels++;
    if (same_texels != 0)
      case_error($sformatf("texture base change: the two eye buffers agree on %0d texels", same_texels));

    write_params(p);
    control(1, 1);
    first = sb.frame_number + 1;
    mismatches_before = sb.mismatches;
    $display("[%0d] frame_edges: three 64 x 8 frames over the same rows, texture bases %h, %h and %h", cycle, bases[0],
             bases[1], bases[2]);
    fork
      begin
        // Rows 400 cycles apart keep the rows four apart, which share line
        // slots, clear of the 513 cycles in which a slot may still be held.
        tg.set_line_spacing(400);
        for (int n = 0; n < 3; n++) begin
          tg.frame_start();
          repeat (7)
            tg.row(64);
          tg.row(64, -1, 0);
        end
        tg.set_line_spacing(128);
        tg_wait();
      end
      begin
        for (int n = 1; n < 3; n++) begin
          wait_row(first + n - 1, 1);
          p.tex_base = bases[n][39:7];
          reg_write(REG_TEX_BASE_LO, registers::param_word(p, REG_TEX_BASE_LO));
          reg_write(REG_TEX_BASE_HI, registers::param_word(p, REG_TEX_BASE_HI));
          control(1, 1);
          if (sb.frame_number != first + n - 1)
            case_error($sformatf("texture base change: base %0d was not committed within the frame before", n));
        end
      end
    join
    drain("frame_edges texture base");

    // read the counters before the common check clears them
    reg_read(REG_ERR_LATE, errors[0]);
    reg_read(REG_ERR_REFUSED, errors[1]);
    reg_read(REG_ERR_DEPTH, errors[2]);
    reg_read(REG_ERR_AXI, errors[3]);
    $display("[%0d] texture base change: %0d pixels differ from the model, ERR_LATE %0d ERR_REFUSED %0d ERR_DEPTH %0d ERR_AXI %0d",
             cycle, sb.mismatches - mismatches_before, errors[0], errors[1], errors[2], errors[3]);
    if (sb.mismatches != mismatches_before)
      case_error($sformatf("texture base change: %0d pixels of the frames after a new TEX_BASE differ from the model",
                           sb.mismatches - mismatches_before));
    if (errors[0] != 0 || errors[1] != 0 || errors[2] != 0 || errors[3] != 0)
      case_error("texture base change: an error counter counted");
    check_counters("frame_edges texture base");
    sb.check_requests(1, "frame_edges texture base");
  endtask

  // Let an error event of a gated unit be the last thing before the unit clock
  // gates close, then keep them closed for 2,000 cycles. A gated unit's event
  // register holds its value while its gate is closed, so each counter must
  // still hold exactly the events of the frame. Only the last pixel of a
  // 64-pixel row reads column 64, and both of its lines there answer SLVERR.
  // With no extra latency the pixel finds them unfilled and its late fill is
  // the last event. With extra latency the two bursts are the last ones
  // outstanding when ENABLE = 0 is taken, and the second error response is the
  // last event.
  task automatic disable_after_error(int extra, int y);
    params_t p;
    int first;
    string label;
    logic [31:0] errors [5];
    logic [31:0] status;
    longint closed_from;

    if (extra == 0)
      label = "frame_edges error before the last pixel out";
    else
      label = "frame_edges error on the last burst";
    set_latency(20, 0, 0);
    p = geometry::frame_params(64, 1, 1024, 1024, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.25, 0.0, 0.0, y + 0.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.25, 0.0, 0.0, y + 0.5);
    for (int row = y; row <= y + 1; row++) begin
      inject_error(texel_address(p, 64, row), 2'b10);
      if (extra > 0)
        extra_latency[texel_address(p, 64, row)] = extra;
    end
    write_params(p);
    control(1, 1);
    first = sb.frame_number + 1;
    $display("[%0d] %s: ENABLE = 0 taken 20 cycles after the last pixel, error bursts %0d cycles late", cycle, label,
             extra);
    fork
      begin
        tg.frame_start();
        tg.row(64, -1, 0);
        tg.idle(19);
        tg.frame_start();
        tg_wait();
      end
      begin
        // clear ENABLE without COMMIT in the frame lead
        while (sb.frame_number < first)
          @(negedge core_clk);
        control(0, 0);
        if (sb.frame_number != first || sb.row >= 0)
          case_error($sformatf("%s: ENABLE = 0 was not written before the frame's first pixel", label));

        // note the bursts outstanding at the disabling frame start
        while (sb.frame_number < first + 1)
          @(negedge core_clk);
        $display("[%0d] %s: disabling frame start with %0d bursts outstanding", cycle, label, slave.outstanding());
        if (extra > 0 && slave.outstanding() != 2)
          case_error($sformatf("%s: %0d bursts outstanding at the disabling frame start, not the 2 failing ones", label,
                               slave.outstanding()));
      end
    join

    // wait for the gates to close
    drain(label);
    closed_from = cycle;
    if (slave.error_bursts != 2)
      case_error($sformatf("%s: %0d error bursts delivered, not 2", label, slave.error_bursts));
    if (sb.tolerant_pixels != 1 || sb.late_border != 1)
      case_error($sformatf("%s: %0d pixels read the failed lines and %0d showed the border colour, expected 1 and 1",
                           label, sb.tolerant_pixels, sb.late_border));

    // hold the gates closed, then read every counter
    wait_cycles(2000);
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b000)
      case_error($sformatf("%s: STATUS %03b after the wait, expected 000", label, status[2:0]));
    for (int n = 0; n < 5; n++)
      reg_read(REG_ERR_LATE + 12'(4 * n), errors[n]);
    $display("[%0d] %s: %0d cycles with the gates closed, ERR_LATE %0d ERR_REFUSED %0d ERR_DEPTH %0d ERR_AXI %0d ERR_INPUT %0d",
             cycle, label, cycle - closed_from, errors[0], errors[1], errors[2], errors[3], errors[4]);
    if (errors[0] != 1 || errors[1] != 0 || errors[2] != 0 || errors[3] != 2 || errors[4] != 0)
      case_error($sformatf("%s: counters %0d %0d %0d %0d %0d after the gates closed, expected ERR_LATE 1 and ERR_AXI 2 only",
                           label, errors[0], errors[1], errors[2], errors[3], errors[4]));
    check_counters(label);
    tainted_line.delete();
  endtask

  // R4, late fill into a reallocated line: read latency beyond the lead with a
  // conflicting stream. R14, errors on lines still referenced: SLVERR and
  // DECERR on the same stream. Every pixel is the model's value or the border
  // colour, never another line's texels, and the counters match. Last, an
  // error on a depth burst.
  task automatic test_late_fill();
    params_t p;
    set_latency(400, 0, 0);
    sb.allow_late = 1;
    p = geometry::frame_params(128, 6, 512, 512, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.25, 0.0, 4.0, 20.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.25, 0.0, 4.0, 20.5);
    write_params(p);
    control(1, 1);
    $display("[%0d] late_fill: read latency 400 cycles", cycle);
    frame(6, 128);
    drain("late_fill slow memory");
    if (sb.late_border + sb.refusals == 0)
      bench_error("late_fill: no late fill or refusal was provoked");
    check_counters("late_fill slow memory");

    // Minify by two across and step ten source rows a row, so that 32 bursts
    // are outstanding while tile rows reload behind the texel fills.
    p = geometry::frame_params(1024, 6, 2048, 1024, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 2.0, 0.0, 0.25, 0.0, 10.0, 300.5);
    geometry::set_affine(p, A_END, 2.0, 0.0, 0.25, 0.0, 10.0, 300.5);
    write_params(p);
    control(1, 1);
    $display("[%0d] late_fill: 32 bursts outstanding", cycle);
    frame(6, 1024);
    $display("late_fill: at most %0d bursts outstanding", slave.max_outstanding);
    drain("late_fill full port");
    check_counters("late_fill full port");
    sb.allow_late = 0;

    // inject SLVERR and DECERR
    set_latency(20, 0, 0);
    p = geometry::frame_params(128, 6, 512, 512, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.25, 0.0, 4.0, 120.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.25, 0.0, 4.0, 120.5);
    inject_error(texel_address(p, 32, 120), 2'b10);
    inject_error(texel_address(p, 64, 121), 2'b11);
    write_params(p);
    control(1, 1);
    $display("[%0d] late_fill: SLVERR and DECERR", cycle);
    frame(6, 128);
    drain("late_fill error responses");
    if (slave.error_bursts != 2)
      bench_error($sformatf("late_fill: %0d error bursts delivered, not 2", slave.error_bursts));
    check_counters("late_fill error responses");

    // recover on fresh lines
    p = geometry::frame_params(128, 3, 512, 512, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.5, 0.0, 1.0, 300.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.5, 0.0, 1.0, 300.5);
    write_params(p);
    control(1, 1);
    frame(3, 128);
    drain("late_fill recovery");
    check_counters("late_fill recovery");

    // Spoil the one depth burst that every pixel reads, so that each pixel
    // counts one depth-window error whether the slot is judged by burst or as
    // a whole. The pixels' values are then not defined.
    p = geometry::frame_params(512, 3, 1024, 1024, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 300.25, 0.0, 1.0, 100.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 300.25, 0.0, 1.0, 100.5);
    geometry::set_parallax(p, B_START, 8.0, 1.0);
    geometry::set_parallax(p, B_END, 8.0, 1.0);
    inject_error(depth_address(p, 0, 1), 2'b11);
    sb.spoil_depth_burst(1, 0);
    write_params(p);
    control(1, 1);
    $display("[%0d] late_fill: DECERR on a depth burst", cycle);
    frame(3, 512);
    drain("late_fill depth error");
    if (sb.depth_errors != 3 * 512)
      bench_error($sformatf("late_fill: %0d pixels read the spoiled depth burst, not all 1536", sb.depth_errors));
    check_counters("late_fill depth error");
    sb.spoiled_cell.delete();

    // Answer SLVERR on one beat alone, the sixth, of the same burst. The
    // error still spoils the whole tile row.
    inject_error(depth_address(p, 0, 1), 2'b10, 5);
    for (int burst = 0; burst < 4; burst++)
      sb.spoil_depth_burst(1, burst);
    write_params(p);
    control(1, 1);
    $display("[%0d] late_fill: SLVERR on one beat of a depth burst", cycle);
    frame(3, 512);
    drain("late_fill depth beat error");
    if (sb.depth_errors != 3 * 512)
      bench_error($sformatf("late_fill: %0d pixels read the spoiled tile row, not all 1536", sb.depth_errors));
    check_counters("late_fill depth beat error");
    sb.spoiled_cell.delete();

    // Hold the last burst of tile row L(0) + 2 until the frame has passed, so
    // that every pixel reads tile row L(0) + 1 in its first iteration and the
    // incomplete row L(0) + 2 in its second. The texel fills wait behind the
    // held burst and come late.
    set_latency(40, 0, 0);
    sb.allow_late = 1;
    depth_low = 16'h8000;
    depth_high = 16'hC000;
    p = geometry::frame_params(256, 1, 1024, 1024, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 100.25, 0.0, 0.0, 317.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 100.25, 0.0, 0.0, 317.5);
    geometry::set_parallax(p, B_START, 0.0, 8.0);
    geometry::set_parallax(p, B_END, 0.0, 8.0);
    p.w0 = 16'h0000;
    p.depth_margin = 70;
    extra_latency[depth_address(p, 48, 5)] = 4000;
    for (int burst = 0; burst < 4; burst++)
      sb.spoil_depth_burst(5, burst);
    write_params(p);
    control(1, 1);
    $display("[%0d] late_fill: a tile row still loading in the second iteration", cycle);
    frame(1, 256);
    drain("late_fill incomplete tile row");
    if (sb.depth_errors != 256)
      bench_error($sformatf("late_fill: %0d pixels read the incomplete tile row, not all 256", sb.depth_errors));
    check_counters("late_fill incomplete tile row");
    sb.spoiled_cell.delete();
    sb.allow_late = 0;
  endtask

  // R1 at the edges of the operating range: vertical slope 1/32 with no late
  // fill at a read latency of 180 cycles and stalled addresses, then slope
  // 5/64, above 1/16, where late fills are counted.
  task automatic test_slope();
    params_t p;
    set_latency(180, 30, 0);
    p = geometry::frame_params(3520, 2, 3520, 2880, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.25, 1.0 / 32.0, 1.0, 500.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.25, 1.0 / 32.0, 1.0, 500.5);
    write_params(p);
    control(1, 1);
    $display("[%0d] slope 1/32", cycle);
    frame(2, 3520);
    drain("slope 1/32");
    check_counters("slope 1/32");
    sb.check_requests(1, "slope 1/32");

    set_latency(150, 0, 0);
    sb.allow_late = 1;
    p = geometry::frame_params(3520, 2, 3520, 2880, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.25, 5.0 / 64.0, 1.0, 1500.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.25, 5.0 / 64.0, 1.0, 1500.5);
    write_params(p);
    control(1, 1);
    $display("[%0d] slope 5/64", cycle);
    frame(2, 3520);
    drain("slope 5/64");
    $display("slope 5/64: %0d late or refused border pixels, %0d certain refusals", sb.late_border, sb.refusals);
    check_counters("slope 5/64");
    sb.allow_late = 0;

    yaw_row_steps();
  endtask

  // Turn the eye from -0.5 to 0.5 degrees of yaw over 72 rows at a focal
  // length of 1,500 pixels, which moves the d row's x coefficient by only
  // 1.2e-5 (12 LSBs at 20 fraction bits, one of them between rows 0 and 1).
  // The source position of a column must move less than 2 pixels from one
  // row to the next across the whole width.
  task automatic yaw_row_steps();
    params_t p;
    set_latency(60, 0, 0);
    p = geometry::frame_params(3520, 3, 3520, 2880, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_yaw(p, A_START, -0.5, 1500.0, 1760.0, 1440.0, 1438.0);
    geometry::set_yaw(p, A_END, 0.5, 1500.0, 1760.0, 1440.0, 1438.0);
    p.row_step = 25'((longint'(1) << 24) / 72);
    write_params(p);
    control(1, 1);
    $display("[%0d] slope: yaw over 72 rows, d row x coefficients %0d and %0d", cycle,
             $signed(p.coef[A_START + 6]), $signed(p.coef[A_END + 6]));
    sb.clear_row_steps();
    sb.measure_row_steps = 1;
    frame(3, 3520);
    sb.measure_row_steps = 0;
    drain("slope yaw");
    check_counters("slope yaw");
    sb.check_requests(1, "slope yaw");
    foreach (sb.row_step_largest[row])
      $display("slope yaw: largest step from row %0d to row %0d is %0.2f pixels", row - 1, row,
               sb.row_step_largest[row]);
    $display("slope yaw: largest step %0.2f pixels (u %0.2f, v %0.2f) into row %0d at column %0d", sb.largest_row_step,
             sb.largest_step_u, sb.largest_step_v, sb.largest_step_row, sb.largest_step_column);
    if (sb.largest_row_step >= 2.0)
      case_error($sformatf("row jump in a yaw: the source position of column %0d moves %0.2f pixels (u %0.2f, v %0.2f) from row %0d to row %0d, not under 2",
                           sb.largest_step_column, sb.largest_row_step, sb.largest_step_u, sb.largest_step_v,
                           sb.largest_step_row - 1, sb.largest_step_row));
  endtask

  // R5, reference aliasing, and R13, the referenced bit cleared too early.
  // A level warp over rows wider than 2,048 pixels reuses each line slot after
  // about 2,300 cycles with no refusal. Then one line slot is reused by another
  // tag 300 cycles after its last reference, which must be refused because the
  // bit stays set for 513 cycles, and after 1,124 to 163,940 cycles, which
  // must be allocated at every wrap of the two-bit epoch and just past
  // multiples of 1,024 and 4,096 cycles.
  task automatic test_reuse();
    params_t p;
    int gaps [7];
    logic [31:0] refused;
    // Three address cycles in four are stalled, so that requests queue behind
    // the port.
    set_latency(60, 75, 0);
    p = geometry::frame_params(2560, 3, 2560, 2048, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.5, 0.0, 1.0, 1500.25);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.5, 0.0, 1.0, 1500.25);
    write_params(p);
    control(1, 1);
    // Rows of 2,560 pixels reuse a slot of the row before about 580 cycles
    // later, where the referenced bit may or may not have cleared, so the rows
    // are 600 cycles apart as with a horizontal blank.
    $display("[%0d] reuse: level warp over 2560-pixel rows", cycle);
    tg.frame_start();
    repeat (3) begin
      tg.row(2560);
      tg.idle(600);
    end
    tg_wait();
    drain("reuse level warp");
    check_counters("reuse level warp");
    sb.check_requests(1, "reuse level warp");

    // R3, tag bypass: 16 close pixels share each line, one request for it
    p = geometry::frame_params(16, 2, 64, 2048, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 4.25, 0.0, 4.0, 2001.25);
    geometry::set_affine(p, A_END, 1.0, 0.0, 4.25, 0.0, 4.0, 2001.25);
    write_params(p);
    control(1, 1);
    gaps = '{300, 1124, 1200, 2060, 3090, 4196, 163940};
    foreach (gaps[i]) begin
      // Look the slot up again gap cycles after the last pixel of row 0,
      // counting the idle cycle at the end of the row.
      $display("[%0d] reuse: line slot taken by another tag %0d cycles after its last reference", cycle, gaps[i]);
      tg.idle(200);
      tg.frame_start();
      tg.row(16);
      tg.idle(gaps[i] - 2);
      tg.row(16);
      tg_wait();
      drain($sformatf("reuse after %0d cycles", gaps[i]));
      reg_read(REG_ERR_REFUSED, refused);
      $display("[%0d] reuse after %0d cycles: ERR_REFUSED %0d, %0d certain refusals", cycle, gaps[i], refused,
               sb.refusals);
      if (gaps[i] > 1100 && (refused != 0 || sb.refusals != 0))
        case_error($sformatf("line slot reuse after %0d cycles: ERR_REFUSED %0d, expected 0 with the last reference %0d cycles old",
                             gaps[i], refused, gaps[i]));
      if (gaps[i] < 513 && (sb.refusals != 16 || refused != 16))
        case_error($sformatf("line slot reuse after %0d cycles: ERR_REFUSED %0d and %0d certain refusals, not 16",
                             gaps[i], refused, sb.refusals));
      check_counters($sformatf("reuse after %0d cycles", gaps[i]));
    end
    sb.check_requests(1, "reuse directed");
  endtask

  // R8, depth window placed by output rows, and R15, reload of a slot still
  // read: a 128-row vertical shift with the window advancing through the frame,
  // then 1.8 degrees of roll across full-width rows, both with parallax.
  task automatic test_depth_window();
    params_t p;
    real s;
    real c;
    // Reads come back in batches every 64 cycles while tile rows reload, so
    // that depth and texel bursts meet full line buffers.
    set_latency(100, 30, 0);
    slave.batch = 64;
    depth_low = 16'h4000;
    depth_high = 16'hC000;
    // Twenty-two source rows for each output row advance the window by a
    // tile row about every third row, so that rows from the ninth on read tile
    // rows that were reloaded during the frame. The step keeps each row's
    // lines apart from the last row's, and a blank of 700 cycles keeps every
    // line outcome certain.
    p = geometry::frame_params(384, 12, 1024, 1024, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 100.25, 0.0, 22.0, 128.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 100.25, 0.0, 22.0, 128.5);
    geometry::set_parallax(p, B_START, 8.0, 0.5);
    geometry::set_parallax(p, B_END, 8.0, 0.5);
    p.depth_margin = 4;
    write_params(p);
    control(1, 1);
    $display("[%0d] depth_window: 128-row shift, window advancing through the frame", cycle);
    tg.frame_start();
    repeat (12) begin
      tg.row(384);
      tg.idle(700);
    end
    tg_wait();
    drain("depth_window shift");
    if (sb.depth_errors != 0)
      bench_error($sformatf("depth_window: the model finds %0d depth-window errors in the shift", sb.depth_errors));
    check_counters("depth_window shift");
    sb.check_requests(1, "depth_window shift");

    s = 0.0314108;
    c = 0.9995066;
    p = geometry::frame_params(3520, 2, 3520, 2880, TEX_BASE_A, DEPTH_BASE_A);
    set_latency(60, 10, 5);
    slave.batch = 0;
    geometry::set_affine(p, A_START, c, -s, 10.0, s, c, 1385.0);
    geometry::set_affine(p, A_END, c, -s, 10.0, s, c, 1385.0);
    geometry::set_parallax(p, B_START, 24.0, 2.0);
    geometry::set_parallax(p, B_END, 24.0, 2.0);
    p.depth_margin = 2;
    write_params(p);
    control(1, 1);
    $display("[%0d] depth_window: 1.8 degrees of roll", cycle);
    frame(2, 3520);
    drain("depth_window roll");
    if (sb.depth_errors != 0)
      bench_error($sformatf("depth_window: the model finds %0d depth-window errors in the roll", sb.depth_errors));
    check_counters("depth_window roll");
    sb.check_requests(1, "depth_window roll");

    depth_loads_against_fills();
    depth_slot_refill();
  endtask

  // Reload tile rows while full-width rows stream at a read latency of 200
  // cycles. Twenty-four source rows for each output row move the window up a
  // tile row about every third row. No pixel may come late or be refused, and
  // a depth burst may keep texel bursts waiting behind it for 8 cycles at most.
  task automatic depth_loads_against_fills();
    params_t p;
    int depth_before;
    logic [31:0] late;
    logic [31:0] refused;

    set_latency(200, 0, 0);
    depth_low = 16'h6000;
    depth_high = 16'hA000;
    p = geometry::frame_params(3520, 9, 3520, 2880, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.25, 0.0, 24.0, 300.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.25, 0.0, 24.0, 300.5);
    geometry::set_parallax(p, B_START, 8.0, 0.5);
    geometry::set_parallax(p, B_END, 8.0, 0.5);
    p.depth_margin = 4;
    write_params(p);
    control(1, 1);
    depth_before = slave.depth_bursts;
    slave.clear_stalls();
    $display("[%0d] depth_window: tile-row reloads under full-width rows at a read latency of 200 cycles", cycle);
    frame(9, 3520);
    drain("depth_window reloads");

    reg_read(REG_ERR_LATE, late);
    reg_read(REG_ERR_REFUSED, refused);
    $display("[%0d] depth_window reloads: %0d depth bursts, ERR_LATE %0d, ERR_REFUSED %0d", cycle,
             slave.depth_bursts - depth_before, late, refused);
    $display("[%0d] depth_window reloads: longest rready stall %0d cycles, longest wait of texel bursts behind a depth burst %0d cycles",
             cycle, slave.longest_stall, slave.longest_depth_hold);
    if (slave.depth_bursts - depth_before <= 16)
      case_error("depth loads against texel fills: no tile row was reloaded during the frame");
    if (late != 0 || refused != 0)
      case_error($sformatf("depth loads against texel fills: ERR_LATE %0d and ERR_REFUSED %0d at a read latency of 200 cycles",
                           late, refused));
    if (slave.longest_depth_hold > 8)
      case_error($sformatf("depth loads against texel fills: a depth burst kept texel bursts waiting for %0d cycles, more than 8",
                           slave.longest_depth_hold));
    check_counters("depth_window reloads");
    sb.check_requests(1, "depth_window reloads");
  endtask

  // Read a tile row while the loader refills it. The window rises by one
  // tile row at rows 1 and 2, so tile row L(2) + 2 is refilled from the time
  // row 1 passes the last iteration. Rows 2 and 3 start once the refill's
  // first burst has had 32 idle cycles to reach every copy, and read only
  // cells of that burst, so each pixel still equals the model. The grid under
  // them sends each iteration alone into the refilled row in some cells, so
  // every copy must count its own depth-window errors.
  task automatic depth_slot_refill();
    params_t p;
    int tile_row;
    int first;
    int idle;
    longint limit;
    longint first_done;
    longint last_done;
    logic [39:0] first_burst;
    logic [39:0] last_burst;
    int column [4];
    int shift [4][3];
    int mismatches_before;
    string alone;

    // Each cell column gets a move in pixels for tile rows L, L + 1 and L + 2,
    // at 256 pixels for a change of 1.0 in w. Row 2 starts 6.5 pixels above
    // L + 2 and row 3 starts 3.5 pixels below it. Under row 2, cell 4 moves
    // into L + 2 for iteration 1 alone and cell 5 for iteration 2 alone, by
    // way of L. Under row 3, cells 1 and 2 move out of it after iteration 0.
    column = '{4, 5, 1, 2};
    shift = '{'{0, 40, -30}, '{40, -90, 40}, '{0, -30, -30}, '{0, -30, -30}};

    set_latency(150, 0, 0);
    depth_low = 16'h8000;
    depth_high = 16'h8000;
    p = geometry::frame_params(128, 4, 1024, 1024, TEX_BASE_B, DEPTH_BASE_B);

    // V0 of rows 0 to 3 is 313.5, 377.5, 441.5 and 451.5, because t(y) stops
    // at 1.0 from row 2 on. Each row reads its own cache lines.
    geometry::set_affine(p, A_START, 1.0, -192.0, 640.25, 0.0, 10.0, 185.5);
    geometry::set_affine(p, A_END, 1.0, -192.0, 640.25, 0.0, 10.0, 293.5);
    geometry::set_parallax(p, B_START, 0.0, 256.0);
    geometry::set_parallax(p, B_END, 0.0, 256.0);
    p.row_step = 25'h080_0000;
    p.w0 = 16'h8000;
    p.depth_margin = 100;
    tile_row = 7;
    foreach (column[i])
      for (int offset = 0; offset < 3; offset++)
        set_depth_cell(p, column[i], tile_row - 2 + offset, int'(p.w0) + 256 * shift[i][offset]);
    write_params(p);
    control(1, 1);
    first = sb.frame_number + 1;
    sb.watch_reload(first, 2, 3, tile_row);
    slave.depth_done.delete();
    first_burst = depth_address(p, 0, tile_row);
    last_burst = depth_address(p, 48, tile_row);
    mismatches_before = sb.mismatches;
    $display("[%0d] depth_window: rows 2 and 3 read tile row %0d while it is refilled, at a read latency of 150 cycles",
             cycle, tile_row);
    tg.frame_start();
    tg.row(128);
    tg.row(128);
    tg_wait();

    // wait for the refill's first burst and 32 idle cycles after it
    idle = 0;
    limit = cycle + 4000;
    while (idle < 32 && cycle < limit) begin
      @(negedge core_clk);
      if (slave.depth_done.exists(first_burst))
        idle++;
    end
    if (idle < 32)
      case_error($sformatf("depth slot refill: the first burst of tile row %0d never arrived", tile_row));
    tg.row(128);
    tg.row(128);
    tg_wait();
    drain("depth_window refill");

    // check that the stimulus reached what it must
    first_done = slave.depth_done.exists(first_burst) ? slave.depth_done[first_burst] : -1;
    last_done = slave.depth_done.exists(last_burst) ? slave.depth_done[last_burst] : -1;
    $display("[%0d] depth_window refill: windows %0d, %0d, %0d and %0d, first burst in at edge %0d, last burst in at edge %0d",
             cycle, sb.row_window.exists(0) ? sb.row_window[0] : -1, sb.row_window.exists(1) ? sb.row_window[1] : -1,
             sb.row_window.exists(2) ? sb.row_window[2] : -1, sb.row_window.exists(3) ? sb.row_window[3] : -1,
             first_done, last_done);
    alone = "";
    for (int i = 0; i < ITERATIONS; i++)
      alone = {alone, $sformatf(" %0d", sb.reload_sole[i])};
    $display("[%0d] depth_window refill: %0d pixels read tile row %0d from edge %0d to %0d, iterations 0 to %0d alone in%s",
             cycle, sb.reload_pixels, tile_row, sb.reload_first_read, sb.reload_last_read, ITERATIONS - 1, alone);
    if (!sb.row_window.exists(3) || sb.row_window[0] != tile_row - 4 || sb.row_window[1] != tile_row - 3
        || sb.row_window[2] != tile_row - 2 || sb.row_window[3] != tile_row - 2)
      case_error("depth slot refill: the window does not rise by one tile row at rows 1 and 2 and stay at row 3");
    if (first_done < 0 || last_done < 0 || sb.reload_first_read < first_done + 48)
      case_error("depth slot refill: the refilled tile row was read before its first burst could be written");
    if (sb.reload_last_read + 8 >= last_done)
      case_error($sformatf("depth slot refill: the refilled tile row was read at edge %0d, not 8 edges before its last burst at edge %0d",
                           sb.reload_last_read, last_done));
    if (sb.reload_far_cells != 0)
      case_error($sformatf("depth slot refill: %0d reads of cells past the first burst", sb.reload_far_cells));
    for (int i = 0; i < ITERATIONS; i++)
      if (sb.reload_sole[i] < 32)
        case_error($sformatf("depth slot refill: only %0d pixels read the refilled tile row in iteration %0d alone",
                             sb.reload_sole[i], i));
    if (sb.mismatches != mismatches_before)
      case_error($sformatf("depth slot refill: %0d pixels differ from the model", sb.mismatches - mismatches_before));
    check_counters("depth_window refill");
    sb.check_requests(1, "depth_window refill");
    sb.watch_reload(-1, -1, -1, -1);
    depth_cell_value.delete();
  endtask

  // denominators in the model's s27.20
  localparam longint DENOMINATOR_1 = longint'(1) << 20;
  localparam longint DENOMINATOR_4096 = longint'(1) << 32;

  function automatic real denominator_value(longint denominator);
    return real'(denominator) / 1048576.0;
  endfunction

  // R9, rounding to a weight of 32: position fractions of 1/64, 62/64 and 63/64
  // on both axes, positions outside the eye buffer, pixels behind the eye,
  // tile starts and rows that cross source tile rows.
  task automatic test_rounding();
    params_t p;
    int wanted [3];
    set_latency(30, 0, 0);
    depth_low = 16'h7800;
    depth_high = 16'h8800;
    p = geometry::frame_params(256, 6, 200, 100, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_matrix(p, A_START, 65.0 / 64.0, 0.0, -40.0, 1.0 / 64.0, 1.0, 5.3, 0.0, 0.0, 1.0);
    geometry::set_matrix(p, A_END, 1.0, 0.0, -40.0, 0.0, 1.0, 5.0, -1.0 / 128.0, 0.0, 1.0);
    geometry::set_parallax(p, B_START, 1.0, 1.0);
    geometry::set_parallax(p, B_END, 1.0, 1.0);
    p.depth_margin = 2;
    write_params(p);
    control(1, 1);
    $display("[%0d] rounding: scaled rows, then rows turning away behind the eye", cycle);
    frame(6, 256);
    drain("rounding");
    check_counters("rounding");
    sb.check_requests(0, "rounding");

    wanted[0] = 1;
    wanted[1] = 62;
    wanted[2] = 63;
    foreach (wanted[i]) begin
      $display("rounding: fraction %0d/64 reached by %0d pixels in u and %0d in v", wanted[i],
               sb.fraction_u[wanted[i]], sb.fraction_v[wanted[i]]);
      if (sb.fraction_u[wanted[i]] == 0 || sb.fraction_v[wanted[i]] == 0)
        bench_error($sformatf("rounding: fraction %0d/64 not reached on both axes", wanted[i]));
    end
    $display("rounding: %0d behind, %0d partly outside, %0d wholly outside, %0d tile starts", sb.behind_pixels,
             sb.outside_pixels, sb.border_only_pixels, sb.tile_starts);
    if (sb.behind_pixels == 0 || sb.outside_pixels == 0 || sb.border_only_pixels == 0 || sb.tile_starts == 0)
      bench_error("rounding: a directed case was not reached");

    // Run rows whose denominator reaches exactly 2^12 at the last pixel, and
    // one whose denominator is 0 at its first, the two ends from which setup
    // places the depth window. With the d row's x and y terms below 0.5 and
    // its constant below 2^11, a row end reaches 2^12 only in rows of 4,096
    // pixels and only from row 2 on. Rows 0 to 3 end at d = 4095.125,
    // 4095.5625, 4096 and 4096.4375, and v is exactly 2 where d is 4096.
    p = geometry::frame_params(4096, 4, 400, 400, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_matrix(p, A_START, 100.0, 0.0, 2000.0, 2.0, 0.0, 2.0, 0.5 - 1.0 / 16384.0, 0.4375,
                         2047.875 - 1.0 / 16384.0);
    geometry::set_matrix(p, A_END, 100.0, 0.0, 2000.0, 2.0, 0.0, 2.0, 0.5 - 1.0 / 16384.0, 0.4375,
                         2047.875 - 1.0 / 16384.0);
    write_params(p);
    control(1, 1);
    $display("[%0d] rounding: a denominator of 4096 at the row end", cycle);
    sb.clear_denominators();
    frame(4, 4096);
    drain("rounding denominator 4096");
    check_counters("rounding denominator 4096");
    if (sb.row_end_denominator.size() != 4) begin
      case_error("rounding: the rows ending at a denominator of 4096 did not all reach their last pixel");
    end else begin
      $display("rounding: rows 0 to 3 end at d = %0.6f, %0.6f, %0.6f and %0.6f, exponents %0d to %0d",
               denominator_value(sb.row_end_denominator[0]), denominator_value(sb.row_end_denominator[1]),
               denominator_value(sb.row_end_denominator[2]), denominator_value(sb.row_end_denominator[3]),
               sb.smallest_exponent, sb.largest_exponent);
      if (sb.row_end_denominator[1] >= DENOMINATOR_4096 || sb.row_end_denominator[2] != DENOMINATOR_4096
          || sb.row_end_denominator[3] <= DENOMINATOR_4096)
        case_error("rounding: the row ends do not reach a denominator of exactly 4096 at row 2 and pass it at row 3");
    end

    p = geometry::frame_params(256, 1, 400, 400, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_matrix(p, A_START, 1.0, 0.0, 0.0, 250.0 / 64.0, 0.0, 0.0, 1.0 / 64.0, 0.0, 0.0);
    geometry::set_matrix(p, A_END, 1.0, 0.0, 0.0, 250.0 / 64.0, 0.0, 0.0, 1.0 / 64.0, 0.0, 0.0);
    write_params(p);
    control(1, 1);
    $display("[%0d] rounding: a denominator of 0 at the row start", cycle);
    sb.clear_denominators();
    frame(1, 256);
    drain("rounding denominator 0");
    check_counters("rounding denominator 0");
    if (!sb.row_start_denominator.exists(0) || sb.row_start_denominator[0] != 0)
      case_error("rounding: the row does not start at a denominator of 0");
    else
      $display("rounding: the row starts at d = 0");

    // Run a full row whose denominator rises steeply from d = 1, so that the
    // window's division and the normalisation see a wide range of inputs.
    // The largest x coefficient, 0.5 - 2^-32, takes d only to about 1,760. A
    // 3,520-pixel row passes 2^12 only beyond output row 577, far longer than
    // a run can afford, so the 4,096-pixel rows above take d past 2^12 instead.
    p = geometry::frame_params(3520, 1, 200, 400, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_matrix(p, A_START, 1.0, 0.0, 10.0, 0.0, 1.0, 300.0, 0.5 - 1.0 / 4294967296.0, 0.0, 1.0);
    geometry::set_matrix(p, A_END, 1.0, 0.0, 10.0, 0.0, 1.0, 300.0, 0.5 - 1.0 / 4294967296.0, 0.0, 1.0);
    write_params(p);
    control(1, 1);
    $display("[%0d] rounding: one row with a steep denominator", cycle);
    sb.clear_denominators();
    frame(1, 3520);
    drain("rounding steep denominator");
    check_counters("rounding steep denominator");
    if (!sb.row_end_denominator.exists(0) || !sb.row_start_denominator.exists(0)) begin
      case_error("rounding: the steep row did not reach its last pixel");
    end else begin
      $display("rounding: the steep row runs from d = %0.6f to %0.6f, exponents %0d to %0d",
               denominator_value(sb.row_start_denominator[0]), denominator_value(sb.row_end_denominator[0]),
               sb.smallest_exponent, sb.largest_exponent);
      if (sb.row_start_denominator[0] != DENOMINATOR_1 || sb.smallest_exponent != 20 || sb.largest_exponent != 30)
        case_error("rounding: the steep row does not run from d = 1 through exponents 20 to 30");
    end

    // Run a row just above the source image, whose footprints reach only
    // source row 0, with a depth term in the parallax, so that the epipolar
    // direction depends on a negative V0.
    depth_low = 16'h7000;
    depth_high = 16'h9000;
    p = geometry::frame_params(256, 1, 400, 400, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.5, 0.0, 0.0, -0.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.5, 0.0, 0.0, -0.5);
    geometry::set_matrix(p, B_START, 0.0, 0.0, 0.0, 0.0, 0.0, 0.5, 0.0, 0.0, 0.003);
    geometry::set_matrix(p, B_END, 0.0, 0.0, 0.0, 0.0, 0.0, 0.5, 0.0, 0.0, 0.003);
    write_params(p);
    control(1, 1);
    $display("[%0d] rounding: a row above the source image", cycle);
    frame(1, 256);
    drain("rounding top edge");
    check_counters("rounding top edge");

    // Run a frame with its own texture base and AXI attributes, whose first
    // footprint straddles two lines in each row, so that its first miss asks
    // for four lines at once and the later ones for two.
    p = geometry::frame_params(256, 1, 400, 400, TEX_BASE_B, DEPTH_BASE_B);
    geometry::set_affine(p, A_START, 1.0, 0.0, 31.5, 0.0, 0.0, 100.25);
    geometry::set_affine(p, A_END, 1.0, 0.0, 31.5, 0.0, 0.0, 100.25);
    p.arcache = 4'hA;
    p.arprot = 3'h5;
    write_params(p);
    control(1, 1);
    $display("[%0d] rounding: four misses at once, with new AXI attributes", cycle);
    frame(1, 256);
    drain("rounding new attributes");
    check_counters("rounding new attributes");
    sb.check_requests(0, "rounding new attributes");

    refinement_reach();
  endtask

  // Let every iteration's estimate reach the output. At a parallax of 4,096
  // pixels for a change of 1.0 in w, one LSB of inverse depth moves the
  // position by 1/16 of a pixel, and samples spread over 4,096 LSBs within a
  // cell turn a quarter-pixel step into up to a pixel. An error in any
  // iteration then moves where the next one samples, and so the output. The
  // row slope of 1/128 takes the vertical weight through all its values.
  task automatic refinement_reach();
    params_t p;
    real weight;
    int least;
    set_latency(40, 0, 0);
    depth_low = 16'h0100;
    depth_high = 16'h1100;

    // Scale A by a quarter, so that the parallax of B counts four times.
    weight = 0.25;
    p = geometry::frame_params(1024, 3, 2048, 1024, TEX_BASE_B, DEPTH_BASE_A);
    geometry::set_matrix(p, A_START, weight, 0.0, weight * 200.25, weight / 128.0, weight * 8.0, weight * 300.5, 0.0,
                         0.0, weight);
    geometry::set_matrix(p, A_END, weight, 0.0, weight * 200.25, weight / 128.0, weight * 8.0, weight * 300.5, 0.0,
                         0.0, weight);
    geometry::set_parallax(p, B_START, 1024.0, 0.0);
    geometry::set_parallax(p, B_END, 1024.0, 0.0);
    p.w0 = 16'h0900;
    p.depth_margin = 2;
    write_params(p);
    control(1, 1);
    $display("[%0d] rounding: rough depth grid at a parallax of 4096 pixels", cycle);
    sb.clear_reach();
    sb.measure_reach = 1;
    // Rows 900 cycles apart keep the rows eight apart, which share line
    // slots, clear of the cycles in which a slot may still be held.
    tg.frame_start();
    repeat (3) begin
      tg.row(1024);
      tg.idle(900);
    end
    tg_wait();
    sb.measure_reach = 0;
    drain("rounding rough grid");
    check_counters("rounding rough grid");
    sb.check_requests(1, "rounding rough grid");

    // check that an error of one LSB in each iteration moves enough pixels
    least = sb.reach_pixels / 10;
    for (int i = 0; i < ITERATIONS; i++) begin
      $display("rounding: one LSB of inverse depth in iteration %0d changes %0d of %0d pixels", i, sb.reach_moved[i],
               sb.reach_pixels);
      if (sb.reach_pixels == 0 || sb.reach_moved[i] < least)
        case_error($sformatf("rounding: one LSB of inverse depth in iteration %0d changes only %0d of %0d pixels",
                             i, sb.reach_moved[i], sb.reach_pixels));
    end
  endtask

  // Each broken timing-generator rule counts once in ERR_INPUT, and the block
  // goes on: after a core reset the next frame is exact.
  task automatic expect_input_errors(string rule);
    logic [31:0] count;
    wait_cycles(40);
    reg_read(REG_ERR_INPUT, count);
    $display("[%0d] input_rules: after %s, ERR_INPUT %0d, expected %0d", cycle, rule, count, saturated(sb.input_errors));
    if (int'(count) != saturated(sb.input_errors))
      bench_error($sformatf("input_rules: ERR_INPUT %0d after %s, expected %0d", count, rule, saturated(sb.input_errors)));
  endtask

  task automatic test_input_rules();
    params_t p;
    set_latency(20, 0, 0);
    p = geometry::frame_params(128, 4, 512, 512, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 0.5, 0.0, 1.0, 50.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 0.5, 0.0, 1.0, 50.5);
    write_params(p);
    control(1, 1);

    // send the first pixel 600 cycles after the frame start
    tg.set_frame_lead(600);
    tg.frame_start();
    tg.row(128);
    tg.set_frame_lead(1024);
    tg_wait();
    expect_input_errors("a first pixel 600 cycles after the frame start");

    // send nine valid cycles in a row
    tg.row(128, 8);
    tg_wait();
    expect_input_errors("nine valid cycles");

    // raise a line start without tg_valid
    tg.idle(140);
    tg.lone_line_start();
    tg.idle(140);
    tg_wait();
    expect_input_errors("a line start without tg_valid");

    // start two rows 100 cycles apart
    tg.set_line_spacing(100);
    tg.row(64);
    tg.row(64);
    tg.set_line_spacing(128);
    tg_wait();
    expect_input_errors("line starts 100 cycles apart");

    // break the frame start, OUT_WIDTH and OUT_HEIGHT rules
    tg.idle(200);
    tg.frame_start(1);
    tg_wait();
    expect_input_errors("a frame start with tg_valid");
    tg.row(129);
    tg_wait();
    expect_input_errors("a pixel beyond OUT_WIDTH");
    tg.row(128);
    tg.row(128);
    tg.row(128);
    tg.row(1);
    tg_wait();
    expect_input_errors("a row beyond OUT_HEIGHT");
    drain("input_rules broken frames");
    check_counters("input_rules broken frames", 1);

    // clear the counters by a core reset, then run a clean frame
    tg.idle(20);
    tg_wait();
    core_reset_pulse(10);
    reg_expect(REG_ERR_INPUT, 32'h0, "ERR_INPUT after a core reset");
    control(1, 1);
    frame(4, 128);
    drain("input_rules clean frame");
    check_counters("input_rules clean frame");
    sb.check_requests(1, "input_rules clean frame");

    // clear ERR_INPUT close to events
    counter_clear_against_events();

    // Break a rule in 65,600 cycles in a row, past the 16-bit limit.
    $display("[%0d] input_rules: 65600 line starts without a pixel", cycle);
    tg.lone_line_start(65600);
    tg_wait();
    expect_input_errors("65600 line starts without a pixel");
    reg_write(REG_ERR_INPUT, 32'h1);
    sb.input_errors = 0;
    reg_expect(REG_ERR_INPUT, 32'h0, "ERR_INPUT cleared from saturation");
  endtask

  // Clear ERR_INPUT close to a line start without a pixel. An event at the
  // edge of the write is lost and one before it is cleared, so the counter
  // holds the event only when it comes after the write.
  task automatic counter_clear_against_events();
    int offsets [9];
    logic [31:0] count;
    int measured;
    bit kept_before;
    offsets = '{-2, -1, 0, 1, 2, 3, 4, 5, 16};
    kept_before = 0;
    foreach (offsets[i]) begin
      tg.lone_line_start(3);
      write_against_input(offsets[i], 0, REG_ERR_INPUT, 32'h1, measured);
      reg_read(REG_ERR_INPUT, count);
      sb.input_errors = int'(count);
      $display("[%0d] input_rules: event %0d edges after an ERR_INPUT write leaves %0d", cycle, measured, count);
      if (count > 1)
        bench_error($sformatf("input_rules: ERR_INPUT %0d after a clear and one event", count));
      if (offsets[i] <= 0 && count != 0)
        bench_error($sformatf("input_rules: an event %0d edges after the clearing write was kept", measured));
      if (kept_before && count != 1)
        bench_error($sformatf("input_rules: an event %0d edges after the clearing write was lost, a nearer one kept",
                              measured));
      if (count == 1)
        kept_before = 1;
    end
    if (!kept_before)
      bench_error("input_rules: no event after a clearing write was kept");
  endtask

  // Send one case of a frame of 32 x 3 and a clean frame after it, then read
  // ERR_INPUT. Frame starts and rows keep 1,100 and 300 cycles of lead.
  task automatic short_case(string label, int widths [$], bit stray, int want);
    int clean;
    string rows;

    // send the case
    rows = "";
    foreach (widths[i])
      rows = {rows, i == 0 ? ", rows of " : " ", $sformatf("%0d", widths[i])};
    if (widths.size() > 0)
      rows = {rows, " pixels"};
    $display("[%0d] input_short: %s%s%s", cycle, label, rows, stray ? " after a stray pixel" : "");
    clean = sb.frame_number + 1;
    if (widths.size() > 0) begin
      clean++;
      tg.frame_start();

      // put the stray pixel 3 cycles ahead of row 0's line start
      if (stray) begin
        tg.idle(1096);
        tg.stray_pixel();
        tg.idle(2);
      end
      foreach (widths[i])
        tg.row(widths[i]);
    end
    check_short_case(label, clean, want);
  endtask

  // Send the clean frame after the queued case, then compare ERR_INPUT with
  // the case and with the scoreboard.
  task automatic check_short_case(string label, int clean, int want);
    int exact;
    logic [31:0] count;

    frame(3, 32);
    drain({"input_short ", label});
    reg_read(REG_ERR_INPUT, count);
    $display("[%0d] input_short: %s gives ERR_INPUT %0d, expected %0d, scoreboard %0d", cycle, label, count, want,
             sb.input_errors);
    if (int'(count) != want)
      case_error($sformatf("input_short: %s gives ERR_INPUT %0d, expected %0d", label, count, want));
    if (int'(count) != saturated(sb.input_errors))
      bench_error($sformatf("input_short: %s gives ERR_INPUT %0d, scoreboard %0d", label, count, sb.input_errors));

    // check the clean frame and that every pixel left on time
    exact = sb.exact_pixels.exists(clean) ? sb.exact_pixels[clean] : 0;
    $display("[%0d] input_short: clean frame %0d has %0d of 96 pixels equal to the model, %0d of %0d pixels out so far",
             cycle, clean, exact, sb.pixels_out, sb.pixels_in);
    if (exact != 96)
      case_error($sformatf("input_short: after %s, %0d of the clean frame's 96 pixels equal the model", label, exact));
    if (sb.pixels_out != sb.pixels_in || sb.out_latency_max != LATENCY_OUT)
      case_error($sformatf("input_short: after %s, %0d of %0d pixels out, latency up to %0d cycles", label,
                           sb.pixels_out, sb.pixels_in, sb.out_latency_max));
    check_counters({"input_short ", label});
  endtask

  // A line start without a pixel in a frame start's cycle is judged by the
  // ENABLE active before that frame start.
  task automatic short_frame_start_line_start();
    string label;
    int clean;
    label = "a line start in a frame start's cycle";
    $display("[%0d] input_short: %s, rows of 32 32 32 pixels", cycle, label);
    clean = sb.frame_number + 2;
    tg.frame_start(0, 1);
    repeat (3)
      tg.row(32);
    check_short_case(label, clean, 1);
  endtask

  // The column count wraps after 8,191, so a row of 8,200 pixels must count
  // its 8,168 pixels beyond OUT_WIDTH and not end short.
  task automatic short_long_row();
    string label;
    int clean;
    label = "a row of 8200 pixels";
    $display("[%0d] input_short: %s, rows of 32 8200 32 pixels", cycle, label);
    clean = sb.frame_number + 2;
    tg.frame_start();
    tg.row(32);
    tg.row(8200);

    // start row 2 ten cycles after the long row's last pixel
    tg.idle(8);
    tg.row(32);
    check_short_case(label, clean, 8168);
  endtask

  // Rows and frames that end short and a pixel ahead of row 0 count one event
  // each, while long and extra rows count every pixel beyond the frame.
  task automatic test_input_short();
    params_t p;
    int widths [$];
    set_latency(20, 0, 0);
    p = geometry::frame_params(32, 3, 128, 64, TEX_BASE_A, DEPTH_BASE_A);
    geometry::set_affine(p, A_START, 1.0, 0.0, 40.25, 0.0, 1.0, 20.5);
    geometry::set_affine(p, A_END, 1.0, 0.0, 40.25, 0.0, 1.0, 20.5);
    write_params(p);
    control(1, 1);
    tg.set_frame_lead(1100);
    tg.set_line_spacing(300);

    // take CTRL at a clean frame and clear ERR_INPUT
    widths = {};
    short_case("the first frame", widths, 0, 0);
    reg_expect(REG_STATUS, 32'h1, "STATUS after the first frame");

    // break rule 4 or the line start rule once each
    widths = {32, 20, 32};
    short_case("a short row", widths, 0, 1);
    widths = {32, 32};
    short_case("a short frame", widths, 0, 1);
    widths = {32, 32, 32};
    short_case("a pixel 3 cycles before row 0", widths, 1, 1);
    widths = {32, 32, 20};
    short_case("a short last row", widths, 0, 1);
    short_frame_start_line_start();

    // count long and extra rows by the pixel
    widths = {32, 35, 32};
    short_case("a row 3 pixels too long", widths, 0, 3);
    widths = {32, 32, 32, 32};
    short_case("an extra row", widths, 0, 32);

    short_long_row();

    widths = {};
    short_case("a clean frame alone", widths, 0, 0);
    tg.set_frame_lead(1024);
    tg.set_line_spacing(128);
  endtask

  // Random poses, parallax, memory timing and pixel gaps from a fixed seed.
  task automatic test_random();
    params_t p;
    real angle;
    real scale;
    real turn;
    real u_offset;
    real v_offset;
    real perspective;
    real u_shift;
    real v_shift;
    real parallax_u;
    real parallax_v;
    real parallax_d;
    real parallax_dx;
    real parallax_dy;
    real weight;
    int width;
    int latency;
    int stall;
    int gap;
    logic [39:0] tex_base;
    for (int n = 0; n < 4; n++) begin
      latency = random_range(test_state, 5, 200);
      stall = random_range(test_state, 0, 40);
      gap = random_range(test_state, 0, 20);
      set_latency(latency, stall, gap);
      tg.gap_percent = random_range(test_state, 0, 10);
      width = random_range(test_state, 64, 600);
      tex_base = TEX_BASE_A + {random_range(test_state, 0, 255), 16'h0};
      p = geometry::frame_params(width, 3, 1024, 1024, tex_base, DEPTH_BASE_A);
      p.w0 = 16'(random_range(test_state, 16'h4000, 16'hC000));
      depth_low = int'(p.w0) - 16'h3000;
      depth_high = int'(p.w0) + 16'h3000;
      angle = random_real(test_state, -0.012, 0.012);
      turn = random_real(test_state, -0.003, 0.003);
      scale = random_real(test_state, 0.95, 1.05);
      u_offset = random_real(test_state, 20.0, 300.0);
      v_offset = random_real(test_state, 20.0, 300.0);
      perspective = random_real(test_state, -0.00002, 0.00002);
      u_shift = random_real(test_state, -2.0, 2.0);
      v_shift = random_real(test_state, -2.0, 2.0);

      // Scale both matrices by one factor, which leaves every position alone
      // but moves the denominator across its whole range of exponents.
      weight = (n == 0) ? 0.015625 : (n == 2) ? 4.0 : 1.0;
      geometry::set_matrix(p, A_START, weight * scale, -weight * angle, weight * u_offset, weight * angle,
                           weight * scale, weight * v_offset, weight * perspective, 0.0, weight);
      geometry::set_matrix(p, A_END, weight * scale, -weight * (angle + turn), weight * (u_offset + u_shift),
                           weight * (angle + turn), weight * scale, weight * (v_offset + v_shift), 0.0, 0.0, weight);

      // One random draw for each statement, so that every simulator draws
      // alike. The d row's x and y terms of B use the low fraction bits of BD.
      parallax_u = random_real(test_state, -40.0, 40.0);
      parallax_v = random_real(test_state, -1.0, 1.0);
      parallax_d = random_real(test_state, -0.005, 0.005);
      parallax_dx = random_real(test_state, -0.000004, 0.000004);
      parallax_dy = random_real(test_state, -0.000004, 0.000004);
      geometry::set_matrix(p, B_START, 0.0, 0.0, weight * parallax_u, 0.0, 0.0, weight * parallax_v,
                           weight * parallax_dx, weight * parallax_dy, weight * parallax_d);
      parallax_u = random_real(test_state, -40.0, 40.0);
      parallax_v = random_real(test_state, -1.0, 1.0);
      parallax_d = random_real(test_state, -0.005, 0.005);
      parallax_dx = random_real(test_state, -0.000004, 0.000004);
      parallax_dy = random_real(test_state, -0.000004, 0.000004);
      geometry::set_matrix(p, B_END, 0.0, 0.0, weight * parallax_u, 0.0, 0.0, weight * parallax_v,
                           weight * parallax_dx, weight * parallax_dy, weight * parallax_d);
      p.depth_margin = 12;

      // The last frame starts from w0 = 0 with a parallax of up to 1,000
      // pixels for a change of 1.0 in w and a depth term in the denominator,
      // over depths below 1/32, for the widest products of the refinement.
      if (n == 3) begin
        p.w0 = 16'h0000;
        depth_low = 0;
        depth_high = 16'h0800;
        parallax_u = random_real(test_state, 600.0, 1000.0);
        geometry::set_matrix(p, B_START, 0.0, 0.0, weight * parallax_u, 0.0, 0.0, weight * 8.0, 0.0, 0.0,
                             weight * 0.5);
        geometry::set_matrix(p, B_END, 0.0, 0.0, weight * parallax_u, 0.0, 0.0, weight * 8.0, 0.0, 0.0,
                             weight * 0.5);
        p.depth_margin = 4;
      end
      p.border = 30'(next_random(test_state));
      p.arcache = 4'(next_random(test_state));
      p.arprot = 3'(next_random(test_state));
      write_params(p);
      control(1, 1);
      $display("[%0d] random frame %0d: width %0d, latency %0d, angle %0.4f, scale %0.4f", cycle, n, width, latency,
               angle, scale);
      tg.frame_start();
      // Leave a horizontal blank of over 1,100 cycles between rows, so that a
      // line of the row before is never replaced while the referenced bit may
      // or may not have cleared.
      repeat (3) begin
        tg.row(width);
        tg.idle(random_range(test_state, 1100, 1300));
      end
      tg_wait();
      drain("random");
      check_counters("random");
    end
    tg.gap_percent = 0;
    sb.check_requests(0, "random");
  endtask

  // print the figures and the verdict
  task automatic finish();
    $display("summary: %0d pixels in, %0d out, %0d checked, %0d wrong, %0d bursts, at most %0d outstanding, arready %0d%% of cycles",
             sb.pixels_in, sb.pixels_out, sb.pixels_checked, sb.mismatches, slave.accepted, slave.max_outstanding,
             slave.cycle > 0 ? 100 * slave.ready_cycles / slave.cycle : 0);
    if (sb.pixels_out > 0) begin
      if (sb.request_latency_samples == 0)
        bench_error("no frame's first miss gave a request latency");
      else
        $display("FIGURE latency_request_cycles %0d", sb.request_latency_max);
      $display("FIGURE latency_out_cycles %0d", sb.out_latency_max);
    end
    $display("FIGURE cycles %0d", cycle - test_start);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_state = seed * 32'h9E37_79B1 + 32'h1234_5;
    image_seed = image_seed ^ {32'h0, seed};
    $display("ptw_tb: test %s, seed %0d, core_clk period %0.6f ns, %0d refinement iterations", test_name, seed,
             period_ns, ITERATIONS);

    // hold both resets for eight cfg cycles
    repeat (8)
      @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_rst_n = 1;
    core_rst_n = 1;
    wait_cycles(8);
    test_start = cycle;

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "frame_edges": test_frame_edges();
      "late_fill": test_late_fill();
      "slope": test_slope();
      "reuse": test_reuse();
      "depth_window": test_depth_window();
      "rounding": test_rounding();
      "input_rules": begin
        test_input_rules();
        test_input_short();
      end
      "input_short": test_input_short();
      "random": test_random();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
