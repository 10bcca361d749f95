// Positional timewarp engine

module ptw
  import ptw_pkg::*;
#(
  parameter int ITERATIONS = TOP_ITERATIONS
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         tg_valid,
  input  logic         tg_line_start,
  input  logic         tg_frame_start,

  output logic         px_valid,
  output logic [29:0]  px_rgb,
  output logic         px_line_start,
  output logic         px_frame_start,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // Scan inputs are read once the chains are stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Edges that a pixel or marker spends between the frame unit and the output
  localparam int FLIGHT = OUT_LATENCY;

  // Register file and frame unit
  params_t pending;
  logic    ctrl_enable;
  logic    ctrl_commit;
  params_t active;
  logic    active_enable;
  logic    commit_taken;
  pixel_t  pixel;
  logic [1:0] input_errors;

  // Front end
  logic [5:0][31:0] row_step;
  logic [5:0][47:0] row_base;
  logic [1:0][11:0] row_fraction;
  logic [5:0]       row_window;
  logic [5:0]       first_window;
  logic             first_window_valid;
  logic             setup_busy;
  ray_t             ray [ITERATIONS+1];

  // Depth window copies
  logic [ITERATIONS-1:0]            load_valid;
  logic [ITERATIONS-1:0][7:0]       load_addr;
  logic [ITERATIONS-1:0][63:0]      load_data;
  logic [ITERATIONS-1:0]            load_taken;
  logic [ITERATIONS-1:0][3:0][5:0]  slot_row;
  logic [ITERATIONS-1:0][3:0]       slot_loaded;
  logic                             depth_event;
  logic                             loader_busy;

  // Back end
  logic        depth_req_valid;
  logic [39:7] depth_req_addr;
  logic        depth_req_ready;
  beat_t       depth_beat;
  logic        depth_beat_ready;
  logic        late_event;
  logic        refused_event;
  logic        axi_error_event;
  logic        cache_busy;

  // Clock gating
  logic                  unit_enable;
  logic                  work_busy;
  logic                  gate_open;
  logic [8:0]            in_flight;
  logic                  setup_clk;
  logic                  eval_clk;
  logic [ITERATIONS-1:0] refine_clk;
  logic                  loader_clk;
  logic                  cache_clk;

  // Error counters
  logic [4:0][1:0]  error_events;
  logic [4:0]       err_clear;
  logic [4:0][15:0] err_count;

  // Tie the chain outputs low until stitching
  assign scan_out = '0;

  // Keep the gates open while a pixel or marker can still be in the pipeline
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_flight <= '0;
    end else if (pixel.valid || pixel.frame_start) begin
      in_flight <= 9'(FLIGHT);
    end else if (in_flight != '0) begin
      in_flight <= in_flight - 9'd1;
    end
  end

  // Collect the work in flight
  assign work_busy = in_flight != '0
                  || setup_busy
                  || first_window_valid
                  || loader_busy
                  || cache_busy;

  // Open the unit gates for an enabled frame, for work in flight and during reset
  assign unit_enable = active_enable
                     || work_busy
                     || !core_rst_n;

  ptw_clock_gate u_gate_setup (
    .clk        (core_clk),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .gclk       (setup_clk)
  );

  ptw_clock_gate u_gate_eval (
    .clk        (core_clk),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .gclk       (eval_clk)
  );

  ptw_clock_gate u_gate_loader (
    .clk        (core_clk),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .gclk       (loader_clk)
  );

  ptw_clock_gate u_gate_cache (
    .clk        (core_clk),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .gclk       (cache_clk)
  );

  // Frame unit and register file
  ptw_frame u_frame (
    .clk_port      (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .tg_valid      (tg_valid),
    .tg_line_start (tg_line_start),
    .tg_frame_start(tg_frame_start),
    .pending       (pending),
    .ctrl_enable   (ctrl_enable),
    .ctrl_commit   (ctrl_commit),
    .active        (active),
    .active_enable (active_enable),
    .commit_taken  (commit_taken),
    .pixel         (pixel),
    .input_errors  (input_errors)
  );

  ptw_regs u_regs (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .pending       (pending),
    .ctrl_enable   (ctrl_enable),
    .ctrl_commit   (ctrl_commit),
    .commit_taken  (commit_taken),
    .status_enable (active_enable),
    .status_busy   (work_busy),
    .err_count     (err_count),
    .err_clear     (err_clear)
  );

  // Row setup and evaluator
  ptw_setup u_setup (
    .clk               (setup_clk),
    .rst_n             (core_rst_n),
    .active            (active),
    .pixel             (pixel),
    .row_step          (row_step),
    .row_base          (row_base),
    .row_fraction      (row_fraction),
    .row_window        (row_window),
    .first_window      (first_window),
    .first_window_valid(first_window_valid),
    .busy              (setup_busy)
  );

  ptw_eval u_eval (
    .clk         (eval_clk),
    .rst_n       (core_rst_n),
    .pixel       (pixel),
    .row_step    (row_step),
    .row_base    (row_base),
    .row_fraction(row_fraction),
    .row_window  (row_window),
    .ray         (ray[0])
  );

  // Refinement iterations, each with its own depth copy
  for (genvar index = 0; index < ITERATIONS; index++) begin : g_refine
    ptw_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (unit_enable),
      .test_enable(scan_en),
      .gclk       (refine_clk[index])
    );

    ptw_refine #(
      .INDEX(index)
    ) u_refine (
      .clk        (refine_clk[index]),
      .rst_n      (core_rst_n),
      .active     (active),
      .ray_in     (ray[index]),
      .ray_out    (ray[index+1]),
      .load_valid (load_valid[index]),
      .load_addr  (load_addr[index]),
      .load_data  (load_data[index]),
      .load_taken (load_taken[index]),
      .slot_row   (slot_row[index]),
      .slot_loaded(slot_loaded[index])
    );
  end

  ptw_depth_loader #(
    .ITERATIONS(ITERATIONS)
  ) u_depth_loader (
    .clk               (loader_clk),
    .rst_n             (core_rst_n),
    .active            (active),
    .first_window      (first_window),
    .first_window_valid(first_window_valid),
    .last_ray          (ray[ITERATIONS]),
    .req_valid         (depth_req_valid),
    .req_addr          (depth_req_addr),
    .req_ready         (depth_req_ready),
    .beat              (depth_beat),
    .beat_ready        (depth_beat_ready),
    .load_valid        (load_valid),
    .load_addr         (load_addr),
    .load_data         (load_data),
    .load_taken        (load_taken),
    .slot_row          (slot_row),
    .slot_loaded       (slot_loaded),
    .depth_event       (depth_event),
    .busy              (loader_busy)
  );

  // Texel cache, lead FIFO and filter
  ptw_cache #(
    .ITERATIONS(ITERATIONS)
  ) u_cache (
    .clk            (cache_clk),
    .clk_port       (core_clk),
    .rst_n          (core_rst_n),
    .active         (active),
    .ray            (ray[ITERATIONS]),
    .depth_req_valid(depth_req_valid),
    .depth_req_addr (depth_req_addr),
    .depth_req_ready(depth_req_ready),
    .depth_beat     (depth_beat),
    .depth_beat_ready(depth_beat_ready),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .px_valid       (px_valid),
    .px_rgb         (px_rgb),
    .px_line_start  (px_line_start),
    .px_frame_start (px_frame_start),
    .late_event     (late_event),
    .refused_event  (refused_event),
    .axi_error_event(axi_error_event),
    .busy           (cache_busy)
  );

  // Note whether the gated units saw the last edge
  always_ff @(posedge core_clk) begin
    gate_open <= unit_enable;
  end

  // Count an event of a gated unit only after an edge that it saw, because its pulse holds while the gate is closed
  assign error_events[0] = 2'(late_event && gate_open);
  assign error_events[1] = 2'(refused_event && gate_open);
  assign error_events[2] = 2'(depth_event && gate_open);
  assign error_events[3] = 2'(axi_error_event && gate_open);
  assign error_events[4] = input_errors;

  ptw_counters u_counters (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .events(error_events),
    .clear (err_clear),
    .count (err_count)
  );

endmodule
