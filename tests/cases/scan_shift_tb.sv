`timescale 1ns/1ps

// Scan shift harness

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD_NS = 5.0;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // outputs that the check does not read
  logic px_valid;
  logic [29:0] px_rgb;
  logic px_line_start;
  logic px_frame_start;
  logic m_axi_arvalid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_rready;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  ptw dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .tg_valid(1'b0),
    .tg_line_start(1'b0),
    .tg_frame_start(1'b0),
    .px_valid(px_valid),
    .px_rgb(px_rgb),
    .px_line_start(px_line_start),
    .px_frame_start(px_frame_start),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b0),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(128'b0),
    .m_axi_rresp(2'b0),
    .m_axi_rlast(1'b0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(12'b0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(32'b0),
    .s_axil_wstrb(4'b0),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(12'b0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift period with rising edges together
  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      cfg_clk = ~cfg_clk;
    end
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int pattern_length;
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  // Give bit n of a chain's pattern
  // Each chain gets its own alternating, walking-one, walking-zero and pseudo-random stretches, so
  // two chains that are swapped or joined also fail.
  function automatic logic pattern_bit(int chain, int n);
    int unsigned mixed;
    if (n < 0 || n >= pattern_length)
      return 1'b0;
    if (n < 64)
      return 1'((n + chain) % 2);
    if (n < 192)
      return 1'((n - 64) % (chain + 7) == 0);
    if (n < 320)
      return 1'((n - 192) % (chain + 11) != 0);
    mixed = (n * 32'h9E37_79B1) ^ (chain * 32'h85EB_CA6B);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    return mixed[16];
  endfunction

  initial begin
    int index;
    int total;
    logic expected;
    int failures;
    int start;
    int chain;
    string lengths_text;
    string inverted_text;

    // Read each chain's length and polarity, as traced from the netlist
    // The lengths come as one list (+chain_lengths=1482,1482,...) and the polarities as one string of
    // 0 and 1 (+chain_inverted=0100...), first chain first.
    if (!$value$plusargs("chain_lengths=%s", lengths_text) || !$value$plusargs("chain_inverted=%s", inverted_text)) begin
      $display("SCAN FAIL: +chain_lengths and +chain_inverted are needed");
      $finish;
    end
    start = 0;
    chain = 0;
    for (int position = 0; position <= lengths_text.len(); position++) begin
      if (position == lengths_text.len() || lengths_text[position] == ",") begin
        if (chain < CHAINS)
          length[chain] = lengths_text.substr(start, position - 1).atoi();
        chain++;
        start = position + 1;
      end
    end
    if (chain != CHAINS || inverted_text.len() != CHAINS) begin
      $display("SCAN FAIL: %0d lengths and %0d polarities given for %0d chains", chain, inverted_text.len(), CHAINS);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      inverted[chain] = (inverted_text[chain] == "1");
      if (length[chain] > longest)
        longest = length[chain];
    end
    pattern_length = longest + 400;
    total = longest + pattern_length;
    $display("scan: shifting %0d bits through chains of up to %0d flops, %0d cycles of %0.1f ns", pattern_length,
             longest, total, SHIFT_PERIOD_NS);

    // Shift, driving and sampling at the falling edge between the rising edges
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle + 1 - length[chain];
        if (index >= 0 && index < pattern_length) begin
          expected = pattern_bit(chain, index) ^ inverted[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            if (unknown[chain] < 3)
              $display("scan: chain %0d bit %0d is unknown at cycle %0d", chain, index, cycle);
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3)
              $display("scan: chain %0d bit %0d is %b, expected %b, at cycle %0d", chain, index, scan_out[chain],
                       expected, cycle);
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle + 1);
      end
      if ((cycle + 1) % 1000 == 0)
        $display("scan: %0d of %0d cycles shifted", cycle + 1, total);
    end

    // Report every chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain],
               compared[chain], wrong[chain], unknown[chain]);
      if (compared[chain] != pattern_length || wrong[chain] != 0 || unknown[chain] != 0)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL (%0d chains)", failures);
    $finish;
  end

endmodule
