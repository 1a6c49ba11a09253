// One reassembly slice: 256 connections, cell store, completed-message queue and reader.
module rsm_slice #(
  parameter int MSG_QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // SEGMENTS IN
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [255:0] seg_data,
  input  logic         seg_sop,
  input  logic         seg_eop,
  input  logic [7:0]   seg_conn,
  input  logic [31:0]  seg_seq,
  input  logic [10:0]  seg_bytes,

  // MESSAGES OUT
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [255:0] msg_data,
  output logic         msg_sop,
  output logic         msg_eop,
  output logic [4:0]   msg_last_bytes,
  output logic [4:0]   msg_beats,
  output logic [7:0]   msg_conn,
  output logic [5:0]   msg_queue,
  output logic [7:0]   msg_flags,
  output logic [31:0]  msg_len,
  output logic [1:0]   msg_piece,

  // CONFIGURATION
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [1:0]   cfg_op,
  input  logic [7:0]   cfg_conn,
  input  logic [31:0]  cfg_seq,
  input  logic [5:0]   cfg_queue,

  // EVENTS
  output logic         evt_seg_accepted,
  output logic         evt_seg_dropped,
  output logic [1:0]   evt_drop_cause,
  output logic [10:0]  evt_trim_bytes,
  output logic         evt_proto_error,
  output logic [7:0]   evt_conn,
  output logic [31:0]  evt_seq,
  output logic         evt_msg_out
);

  import rsm_slice_pkg::*;

  logic        rst_sync_n;

  logic [1:0]  alloc_valid;
  logic [1:0][8:0] alloc_cell;
  logic [1:0]  alloc_take;
  logic [1:0][9:0] free_count;
  logic        release_valid;
  logic [8:0]  release_cell;

  logic        wr_valid;
  logic        wr_ready;
  logic [8:0]  wr_cell;
  logic        wr_half;
  logic [255:0] wr_data;
  logic [31:0] wr_mask;

  logic        sp_rd_valid;
  logic        sp_rd_ready;
  logic [8:0]  sp_rd_cell;
  logic        sp_rd_half;
  logic        sp_rd_data_valid;
  logic [255:0] sp_rd_data;

  logic        enq_valid;
  logic        enq_ready;
  rsm_desc_t   enq_desc;
  logic        egress_idle;

  // RESET
  rsm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // INGRESS HALF
  rsm_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_data         (seg_data),
    .seg_sop          (seg_sop),
    .seg_eop          (seg_eop),
    .seg_conn         (seg_conn),
    .seg_seq          (seg_seq),
    .seg_bytes        (seg_bytes),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_op           (cfg_op),
    .cfg_conn         (cfg_conn),
    .cfg_seq          (cfg_seq),
    .cfg_queue        (cfg_queue),
    .evt_seg_accepted (evt_seg_accepted),
    .evt_seg_dropped  (evt_seg_dropped),
    .evt_drop_cause   (evt_drop_cause),
    .evt_trim_bytes   (evt_trim_bytes),
    .evt_proto_error  (evt_proto_error),
    .evt_conn         (evt_conn),
    .evt_seq          (evt_seq),
    .alloc_valid      (alloc_valid),
    .alloc_cell       (alloc_cell),
    .alloc_take       (alloc_take),
    .free_count       (free_count),
    .release_valid    (release_valid),
    .release_cell     (release_cell),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_cell          (wr_cell),
    .wr_half          (wr_half),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .sp_rd_valid      (sp_rd_valid),
    .sp_rd_ready      (sp_rd_ready),
    .sp_rd_cell       (sp_rd_cell),
    .sp_rd_half       (sp_rd_half),
    .sp_rd_data_valid (sp_rd_data_valid),
    .sp_rd_data       (sp_rd_data),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_desc         (enq_desc),
    .egress_idle      (egress_idle)
  );

  // STORAGE HALF
  rsm_storage #(
    .MSG_QUEUE_DEPTH (MSG_QUEUE_DEPTH)
  ) u_storage (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .msg_valid        (msg_valid),
    .msg_ready        (msg_ready),
    .msg_data         (msg_data),
    .msg_sop          (msg_sop),
    .msg_eop          (msg_eop),
    .msg_last_bytes   (msg_last_bytes),
    .msg_beats        (msg_beats),
    .msg_conn         (msg_conn),
    .msg_queue        (msg_queue),
    .msg_flags        (msg_flags),
    .msg_len          (msg_len),
    .msg_piece        (msg_piece),
    .evt_msg_out      (evt_msg_out),
    .alloc_valid      (alloc_valid),
    .alloc_cell       (alloc_cell),
    .alloc_take       (alloc_take),
    .free_count       (free_count),
    .release_valid    (release_valid),
    .release_cell     (release_cell),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_cell          (wr_cell),
    .wr_half          (wr_half),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .sp_rd_valid      (sp_rd_valid),
    .sp_rd_ready      (sp_rd_ready),
    .sp_rd_cell       (sp_rd_cell),
    .sp_rd_half       (sp_rd_half),
    .sp_rd_data_valid (sp_rd_data_valid),
    .sp_rd_data       (sp_rd_data),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_desc         (enq_desc),
    .egress_idle      (egress_idle)
  );

  // SCAN
  // The flow stitches the chains after placement and drives these ports.
  assign scan_out = '0;

endmodule
