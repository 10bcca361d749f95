// Pixel input and frame sequencing

module ptw_frame
  import ptw_pkg::*;
(
  input  logic clk_port,
  input  logic rst_n,
  input  logic test_enable,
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
  output logic [1:0] input_errors
);

  // least cycles from a frame start to its first pixel, and between line starts
  localparam int FRAME_LEAD = 1024;
  localparam int LINE_SPACING = 128;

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
  logic active_loaded;
  logic enable_taken;

  // COMMIT clears at the copy edge itself when that is a cfg_clk edge, so a COMMIT written there stays set.
  assign commit = frame_start_in & ctrl_commit;
  assign commit_taken = commit | commit_held;

  // A core reset clears the active set, so ENABLE is refused until a frame start copies a committed set.
  assign enable_taken = ctrl_enable & (ctrl_commit | active_loaded);

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      active_enable <= 1'b0;
      active_loaded <= 1'b0;
    end else if (frame_start_in) begin
      active_enable <= enable_taken;
      if (ctrl_commit) begin
        active_loaded <= 1'b1;
      end
    end
  end

  // Clock the active set only at a copy and during reset
  // The set clocks on while the block idles, and synthesis gates no register whose enable comes from the
  // register file's clock, so its gate stands here.
  logic active_copy;
  logic active_clk;

  assign active_copy = commit | !rst_n;

  ptw_clock_gate u_active_gate (
    .clk        (clk_port),
    .enable     (active_copy),
    .test_enable(test_enable),
    .gclk       (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active <= '0;
    end else if (commit) begin
      active <= pending;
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
  // The counts wrap beyond 8,191, so a sticky bit marks a row or frame that has passed it, and the frame checks
  // read it as beyond OUT_WIDTH or OUT_HEIGHT.
  logic [12:0] column;
  logic [12:0] row;
  logic column_over;
  logic row_over;
  logic [12:0] pixel_column;
  logic [12:0] pixel_row;
  logic pixel_column_over;
  logic pixel_row_over;
  logic row_open;

  always_comb begin
    pixel_column = row_begins ? 13'd0 : column;
    pixel_column_over = column_over & ~row_begins;
    pixel_row = row;
    pixel_row_over = row_over;
    if (row_begins) begin
      pixel_row = row_open ? row + 13'd1 : 13'd0;
      pixel_row_over = row_over | (row_open & (&row));
    end
  end

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      column_over <= 1'b0;
      row_over <= 1'b0;
      row_open <= 1'b0;
    end else if (frame_start_in) begin
      column <= '0;
      row <= '0;
      column_over <= 1'b0;
      row_over <= 1'b0;
      row_open <= 1'b0;
    end else if (accepted) begin
      column <= pixel_column + 13'd1;
      row <= pixel_row;
      column_over <= pixel_column_over | (&pixel_column);
      row_over <= pixel_row_over;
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
      pixel.frame_start <= frame_start_in & enable_taken;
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

  // time the first pixel from its frame start
  logic [10:0] frame_age;
  logic first_pixel_pending;
  logic frame_lead_met;

  assign frame_lead_met = frame_age[10];

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      frame_age <= 11'(FRAME_LEAD);
      first_pixel_pending <= 1'b0;
    end else if (frame_start_in) begin
      frame_age <= 11'd1;
      first_pixel_pending <= 1'b1;
    end else begin
      if (!frame_lead_met) begin
        frame_age <= frame_age + 11'd1;
      end
      if (accepted) begin
        first_pixel_pending <= 1'b0;
      end
    end
  end

  // time each line start from the one before, which row setup needs
  logic [7:0] line_age;
  logic line_spacing_met;

  assign line_spacing_met = line_age[7];

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      line_age <= 8'(LINE_SPACING);
    end else if (row_begins) begin
      line_age <= 8'd1;
    end else if (!line_spacing_met) begin
      line_age <= line_age + 8'd1;
    end
  end

  // flag broken timing generator rules while the block is enabled
  logic ninth_valid;
  logic early_pixel;
  logic line_start_without_pixel;
  logic outside_frame;
  logic early_line_start;
  logic pixel_before_row;
  logic frame_start_with_pixel;

  assign ninth_valid = valid_in & (valid_run == 4'd8);
  assign early_pixel = accepted & first_pixel_pending & ~frame_lead_met;
  assign line_start_without_pixel = line_start_in & ~valid_in;
  assign outside_frame = accepted & (pixel_column_over | (pixel_column >= active.out_width)
                                     | pixel_row_over | (pixel_row >= active.out_height));
  assign early_line_start = row_begins & ~line_spacing_met;
  assign pixel_before_row = accepted & ~row_open & ~line_start_in;
  assign frame_start_with_pixel = frame_start_in & valid_in;

  // flag rows and frames that end short
  // A row ends at the next line start or frame start, and a frame at the next frame start.
  logic row_ends;
  logic short_row;
  logic [13:0] rows_begun;
  logic short_frame;

  assign row_ends = row_open & (row_begins | frame_start_in);
  assign short_row = row_ends & ~column_over & (column < active.out_width);
  assign rows_begun = row_open ? {1'b0, row} + 14'd1 : 14'd0;
  assign short_frame = frame_start_in & ~row_over & (rows_begun < {1'b0, active.out_height});

  // count up to three events a cycle
  // A frame start judges its own pixel by the enable that it takes, and the row and frame that it ends by the
  // enable that they ran with.
  logic pixel_error;

  assign pixel_error = (active_enable & (ninth_valid | early_pixel | line_start_without_pixel | outside_frame
                                         | early_line_start | pixel_before_row))
                     | (enable_taken & frame_start_with_pixel);

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      input_errors <= '0;
    end else begin
      input_errors <= 2'(pixel_error) + 2'(active_enable & short_row) + 2'(active_enable & short_frame);
    end
  end

endmodule
