// Expands a stored connection word into the working form.
module rsm_state_unpack
  import rsm_ingress_pkg::*;
(
  input  conn_word_t   word,
  output frame_state_t frame,
  output logic [10:0]  window_end      // base + 1024 - P
);

  logic [10:0] start_low;
  logic [14:0] start_high;
  logic [5:0]  window_low;
  logic        first_piece;
  logic [11:0] body_start;
  logic [24:0] remain;

  // D is at most 1,023 bytes behind P, so only the low 10 bits are
  // subtracted and the rest is P's or P's less one.
  assign start_low = {1'b0, word.in_order[9:0]} - {1'b0, word.desc_offset};
  assign start_high = start_low[10] ? (word.in_order[24:10] - 15'd1) : word.in_order[24:10];
  assign window_low = word.in_order[5:0] - word.desc_offset[5:0];
  assign window_end = 11'd1024 - {1'b0, word.desc_offset} - {5'd0, window_low};
  assign first_piece = word.phase == PHASE_BODY_FIRST;

  // Both sums start from P, so neither waits for D.
  assign body_start = word.in_order[11:0] - {2'd0, word.desc_offset} + (first_piece ? 12'd5 : 12'd0);
  assign remain = word.msg_end - word.in_order[24:0] + {15'd0, word.desc_offset} - (first_piece ? 25'd5 : 25'd0);

  always_comb begin
    frame.start = {start_high, start_low[9:0]};
    frame.phase = word.phase;
    frame.flags = word.flags;
    frame.msg_end = word.msg_end;
    frame.body_start = body_start;
    frame.remain = remain;
    frame.held = '0;
    if (word.phase < PHASE_BODY_FIRST) begin
      frame.held = {word.flags, word.msg_end[23:0]};
    end
  end

endmodule
