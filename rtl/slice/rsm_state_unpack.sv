// Expands a stored connection word into the working form.
module rsm_state_unpack
  import rsm_ingress_pkg::*;
(
  input  conn_word_t   word,
  output frame_state_t frame,
  output logic [10:0]  window_offset   // P - base
);

  logic [31:0] start;
  logic [5:0]  start_low;
  logic        first_piece;
  logic [24:0] body_start;

  assign start = word.in_order - {22'd0, word.desc_offset};
  assign start_low = word.in_order[5:0] - word.desc_offset[5:0];
  assign window_offset = {1'b0, word.desc_offset} + {5'd0, start_low};
  assign first_piece = word.phase == PHASE_BODY_FIRST;
  assign body_start = first_piece ? (start[24:0] + 25'd5) : start[24:0];

  always_comb begin
    frame.start = start;
    frame.phase = word.phase;
    frame.flags = word.flags;
    frame.msg_end = word.msg_end;
    frame.body_start = body_start[11:0];
    frame.remain = word.msg_end - body_start;
    frame.held = '0;
    if (word.phase < PHASE_BODY_FIRST) begin
      frame.held = {word.flags, word.msg_end[23:0]};
    end
  end

endmodule
