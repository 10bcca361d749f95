`timescale 1ns/1ps

// Frame unit rows and columns past 8,191

module frame_rows_tb;

  import ptw_pkg::*;

  localparam int OUT_WIDTH = 32;
  localparam int OUT_HEIGHT = 3;
  localparam int FRAME_LEAD = 1100;
  localparam int LINE_SPACING = 300;
  localparam longint WATCHDOG_CYCLES = 1500000;

  logic clk = 0;
  logic rst_n = 0;
  logic tg_valid = 0;
  logic tg_line_start = 0;
  logic tg_frame_start = 0;
  params_t pending;
  logic ctrl_enable = 0;
  logic ctrl_commit = 0;
  params_t active;
  logic active_enable;
  logic commit_taken;
  pixel_t pixel;
  logic [1:0] input_errors;

  ptw_frame dut (
    .clk_port      (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .tg_valid      (tg_valid),
    .tg_line_start (tg_line_start),
    .tg_frame_start(tg_frame_start),
    .pending       (pending),
    .ctrl_enable   (ctrl_enable),
    .ctrl_commit   (ctrl_commit),
    .active        (active),
    .active_enable (active_enable),
    .commit_taken  (commit_taken),
    .pixel         (pixel),
    .input_errors  (input_errors)
  );

  always #0.5 clk = ~clk;

  // add the events that the frame unit passes to the error counters
  longint cycle = 0;
  longint counted = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1)
      counted += input_errors;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("frame_rows: FAIL, still running after %0d cycles", cycle);
      $finish;
    end
  end

  // drive one cycle just after an edge
  longint driven = 0;
  longint frame_edge = 0;
  longint line_edge = 0;
  int run = 0;

  task automatic drive(bit valid, bit line_start, bit frame_start);
    tg_valid = valid;
    tg_line_start = line_start;
    tg_frame_start = frame_start;
    driven++;
    run = valid ? run + 1 : 0;
    if (frame_start)
      frame_edge = driven;
    if (valid && line_start)
      line_edge = driven;
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle_until(longint last);
    while (driven < last)
      drive(0, 0, 0);
  endtask

  // send a row on eight of every nine cycles, from the given edge on
  task automatic row(int width, longint start);
    idle_until(start - 1);
    for (int x = 0; x < width; x++) begin
      if (run == 8)
        drive(0, 0, 0);
      drive(1, x == 0, 0);
    end
    drive(0, 0, 0);
  endtask

  task automatic frame_start();
    drive(0, 0, 1);
  endtask

  // End the frame with the next one's frame start, then compare its events
  int failures = 0;

  task automatic close_frame(string label, longint count_before, longint want);
    idle_until(driven + 100);
    frame_start();
    repeat (4)
      drive(0, 0, 0);
    $display("[%0d] frame_rows: %s counts %0d events, expected %0d", cycle, label, counted - count_before, want);
    if (counted - count_before != want) begin
      $display("frame_rows: ERROR %s counts %0d events, expected %0d", label, counted - count_before, want);
      failures++;
    end
  endtask

  task automatic clean_frame(string label);
    longint count_before;
    count_before = counted;
    for (int r = 0; r < OUT_HEIGHT; r++)
      row(OUT_WIDTH, r == 0 ? frame_edge + FRAME_LEAD : line_edge + LINE_SPACING);
    close_frame({"the clean frame after ", label}, count_before, 0);
  endtask

  initial begin
    longint count_before;
    int rows;

    // take a 32 x 3 frame with ENABLE set at the first frame start
    pending = '0;
    pending.out_width = 13'(OUT_WIDTH);
    pending.out_height = 13'(OUT_HEIGHT);
    ctrl_enable = 1;
    ctrl_commit = 1;
    repeat (4)
      @(posedge clk);
    #0.1;
    rst_n = 1;
    repeat (4)
      drive(0, 0, 0);
    frame_start();
    drive(0, 0, 0);
    ctrl_commit = 0;
    drive(0, 0, 0);
    if (active_enable !== 1'b1 || active.out_width !== 13'(OUT_WIDTH)) begin
      $display("frame_rows: ERROR the first frame start left ENABLE %b and OUT_WIDTH %0d", active_enable,
               active.out_width);
      failures++;
    end
    clean_frame("the first frame start");

    // Send a row of 8,200 pixels between two full rows. Its 8,168 pixels past
    // OUT_WIDTH count one event each, and the row is not short.
    $display("[%0d] frame_rows: a row of 8200 pixels between rows of %0d", cycle, OUT_WIDTH);
    count_before = counted;
    row(OUT_WIDTH, frame_edge + FRAME_LEAD);
    row(8200, line_edge + LINE_SPACING);

    // start row 2 ten cycles after the long row's last pixel
    row(OUT_WIDTH, driven + 9);
    close_frame("the row of 8200 pixels", count_before, 8168);
    clean_frame("the row of 8200 pixels");

    // Send 8,194 rows of one pixel, line starts 128 cycles apart. Every row
    // ends short, every pixel from row 3 on is past OUT_HEIGHT, and the frame
    // is not short: 8,194 + 8,191 events. A row count that wrapped would take
    // rows 8,192 and 8,193 for rows 0 and 1, and the frame for 2 rows long.
    rows = 8194;
    $display("[%0d] frame_rows: a frame of %0d rows of one pixel", cycle, rows);
    count_before = counted;
    row(1, frame_edge + FRAME_LEAD);
    for (int r = 1; r < rows; r++)
      row(1, line_edge + 128);
    close_frame($sformatf("the frame of %0d rows", rows), count_before, 16385);
    clean_frame($sformatf("the frame of %0d rows", rows));

    // print the verdict, with $error so that the simulator exits 1
    if (failures == 0)
      $display("frame_rows: PASS");
    else
      $error("frame_rows: FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
