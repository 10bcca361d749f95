`timescale 1ns/1ps

// AXI4-Lite master for the register file

module axil_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import ptw_bench_pkg::*;

  localparam int TIMEOUT = 200;
  localparam int SECOND_HALF_DELAY = 2;

  // write orders
  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  longint cycle = 0;
  bit started = 0;
  bit reset_previous = 0;

  // responses are taken after a number of cycles in this range
  int response_delay = 2;
  int response_minimum = 0;
  int unsigned random_state = 32'h7A11_C0DE;

  // response payload of the last cycle, held while not taken
  logic held_bvalid = 0;
  logic [1:0] held_bresp;
  logic held_rvalid = 0;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  // handshakes, for the protocol checks and the read and write order
  int writes_addressed = 0;
  int writes_with_data = 0;
  int writes_answered = 0;
  int reads_addressed = 0;
  int reads_answered = 0;
  longint aw_edge = 0;
  longint w_edge = 0;
  longint ar_edge = 0;

  // a transfer at the first edge that samples the reset
  bit reset_collision = 0;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  // Check at the falling edge, on the values that the next rising edge takes.
  always @(negedge clk) begin
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    cycle++;
    aw_taken = awvalid && awready === 1'b1;
    w_taken = wvalid && wready === 1'b1;
    ar_taken = arvalid && arready === 1'b1;
    if (reset_previous) begin
      if (awready !== 1'b0 || wready !== 1'b0 || bvalid !== 1'b0 || arready !== 1'b0 || rvalid !== 1'b0)
        bench_error($sformatf("cfg cycle %0d: AXI4-Lite ready or valid output high during cfg reset", cycle));
    end
    if (!rst_n) begin
      if (!reset_previous && started)
        reset_collision = aw_taken || w_taken || ar_taken;
      started = 1;
      held_bvalid = 0;
      held_rvalid = 0;
      writes_addressed = 0;
      writes_with_data = 0;
      writes_answered = 0;
      reads_addressed = 0;
      reads_answered = 0;
    end else if (started) begin
      // a response stays, unchanged, until it is taken
      if (held_bvalid && (bvalid !== 1'b1 || bresp !== held_bresp))
        bench_error($sformatf("cfg cycle %0d: write response withdrawn or changed before bready", cycle));
      if (held_rvalid && (rvalid !== 1'b1 || rdata !== held_rdata || rresp !== held_rresp))
        bench_error($sformatf("cfg cycle %0d: read data withdrawn or changed before rready", cycle));
      held_bvalid = bvalid === 1'b1 && !bready;
      held_bresp = bresp;
      held_rvalid = rvalid === 1'b1 && !rready;
      held_rdata = rdata;
      held_rresp = rresp;

      if (bvalid === 1'b1 && (writes_addressed == writes_answered || writes_with_data == writes_answered))
        bench_error($sformatf("cfg cycle %0d: bvalid without a complete write", cycle));
      if (rvalid === 1'b1 && reads_addressed == reads_answered)
        bench_error($sformatf("cfg cycle %0d: rvalid without a read", cycle));
      if (aw_taken) begin
        writes_addressed++;
        aw_edge = cycle;
      end
      if (w_taken) begin
        writes_with_data++;
        w_edge = cycle;
      end
      if (bvalid === 1'b1 && bready)
        writes_answered++;
      if (ar_taken) begin
        reads_addressed++;
        ar_edge = cycle;
      end
      if (rvalid === 1'b1 && rready)
        reads_answered++;
    end
    reset_previous = !rst_n;
  end

  // Requests are queued and served by one process for each direction, so that
  // the write and read sequences exist once however many callers there are.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
  } request_t;

  request_t write_queue[$];
  request_t read_queue[$];
  int writes_submitted = 0;
  int writes_finished = 0;
  int reads_submitted = 0;
  int reads_finished = 0;
  bit write_done [int];
  bit read_done [int];
  logic [31:0] read_value [int];

  function automatic int submit_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order);
    request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    write_queue.push_back(request);
    writes_submitted++;
    return writes_submitted - 1;
  endfunction

  function automatic int submit_read(logic [11:0] address);
    request_t request;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.order = 0;
    read_queue.push_back(request);
    reads_submitted++;
    return reads_submitted - 1;
  endfunction

  // serve writes; a write is void when a reset meets it
  initial begin
    request_t request;
    bit address_sent;
    bit data_sent;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    bit in_reset;
    bit done;
    int waited;
    int response_wait;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (write_queue.size() == 0)
        continue;
      request = write_queue.pop_front();
      done = 0;
      address_sent = 0;
      data_sent = 0;
      waited = 0;
      response_wait = random_range(random_state, response_minimum, response_delay);

      // present the first half
      if (request.order != DATA_FIRST) begin
        awvalid = 1;
        awaddr = request.address;
      end
      if (request.order != ADDRESS_FIRST) begin
        wvalid = 1;
        wdata = request.data;
        wstrb = request.strobe;
      end

      forever begin
        // note what the next edge takes
        @(negedge clk);
        aw_taken = awvalid && awready === 1'b1;
        w_taken = wvalid && wready === 1'b1;
        b_taken = bvalid === 1'b1 && bready;
        in_reset = !rst_n;
        @(posedge clk);
        #(DRIVE_DELAY);

        if (in_reset) begin
          awvalid = 0;
          wvalid = 0;
          bready = 0;
          break;
        end
        if (aw_taken) begin
          address_sent = 1;
          awvalid = 0;
        end
        if (w_taken) begin
          data_sent = 1;
          wvalid = 0;
        end
        if (address_sent && data_sent && !b_taken) begin
          if (response_wait == 0)
            bready = 1;
          else
            response_wait--;
        end

        // The second half follows two cycles later, never waiting for the
        // first handshake, because a slave may wait for both valids.
        waited++;
        if (waited == SECOND_HALF_DELAY && request.order == ADDRESS_FIRST && !data_sent) begin
          wvalid = 1;
          wdata = request.data;
          wstrb = request.strobe;
        end
        if (waited == SECOND_HALF_DELAY && request.order == DATA_FIRST && !address_sent) begin
          awvalid = 1;
          awaddr = request.address;
        end

        if (b_taken) begin
          if (!(address_sent && data_sent))
            bench_error($sformatf("cfg cycle %0d: write response to %h before address and data", cycle, request.address));
          if (bresp !== 2'b00)
            bench_error($sformatf("cfg cycle %0d: write to %h answered %b", cycle, request.address, bresp));
          bready = 0;
          done = 1;
          break;
        end
        if (waited > TIMEOUT) begin
          bench_error($sformatf("cfg cycle %0d: write to %h not answered", cycle, request.address));
          awvalid = 0;
          wvalid = 0;
          bready = 0;
          break;
        end
      end
      write_done[writes_finished] = done;
      writes_finished++;
    end
  end

  // serve reads
  initial begin
    request_t request;
    bit r_taken;
    bit ar_taken;
    bit in_reset;
    bit done;
    bit address_sent;
    int waited;
    int response_wait;
    logic [31:0] data;
    logic [1:0] response;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (read_queue.size() == 0)
        continue;
      request = read_queue.pop_front();
      done = 0;
      data = '0;
      waited = 0;
      address_sent = 0;
      response_wait = random_range(random_state, response_minimum, response_delay);
      arvalid = 1;
      araddr = request.address;

      forever begin
        @(negedge clk);
        ar_taken = arvalid && arready === 1'b1;
        r_taken = rvalid === 1'b1 && rready;
        data = rdata;
        response = rresp;
        in_reset = !rst_n;
        @(posedge clk);
        #(DRIVE_DELAY);

        if (in_reset) begin
          arvalid = 0;
          rready = 0;
          break;
        end
        if (ar_taken) begin
          address_sent = 1;
          arvalid = 0;
        end
        if (address_sent && !r_taken) begin
          if (response_wait == 0)
            rready = 1;
          else
            response_wait--;
        end
        if (r_taken) begin
          if (response !== 2'b00)
            bench_error($sformatf("cfg cycle %0d: read of %h answered %b", cycle, request.address, response));
          rready = 0;
          done = 1;
          break;
        end
        waited++;
        if (waited > TIMEOUT) begin
          bench_error($sformatf("cfg cycle %0d: read of %h not answered", cycle, request.address));
          arvalid = 0;
          rready = 0;
          break;
        end
      end
      read_done[reads_finished] = done;
      read_value[reads_finished] = data;
      reads_finished++;
    end
  end

endmodule
