// Storage half of the slice: free map, cell store, completed-message queue and reader.
module rsm_storage
  import rsm_slice_pkg::*;
#(
  parameter int MSG_QUEUE_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // MESSAGES OUT
  output logic            msg_valid,
  input  logic            msg_ready,
  output logic [255:0]    msg_data,
  output logic            msg_sop,
  output logic            msg_eop,
  output logic [4:0]      msg_last_bytes,
  output logic [4:0]      msg_beats,
  output logic [7:0]      msg_conn,
  output logic [5:0]      msg_queue,
  output logic [7:0]      msg_flags,
  output logic [31:0]     msg_len,
  output logic [1:0]      msg_piece,
  output logic            evt_msg_out,

  // FREE MAP
  output logic [1:0]      alloc_valid,
  output logic [1:0][8:0] alloc_cell,
  input  logic [1:0]      alloc_take,
  output logic [1:0][9:0] free_count,
  input  logic            release_valid,
  input  logic [8:0]      release_cell,

  // CELL STORE WRITE
  input  logic            wr_valid,
  output logic            wr_ready,
  input  logic [8:0]      wr_cell,
  input  logic            wr_half,
  input  logic [255:0]    wr_data,
  input  logic [31:0]     wr_mask,

  // SLOW-PATH READ
  input  logic            sp_rd_valid,
  output logic            sp_rd_ready,
  input  logic [8:0]      sp_rd_cell,
  input  logic            sp_rd_half,
  output logic            sp_rd_data_valid,
  output logic [255:0]    sp_rd_data,

  // ENQUEUE
  input  logic            enq_valid,
  output logic            enq_ready,
  input  rsm_desc_t       enq_desc,
  output logic            egress_idle
);

  localparam int PTR_BITS = $clog2(MSG_QUEUE_DEPTH);
  localparam int TAG_BITS = PTR_BITS + 12;

  // PREFETCH READ
  logic                prefetch_valid;
  logic [3:0]          prefetch_need;
  logic [3:0][7:0]     prefetch_row;
  logic [3:0]          prefetch_group;
  logic [TAG_BITS-1:0] prefetch_tag;
  logic                prefetch_yield;
  logic                prefetch_grant;
  logic                prefetch_return_valid;
  logic [TAG_BITS-1:0] prefetch_return_tag;
  logic [511:0]        prefetch_return_data;

  // STREAM READ
  logic                stream_valid;
  logic                stream_read;
  logic [8:0]          stream_cell;
  logic                stream_half;
  logic [TAG_BITS-1:0] stream_tag;
  logic                stream_grant;
  logic                stream_return_valid;
  logic [TAG_BITS-1:0] stream_return_tag;
  logic [255:0]        stream_return_data;

  // QUEUE TO READER
  logic                head_ready;
  logic [7:0]          head_conn;
  logic [5:0]          head_queue;
  logic [7:0]          head_flags;
  logic [23:0]         head_msg_len;
  logic [1:0]          head_piece;
  logic [9:0]          head_piece_bytes;
  logic [255:0]        head_beat;
  logic                head_advance;
  logic                issue_ready;
  logic [PTR_BITS-1:0] issue_entry;
  logic                issue_skip_first;
  logic [5:0]          issue_offset;
  logic [9:0]          issue_piece_bytes;
  logic                issue_advance;
  logic                issue_no_stream;
  logic [PTR_BITS-1:0] issue_cell_entry;
  logic [3:0]          issue_cell_index;
  logic [8:0]          issue_cell;
  logic                stream_done_valid;
  logic [PTR_BITS-1:0] stream_done_entry;
  logic                return_ready;
  logic [3:0]          return_cell_count;
  logic                return_keep_last;
  logic [3:0]          return_cell_index;
  logic [8:0]          return_cell;
  logic                return_advance;

  // CELL RETURN
  logic                reader_release_valid;
  logic [8:0]          reader_release_cell;

  rsm_free_map u_free_map (
    .clk                  (clk),
    .rst_n                (rst_n),
    .alloc_valid          (alloc_valid),
    .alloc_cell           (alloc_cell),
    .alloc_take           (alloc_take),
    .free_count           (free_count),
    .release_valid        (release_valid),
    .release_cell         (release_cell),
    .reader_release_valid (reader_release_valid),
    .reader_release_cell  (reader_release_cell)
  );

  rsm_cell_store #(
    .STREAM_TAG_BITS   (TAG_BITS),
    .PREFETCH_TAG_BITS (TAG_BITS)
  ) u_cell_store (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .wr_valid              (wr_valid),
    .wr_ready              (wr_ready),
    .wr_cell               (wr_cell),
    .wr_half               (wr_half),
    .wr_data               (wr_data),
    .wr_mask               (wr_mask),
    .sp_rd_valid           (sp_rd_valid),
    .sp_rd_ready           (sp_rd_ready),
    .sp_rd_cell            (sp_rd_cell),
    .sp_rd_half            (sp_rd_half),
    .sp_rd_data_valid      (sp_rd_data_valid),
    .sp_rd_data            (sp_rd_data),
    .stream_valid          (stream_valid),
    .stream_read           (stream_read),
    .stream_cell           (stream_cell),
    .stream_half           (stream_half),
    .stream_tag            (stream_tag),
    .stream_grant          (stream_grant),
    .stream_return_valid   (stream_return_valid),
    .stream_return_tag     (stream_return_tag),
    .stream_return_data    (stream_return_data),
    .prefetch_valid        (prefetch_valid),
    .prefetch_need         (prefetch_need),
    .prefetch_row          (prefetch_row),
    .prefetch_group        (prefetch_group),
    .prefetch_tag          (prefetch_tag),
    .prefetch_yield        (prefetch_yield),
    .prefetch_grant        (prefetch_grant),
    .prefetch_return_valid (prefetch_return_valid),
    .prefetch_return_tag   (prefetch_return_tag),
    .prefetch_return_data  (prefetch_return_data)
  );

  rsm_msg_queue #(
    .DEPTH             (MSG_QUEUE_DEPTH),
    .PTR_BITS          (PTR_BITS),
    .PREFETCH_TAG_BITS (TAG_BITS)
  ) u_msg_queue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .enq_valid             (enq_valid),
    .enq_ready             (enq_ready),
    .enq_desc              (enq_desc),
    .egress_idle           (egress_idle),
    .prefetch_valid        (prefetch_valid),
    .prefetch_need         (prefetch_need),
    .prefetch_row          (prefetch_row),
    .prefetch_group        (prefetch_group),
    .prefetch_tag          (prefetch_tag),
    .prefetch_yield        (prefetch_yield),
    .prefetch_grant        (prefetch_grant),
    .prefetch_return_valid (prefetch_return_valid),
    .prefetch_return_tag   (prefetch_return_tag),
    .prefetch_return_data  (prefetch_return_data),
    .head_ready            (head_ready),
    .head_conn             (head_conn),
    .head_queue            (head_queue),
    .head_flags            (head_flags),
    .head_msg_len          (head_msg_len),
    .head_piece            (head_piece),
    .head_piece_bytes      (head_piece_bytes),
    .head_beat             (head_beat),
    .head_advance          (head_advance),
    .issue_ready           (issue_ready),
    .issue_entry           (issue_entry),
    .issue_skip_first      (issue_skip_first),
    .issue_offset          (issue_offset),
    .issue_piece_bytes     (issue_piece_bytes),
    .issue_advance         (issue_advance),
    .issue_no_stream       (issue_no_stream),
    .issue_cell_entry      (issue_cell_entry),
    .issue_cell_index      (issue_cell_index),
    .issue_cell            (issue_cell),
    .stream_done_valid     (stream_done_valid),
    .stream_done_entry     (stream_done_entry),
    .return_ready          (return_ready),
    .return_cell_count     (return_cell_count),
    .return_keep_last      (return_keep_last),
    .return_cell_index     (return_cell_index),
    .return_cell           (return_cell),
    .return_advance        (return_advance)
  );

  rsm_reader #(
    .PTR_BITS        (PTR_BITS),
    .STREAM_TAG_BITS (TAG_BITS)
  ) u_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .msg_valid           (msg_valid),
    .msg_ready           (msg_ready),
    .msg_data            (msg_data),
    .msg_sop             (msg_sop),
    .msg_eop             (msg_eop),
    .msg_last_bytes      (msg_last_bytes),
    .msg_beats           (msg_beats),
    .msg_conn            (msg_conn),
    .msg_queue           (msg_queue),
    .msg_flags           (msg_flags),
    .msg_len             (msg_len),
    .msg_piece           (msg_piece),
    .evt_msg_out         (evt_msg_out),
    .head_ready          (head_ready),
    .head_conn           (head_conn),
    .head_queue          (head_queue),
    .head_flags          (head_flags),
    .head_msg_len        (head_msg_len),
    .head_piece          (head_piece),
    .head_piece_bytes    (head_piece_bytes),
    .head_beat           (head_beat),
    .head_advance        (head_advance),
    .issue_ready         (issue_ready),
    .issue_entry         (issue_entry),
    .issue_skip_first    (issue_skip_first),
    .issue_offset        (issue_offset),
    .issue_piece_bytes   (issue_piece_bytes),
    .issue_advance       (issue_advance),
    .issue_no_stream     (issue_no_stream),
    .issue_cell_entry    (issue_cell_entry),
    .issue_cell_index    (issue_cell_index),
    .issue_cell          (issue_cell),
    .stream_done_valid   (stream_done_valid),
    .stream_done_entry   (stream_done_entry),
    .return_ready        (return_ready),
    .return_cell_count   (return_cell_count),
    .return_keep_last    (return_keep_last),
    .return_cell_index   (return_cell_index),
    .return_cell         (return_cell),
    .return_advance      (return_advance),
    .release_valid       (reader_release_valid),
    .release_cell        (reader_release_cell),
    .stream_valid        (stream_valid),
    .stream_read         (stream_read),
    .stream_cell         (stream_cell),
    .stream_half         (stream_half),
    .stream_tag          (stream_tag),
    .stream_grant        (stream_grant),
    .stream_return_valid (stream_return_valid),
    .stream_return_tag   (stream_return_tag),
    .stream_return_data  (stream_return_data)
  );

endmodule
