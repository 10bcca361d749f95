`timescale 1ns/1ps

// AXI4 read slave serving the eye buffer and depth grid

module axi_read_slave
  import ptw_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int MAX_OUTSTANDING = 32;

  typedef struct {
    logic [39:0] address;
    longint due;
    logic [1:0] response;
    int error_beat;
    bit depth;
    bit reload;
  } burst_t;

  // settings
  int latency = 20;
  int ar_stall_percent = 0;
  int r_gap_percent = 0;

  // with a batch period, responses wait for its next multiple and then come
  // back to back, as from an interconnect that gathers them
  int batch = 0;
  int unsigned random_state = 32'h1357_9BDF;

  // state
  burst_t bursts[$];
  int beat = 0;
  longint cycle = 0;
  bit started = 0;
  bit reset_previous = 0;
  bit ar_waiting = 0;
  logic [39:0] ar_waiting_address;
  bit expect_ready = 0;

  // outputs for the next cycle
  logic next_arready = 0;
  logic next_rvalid = 0;
  logic [127:0] next_rdata = '0;
  logic [1:0] next_rresp = '0;
  logic next_rlast = 0;

  // statistics
  int accepted = 0;
  int texel_bursts = 0;
  int depth_bursts = 0;
  int error_bursts = 0;
  int max_outstanding = 0;
  int ready_cycles = 0;

  // rising edge that took the last beat of each depth burst, by address
  longint depth_done [logic [39:0]];

  // R beats held by rready low: the longest run of such cycles, and the most
  // cycles that one depth burst at the head kept texel bursts waiting
  int stall_run = 0;
  int longest_stall = 0;
  int depth_hold = 0;
  int longest_depth_hold = 0;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rresp = 0;
    rlast = 0;
  end

  function automatic int outstanding();
    return bursts.size();
  endfunction

  function automatic bit texel_burst_behind();
    for (int i = 1; i < bursts.size(); i++)
      if (!bursts[i].depth)
        return 1;
    return 0;
  endfunction

  function automatic void clear_stalls();
    stall_run = 0;
    longest_stall = 0;
    depth_hold = 0;
    longest_depth_hold = 0;
  endfunction

  function automatic int check_request();
    bit attr_ok;
    int kind;
    if (arlen !== 8'd7 || arsize !== 3'd4 || arburst !== 2'd1)
      bench_error($sformatf("cycle %0d: AR %h has len %0d size %0d burst %0d", cycle, araddr, arlen, arsize, arburst));
    if (araddr[6:0] !== 7'd0)
      bench_error($sformatf("cycle %0d: AR %h is not 128-byte aligned", cycle, araddr));
    kind = region_kind(araddr, {arprot, arcache}, attr_ok);
    if (kind < 0)
      bench_error($sformatf("cycle %0d: AR %h lies outside the eye buffer and the depth grid", cycle, araddr));
    else if (!attr_ok)
      bench_error($sformatf("cycle %0d: AR %h has arcache %h arprot %h, not the frame's AXI_ATTR", cycle, araddr,
                            arcache, arprot));
    if (kind == 1)
      depth_bursts++;
    else
      texel_bursts++;
    return kind;
  endfunction

  // The block lowers rready only for a texel line with no free line buffer
  // or a depth burst with no room in the loader, and rready is a port
  // register, so it follows the cycle before. Take what the cycle before
  // leaves outstanding, and expect rready high where neither cause can apply.
  function automatic bit ready_required();
    if (bursts.size() == 0)
      return arvalid !== 1'b1;
    if (bursts[0].reload && beat < 7)
      return 1;
    if (beat == 7 && (!bursts[0].depth || bursts[0].reload) && bursts.size() == 1)
      return arvalid !== 1'b1;
    if (beat == 7 && !bursts[0].depth && bursts.size() > 1 && bursts[1].reload)
      return 1;
    // A texel line has its line buffer from its first beat, so its later
    // beats never wait for room: from its second beat to its seventh, the
    // edge after next takes a beat of the same line.
    if (!bursts[0].depth && beat >= 1 && beat <= 6)
      return 1;
    return 0;
  endfunction

  // Sample at the falling edge, where every value is the one the next rising
  // edge takes, and drive the next cycle's outputs just after that edge. Both
  // steps stay in one process, because the simulator lost values passed from
  // a falling-edge block to a delayed rising-edge block.
  initial begin
    burst_t burst;
    bit r_taken;
    int kind;
    forever begin
      @(negedge clk);
      cycle++;
      if (arready)
        ready_cycles++;

      // check rready against what the cycle before left outstanding
      if (expect_ready && rst_n && rready !== 1'b1)
        bench_error($sformatf("cycle %0d: rready low with %0d bursts outstanding, none of them waiting for room", cycle,
                              bursts.size()));
      expect_ready = rst_n && started && !reset_previous && ready_required();

      // check the constant outputs, then that outputs are low after an edge
      // that sampled the reset
      if (started && (arlen !== 8'd7 || arsize !== 3'd4 || arburst !== 2'd1))
        bench_error($sformatf("cycle %0d: constant AR outputs read len %0d size %0d burst %0d", cycle, arlen, arsize,
                              arburst));
      if (reset_previous && (arvalid !== 1'b0 || rready !== 1'b0))
        bench_error($sformatf("cycle %0d: arvalid %b rready %b during core reset", cycle, arvalid, rready));

      if (!rst_n) begin
        // Drop everything, because the interconnect shares the reset and a
        // transfer at this edge is void.
        started = 1;
        bursts.delete();
        beat = 0;
        stall_run = 0;
        depth_hold = 0;
        ar_waiting = 0;
        error_bursts = 0;
        next_arready = 0;
        next_rvalid = 0;
        next_rlast = 0;
      end else if (started) begin
        // check that AR stays stable until accepted
        if (ar_waiting && (arvalid !== 1'b1 || araddr !== ar_waiting_address))
          bench_error($sformatf("cycle %0d: AR %h withdrawn or changed before arready", cycle, ar_waiting_address));
        ar_waiting = (arvalid === 1'b1) && !arready;
        ar_waiting_address = araddr;

        // count the R beat the next edge takes
        r_taken = rvalid && rready === 1'b1;

        // measure the beats held back
        if (rvalid && !r_taken) begin
          stall_run++;
          if (stall_run > longest_stall)
            longest_stall = stall_run;
          if (bursts.size() > 0 && bursts[0].depth && texel_burst_behind()) begin
            depth_hold++;
            if (depth_hold > longest_depth_hold)
              longest_depth_hold = depth_hold;
          end
        end else begin
          stall_run = 0;
        end

        if (r_taken) begin
          if (beat == 7) begin
            burst = bursts.pop_front();
            if (burst.response != 2'b00)
              error_bursts++;
            if (burst.depth)
              depth_done[burst.address] = cycle + 1;
            beat = 0;
            depth_hold = 0;
          end else begin
            beat++;
          end
        end

        // R2, a line as one aligned burst in a row-linear image: check every
        // address the next edge takes, and queue its burst
        if (arvalid === 1'b1 && arready) begin
          kind = check_request();
          burst.address = araddr;
          burst.depth = kind == 1;
          burst.reload = kind == 1 && longint'(araddr) >= reload_low && longint'(araddr) < reload_high;
          burst.due = cycle + latency;
          if (extra_latency.exists(araddr)) begin
            burst.due += extra_latency[araddr];
            extra_latency.delete(araddr);
          end
          if (batch > 1)
            burst.due = ((burst.due + batch - 1) / batch) * batch;
          burst.response = 2'b00;
          burst.error_beat = -1;
          if (error_response.exists(araddr)) begin
            burst.response = error_response[araddr];
            burst.error_beat = error_beat[araddr];
            error_response.delete(araddr);
          end
          bursts.push_back(burst);
          accepted++;
          if (bursts.size() > max_outstanding)
            max_outstanding = bursts.size();
          if (bursts.size() > MAX_OUTSTANDING)
            bench_error($sformatf("cycle %0d: %0d bursts outstanding, more than %0d", cycle, bursts.size(), MAX_OUTSTANDING));
        end
        next_arready = !random_percent(random_state, ar_stall_percent);

        // present the next R beat, held until taken
        if (!rvalid || r_taken) begin
          if (bursts.size() > 0 && bursts[0].due <= cycle && !random_percent(random_state, r_gap_percent)) begin
            next_rvalid = 1;
            next_rlast = (beat == 7);
            next_rresp = bursts[0].response;
            if (bursts[0].error_beat >= 0 && bursts[0].error_beat != beat)
              next_rresp = 2'b00;
            if (next_rresp == 2'b00)
              next_rdata = memory_beat(bursts[0].address + 40'(16 * beat));
            else
              for (int word = 0; word < 4; word++)
                next_rdata[32 * word +: 32] = next_random(random_state);
          end else begin
            next_rvalid = 0;
            next_rlast = 0;
          end
        end
      end
      reset_previous = !rst_n;

      @(posedge clk);
      #(DRIVE_DELAY);
      arready = next_arready;
      rvalid = next_rvalid;
      rdata = next_rdata;
      rresp = next_rresp;
      rlast = next_rlast;
    end
  end

endmodule
