// Texel cache and filter

module ptw_cache
  import ptw_pkg::*;
#(
  parameter int ITERATIONS = 3
) (
  input  logic clk,
  input  logic clk_port,
  input  logic rst_n,
  input  params_t active,
  input  ray_t ray,

  // depth bursts
  input  logic depth_req_valid,
  input  logic [39:7] depth_req_addr,
  output logic depth_req_ready,
  output beat_t depth_beat,
  input  logic depth_beat_ready,

  // AXI4 read port
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,

  // pixel port
  output logic px_valid,
  output logic [29:0] px_rgb,
  output logic px_line_start,
  output logic px_frame_start,

  output logic late_event,
  output logic refused_event,
  output logic axi_error_event,
  output logic busy
);

  localparam int QUEUE_DEPTH = 16;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;

  // Three tag stages ahead of the FIFO and six filter stages behind it
  localparam int LEAD_LENGTH = OUT_LATENCY - EVAL_LATENCY - REFINE_LATENCY * ITERATIONS - 3 - 6;
  localparam int ENTRY_WIDTH = 32;

  // Tags
  logic pixel_valid;
  logic pixel_line_start;
  logic pixel_frame_start;
  logic pixel_behind;
  logic pixel_refused;
  logic [3:0] pixel_inside;
  logic [4:0] pixel_fx;
  logic [4:0] pixel_fy;
  logic [10:0] pixel_column;
  logic [1:0] pixel_row;
  logic [COUNT_BITS-1:0] queue_used;
  logic [2:0] request_count;
  logic [3:0][39:7] request_address;
  logic [3:0][7:0] request_line;
  logic [3:0] request_cache;
  logic [2:0] request_prot;
  logic [3:0] frame_cache;
  logic [2:0] frame_prot;
  logic [1:0] fill_done;
  logic [1:0][7:0] fill_line;
  logic error_done;
  logic [7:0] error_line;
  logic [3:0][5:0] check_index;
  logic [3:0] check_filled;
  logic tags_busy;

  ptw_cache_tags #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_tags (
    .clk               (clk),
    .rst_n             (rst_n),
    .active            (active),
    .ray               (ray),
    .pixel_valid       (pixel_valid),
    .pixel_line_start  (pixel_line_start),
    .pixel_frame_start (pixel_frame_start),
    .pixel_behind      (pixel_behind),
    .pixel_refused     (pixel_refused),
    .pixel_inside      (pixel_inside),
    .pixel_fx          (pixel_fx),
    .pixel_fy          (pixel_fy),
    .pixel_column      (pixel_column),
    .pixel_row         (pixel_row),
    .queue_used        (queue_used),
    .request_count     (request_count),
    .request_address   (request_address),
    .request_line      (request_line),
    .request_cache     (request_cache),
    .request_prot      (request_prot),
    .frame_cache       (frame_cache),
    .frame_prot        (frame_prot),
    .fill_done         (fill_done),
    .fill_line         (fill_line),
    .error_done        (error_done),
    .error_line        (error_line),
    .check_index       (check_index),
    .check_filled      (check_filled),
    .refused_event     (refused_event),
    .busy              (tags_busy)
  );

  // Read master
  logic fill_slot;
  logic [1:0] fill_write;
  logic [1:0][7:0] fill_address;
  logic [1:0][1:0][239:0] fill_data;
  logic read_busy;

  ptw_axi_read #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_axi_read (
    .clk             (clk),
    .clk_port        (clk_port),
    .rst_n           (rst_n),
    .request_count   (request_count),
    .request_address (request_address),
    .request_line    (request_line),
    .request_cache   (request_cache),
    .request_prot    (request_prot),
    .frame_cache     (frame_cache),
    .frame_prot      (frame_prot),
    .queue_used      (queue_used),
    .depth_req_valid (depth_req_valid),
    .depth_req_addr  (depth_req_addr),
    .depth_req_ready (depth_req_ready),
    .depth_beat      (depth_beat),
    .depth_beat_ready(depth_beat_ready),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .fill_slot       (fill_slot),
    .fill_write      (fill_write),
    .fill_address    (fill_address),
    .fill_data       (fill_data),
    .fill_done       (fill_done),
    .fill_line       (fill_line),
    .error_done      (error_done),
    .error_line      (error_line),
    .axi_error_event (axi_error_event),
    .busy            (read_busy)
  );

  // Lead FIFO
  logic [ENTRY_WIDTH-1:0] lead_entry;
  logic [ENTRY_WIDTH-1:0] filter_entry;
  logic lead_busy;

  assign lead_entry = {pixel_valid, pixel_line_start, pixel_frame_start, pixel_behind, pixel_refused,
                       pixel_inside, pixel_fx, pixel_fy, pixel_column, pixel_row};

  ptw_lead_fifo #(
    .WIDTH  (ENTRY_WIDTH),
    .LENGTH (LEAD_LENGTH)
  ) u_lead_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_entry (lead_entry),
    .write_busy  (pixel_valid || pixel_frame_start),
    .read_entry  (filter_entry),
    .busy        (lead_busy)
  );

  // Filter
  logic [1:0][1:0] bank_ce;
  logic [1:0][1:0] bank_we;
  logic [1:0][1:0][7:0] bank_addr;
  logic [1:0][1:0][239:0] bank_data;
  logic filter_busy;

  ptw_filter u_filter (
    .clk               (clk),
    .clk_port          (clk_port),
    .rst_n             (rst_n),
    .active            (active),
    .entry_valid       (filter_entry[31]),
    .entry_line_start  (filter_entry[30]),
    .entry_frame_start (filter_entry[29]),
    .entry_behind      (filter_entry[28]),
    .entry_refused     (filter_entry[27]),
    .entry_inside      (filter_entry[26:23]),
    .entry_fx          (filter_entry[22:18]),
    .entry_fy          (filter_entry[17:13]),
    .entry_column      (filter_entry[12:2]),
    .entry_row         (filter_entry[1:0]),
    .check_index       (check_index),
    .check_filled      (check_filled),
    .fill_slot         (fill_slot),
    .fill_write        (fill_write),
    .fill_address      (fill_address),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_data         (bank_data),
    .px_valid          (px_valid),
    .px_rgb            (px_rgb),
    .px_line_start     (px_line_start),
    .px_frame_start    (px_frame_start),
    .late_event        (late_event),
    .busy              (filter_busy)
  );

  // Texel banks, split by row parity (y) and column parity (x)
  logic [1:0][1:0][15:0] unused_bank_bits;

  ptw_sram_256x256 u_bank_y0x0 (
    .clk   (clk),
    .ce    (bank_ce[0][0]),
    .we    (bank_we[0][0]),
    .addr  (bank_addr[0][0]),
    .wdata ({16'd0, fill_data[0][0]}),
    .rdata ({unused_bank_bits[0][0], bank_data[0][0]})
  );

  ptw_sram_256x256 u_bank_y0x1 (
    .clk   (clk),
    .ce    (bank_ce[0][1]),
    .we    (bank_we[0][1]),
    .addr  (bank_addr[0][1]),
    .wdata ({16'd0, fill_data[0][1]}),
    .rdata ({unused_bank_bits[0][1], bank_data[0][1]})
  );

  ptw_sram_256x256 u_bank_y1x0 (
    .clk   (clk),
    .ce    (bank_ce[1][0]),
    .we    (bank_we[1][0]),
    .addr  (bank_addr[1][0]),
    .wdata ({16'd0, fill_data[1][0]}),
    .rdata ({unused_bank_bits[1][0], bank_data[1][0]})
  );

  ptw_sram_256x256 u_bank_y1x1 (
    .clk   (clk),
    .ce    (bank_ce[1][1]),
    .we    (bank_we[1][1]),
    .addr  (bank_addr[1][1]),
    .wdata ({16'd0, fill_data[1][1]}),
    .rdata ({unused_bank_bits[1][1], bank_data[1][1]})
  );

  assign busy = tags_busy || read_busy || lead_busy || filter_busy;

endmodule
