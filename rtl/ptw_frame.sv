// Pixel input and frame sequencing

module ptw_frame
  import ptw_pkg::*;
(
  input  logic clk_port,
  input  logic rst_n,
  input  logic tg_valid,
  input  logic tg_line_start,
  input  logic tg_frame_start,
  input  params_t pending,
  input  logic ctrl_enable,
  input  logic ctrl_commit,
  output params_t active,
  output logic active_enable,
  output logic commit_taken,
  output pixel_t pixel,
  output logic input_error
);

  // give row setup this many cycles between line starts
  localparam int ROW_CYCLES = 128;

  // register the timing generator inputs
  logic valid_in;
  logic line_start_in;
  logic frame_start_in;

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      line_start_in <= 1'b0;
      frame_start_in <= 1'b0;
    end else begin
      valid_in <= tg_valid;
      line_start_in <= tg_line_start;
      frame_start_in <= tg_frame_start;
    end
  end

  // drop a pixel beside a frame start and a line start without a pixel
  logic accepted;
  logic row_begins;

  assign accepted = valid_in & ~frame_start_in;
  assign row_begins = accepted & line_start_in;

  // take the pending set and the enable at a frame start
  logic commit;
  logic commit_held;

  // COMMIT clears at the copy edge itself when that is a cfg_clk edge, so a COMMIT written there stays set.
  assign commit = frame_start_in & ctrl_commit;
  assign commit_taken = commit | commit_held;

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      active <= '0;
      active_enable <= 1'b0;
    end else if (frame_start_in) begin
      active_enable <= ctrl_enable;
      if (ctrl_commit) begin
        active <= pending;
      end
    end
  end

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      commit_held <= 1'b0;
    end else begin
      commit_held <= commit;
    end
  end

  // count rows and columns
  logic [12:0] column;
  logic [12:0] row;
  logic [12:0] pixel_column;
  logic [12:0] pixel_row;
  logic row_open;

  always_comb begin
    pixel_column = row_begins ? 13'd0 : column;
    pixel_row = row;
    if (row_begins) begin
      pixel_row = row_open ? row + 13'd1 : 13'd0;
    end
  end

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      row_open <= 1'b0;
    end else if (frame_start_in) begin
      column <= '0;
      row <= '0;
      row_open <= 1'b0;
    end else if (accepted) begin
      column <= pixel_column + 13'd1;
      row <= pixel_row;
      row_open <= row_open | line_start_in;
    end
  end

  // register the pixel
  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      pixel.valid <= 1'b0;
      pixel.line_start <= 1'b0;
      pixel.frame_start <= 1'b0;
    end else begin
      pixel.valid <= accepted & active_enable;
      pixel.line_start <= row_begins & active_enable;
      pixel.frame_start <= frame_start_in & ctrl_enable;
    end
  end

  always_ff @(posedge clk_port) begin
    pixel.x <= pixel_column[11:0];
    pixel.y <= pixel_row[11:0];
  end

  // count consecutive valid cycles up to eight
  logic [3:0] valid_run;

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      valid_run <= '0;
    end else if (!valid_in) begin
      valid_run <= '0;
    end else if (valid_run != 4'd8) begin
      valid_run <= valid_run + 4'd1;
    end
  end

  // time row setup from its last start
  logic [7:0] setup_age;
  logic setup_ready;

  assign setup_ready = setup_age[7];

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      setup_age <= 8'(ROW_CYCLES);
    end else if (frame_start_in | row_begins) begin
      setup_age <= 8'd1;
    end else if (!setup_ready) begin
      setup_age <= setup_age + 8'd1;
    end
  end

  // flag broken timing generator rules
  logic ninth_valid;
  logic frame_start_with_pixel;
  logic line_start_without_pixel;
  logic outside_frame;
  logic setup_late;

  assign ninth_valid = valid_in & (valid_run == 4'd8);
  assign frame_start_with_pixel = frame_start_in & valid_in;
  assign line_start_without_pixel = line_start_in & ~valid_in;
  assign outside_frame = accepted & (~(row_open | line_start_in) | (pixel_column >= active.out_width) | (pixel_row >= active.out_height));
  assign setup_late = row_begins & ~setup_ready;

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      input_error <= 1'b0;
    end else begin
      input_error <= ninth_valid | frame_start_with_pixel | line_start_without_pixel | (active_enable & (outside_frame | setup_late));
    end
  end

endmodule
