// Slice whose core reset stays low for at least RESET_CYCLES clock edges once it falls.
module rsm_slice_reset_view #(
  parameter int RESET_CYCLES = 5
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
  // RESET HOLD
  // The pin still asserts the reset at once, as the interface allows. Only its
  // release waits until RESET_CYCLES edges have seen it low.
  logic [2:0] low_edges;
  logic       held_rst_n;

  assign held_rst_n = rst_n && (low_edges == '0 || low_edges >= 3'(RESET_CYCLES));

  always_ff @(posedge clk) begin
    if (held_rst_n) begin
      low_edges <= '0;
    end else if (low_edges < 3'(RESET_CYCLES)) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  rsm_slice u_slice (
    .rst_n (held_rst_n),
    .*
  );

endmodule
