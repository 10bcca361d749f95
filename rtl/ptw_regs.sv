// Register file and AXI4-Lite slave

module ptw_regs
  import ptw_pkg::*;
(
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,

  // The byte offset within a word is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  output logic [1:0]       s_axil_bresp,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  input  logic [11:0]      s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,

  output params_t          pending,
  output logic             ctrl_enable,
  output logic             ctrl_commit,
  input  logic             commit_taken,
  input  logic             status_enable,
  input  logic             status_busy,
  input  logic [4:0][15:0] err_count,
  output logic [4:0]       err_clear
);

  // Word addresses
  localparam int WORD_ID = 'h00;
  localparam int WORD_CTRL = 'h01;
  localparam int WORD_STATUS = 'h02;
  localparam int WORD_OUT_SIZE = 'h04;
  localparam int WORD_SRC_SIZE = 'h05;
  localparam int WORD_TEX_BASE_LO = 'h06;
  localparam int WORD_TEX_BASE_HI = 'h07;
  localparam int WORD_TEX_PITCH = 'h08;
  localparam int WORD_DEPTH_BASE_LO = 'h09;
  localparam int WORD_DEPTH_BASE_HI = 'h0A;
  localparam int WORD_DEPTH_PITCH = 'h0B;
  localparam int WORD_BORDER = 'h0C;
  localparam int WORD_AXI_ATTR = 'h0D;
  localparam int WORD_W0 = 'h0E;
  localparam int WORD_ROW_STEP = 'h0F;
  localparam int WORD_DEPTH_MARGIN = 'h10;
  localparam int WORD_ERR_FIRST = 'h20;
  localparam int WORD_COEF_FIRST = 'h40;
  localparam int SCALAR_WORDS = 17;
  localparam int COUNTERS = 5;
  localparam int COEFFICIENTS = 36;

  localparam logic [3:0] ATTR_RESET_CACHE = 4'h2;

  logic        write_address_held;
  logic [11:2] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_go;
  logic        write_scalar;

  logic        read_accepted;
  logic        read_loading;
  logic [11:2] read_address;
  logic [31:0] read_value;

  logic [31:0] image [SCALAR_WORDS];
  logic [31:0] written [SCALAR_WORDS];

  // Replace the bytes that the strobes select
  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    end
    return result;
  endfunction

  // OKAY on every response
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Hold the write address until its data is there
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_address_held <= 1'b0;
      s_axil_awready <= 1'b0;
    end else if (s_axil_awvalid && s_axil_awready) begin
      write_address_held <= 1'b1;
      s_axil_awready <= 1'b0;
    end else if (write_go) begin
      write_address_held <= 1'b0;
      s_axil_awready <= 1'b1;
    end else begin
      s_axil_awready <= !write_address_held;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_awready) begin
      write_address <= s_axil_awaddr[11:2];
    end
  end

  // Hold the write data until its address is there
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_data_held <= 1'b0;
      s_axil_wready <= 1'b0;
    end else if (s_axil_wvalid && s_axil_wready) begin
      write_data_held <= 1'b1;
      s_axil_wready <= 1'b0;
    end else if (write_go) begin
      write_data_held <= 1'b0;
      s_axil_wready <= 1'b1;
    end else begin
      s_axil_wready <= !write_data_held;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Perform the write once both halves are held and the response is free
  assign write_go = write_address_held && write_data_held && !s_axil_bvalid;
  assign write_scalar = write_go && int'(write_address) < SCALAR_WORDS;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_go) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // Register images as read
  always_comb begin
    for (int word = 0; word < SCALAR_WORDS; word++) begin
      image[word] = '0;
    end
    image[WORD_ID] = BLOCK_ID;
    image[WORD_CTRL][0] = ctrl_enable;
    image[WORD_CTRL][1] = ctrl_commit;
    image[WORD_STATUS][0] = status_enable;
    image[WORD_STATUS][1] = status_busy;
    image[WORD_STATUS][2] = ctrl_commit;
    image[WORD_OUT_SIZE][12:0] = pending.out_width;
    image[WORD_OUT_SIZE][28:16] = pending.out_height;
    image[WORD_SRC_SIZE][12:0] = pending.src_width;
    image[WORD_SRC_SIZE][28:16] = pending.src_height;
    image[WORD_TEX_BASE_LO][31:7] = pending.tex_base[31:7];
    image[WORD_TEX_BASE_HI][7:0] = pending.tex_base[39:32];
    image[WORD_TEX_PITCH][19:7] = pending.tex_pitch;
    image[WORD_DEPTH_BASE_LO][31:7] = pending.depth_base[31:7];
    image[WORD_DEPTH_BASE_HI][7:0] = pending.depth_base[39:32];
    image[WORD_DEPTH_PITCH][19:7] = pending.depth_pitch;
    image[WORD_BORDER][29:0] = pending.border;
    image[WORD_AXI_ATTR][3:0] = pending.arcache;
    image[WORD_AXI_ATTR][6:4] = pending.arprot;
    image[WORD_W0][15:0] = pending.w0;
    image[WORD_ROW_STEP][24:0] = pending.row_step;
    image[WORD_DEPTH_MARGIN][12:0] = pending.depth_margin;
  end

  // Merge the written bytes into each image
  always_comb begin
    for (int word = 0; word < SCALAR_WORDS; word++) begin
      written[word] = merge(image[word], write_data, write_strobe);
    end
  end

  // Write the control and parameter registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_commit <= 1'b0;
      pending <= '0;
      pending.arcache <= ATTR_RESET_CACHE;
    end else begin
      if (commit_taken) begin
        ctrl_commit <= 1'b0;
      end
      if (write_scalar) begin
        case (int'(write_address))
          WORD_CTRL: begin
            if (write_strobe[0]) begin
              ctrl_enable <= write_data[0];
              ctrl_commit <= write_data[1];
            end
          end
          WORD_OUT_SIZE: begin
            pending.out_width <= written[WORD_OUT_SIZE][12:0];
            pending.out_height <= written[WORD_OUT_SIZE][28:16];
          end
          WORD_SRC_SIZE: begin
            pending.src_width <= written[WORD_SRC_SIZE][12:0];
            pending.src_height <= written[WORD_SRC_SIZE][28:16];
          end
          WORD_TEX_BASE_LO: pending.tex_base[31:7] <= written[WORD_TEX_BASE_LO][31:7];
          WORD_TEX_BASE_HI: pending.tex_base[39:32] <= written[WORD_TEX_BASE_HI][7:0];
          WORD_TEX_PITCH: pending.tex_pitch <= written[WORD_TEX_PITCH][19:7];
          WORD_DEPTH_BASE_LO: pending.depth_base[31:7] <= written[WORD_DEPTH_BASE_LO][31:7];
          WORD_DEPTH_BASE_HI: pending.depth_base[39:32] <= written[WORD_DEPTH_BASE_HI][7:0];
          WORD_DEPTH_PITCH: pending.depth_pitch <= written[WORD_DEPTH_PITCH][19:7];
          WORD_BORDER: pending.border <= written[WORD_BORDER][29:0];
          WORD_AXI_ATTR: begin
            pending.arcache <= written[WORD_AXI_ATTR][3:0];
            pending.arprot <= written[WORD_AXI_ATTR][6:4];
          end
          WORD_W0: pending.w0 <= written[WORD_W0][15:0];
          WORD_ROW_STEP: pending.row_step <= written[WORD_ROW_STEP][24:0];
          WORD_DEPTH_MARGIN: pending.depth_margin <= written[WORD_DEPTH_MARGIN][12:0];
          default: ;
        endcase
      end
      for (int index = 0; index < COEFFICIENTS; index++) begin
        if (write_go && int'(write_address) == WORD_COEF_FIRST + index) begin
          pending.coef[index] <= merge(pending.coef[index], write_data, write_strobe);
        end
      end
    end
  end

  // Pulse the clear of a written error counter, whatever the strobes
  always_ff @(posedge cfg_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!cfg_rst_n) begin
        err_clear[index] <= 1'b0;
      end else begin
        err_clear[index] <= write_go && int'(write_address) == WORD_ERR_FIRST + index;
      end
    end
  end

  // Read one cycle after acceptance, so that a write held at the same edge lands first
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axil_arready <= 1'b0;
      read_accepted <= 1'b0;
      read_loading <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_arready <= !(s_axil_arvalid && s_axil_arready) && !read_accepted && !read_loading && !(s_axil_rvalid && !s_axil_rready);
      read_accepted <= s_axil_arvalid && s_axil_arready;
      read_loading <= read_accepted;
      if (read_loading) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_arready) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // Select the read word
  always_comb begin
    read_value = '0;
    for (int word = 0; word < SCALAR_WORDS; word++) begin
      if (int'(read_address) == word) begin
        read_value = image[word];
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (int'(read_address) == WORD_ERR_FIRST + index) begin
        read_value[15:0] = err_count[index];
      end
    end
    for (int index = 0; index < COEFFICIENTS; index++) begin
      if (int'(read_address) == WORD_COEF_FIRST + index) begin
        read_value = pending.coef[index];
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axil_rdata <= '0;
    end else if (read_loading) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
