`timescale 1ns/1ps

// Netlist runs of the testbench

module ptw_gate_tb;

  ptw_tb bench ();

  // Stop the run at a given time, for an activity window that ends there
  real stop_ns;

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("gate: run stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

  // Check the control outputs in every cycle from the first edge that samples each reset
  bit core_reset_seen = 0;
  bit cfg_reset_seen = 0;
  longint core_cycles = 0;
  longint cfg_cycles = 0;
  int unknown_core = 0;
  int unknown_cfg = 0;

  always @(posedge bench.core_clk) begin
    if (bench.core_rst_n === 1'b0 && !core_reset_seen) begin
      core_reset_seen = 1;
      $display("gate: core reset sampled at %0.1f ns", $realtime);
    end
  end

  always @(posedge bench.cfg_clk) begin
    if (bench.cfg_rst_n === 1'b0 && !cfg_reset_seen) begin
      cfg_reset_seen = 1;
      $display("gate: register reset sampled at %0.1f ns", $realtime);
    end
  end

  always @(negedge bench.core_clk) begin
    if (core_reset_seen) begin
      core_cycles++;
      if ($isunknown({bench.px_valid, bench.px_line_start, bench.px_frame_start, bench.m_axi_arvalid,
                      bench.m_axi_rready})) begin
        if (unknown_core < 5)
          $display("gate: unknown core control output at %0.1f ns: px_valid %b px_line_start %b px_frame_start %b m_axi_arvalid %b m_axi_rready %b",
                   $realtime, bench.px_valid, bench.px_line_start, bench.px_frame_start, bench.m_axi_arvalid,
                   bench.m_axi_rready);
        unknown_core++;
      end
    end
  end

  always @(negedge bench.cfg_clk) begin
    if (cfg_reset_seen) begin
      cfg_cycles++;
      if ($isunknown({bench.s_axil_awready, bench.s_axil_wready, bench.s_axil_bvalid, bench.s_axil_arready,
                      bench.s_axil_rvalid})) begin
        if (unknown_cfg < 5)
          $display("gate: unknown register control output at %0.1f ns: awready %b wready %b bvalid %b arready %b rvalid %b",
                   $realtime, bench.s_axil_awready, bench.s_axil_wready, bench.s_axil_bvalid, bench.s_axil_arready,
                   bench.s_axil_rvalid);
        unknown_cfg++;
      end
    end
  end

  // Note the span of the output stream, the window of full load
  realtime first_pixel_ns = -1.0;
  realtime last_pixel_ns = -1.0;

  always @(posedge bench.core_clk) begin
    if (bench.px_valid === 1'b1) begin
      if (first_pixel_ns < 0.0)
        first_pixel_ns = $realtime;
      last_pixel_ns = $realtime;
    end
  end

  final begin
    if (first_pixel_ns >= 0.0) begin
      $display("FIGURE stream_from_ns %0.3f", first_pixel_ns);
      $display("FIGURE stream_to_ns %0.3f", last_pixel_ns);
    end
    $display("gate: control outputs checked in %0d core and %0d register cycles after reset, unknown in %0d and %0d",
             core_cycles, cfg_cycles, unknown_core, unknown_cfg);
    if (core_cycles > 0 && cfg_cycles > 0 && unknown_core == 0 && unknown_cfg == 0)
      $display("CONTROL KNOWN");
    else
      $display("CONTROL UNKNOWN");
  end

endmodule
