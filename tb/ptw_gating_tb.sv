`timescale 1ns/1ps

// Unit clock gate checks

module ptw_gating_tb;

  import ptw_bench_pkg::*;

  localparam int GATES = ITERATIONS + 4;

  // A pixel or marker reaches the gated units two edges after the edge that
  // samples it, and is 300 cycles old 300 edges later.
  localparam int DRAIN_EDGES = 302;

  localparam int REPORTS = 5;

  ptw_tb bench ();

  // count the edges of the core clock and every gated clock
  longint core_edges = 0;
  longint gate_edges [GATES];
  longint edges_before [GATES];
  string gate_name [GATES];
  logic [GATES-1:0] gated_clock;

  assign gated_clock = {bench.dut.refine_clk, bench.dut.cache_clk, bench.dut.loader_clk, bench.dut.eval_clk,
                        bench.dut.setup_clk};

  initial begin
    gate_name[0] = "setup";
    gate_name[1] = "evaluator";
    gate_name[2] = "depth loader";
    gate_name[3] = "cache";
    for (int index = 0; index < ITERATIONS; index++)
      gate_name[4 + index] = $sformatf("iteration %0d", index);
    foreach (gate_edges[gate]) begin
      gate_edges[gate] = 0;
      edges_before[gate] = 0;
    end
  end

  always @(posedge bench.core_clk)
    core_edges++;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge gated_clock[gate])
      gate_edges[gate]++;
  end

  // Take the scoreboard's view at each rising edge. Its falling-edge monitor
  // has then taken every input up to this edge, and the enable and the last
  // entry from two edges back are what the gates act on.
  bit enable_latest = 0;
  bit enable_before = 0;
  longint entry_latest = NEVER;
  longint entry_before = NEVER;
  int outstanding_latest = 0;

  always @(posedge bench.core_clk) begin
    enable_before = enable_latest;
    entry_before = entry_latest;
    enable_latest = bench.sb.active_enable;
    entry_latest = bench.sb.last_entry;
    outstanding_latest = bench.slave.outstanding();
  end

  // reasons for the next edge, noted at the falling edge before it
  bit checking = 0;
  bit in_reset;
  bit enabled;
  bit young;
  bit busy;
  bit request_open;
  bit expect_open;
  longint entry = NEVER;
  longint busy_until = NEVER;
  longint reset_until = NEVER;
  bit was_open = 1;
  longint closed_at = 0;
  int reports [4] = '{0, 0, 0, 0};

  // print the first few errors of each kind and count the rest
  function automatic void report(int kind, string message);
    if (reports[kind] < REPORTS)
      bench_error(message);
    else
      error_count++;
    reports[kind]++;
  endfunction

  // list names and reasons for the messages
  function automatic string join_list(string parts[$]);
    string text;
    text = "";
    foreach (parts[i])
      text = (i == 0) ? parts[i] : {text, ", ", parts[i]};
    return text;
  endfunction

  function automatic string gate_list(string names[$]);
    if (names.size() == GATES)
      return "every unit clock gate";
    return {"the gate of ", join_list(names)};
  endfunction

  function automatic string open_reasons();
    string reasons[$];
    if (in_reset)
      reasons.push_back("core_rst_n is asserted");
    if (enabled)
      reasons.push_back("the block is enabled");
    if (young)
      reasons.push_back($sformatf("the pixel or marker sampled at edge %0d is in flight", entry));
    if (busy)
      reasons.push_back("setup, the depth loader or the cache is busy");
    return join_list(reasons);
  endfunction

  // find the last edge that the drain and the reset need
  function automatic longint last_needed();
    longint needed;
    needed = entry + DRAIN_EDGES;
    if (busy_until > needed)
      needed = busy_until;
    if (reset_until > needed)
      needed = reset_until;
    return needed;
  endfunction

  function automatic string drain_state();
    string parts[$];
    if (entry < reset_until)
      parts.push_back("no pixel or marker since the reset");
    else
      parts.push_back($sformatf("the last pixel or marker sampled at edge %0d", entry));
    if (busy_until < reset_until)
      parts.push_back("the units idle since the reset");
    else
      parts.push_back($sformatf("the units busy up to edge %0d", busy_until));
    parts.push_back($sformatf("core_rst_n low up to edge %0d", reset_until));
    return join_list(parts);
  endfunction

  task automatic note_next_edge();
    longint next_edge;
    next_edge = core_edges + 1;
    in_reset = bench.core_rst_n === 1'b0;
    enabled = enable_before;
    entry = entry_before;
    young = next_edge <= entry + DRAIN_EDGES;
    // A first window still waiting for the loader is setup's work.
    busy = bench.dut.setup_busy !== 1'b0 || bench.dut.first_window_valid !== 1'b0 || bench.dut.loader_busy !== 1'b0
           || bench.dut.cache_busy !== 1'b0;
    request_open = outstanding_latest > 0 || bench.m_axi_arvalid !== 1'b0;
    if (busy)
      busy_until = next_edge;
    if (in_reset)
      reset_until = next_edge;
    expect_open = in_reset || enabled || young || busy;
  endtask

  // check the edge just passed against the reasons noted before it
  task automatic check_edge();
    longint edge_index;
    int delta;
    string opened[$];
    string closed[$];
    string repeated[$];
    edge_index = core_edges;
    foreach (gate_edges[gate]) begin
      delta = int'(gate_edges[gate] - edges_before[gate]);
      edges_before[gate] = gate_edges[gate];
      if (delta > 1)
        repeated.push_back($sformatf("%s %0d times", gate_name[gate], delta));
      if (delta > 0)
        opened.push_back(gate_name[gate]);
      else
        closed.push_back(gate_name[gate]);
    end
    if (repeated.size() > 0)
      report(0, $sformatf("[%0d] gated clocks rose more than once in one core_clk cycle: %s", edge_index,
                          join_list(repeated)));

    // every gate open where a reason holds
    if (expect_open && closed.size() > 0) begin
      if (in_reset)
        report(1, $sformatf("[%0d] %s closed at an edge that samples core_rst_n low", edge_index, gate_list(closed)));
      else if (enabled)
        report(1, $sformatf("[%0d] %s closed with the block enabled", edge_index, gate_list(closed)));
      else
        report(1, $sformatf("[%0d] %s closed too early, while %s", edge_index, gate_list(closed), open_reasons()));
    end
    if (closed.size() > 0 && request_open)
      report(1, $sformatf("[%0d] %s closed with %0d bursts outstanding and m_axi_arvalid %b", edge_index,
                          gate_list(closed), outstanding_latest, bench.m_axi_arvalid));

    // every gate closed once the drain has ended
    if (!expect_open && opened.size() > 0)
      report(2, $sformatf("[%0d] %s still open with the block disabled, %s, so closed from edge %0d", edge_index,
                          gate_list(opened), drain_state(), last_needed() + 1));

    // gate_open against the edge that the units saw
    if (bench.dut.gate_open !== (opened.size() > 0))
      report(3, $sformatf("[%0d] gate_open is %b after an edge that the gated units %s", edge_index, bench.dut.gate_open,
                          (opened.size() > 0) ? "saw" : "did not see"));

    // note each closing and opening
    if (was_open && opened.size() == 0) begin
      closed_at = edge_index;
      $display("[%0d] unit clock gates closed: %s", edge_index, drain_state());
    end else if (!was_open && opened.size() > 0) begin
      $display("[%0d] unit clock gates open after %0d closed edges: %s", edge_index, edge_index - closed_at,
               expect_open ? open_reasons() : "no reason");
    end
    was_open = opened.size() > 0;
  endtask

  always @(negedge bench.core_clk) begin
    if (checking) begin
      check_edge();
    end else if (bench.core_rst_n === 1'b0) begin
      checking = 1;
      foreach (gate_edges[gate])
        edges_before[gate] = gate_edges[gate];
    end
    if (checking)
      note_next_edge();
  end

endmodule
