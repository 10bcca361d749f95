// Row setup

module ptw_setup
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  params_t active,
  input  pixel_t pixel,
  output logic [5:0][31:0] row_step,
  output logic [5:0][47:0] row_base,
  output logic [1:0][11:0] row_fraction,
  output logic [5:0] row_window,
  output logic [5:0] first_window,
  output logic first_window_valid,
  output logic busy
);

  // schedule the steps from the row start, each result readable four steps after its issue
  localparam int STEP_T = 0;
  localparam int STEP_A = 4;
  localparam int STEP_B = 13;
  localparam int STEP_H = 22;
  localparam int STEP_KB = 31;
  localparam int STEP_K0 = 34;
  localparam int STEP_FAR_NV = 39;
  localparam int STEP_FAR_ND = 40;
  localparam int STEP_FAR_DIVIDE = 44;
  localparam int STEP_NEAR_DIVIDE = 66;
  localparam int STEP_LOW = 88;
  localparam int STEP_WINDOW = 89;

  // name the result destinations
  typedef enum logic [2:0] {
    TO_NONE,
    TO_T,
    TO_B,
    TO_AH,
    TO_BASE,
    TO_NUMERATOR,
    TO_DIVISOR
  } destination_t;

  // name the operand sources
  typedef enum logic [1:0] {
    A_ROW,
    A_DIFFERENCE,
    A_B,
    A_AH
  } a_source_t;

  typedef enum logic [2:0] {
    B_ROW_STEP,
    B_T,
    B_W0,
    B_ROW,
    B_LAST_COLUMN
  } b_source_t;

  typedef enum logic [2:0] {
    ADD_ZERO,
    ADD_START,
    ADD_AH,
    ADD_B,
    ADD_BASE
  } addend_source_t;

  // hold one multiply-add
  typedef struct packed {
    destination_t destination;
    logic [3:0] index;
    a_source_t a_source;
    b_source_t b_source;
    addend_source_t addend_source;
    logic [1:0] shift;
    logic [4:0] start_index;
    logic [3:0] operand_index;
    logic [3:0] addend_index;
  } command_t;

  // sequence the rows
  logic running;
  logic [6:0] step;
  logic [11:0] row;
  logic first_row;
  logic row_start;

  assign row_start = pixel.frame_start | (pixel.valid & pixel.line_start);
  assign busy = running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (row_start) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= step != 7'(STEP_WINDOW);
      step <= step + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel.frame_start) begin
      row <= '0;
    end else if (pixel.valid & pixel.line_start) begin
      row <= row + 12'd1;
    end
  end

  // keep the row's working values
  logic [24:0] t;
  logic [8:0][31:0] interpolated_b;
  logic [8:0][31:0] homography;
  logic [47:0] numerator;
  logic [47:0] divisor;

  // The evaluator takes H_0 and H_3 at edge 7 of the row's first pixel and the B values at edge 10. A_0 overwrites
  // H_0 at edge 10, and B is computed after A, so that it holds until edge 19.
  assign row_step = {interpolated_b[6], interpolated_b[3], interpolated_b[0], homography[6], homography[3], homography[0]};

  // decode the step
  command_t decoded;

  always_comb begin
    decoded = '0;
    if (running) begin
      if (step == 7'(STEP_T)) begin
        decoded.destination = TO_T;
        decoded.b_source = B_ROW_STEP;
      end else if (step >= 7'(STEP_A) && step < 7'(STEP_A + 9)) begin
        decoded.destination = TO_AH;
        decoded.index = 4'(step - 7'(STEP_A));
        decoded.a_source = A_DIFFERENCE;
        decoded.b_source = B_T;
        decoded.addend_source = ADD_START;
        decoded.shift = 2'd2;
        decoded.start_index = 5'(step - 7'(STEP_A));
      end else if (step >= 7'(STEP_B) && step < 7'(STEP_B + 9)) begin
        decoded.destination = TO_B;
        decoded.index = 4'(step - 7'(STEP_B));
        decoded.a_source = A_DIFFERENCE;
        decoded.b_source = B_T;
        decoded.addend_source = ADD_START;
        decoded.shift = 2'd2;
        decoded.start_index = 5'(step - 7'(STEP_B)) + 5'd9;
      end else if (step >= 7'(STEP_H) && step < 7'(STEP_H + 9)) begin
        decoded.destination = TO_AH;
        decoded.index = 4'(step - 7'(STEP_H));
        decoded.a_source = A_B;
        decoded.b_source = B_W0;
        decoded.addend_source = ADD_AH;
        decoded.shift = 2'd1;
        decoded.operand_index = 4'(step - 7'(STEP_H));
        decoded.addend_index = 4'(step - 7'(STEP_H));
      end else if (step >= 7'(STEP_KB) && step < 7'(STEP_KB + 3)) begin
        decoded.destination = TO_BASE;
        decoded.index = 4'(step - 7'(STEP_KB)) + 4'd3;
        decoded.a_source = A_B;
        decoded.b_source = B_ROW;
        decoded.addend_source = ADD_B;
        decoded.operand_index = 4'(step - 7'(STEP_KB)) * 4'd3 + 4'd1;
        decoded.addend_index = 4'(step - 7'(STEP_KB)) * 4'd3 + 4'd2;
        // shift the d row by 12
        if (step == 7'(STEP_KB + 2)) begin
          decoded.shift = 2'd3;
        end
      end else if (step >= 7'(STEP_K0) && step < 7'(STEP_K0 + 3)) begin
        decoded.destination = TO_BASE;
        decoded.index = 4'(step - 7'(STEP_K0));
        decoded.a_source = A_AH;
        decoded.b_source = B_ROW;
        decoded.addend_source = ADD_AH;
        decoded.operand_index = 4'(step - 7'(STEP_K0)) * 4'd3 + 4'd1;
        decoded.addend_index = 4'(step - 7'(STEP_K0)) * 4'd3 + 4'd2;
        // shift the d row by 12
        if (step == 7'(STEP_K0 + 2)) begin
          decoded.shift = 2'd3;
        end
      end else if (step == 7'(STEP_FAR_NV)) begin
        decoded.destination = TO_NUMERATOR;
        decoded.a_source = A_AH;
        decoded.b_source = B_LAST_COLUMN;
        decoded.addend_source = ADD_BASE;
        decoded.operand_index = 4'd3;
        decoded.addend_index = 4'd1;
      end else if (step == 7'(STEP_FAR_ND)) begin
        decoded.destination = TO_DIVISOR;
        decoded.a_source = A_AH;
        decoded.b_source = B_LAST_COLUMN;
        decoded.addend_source = ADD_BASE;
        decoded.operand_index = 4'd6;
        decoded.addend_index = 4'd2;
      end
    end
  end

  command_t command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= decoded;
    end
  end

  // take W0 with the frame marker
  // The multiplier operand selects W0 from this copy. Loaded straight from the active set, the operand
  // was left uncopied by synthesis, with 34 readers on one bit.
  logic [15:0] reference_depth;

  always_ff @(posedge clk) begin
    if (pixel.frame_start) begin
      reference_depth <= active.w0;
    end
  end

  // select the operands
  logic signed [31:0] start_value;
  logic signed [31:0] end_value;
  logic signed [31:0] b_operand;
  logic signed [31:0] ah_operand;
  logic signed [31:0] b_addend;
  logic signed [31:0] ah_addend;
  logic [59:0] base_addend;
  logic signed [32:0] selected_a;
  logic [24:0] selected_b;
  logic signed [59:0] selected_addend;

  always_comb begin
    start_value = '0;
    end_value = '0;
    for (int n = 0; n < 18; n++) begin
      if (command.start_index == 5'(n)) begin
        start_value = active.coef[n];
        end_value = active.coef[n + 18];
      end
    end
    b_operand = '0;
    ah_operand = '0;
    b_addend = '0;
    ah_addend = '0;
    for (int n = 0; n < 9; n++) begin
      if (command.operand_index == 4'(n)) begin
        b_operand = interpolated_b[n];
        ah_operand = homography[n];
      end
      if (command.addend_index == 4'(n)) begin
        b_addend = interpolated_b[n];
        ah_addend = homography[n];
      end
    end
    base_addend = command.addend_index[0] ? {{12{row_base[1][47]}}, row_base[1]} : {row_base[2], row_fraction[0]};
  end

  always_comb begin
    case (command.a_source)
      A_ROW: selected_a = 33'(row);
      A_DIFFERENCE: selected_a = 33'(end_value) - 33'(start_value);
      A_B: selected_a = 33'(b_operand);
      default: selected_a = 33'(ah_operand);
    endcase
    case (command.b_source)
      B_ROW_STEP: selected_b = active.row_step;
      B_T: selected_b = t;
      B_W0: selected_b = 25'(reference_depth);
      B_LAST_COLUMN: selected_b = 25'(active.out_width - 13'd1);
      default: selected_b = 25'(row);
    endcase
    case (command.addend_source)
      ADD_START: selected_addend = 60'(start_value);
      ADD_AH: selected_addend = 60'(ah_addend);
      ADD_B: selected_addend = 60'(b_addend);
      ADD_BASE: selected_addend = base_addend;
      default: selected_addend = '0;
    endcase
  end

  // multiply in three partial products, then add them to the shifted addend
  destination_t operand_destination;
  logic [3:0] operand_index;
  logic signed [32:0] operand_a;
  logic [24:0] operand_b;
  logic signed [59:0] operand_addend;
  logic [1:0] operand_shift;
  destination_t partial_destination;
  logic [3:0] partial_index;
  logic signed [42:0] partial_low;
  logic signed [41:0] partial_middle;
  logic signed [41:0] partial_high;
  logic signed [59:0] partial_addend;
  logic [1:0] partial_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_destination <= TO_NONE;
      partial_destination <= TO_NONE;
    end else begin
      operand_destination <= command.destination;
      partial_destination <= operand_destination;
    end
  end

  always_ff @(posedge clk) begin
    operand_index <= command.index;
    operand_a <= selected_a;
    operand_b <= selected_b;
    operand_addend <= selected_addend;
    operand_shift <= command.shift;
    partial_index <= operand_index;
    partial_low <= operand_a * $signed({1'b0, operand_b[8:0]});
    partial_middle <= operand_a * $signed({1'b0, operand_b[16:9]});
    partial_high <= operand_a * $signed({1'b0, operand_b[24:17]});
    partial_addend <= operand_addend;
    partial_shift <= operand_shift;
  end

  // Adding the addend above the shift equals adding it after the shift, and saves one carry chain.
  logic signed [71:0] sum;
  logic [47:0] result;

  logic signed [71:0] shifted_addend;

  always_comb begin
    case (partial_shift)
      2'd1: shifted_addend = 72'(partial_addend) <<< 16;
      2'd2: shifted_addend = 72'(partial_addend) <<< 24;
      2'd3: shifted_addend = 72'(partial_addend) <<< 12;
      default: shifted_addend = 72'(partial_addend);
    endcase
    sum = 72'(partial_low) + (72'(partial_middle) <<< 9) + (72'(partial_high) <<< 17) + shifted_addend;
    case (partial_shift)
      2'd1: result = sum[63:16];
      2'd2: result = sum[71:24];
      2'd3: result = sum[59:12];
      default: result = sum[47:0];
    endcase
  end

  // write the result
  // The d row's constants and the far ND are 60-bit sums, of which row_base and divisor keep the upper 48 bits.
  always_ff @(posedge clk) begin
    case (partial_destination)
      TO_T: t <= (sum >= 72'sd16777216) ? 25'd16777216 : sum[24:0];
      TO_B: interpolated_b[partial_index] <= result[31:0];
      TO_AH: homography[partial_index] <= result[31:0];
      TO_BASE: row_base[partial_index] <= result;
      TO_NUMERATOR: numerator <= result;
      TO_DIVISOR: divisor <= sum[59:12];
      default: ;
    endcase
  end

  // keep the fraction bits of K0_2 and KB_2
  always_ff @(posedge clk) begin
    if (partial_destination == TO_BASE && partial_shift == 2'd3) begin
      row_fraction[partial_index == 4'd5] <= sum[11:0];
    end
  end

  // divide NV by ND at a row end, one quotient bit a cycle
  logic divide_load;
  logic near_end;
  logic [47:0] load_numerator;
  logic [47:0] load_divisor;
  logic [47:0] magnitude;
  logic [47:0] remainder;
  logic [20:0] dividend_low;
  logic [20:0] quotient;
  logic [47:0] divide_by;
  logic negative;
  logic overflow;
  logic divisor_positive;
  logic [48:0] trial;
  logic signed [21:0] v_value;
  logic signed [21:0] v_far;

  assign near_end = step == 7'(STEP_NEAR_DIVIDE);
  assign divide_load = running & (near_end | (step == 7'(STEP_FAR_DIVIDE)));
  assign load_numerator = near_end ? row_base[1] : numerator;
  assign load_divisor = near_end ? row_base[2] : divisor;
  assign magnitude = load_numerator[47] ? ~load_numerator : load_numerator;
  assign trial = {remainder, dividend_low[20]} - {1'b0, divide_by};

  always_ff @(posedge clk) begin
    if (divide_load) begin
      remainder <= {21'd0, magnitude[47:21]};
      dividend_low <= magnitude[20:0];
      quotient <= '0;
      divide_by <= load_divisor;
      negative <= load_numerator[47];
      overflow <= magnitude[47:21] >= load_divisor[26:0] && load_divisor[47:27] == 21'd0;
      divisor_positive <= ~load_divisor[47] & (load_divisor != 48'd0);
    end else if (running) begin
      remainder <= trial[48] ? {remainder[46:0], dividend_low[20]} : trial[47:0];
      dividend_low <= {dividend_low[19:0], 1'b0};
      quotient <= {quotient[19:0], ~trial[48]};
    end
  end

  always_comb begin
    if (!divisor_positive) begin
      v_value = '0;
    end else if (overflow | quotient[20]) begin
      v_value = negative ? -22'sd1048576 : 22'sd1048576;
    end else if (negative) begin
      v_value = ~{1'b0, quotient};
    end else begin
      v_value = {1'b0, quotient};
    end
  end

  always_ff @(posedge clk) begin
    if (near_end) begin
      v_far <= v_value;
    end
  end

  // find the lowest tile row at w0, less the margin
  logic signed [21:0] v_lowest;
  logic signed [22:0] v_margin;
  logic signed [16:0] tile_low;

  assign v_lowest = (v_value < v_far) ? v_value : v_far;
  assign v_margin = 23'(v_lowest) - $signed({10'd0, active.depth_margin});

  always_ff @(posedge clk) begin
    if (step == 7'(STEP_LOW)) begin
      tile_low <= v_margin[22:6];
    end
  end

  // raise the window base L by at most one tile row
  logic [7:0] grid_height;
  logic [6:0] grid_last;
  logic [6:0] low_bound;
  logic [6:0] window;
  logic [6:0] window_next;
  logic window_done;

  assign grid_height = 8'((14'(active.src_height) + 14'd63) >> 6);
  assign grid_last = (grid_height > 8'd3) ? 7'(grid_height - 8'd3) : 7'd0;
  assign window_done = running & (step == 7'(STEP_WINDOW));

  always_comb begin
    if (tile_low < 0) begin
      low_bound = '0;
    end else if (tile_low > 17'(grid_last)) begin
      low_bound = grid_last;
    end else begin
      low_bound = 7'(tile_low);
    end
    window_next = low_bound;
    if (!first_row) begin
      if (low_bound > window + 7'd1) begin
        window_next = window + 7'd1;
      end
      if (low_bound < window) begin
        window_next = window;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_done) begin
      window <= window_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_row <= 1'b0;
      first_window_valid <= 1'b0;
    end else begin
      first_window_valid <= window_done & first_row;
      if (pixel.frame_start) begin
        first_row <= 1'b1;
      end else if (window_done) begin
        first_row <= 1'b0;
      end
    end
  end

  assign row_window = window[5:0];
  assign first_window = window[5:0];

endmodule
