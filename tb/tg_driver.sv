`timescale 1ns/1ps

// Timing-generator driver

module tg_driver (
  input  logic clk,
  output logic tg_valid,
  output logic tg_line_start,
  output logic tg_frame_start
);

  import ptw_bench_pkg::*;

  localparam int IDLE = 0;
  localparam int FRAME_START = 1;
  localparam int ROW = 2;
  localparam int LONE_LINE_START = 3;
  localparam int FRAME_LEAD = 4;
  localparam int LINE_SPACING = 5;
  localparam int STRAY_PIXEL = 6;

  typedef struct {
    int kind;
    int value;
    int break_nine;
    bit flag;
  } command_t;

  // rules of the timing generator, which a test may loosen by command
  int frame_lead = 1024;
  int line_spacing = 128;
  int gap_percent = 0;
  int unsigned random_state = 32'h0BAD_5EED;

  // a test sets stop to end the current row and drop the queued commands
  bit stop = 0;

  command_t commands[$];
  bit busy = 0;
  int run = 0;
  longint driven = 0;
  longint last_line_start = -1000000;
  longint last_frame_start = -1000000;
  bit first_pixel_due = 0;
  int rows_sent = 0;
  int pixels_sent = 0;

  initial begin
    tg_valid = 0;
    tg_line_start = 0;
    tg_frame_start = 0;
  end

  // commands, played back to back in order
  function automatic void push(int kind, int value, int break_nine, bit flag);
    command_t command;
    command.kind = kind;
    command.value = value;
    command.break_nine = break_nine;
    command.flag = flag;
    commands.push_back(command);
  endfunction

  function automatic void idle(int cycles);
    push(IDLE, cycles, -1, 0);
  endfunction

  // a frame start with tg_valid or tg_line_start high breaks the rules
  function automatic void frame_start(bit with_valid = 0, bit with_line_start = 0);
    push(FRAME_START, with_line_start, -1, with_valid);
  endfunction

  // pixel break_nine goes through as a ninth valid in a row
  function automatic void row(int width, int break_nine = -1, bit end_idle = 1);
    push(ROW, width, break_nine, end_idle);
  endfunction

  // a line start without tg_valid breaks the rules, once in each cycle
  function automatic void lone_line_start(int cycles = 1);
    push(LONE_LINE_START, cycles, -1, 0);
  endfunction

  // a valid pixel without a line start, outside any row
  function automatic void stray_pixel();
    push(STRAY_PIXEL, 0, -1, 0);
  endfunction

  function automatic void set_frame_lead(int cycles);
    push(FRAME_LEAD, cycles, -1, 0);
  endfunction

  function automatic void set_line_spacing(int cycles);
    push(LINE_SPACING, cycles, -1, 0);
  endfunction

  function automatic bit done();
    return commands.size() == 0 && !busy;
  endfunction

  // Drive one cycle just after the current edge, then wait for the next, so
  // that a command queued between edges goes out at the next edge.
  task automatic drive(bit valid, bit line_start, bit frame_start);
    tg_valid = valid;
    tg_line_start = line_start;
    tg_frame_start = frame_start;
    driven++;
    run = valid ? run + 1 : 0;
    if (frame_start) begin
      last_frame_start = driven;
      first_pixel_due = 1;
    end else if (valid) begin
      first_pixel_due = 0;
      pixels_sent++;
    end
    if (line_start && valid)
      last_line_start = driven;
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic send_row(int width, int break_nine, bit end_idle);
    while (driven + 1 - last_line_start < line_spacing)
      drive(0, 0, 0);
    if (first_pixel_due)
      while (driven + 1 - last_frame_start < frame_lead)
        drive(0, 0, 0);
    for (int x = 0; x < width; x++) begin
      if (stop)
        break;
      if (run >= 8 && x != break_nine)
        drive(0, 0, 0);
      while (x > 0 && gap_percent > 0 && random_percent(random_state, gap_percent))
        drive(0, 0, 0);
      drive(1, x == 0, 0);
    end
    rows_sent++;
    if (end_idle || stop)
      drive(0, 0, 0);
  endtask

  initial begin
    command_t command;
    @(posedge clk);
    #(DRIVE_DELAY);
    forever begin
      if (stop)
        commands.delete();
      if (commands.size() == 0) begin
        busy = 0;
        drive(0, 0, 0);
        continue;
      end
      busy = 1;
      command = commands.pop_front();
      case (command.kind)
        IDLE: begin
          repeat (command.value)
            drive(0, 0, 0);
        end
        FRAME_START: begin
          if (command.flag && run >= 8)
            drive(0, 0, 0);
          drive(command.flag, command.value != 0, 1);
        end
        ROW: send_row(command.value, command.break_nine, command.flag);
        LONE_LINE_START: begin
          repeat (command.value)
            drive(0, 1, 0);
        end
        STRAY_PIXEL: drive(1, 0, 0);
        FRAME_LEAD: frame_lead = command.value;
        LINE_SPACING: line_spacing = command.value;
        default: bench_error($sformatf("timing generator: unknown command %0d", command.kind));
      endcase
    end
  end

endmodule
