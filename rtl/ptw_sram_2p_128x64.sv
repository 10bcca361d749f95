// Two-port register file wrapper

module ptw_sram_2p_128x64 (
  input  logic clk,
  input  logic we,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic re,
  input  logic [6:0] raddr,
  output logic [63:0] rdata
);

  // Every write covers the whole word
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
