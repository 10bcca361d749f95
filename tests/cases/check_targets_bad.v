// Target checks, bad case

module check_targets_bad (core_clk, data_in);
  input core_clk;
  input [2:0] data_in;

  wire pixel_valid_n;
  wire [1:0] pixel_n;
  wire first_n;
  wire first_q;
  wire address_n;
  wire address_q;
  wire valid_n;
  wire [7:0] delay;
  wire second_n;
  wire tie_high;
  wire tie_low;
  wire [63:0] quad;

  // frame unit
  DFFHQNx1_ASAP7_75t_R \u_frame.pixel[26]  (.CLK(core_clk), .D(data_in[2]), .QN(pixel_valid_n));
  DFFHQNx1_ASAP7_75t_R \u_frame.pixel[0]  (.CLK(core_clk), .D(data_in[0]), .QN(pixel_n[0]));
  DFFHQNx1_ASAP7_75t_R \u_frame.pixel[1]  (.CLK(core_clk), .D(data_in[1]), .QN(pixel_n[1]));

  // stage 0, a single inverter after the frame unit
  DFFHQNx1_ASAP7_75t_R \u_eval.valid  (.CLK(core_clk), .D(pixel_valid_n), .QN(valid_n));
  DFFHQNx1_ASAP7_75t_R \u_eval.first[0]  (.CLK(core_clk), .D(pixel_n[0]), .QN(first_n));
  DFFHQNx1_ASAP7_75t_R \u_eval.first[1]  (.CLK(core_clk), .D(pixel_n[1]), .QN(address_n));
  INVx1_ASAP7_75t_R first_inverter (.A(first_n), .Y(first_q));
  INVx1_ASAP7_75t_R address_inverter (.A(address_n), .Y(address_q));

  // stage 1, eight delay cells
  HB4xp67_ASAP7_75t_R delay_0 (.A(first_q), .Y(delay[0]));
  HB4xp67_ASAP7_75t_R delay_1 (.A(delay[0]), .Y(delay[1]));
  HB4xp67_ASAP7_75t_R delay_2 (.A(delay[1]), .Y(delay[2]));
  HB4xp67_ASAP7_75t_R delay_3 (.A(delay[2]), .Y(delay[3]));
  HB4xp67_ASAP7_75t_R delay_4 (.A(delay[3]), .Y(delay[4]));
  HB4xp67_ASAP7_75t_R delay_5 (.A(delay[4]), .Y(delay[5]));
  HB4xp67_ASAP7_75t_R delay_6 (.A(delay[5]), .Y(delay[6]));
  HB4xp67_ASAP7_75t_R delay_7 (.A(delay[6]), .Y(delay[7]));
  DFFHQNx1_ASAP7_75t_R \u_eval.second  (.CLK(core_clk), .D(delay[7]), .QN(second_n));

  // depth SRAM read
  TIEHIx1_ASAP7_75t_R high (.H(tie_high));
  TIELOx1_ASAP7_75t_R low (.L(tie_low));
  fakeram_256x64 \u_eval.u_depth.u_macro  (.clk(core_clk), .ce_in(tie_high), .we_in(tie_low),
    .addr_in({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, address_q}),
    .wd_in(), .rd_out(quad));

  // stage 2, after the SRAM read
  DFFHQNx1_ASAP7_75t_R \u_eval.sample[0]  (.CLK(core_clk), .D(quad[0]), .QN());
  DFFHQNx1_ASAP7_75t_R \u_eval.sample[1]  (.CLK(core_clk), .D(second_n), .QN());

  // 30 loads on a datapath register and on a valid bit
  NAND2xp33_ASAP7_75t_SL address_load_0 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_1 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_2 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_3 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_4 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_5 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_6 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_7 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_8 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_9 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_10 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_11 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_12 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_13 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_14 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_15 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_16 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_17 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_18 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_19 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_20 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_21 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_22 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_23 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_24 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_25 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_26 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_27 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_28 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL address_load_29 (.A(address_q), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_0 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_1 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_2 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_3 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_4 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_5 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_6 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_7 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_8 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_9 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_10 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_11 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_12 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_13 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_14 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_15 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_16 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_17 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_18 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_19 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_20 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_21 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_22 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_23 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_24 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_25 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_26 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_27 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_28 (.A(valid_n), .B(tie_high), .Y());
  NAND2xp33_ASAP7_75t_SL valid_load_29 (.A(valid_n), .B(tie_high), .Y());

endmodule
