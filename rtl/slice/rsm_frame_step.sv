// One framer action: a piece or message end, a prefix parse, or prefix bytes collected.
module rsm_frame_step
  import rsm_ingress_pkg::*;
(
  input  frame_state_t state,
  input  logic [255:0] data,          // half-cell holding sequence number start + phase
  input  logic         data_valid,
  input  logic [11:0]  range_end,     // low bits of the in-order end reached so far
  input  logic [11:0]  data_end,      // low bits of the end of usable bytes in data

  output logic         boundary_reached,
  output logic         prefix_done,
  output logic         prefix_partial,
  output logic         wants_bytes,
  output logic         protocol_error,
  output logic         again,         // another action may follow in the same range
  output logic         piece_last,
  output logic [11:0]  boundary,
  output frame_state_t next_state
);

  logic        in_body;
  logic [11:0] start_low;
  logic [11:0] piece_limit;
  logic [11:0] to_boundary;
  logic [11:0] past_data;
  logic [11:0] available;
  logic [2:0]  count;
  logic [7:0]  byte_value [5];
  logic [31:0] body_length;
  logic [24:0] prefix_end;
  logic [11:0] room;
  logic        wrap_piece;
  logic [24:0] remain_after;

  assign in_body = state.phase >= PHASE_BODY_FIRST;
  assign start_low = state.start[11:0];

  // NEXT BOUNDARY
  assign piece_last = state.remain <= 25'd512;
  assign piece_limit = state.body_start + 12'd512;
  assign boundary = piece_last ? state.msg_end[11:0] : piece_limit;
  assign to_boundary = range_end - boundary;
  assign past_data = boundary - data_end;
  assign boundary_reached = in_body && !to_boundary[11];

  // PREFIX BYTES
  assign available = data_end - start_low;

  always_comb begin
    if (available[11]) begin
      count = 3'd0;
    end else if (available >= 12'd5) begin
      count = 3'd5;
    end else begin
      count = available[2:0];
    end
  end

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      if (3'(index) < state.phase) begin
        byte_value[index] = state.held[31-8*index -: 8];
      end else begin
        byte_value[index] = data[8*(5'(start_low[4:0] + 5'(index))) +: 8];
      end
    end
  end

  assign wants_bytes = !in_body && (count > state.phase);
  assign prefix_done = wants_bytes && data_valid && (count == 3'd5);
  assign prefix_partial = wants_bytes && data_valid && (count != 3'd5);

  assign body_length = {byte_value[1], byte_value[2], byte_value[3], byte_value[4]};
  assign protocol_error = prefix_done && (body_length[31:24] != '0);
  assign prefix_end = state.start + 25'd5;
  assign room = range_end - (start_low + 12'd5);

  // NEXT STATE
  assign wrap_piece = piece_limit < start_low;
  assign remain_after = state.remain - 25'd512;

  always_comb begin
    next_state = state;
    again = 1'b0;

    if (boundary_reached) begin
      if (piece_last) begin
        again = past_data[11];
        next_state.start = state.msg_end;
        next_state.phase = 3'd0;
        next_state.held = '0;
      end else begin
        // after a piece end only the message end can fall in the same range
        again = (remain_after[24:6] == '0) && ({6'd0, remain_after[5:0]} <= to_boundary);
        next_state.start = {state.start[24:12] + 13'(wrap_piece), piece_limit};
        next_state.phase = PHASE_BODY_LATER;
        next_state.body_start = piece_limit;
        next_state.remain = remain_after;
      end
    end else if (prefix_done) begin
      next_state.phase = PHASE_BODY_FIRST;
      next_state.flags = byte_value[0];
      next_state.msg_end = prefix_end + body_length[24:0];
      next_state.remain = body_length[24:0];
      next_state.body_start = start_low + 12'd5;
      next_state.held = '0;
      again = (body_length[31:6] == '0) && (body_length[5:0] <= room[5:0]);
    end else if (prefix_partial) begin
      next_state.phase = count;
      for (int index = 0; index < 4; index++) begin
        if (3'(index) < count) begin
          next_state.held[31-8*index -: 8] = byte_value[index];
        end
      end
    end
  end

endmodule
