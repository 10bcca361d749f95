// Lead FIFO delay line

module ptw_lead_fifo #(
  parameter int WIDTH = 32,
  parameter int LENGTH = 257
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] write_entry,
  input  logic write_busy,
  output logic [WIDTH-1:0] read_entry,
  output logic busy
);

  // The macros hold 256 entries, and a read may not meet the write to
  // its own address, so a span beyond 255 cycles goes into registers
  localparam int SPAN = LENGTH - 3;
  localparam int DELAY = (SPAN > 255) ? 255 : SPAN;
  localparam int PAD = SPAN - DELAY;

  logic [WIDTH-1:0] delayed_entry;

  if (PAD > 0) begin : g_pad
    logic [WIDTH-1:0] pad_q [PAD];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int stage = 0; stage < PAD; stage++) begin
          pad_q[stage] <= '0;
        end
      end else begin
        pad_q[0] <= write_entry;
        for (int stage = 1; stage < PAD; stage++) begin
          pad_q[stage] <= pad_q[stage - 1];
        end
      end
    end

    assign delayed_entry = pad_q[PAD - 1];
  end else begin : g_direct
    assign delayed_entry = write_entry;
  end

  // Write and read pointers a fixed distance apart
  logic [WIDTH-1:0] write_data_q;
  logic [7:0] write_pointer_q;
  logic [7:0] read_pointer_q;
  logic primed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= 8'(256 - DELAY);
      primed_q <= 1'b0;
    end else begin
      write_data_q <= delayed_entry;
      write_pointer_q <= write_pointer_q + 8'd1;
      read_pointer_q <= read_pointer_q + 8'd1;
      if (read_pointer_q == 8'd255) begin
        primed_q <= 1'b1;
      end
    end
  end

  // Entries 0 to 127 in the first macro, 128 to 255 in the second
  logic [1:0] write_enable;
  logic [1:0] read_enable;
  logic [1:0][WIDTH-1:0] read_word;
  logic [1:0][63-WIDTH:0] unused_read_bits;

  assign write_enable = write_pointer_q[7] ? 2'b10 : 2'b01;
  assign read_enable = read_pointer_q[7] ? 2'b10 : 2'b01;

  ptw_sram_2p_128x64 u_lead [1:0] (
    .clk   (clk),
    .we    (write_enable),
    .waddr ({2{write_pointer_q[6:0]}}),
    .wdata ({2{(64 - WIDTH)'(0), write_data_q}}),
    .re    (read_enable),
    .raddr ({2{read_pointer_q[6:0]}}),
    .rdata ({unused_read_bits[1], read_word[1], unused_read_bits[0], read_word[0]})
  );

  // Output register, empty until the first entry written since reset
  logic read_half_q;
  logic read_live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_half_q <= 1'b0;
      read_live_q <= 1'b0;
      read_entry <= '0;
    end else begin
      read_half_q <= read_pointer_q[7];
      read_live_q <= primed_q;
      if (read_live_q) begin
        read_entry <= read_word[read_half_q];
      end else begin
        read_entry <= '0;
      end
    end
  end

  // Busy while a pixel or marker entered within the last LENGTH cycles
  logic [8:0] idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 9'(LENGTH);
    end else if (write_busy) begin
      idle_q <= '0;
    end else if (idle_q != 9'(LENGTH)) begin
      idle_q <= idle_q + 9'd1;
    end
  end

  assign busy = write_busy || (idle_q != 9'(LENGTH));

endmodule
