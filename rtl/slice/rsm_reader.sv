// Reader: streams queued pieces from the cell store to the message port.
module rsm_reader #(
  parameter int PTR_BITS = 4,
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

  localparam int BUFFER_DEPTH = 6;   // covers the five cycles from grant to buffer

  // ISSUE CONTEXT
  // Half-cell q counts from the start of the first read cell. The head beat
  // covers half-cells q0 and q0+1, so the stream starts at q0+1.
  logic                ctx_valid;
  logic [PTR_BITS-1:0] ctx_entry;
  logic                ctx_skip;
  logic [4:0]          ctx_shift;       // body offset within a half-cell
  logic [4:0]          ctx_tail;        // valid bytes of the last beat, 0 for 32
  logic [4:0]          ctx_first;
  logic [4:0]          ctx_stop;
  logic [4:0]          ctx_last_read;
  logic [4:0]          ctx_q;

  logic [4:0]          load_beats;
  logic [4:0]          load_first;
  logic [4:0]          load_stop;

  assign load_beats = (issue_piece_bytes == '0) ? 5'd1 : 5'((issue_piece_bytes + 10'd31) >> 5);
  assign load_first = {4'b0, issue_offset[5]} + 5'd1;
  assign load_stop = (issue_offset[4:0] == '0) ? {4'b0, issue_offset[5]} + load_beats - 5'd1 : {4'b0, issue_offset[5]} + load_beats;

  // TOKEN SOURCE
  // With the context empty, the first token of an entry loads straight from
  // the issue port. This saves a cycle ahead of the first read, which the
  // head beat of an idle reader needs to be followed without a gap. A piece
  // with a stream has more than 32 body bytes, so its first token always
  // reads.
  logic                source_issue;
  logic [PTR_BITS-1:0] source_entry;
  logic [4:0]          source_shift;
  logic [4:0]          source_tail;
  logic [4:0]          source_first;
  logic [4:0]          source_stop;
  logic [4:0]          source_q;

  assign source_issue = !ctx_valid;
  assign source_entry = source_issue ? issue_entry : ctx_entry;
  assign source_shift = source_issue ? issue_offset[4:0] : ctx_shift;
  assign source_tail = source_issue ? issue_piece_bytes[4:0] : ctx_tail;
  assign source_first = source_issue ? load_first : ctx_first;
  assign source_stop = source_issue ? load_stop : ctx_stop;
  assign source_q = source_issue ? load_first : ctx_q;

  // TOKEN REGISTER
  logic                token_valid;
  logic                token_emit;      // the token completes a beat
  logic                token_last;
  logic [4:0]          token_shift;
  logic [4:0]          token_tail;
  logic [PTR_BITS-1:0] token_entry;
  logic [2:0]          reserved;        // buffer places promised to issued beats
  logic                credit;
  logic                token_free;
  logic                token_take;
  logic                token_load;
  logic                direct_load;
  logic                next_last;
  logic                ctx_free;

  assign credit = reserved < 3'(BUFFER_DEPTH);
  assign stream_valid = token_valid && (!token_emit || credit);
  assign stream_tag = {token_emit, token_last, token_shift, token_tail, token_entry};
  assign token_take = stream_valid && stream_grant;
  assign token_free = !token_valid || token_take;
  assign direct_load = source_issue && issue_ready && !issue_no_stream && token_free;
  assign token_load = (ctx_valid && token_free) || direct_load;
  assign next_last = source_q == source_stop;
  assign ctx_free = !ctx_valid || (token_load && next_last);

  assign issue_cell_entry = source_entry;
  assign issue_cell_index = source_issue ? 4'(issue_skip_first) + 4'(issue_offset[5]) : 4'(ctx_skip) + 4'(ctx_q[4:1]);
  assign issue_advance = ctx_free && issue_ready;
  assign issue_no_stream = issue_piece_bytes <= 10'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= 1'b0;
      token_valid <= 1'b0;
    end else begin
      if (issue_advance) begin
        ctx_valid <= !issue_no_stream && !(direct_load && next_last);
      end else if (ctx_free) begin
        ctx_valid <= 1'b0;
      end
      if (token_load) begin
        token_valid <= 1'b1;
      end else if (token_take) begin
        token_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_advance) begin
      ctx_entry <= issue_entry;
      ctx_skip <= issue_skip_first;
      ctx_shift <= issue_offset[4:0];
      ctx_tail <= issue_piece_bytes[4:0];
      ctx_first <= load_first;
      ctx_stop <= load_stop;
      ctx_last_read <= 5'(({4'b0, issue_offset} + issue_piece_bytes - 10'd1) >> 5);
      ctx_q <= direct_load ? load_first + 5'd1 : load_first;
    end else if (token_load) begin
      ctx_q <= ctx_q + 5'd1;
    end
    if (token_load) begin
      stream_read <= source_issue || (ctx_q <= ctx_last_read);
      stream_cell <= issue_cell;
      stream_half <= source_q[0];
      token_emit <= source_shift == '0 || source_q != source_first;
      token_last <= next_last;
      token_shift <= source_shift;
      token_tail <= source_tail;
      token_entry <= source_entry;
    end
  end

  // STREAM REALIGN
  logic                return_emit;
  logic                return_last;
  logic [4:0]          return_shift;
  logic [4:0]          return_tail;
  logic [PTR_BITS-1:0] return_entry;
  logic [255:8]        previous;        // byte 0 is never part of a shifted beat
  logic [255:0]        stream_low;
  logic [5:0]          stream_keep;
  logic [255:0]        stream_beat;

  assign {return_emit, return_last, return_shift, return_tail, return_entry} = stream_return_tag;
  // With no shift the new half is the beat. Putting it in both halves of the
  // window keeps the rotation below 32 bytes, so the rotator needs one stage
  // less.
  assign stream_low = (return_shift == '0) ? stream_return_data : {previous, 8'h00};
  assign stream_keep = (return_last && return_tail != '0) ? {1'b0, return_tail} : 6'd32;

  rsm_realign u_stream_realign (
    .window     ({stream_return_data, stream_low}),
    .start      ({1'b0, return_shift}),
    .keep_bytes (stream_keep),
    .beat       (stream_beat)
  );

  always_ff @(posedge clk) begin
    if (stream_return_valid) begin
      previous <= stream_return_data[255:8];
    end
  end

  assign stream_done_valid = stream_return_valid && return_last;
  assign stream_done_entry = return_entry;

  // BEAT BUFFER
  logic [BUFFER_DEPTH-1:0][255:0] buffer;
  logic [2:0]   buffer_write;
  logic [2:0]   buffer_read;
  logic [2:0]   buffer_count;
  logic         buffer_push;
  logic         buffer_pop;

  assign buffer_push = stream_return_valid && return_emit;

  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : g_buffer
    logic buffer_clk;

    rsm_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_push && buffer_write == 3'(k)),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer[k] <= stream_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      reserved <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write <= (buffer_write == 3'(BUFFER_DEPTH - 1)) ? '0 : buffer_write + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 3'(BUFFER_DEPTH - 1)) ? '0 : buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + (buffer_push ? 3'd1 : 3'd0) - (buffer_pop ? 3'd1 : 3'd0);
      reserved <= reserved + ((token_take && token_emit) ? 3'd1 : 3'd0) - (buffer_pop ? 3'd1 : 3'd0);
    end
  end

  // OUTPUT SIDE
  // msg_ready is registered first, so a beat loaded in cycle t-1 on a ready
  // seen in t-2 at the port meets the two-cycle ready latency.
  logic       ready_q;
  logic       out_stream;       // the head beat of the entry has left
  logic [4:0] out_remaining;    // stream beats still to send
  logic [4:0] head_beats;
  logic       take_head;
  logic       take_stream;
  logic       final_beat;

  // STREAM LEAD
  // A beat granted in cycle r can be taken from r+4 on. The head beat leaves
  // only when the next four beats of its piece are granted early enough to
  // follow it one a cycle. Later beats keep pace because the stream reads one
  // half a cycle and the prefetch and the slow path give way to it. Only an
  // urgent merge in one of its banks can still hold it for a cycle.
  logic [3:0] beat_grants;      // emitting grants one to four cycles back
  logic [3:0] beat_sum [4];
  logic [3:0] beats_by;         // beat k+1 can follow k+1 cycles after the head
  logic       stream_on_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_grants <= '0;
    end else begin
      beat_grants <= {beat_grants[2:0], token_take && token_emit};
    end
  end

  always_comb begin
    beat_sum[0] = {1'b0, buffer_count} + 4'(beat_grants[3]);
    for (int k = 1; k < 4; k++) begin
      beat_sum[k] = beat_sum[k-1] + 4'(beat_grants[3-k]);
    end
    for (int k = 0; k < 4; k++) begin
      beats_by[k] = beat_sum[k] > 4'(k);
    end
  end

  assign stream_on_time = (head_piece_bytes <= 10'd32 || beats_by[0])
                       && (head_piece_bytes <= 10'd64 || beats_by[1])
                       && (head_piece_bytes <= 10'd96 || beats_by[2])
                       && (head_piece_bytes <= 10'd128 || beats_by[3]);

  assign head_beats = (head_piece_bytes == '0) ? 5'd1 : 5'((head_piece_bytes + 10'd31) >> 5);
  assign take_head = ready_q && !out_stream && head_ready && stream_on_time;
  assign take_stream = ready_q && out_stream && buffer_count != '0;
  assign buffer_pop = take_stream;
  assign final_beat = take_head ? head_beats == 5'd1 : out_remaining == 5'd1;
  assign head_advance = (take_head || take_stream) && final_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      out_stream <= 1'b0;
      msg_valid <= 1'b0;
      msg_sop <= 1'b0;
      msg_eop <= 1'b0;
      evt_msg_out <= 1'b0;
    end else begin
      ready_q <= msg_ready;
      if (head_advance) begin
        out_stream <= 1'b0;
      end else if (take_head) begin
        out_stream <= 1'b1;
      end
      msg_valid <= take_head || take_stream;
      msg_sop <= take_head;
      msg_eop <= head_advance;
      evt_msg_out <= take_head;
    end
  end

  always_ff @(posedge clk) begin
    if (take_head) begin
      out_remaining <= head_beats - 5'd1;
    end else if (take_stream) begin
      out_remaining <= out_remaining - 5'd1;
    end
    if (take_head) begin
      msg_data <= head_beat;
      msg_beats <= head_beats;
      msg_conn <= head_conn;
      msg_queue <= head_queue;
      msg_flags <= head_flags;
      msg_len <= {8'b0, head_msg_len};
      msg_piece <= head_piece;
    end else if (take_stream) begin
      msg_data <= buffer[buffer_read];
    end
    if (take_head || take_stream) begin
      msg_last_bytes <= final_beat ? head_piece_bytes[4:0] : 5'd0;
    end
  end

  // CELL RETURN
  // Cells go back only after every read of the entry has passed the bank
  // forwarding stage, so a new owner's writes cannot reach an old read.
  logic [3:0] return_index;
  logic       return_final;

  assign return_cell_index = return_index;
  assign return_final = return_index == return_cell_count - 4'd1;
  assign return_advance = return_ready && return_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_index <= '0;
      release_valid <= 1'b0;
    end else begin
      release_valid <= return_ready && !(return_final && return_keep_last);
      if (return_advance) begin
        return_index <= '0;
      end else if (return_ready) begin
        return_index <= return_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    release_cell <= return_cell;
  end

  // CHECKS
  buffer_overflow_check: assert property (@(posedge clk) disable iff (!rst_n) !(buffer_push && !buffer_pop && buffer_count == 3'(BUFFER_DEPTH)));

endmodule
