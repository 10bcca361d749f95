// Depth window loader

module ptw_depth_loader
  import ptw_pkg::*;
#(
  parameter int ITERATIONS = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  params_t                             active,
  input  logic [5:0]                          first_window,
  input  logic                                first_window_valid,
  input  ray_t                                last_ray,
  output logic                                req_valid,
  output logic [39:7]                         req_addr,
  input  logic                                req_ready,
  input  beat_t                               beat,
  output logic                                beat_ready,
  output logic [ITERATIONS-1:0]               load_valid,
  output logic [ITERATIONS-1:0][7:0]          load_addr,
  output logic [ITERATIONS-1:0][63:0]         load_data,
  input  logic [ITERATIONS-1:0]               load_taken,
  output logic [ITERATIONS-1:0][3:0][5:0]     slot_row,
  output logic [ITERATIONS-1:0][3:0]          slot_loaded,
  output logic                                depth_event,
  output logic                                busy
);

  // The buffer holds one burst. The initial load of a frame keeps up to eight bursts outstanding and relies on
  // back-pressure on the read channel, and a reload asks for a burst only when all of it fits.
  localparam int BEATS = 8;
  localparam int BURST_BEATS = 8;
  localparam int INITIAL_BURSTS = 8;

  typedef struct packed {
    logic [7:0]  addr;
    logic [63:0] data;
    logic        last;
    logic        good;
  } word_t;

  // Frame start and window tracking

  logic       frame_passed;
  logic       window_known;
  logic [5:0] known_window;
  logic       tracking;
  logic       cancel;
  logic [5:0] window;
  logic [6:0] next_row;
  logic [6:0] wanted_row;
  logic [1:0] burst;
  logic [39:7] row_base;
  logic       in_flight;
  logic       start;
  logic       advance;
  logic       issue;
  logic       initial_load;
  logic       room;
  logic [6:0] pending;
  logic [3:0] beat_count;
  logic       release_beat;

  assign start = frame_passed && window_known && !in_flight;
  assign advance = tracking && last_ray.valid && last_ray.line_start && (last_ray.window > window);
  assign room = initial_load ? (pending <= 7'((INITIAL_BURSTS - 1) * BURST_BEATS))
                             : (pending == 7'd0 && beat_count == 4'd0);
  assign issue = tracking && !start && (next_row <= wanted_row) && room && (!req_valid || req_ready);

  // wait for both the frame marker and L(0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_passed <= 1'b0;
      window_known <= 1'b0;
      tracking <= 1'b0;
      cancel <= 1'b0;
    end else begin
      if (last_ray.frame_start) begin
        frame_passed <= 1'b1;
        tracking <= 1'b0;
        cancel <= 1'b1;
      end else if (start) begin
        frame_passed <= 1'b0;
        tracking <= 1'b1;
        cancel <= 1'b0;
      end
      if (first_window_valid) begin
        window_known <= 1'b1;
      end else if (start) begin
        window_known <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_window_valid) begin
      known_window <= first_window;
    end
  end

  // End the initial load at the first pixel of the frame, because a depth beat held up from then on also holds up
  // the fills behind it
  always_ff @(posedge clk) begin
    if (start) begin
      initial_load <= 1'b1;
    end else if (last_ray.valid) begin
      initial_load <= 1'b0;
    end
  end

  // Follow the window. L rises by one row at a time, but a larger step still asks for every row up to L+3.
  always_ff @(posedge clk) begin
    if (start) begin
      window <= known_window;
      wanted_row <= {1'b0, known_window} + 7'd3;
    end else if (advance) begin
      window <= last_ray.window;
      wanted_row <= {1'b0, last_ray.window} + 7'd3;
    end
  end

  // Burst requests

  // walk the rows and their four bursts in order
  always_ff @(posedge clk) begin
    if (start) begin
      next_row <= {1'b0, known_window};
      burst <= 2'd0;
      row_base <= active.depth_base + 33'(known_window) * 33'(active.depth_pitch);
    end else if (issue) begin
      burst <= burst + 2'd1;
      if (burst == 2'd3) begin
        next_row <= next_row + 7'd1;
        row_base <= row_base + 33'(active.depth_pitch);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (issue) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_addr <= row_base + 33'(burst);
    end
  end

  // count the beats asked for and not yet received
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 7'd0;
    end else begin
      pending <= pending + (issue ? 7'(BURST_BEATS) : 7'd0) - (beat.valid ? 7'd1 : 7'd0);
    end
  end

  // Beat buffer

  logic [BEATS-1:0][127:0] beat_data;
  logic [BEATS-1:0]        beat_error;
  logic [2:0]              write_index;
  logic [2:0]              read_index;
  logic                    read_high;
  logic                    broadcast;
  logic [ITERATIONS-1:0]   queue_full;
  logic [ITERATIONS-1:0]   queue_empty;

  assign broadcast = (beat_count != 4'd0) && !(|queue_full);
  assign release_beat = broadcast && read_high;

  // Leave room for the two beats that can still arrive after beat_ready falls, because rready is a port register.
  // A burst that fits whole never waits.
  assign beat_ready = (7'(beat_count) + pending <= 7'(BEATS)) || (beat_count <= 4'(BEATS - 3));

  always_ff @(posedge clk) begin
    if (beat.valid) begin
      beat_data[write_index] <= beat.data;
      beat_error[write_index] <= beat.error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      read_high <= 1'b0;
      beat_count <= 4'd0;
    end else begin
      if (beat.valid) begin
        write_index <= write_index + 3'd1;
      end
      if (broadcast) begin
        read_high <= !read_high;
      end
      if (release_beat) begin
        read_index <= read_index + 3'd1;
      end
      beat_count <= beat_count + (beat.valid ? 4'd1 : 4'd0) - (release_beat ? 4'd1 : 4'd0);
    end
  end

  // Words in cell order

  logic [5:0] drain_cell;
  logic [1:0] drain_slot;
  logic       row_error;
  word_t      word;

  // cells 16j+2b and 16j+2b+1 come in beat b of burst j, so the words arrive in cell order
  always_comb begin
    word.addr = {drain_slot, drain_cell};
    word.data = read_high ? beat_data[read_index][127:64] : beat_data[read_index][63:0];
    word.last = drain_cell == 6'd63;
    word.good = !(row_error || beat_error[read_index]);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drain_cell <= 6'd0;
      drain_slot <= known_window[1:0];
      row_error <= 1'b0;
    end else if (broadcast) begin
      drain_cell <= drain_cell + 6'd1;
      if (word.last) begin
        drain_slot <= drain_slot + 2'd1;
        row_error <= 1'b0;
      end else begin
        row_error <= !word.good;
      end
    end
  end

  // Queues and slots of each copy

  for (genvar copy = 0; copy < ITERATIONS; copy++) begin : g_copy
    word_t      head;
    word_t      tail;
    logic [1:0] count;
    logic       pop;

    assign pop = load_taken[copy];
    assign queue_full[copy] = count == 2'd2;
    assign queue_empty[copy] = count == 2'd0;
    assign load_valid[copy] = !queue_empty[copy];
    assign load_addr[copy] = head.addr;
    assign load_data[copy] = head.data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
      end else begin
        count <= count + (broadcast ? 2'd1 : 2'd0) - (pop ? 2'd1 : 2'd0);
      end
    end

    // keep the oldest word in the head
    always_ff @(posedge clk) begin
      if (broadcast && (count == 2'd0 || (count == 2'd1 && pop))) begin
        head <= word;
      end else if (pop) begin
        head <= tail;
      end
      if (broadcast) begin
        tail <= word;
      end
    end

    // clear a slot when its first burst is asked for, mark it when its last word is written
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_loaded[copy] <= 4'd0;
      end else if (last_ray.frame_start) begin
        slot_loaded[copy] <= 4'd0;
      end else begin
        if (pop && head.last) begin
          slot_loaded[copy][head.addr[7:6]] <= head.good && !cancel;
        end
        if (issue && burst == 2'd0) begin
          slot_loaded[copy][next_row[1:0]] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue && burst == 2'd0) begin
        slot_row[copy][next_row[1:0]] <= next_row[5:0];
      end
    end
  end

  // Status

  assign in_flight = (pending != 7'd0) || (beat_count != 4'd0) || !(&queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_event <= 1'b0;
    end else begin
      depth_event <= last_ray.valid && !last_ray.behind && last_ray.depth_error;
    end
  end

  assign busy = in_flight || (tracking && next_row <= wanted_row);

endmodule
