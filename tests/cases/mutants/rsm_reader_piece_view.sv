// Reader as the slice's message port defines it: msg_piece counts only with msg_valid and msg_sop.
module rsm_reader_piece_view #(
  parameter int PTR_BITS = 3,
  parameter int STREAM_TAG_BITS = PTR_BITS + 12
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // MESSAGE PORT
  output logic                       msg_valid,
  input  logic                       msg_ready,
  output logic [255:0]               msg_data,
  output logic                       msg_sop,
  output logic                       msg_eop,
  output logic [4:0]                 msg_last_bytes,
  output logic [4:0]                 msg_beats,
  output logic [7:0]                 msg_conn,
  output logic [5:0]                 msg_queue,
  output logic [7:0]                 msg_flags,
  output logic [31:0]                msg_len,
  output logic [1:0]                 msg_piece,
  output logic                       evt_msg_out,

  // HEAD ENTRY
  input  logic                       head_ready,
  input  logic [7:0]                 head_conn,
  input  logic [5:0]                 head_queue,
  input  logic [7:0]                 head_flags,
  input  logic [23:0]                head_msg_len,
  input  logic [1:0]                 head_piece,
  input  logic [9:0]                 head_piece_bytes,
  input  logic [255:0]               head_beat,
  output logic                       head_advance,

  // STREAM ISSUE
  input  logic                       issue_ready,
  input  logic [PTR_BITS-1:0]        issue_entry,
  input  logic                       issue_skip_first,
  input  logic [5:0]                 issue_offset,
  input  logic [9:0]                 issue_piece_bytes,
  output logic                       issue_advance,
  output logic                       issue_no_stream,
  output logic [PTR_BITS-1:0]        issue_cell_entry,
  output logic [3:0]                 issue_cell_index,
  input  logic [8:0]                 issue_cell,
  output logic                       stream_done_valid,
  output logic [PTR_BITS-1:0]        stream_done_entry,

  // CELL RETURN
  input  logic                       return_ready,
  input  logic [3:0]                 return_cell_count,
  input  logic                       return_keep_last,
  output logic [3:0]                 return_cell_index,
  input  logic [8:0]                 return_cell,
  output logic                       return_advance,
  output logic                       release_valid,
  output logic [8:0]                 release_cell,

  // STREAM READ
  output logic                       stream_valid,
  output logic                       stream_read,
  output logic [8:0]                 stream_cell,
  output logic                       stream_half,
  output logic [STREAM_TAG_BITS-1:0] stream_tag,
  input  logic                       stream_grant,
  input  logic                       stream_return_valid,
  input  logic [STREAM_TAG_BITS-1:0] stream_return_tag,
  input  logic [255:0]               stream_return_data
);

  logic [1:0] reader_piece;

  rsm_reader #(
    .PTR_BITS        (PTR_BITS),
    .STREAM_TAG_BITS (STREAM_TAG_BITS)
  ) u_reader (
    .msg_piece (reader_piece),
    .*
  );

  assign msg_piece = (msg_valid && msg_sop) ? reader_piece : 2'b00;

endmodule
