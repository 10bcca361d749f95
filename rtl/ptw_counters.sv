// Error counters

module ptw_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0][1:0]  events,
  input  logic [4:0]       clear,
  output logic [4:0][15:0] count
);

  // Add each cycle's events until the counter saturates
  logic [4:0][16:0] sum;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      sum[index] = 17'(count[index]) + 17'(events[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      if (!rst_n || clear[index]) begin
        count[index] <= '0;
      end else if (sum[index][16]) begin
        count[index] <= 16'hFFFF;
      end else begin
        count[index] <= sum[index][15:0];
      end
    end
  end

endmodule
