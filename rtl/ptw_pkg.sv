// Fatsia-PTW shared types

package ptw_pkg;

  // pipeline timing in cycles from the edge that samples tg_valid
  localparam int EVAL_LATENCY = 16;
  localparam int REFINE_LATENCY = 6;
  localparam int REQUEST_TAIL = 6;
  localparam int OUT_LATENCY = 300;

  // refinement iterations of the top, two unless the build defines PTW_ITERATIONS
`ifdef PTW_ITERATIONS
  localparam int TOP_ITERATIONS = `PTW_ITERATIONS;
`else
  localparam int TOP_ITERATIONS = 2;
`endif

  localparam logic [31:0] BLOCK_ID = 32'h5054_5701;

  // active parameter set
  typedef struct packed {
    logic [12:0] out_width;
    logic [12:0] out_height;
    logic [12:0] src_width;
    logic [12:0] src_height;
    logic [39:7] tex_base;
    logic [19:7] tex_pitch;
    logic [39:7] depth_base;
    logic [19:7] depth_pitch;
    logic [29:0] border;
    logic [3:0] arcache;
    logic [2:0] arprot;
    logic [15:0] w0;
    logic [24:0] row_step;
    logic [12:0] depth_margin;
    logic [35:0][31:0] coef;
  } params_t;

  // frame unit to evaluator
  typedef struct packed {
    logic valid;
    logic line_start;
    logic frame_start;
    logic [11:0] x;
    logic [11:0] y;
  } pixel_t;

  // evaluator to the first iteration, and between iterations
  typedef struct packed {
    logic valid;
    logic line_start;
    logic frame_start;
    logic behind;
    logic depth_error;
    logic [5:0] window;
    logic signed [19:0] u0;
    logic signed [19:0] v0;
    logic signed [19:0] eu;
    logic signed [19:0] ev;
    logic signed [19:0] pu;
    logic signed [19:0] pv;
  } ray_t;

  // AXI4 read beat as delivered to a requester
  typedef struct packed {
    logic valid;
    logic last;
    logic error;
    logic [127:0] data;
  } beat_t;

endpackage
