// Front of the state pipeline: state read, bypass capture, rotation and the tracker's first half.
module rsm_state_front
  import rsm_ingress_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  sop_allow,

  // HEAD OF THE SEGMENT BUFFER
  input  logic                  head_valid,
  input  logic                  head_sop,
  input  logic                  head_eop,
  input  seg_header_t           head_header,
  input  logic [255:0]          head_data,
  output logic                  head_take,

  // STATE AND SLOT-MAP READ
  output logic                  read_issue,
  output logic [7:0]            read_conn,
  input  conn_word_t            read_state,
  input  logic [15:0][7:0]      read_slot_row,
  input  logic [15:0]           read_slot_valid,

  // WORDS NOT YET IN THE MEMORIES
  input  logic                  result_valid,
  input  conn_record_t          result,
  input  logic                  newest_pending,
  input  conn_record_t          newest,
  input  logic                  older_pending,
  input  conn_record_t          older,

  // SEGMENT IN THE WORKING STAGE
  input  logic                  ahead_open,
  input  logic                  ahead_deciding,
  input  logic [7:0]            ahead_conn,
  input  logic [31:0]           ahead_in_order,
  input  logic [24:0]           ahead_start,
  input  logic [9:0]            ahead_island0_first,
  input  logic [9:0]            ahead_island0_last,
  input  logic [9:0]            ahead_island1_first,
  input  logic [9:0]            ahead_island1_last,

  // TO THE WORKING STAGE
  output logic                  offer_valid,
  output logic                  offer_sop,
  output logic                  offer_eop,
  output logic [255:0]          offer_data,
  output seg_plan_t             offer_plan,
  output conn_load_t            offer_load,
  input  logic                  take,

  output logic                  idle
);

  // STAGE REGISTERS
  logic               s1_valid;
  logic               s1_sop;
  logic               s1_eop;
  logic               s1_fresh;
  logic [255:0]       s1_data;
  seg_header_t        s1_header;
  logic               s2_valid;
  logic               s2_sop;
  logic               s2_eop;
  logic [255:0]       s2_data;
  logic [16:0]        s2_seq_end;
  logic [17:0]        s2_seq_block_prev;
  logic [17:0]        s2_seq_block_next;
  logic [5:0]         s2_last_beat;

  // SAME CONNECTION AS THE WORKING STAGE
  // The engine takes its connection from s1_header with a first beat, and
  // s1_header takes the head's with a first beat, so the compare of the two
  // is kept in a register.
  logic               same_conn;
  logic               s2_take_sop;
  logic               head_take_sop;
  logic [7:0]         engine_conn_next;
  logic [7:0]         s1_conn_next;

  assign s2_take_sop = take && offer_valid && s2_sop;
  assign head_take_sop = head_take && head_sop;
  assign engine_conn_next = s2_take_sop ? s1_header.conn : ahead_conn;
  assign s1_conn_next = head_take_sop ? head_header.conn : s1_header.conn;

  always_ff @(posedge clk) begin
    same_conn <= engine_conn_next == s1_conn_next;
  end

  // BYPASS REGISTERS
  typedef struct packed {
    conn_word_t        state;
    logic [15:0][7:0]  slot_row;
    logic [15:0]       slot_valid;
  } conn_words_t;

  conn_words_t        hold;
  logic               copy_newest;     // write-back entry holding the copy after R
  logic               copy_older;

  // MOVES
  logic               hold_back;
  logic               s2_move;
  logic               s2_free;
  logic               s1_move;
  logic               s1_free;
  logic               sop_clear;

  assign s2_move = offer_valid && take;
  assign s2_free = !s2_valid || s2_move;
  assign s1_move = s1_valid && s2_free;
  assign s1_free = !s1_valid || s1_move;

  // A first beat reads whenever it could move, so the memory enable stays
  // off the stall path. The read is repeated if the beat does not move, and
  // it yields to write-back only when both write-back entries are full.
  assign read_issue = run && sop_allow && head_valid && head_sop && !(s1_valid && s1_sop) && !(newest_pending && older_pending);
  assign read_conn = head_header.conn;
  assign sop_clear = read_issue && !(s2_valid && s2_sop && !s2_move);
  assign head_take = run && head_valid && s1_free && (!head_sop || sop_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fresh <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_fresh <= head_take && head_sop;
      if (s1_free) begin
        s1_valid <= head_take;
      end
      if (s2_free) begin
        s2_valid <= s1_move;
      end
    end
  end

  // S1
  always_ff @(posedge clk) begin
    if (head_take) begin
      s1_sop <= head_sop;
      s1_eop <= head_eop;
      s1_data <= head_data;
      if (head_sop) begin
        s1_header <= head_header;
      end
    end
  end

  // ROTATION AND S2
  logic [255:0]       rotated;

  // Five rotate stages of 1, 2, 4, 8 and 16 bytes.
  logic [255:0]       rotate_1;
  logic [255:0]       rotate_2;
  logic [255:0]       rotate_4;
  logic [255:0]       rotate_8;

  assign rotate_1 = s1_header.seq[0] ? {s1_data[247:0], s1_data[255:248]} : s1_data;
  assign rotate_2 = s1_header.seq[1] ? {rotate_1[239:0], rotate_1[255:240]} : rotate_1;
  assign rotate_4 = s1_header.seq[2] ? {rotate_2[223:0], rotate_2[255:224]} : rotate_2;
  assign rotate_8 = s1_header.seq[3] ? {rotate_4[191:0], rotate_4[255:192]} : rotate_4;
  assign rotated = s1_header.seq[4] ? {rotate_8[127:0], rotate_8[255:128]} : rotate_8;

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_sop <= s1_sop;
      s2_eop <= s1_eop;
      s2_data <= rotated;
      if (s1_sop) begin
        s2_seq_end <= s1_header.seq[16:0] + {6'd0, s1_header.bytes};
        s2_seq_block_prev <= s1_header.seq[31:14] - 18'd1;
        s2_seq_block_next <= s1_header.seq[31:14] + 18'd1;
        s2_last_beat <= 6'((s1_header.bytes - 11'd1) >> 5);
      end
    end
  end

  // BYPASS CAPTURE
  // Words not yet written when the read is issued in R are found one cycle
  // later in a write-back entry, because no write takes place in R. A result
  // of R is then the newest entry, and the newest entry of R has moved to the
  // older one if R also produced a result. Only the entry is recorded in R.
  // The hold register takes the memory word or that entry at the end of R+1.
  // While the working stage holds the same connection, the hold register
  // follows its state word in every cycle, so the last copy is the one of
  // the finishing cycle and the load does not wait for the finish decision.
  // While S2 holds a first beat, S1 holds no other, so s1_header names the
  // connection of the hold register.
  always_ff @(posedge clk) begin
    if (read_issue) begin
      copy_newest <= 1'b0;
      copy_older <= 1'b0;
      if (result_valid && (result.conn == head_header.conn)) begin
        copy_newest <= 1'b1;
      end else if (newest_pending && (newest.conn == head_header.conn)) begin
        copy_newest <= !result_valid;
        copy_older <= result_valid;
      end else if (older_pending && (older.conn == head_header.conn)) begin
        copy_older <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_fresh) begin
      if (ahead_open && same_conn) begin
        hold <= {result.state, result.slot_row, result.slot_valid};
      end else if (copy_newest) begin
        hold <= {newest.state, newest.slot_row, newest.slot_valid};
      end else if (copy_older) begin
        hold <= {older.state, older.slot_row, older.slot_valid};
      end else begin
        hold <= {read_state, read_slot_row, read_slot_valid};
      end
    end else if (ahead_open && same_conn) begin
      hold <= {result.state, result.slot_row, result.slot_valid};
    end
  end

  // TRACKER SOURCE
  frame_state_t       hold_frame;
  logic [10:0]        hold_window_end;
  logic               from_ahead;
  logic [31:0]        source_in_order;
  logic [10:0]        source_window_end;
  logic [3:0]         source_window_cell;
  logic [9:0]         source_island0_first;
  logic [9:0]         source_island0_last;
  logic [9:0]         source_island1_first;
  logic [9:0]         source_island1_last;

  rsm_state_unpack u_unpack (
    .word          (hold.state),
    .frame         (hold_frame),
    .window_end    (hold_window_end)
  );

  assign from_ahead = ahead_open && same_conn;

  always_comb begin
    if (from_ahead) begin
      source_in_order = ahead_in_order;
      source_window_end = {ahead_start[10:6], 6'd0} + 11'd1024 - ahead_in_order[10:0];
      source_window_cell = ahead_start[9:6];
      source_island0_first = ahead_island0_first;
      source_island0_last = ahead_island0_last;
      source_island1_first = ahead_island1_first;
      source_island1_last = ahead_island1_last;
    end else begin
      source_in_order = hold.state.in_order;
      source_window_end = hold_window_end;
      source_window_cell = hold_frame.start[9:6];
      source_island0_first = hold.state.island0_first;
      source_island0_last = hold.state.island0_last;
      source_island1_first = hold.state.island1_first;
      source_island1_last = hold.state.island1_last;
    end
  end

  // TRACKER FIRST HALF
  logic               kept_empty;
  logic               in_sequence;
  logic               beyond_window;
  logic [10:0]        keep_low;
  logic [10:0]        keep_high;
  logic [10:0]        spill_edge;

  rsm_track_window u_window (
    .seq            (s1_header.seq),
    .seq_end        (s2_seq_end),
    .seq_block_prev (s2_seq_block_prev),
    .seq_block_next (s2_seq_block_next),
    .in_order       (source_in_order),
    .window_end     (source_window_end),
    .window_cell    (source_window_cell),
    .island0_first  (source_island0_first),
    .island0_last   (source_island0_last),
    .island1_first  (source_island1_first),
    .island1_last   (source_island1_last),
    .kept_empty     (kept_empty),
    .in_sequence    (in_sequence),
    .beyond_window  (beyond_window),
    .keep_low       (keep_low),
    .keep_high      (keep_high),
    .kept_first     (offer_plan.kept_first),
    .kept_end       (offer_plan.kept_end),
    .touched_slots  (offer_plan.touched),
    .touch0         (offer_plan.touch0),
    .touch1         (offer_plan.touch1),
    .before0        (offer_plan.before0),
    .third_island   (offer_plan.third_island),
    .merge_far      (offer_plan.merge_far),
    .merge_near     (offer_plan.merge_near),
    .advance        (offer_plan.advance),
    .in_order_new   (offer_plan.in_order_new)
  );

  assign spill_edge = {s2_last_beat + 6'd1, 5'd0};

  assign offer_plan.conn = s1_header.conn;
  assign offer_plan.seq_low = s1_header.seq[11:0];
  assign offer_plan.bytes = s1_header.bytes;
  assign offer_plan.last_beat = s2_last_beat;
  assign offer_plan.extra_step = !kept_empty && (keep_high > spill_edge);
  assign offer_plan.kept_empty = kept_empty;
  assign offer_plan.in_sequence = in_sequence;
  assign offer_plan.exposed = in_sequence && (offer_plan.advance != offer_plan.kept_end);
  assign offer_plan.keep_low = keep_low;
  assign offer_plan.keep_high = keep_high;

  assign offer_load.queue = hold.state.queue;
  assign offer_load.in_order = source_in_order;
  assign offer_load.island0_first = source_island0_first;
  assign offer_load.island0_last = source_island0_last;
  assign offer_load.island1_first = source_island1_first;
  assign offer_load.island1_last = source_island1_last;
  assign offer_load.frame = hold_frame;
  assign offer_load.slot_row = hold.slot_row;
  assign offer_load.slot_valid = hold.slot_valid;

  // OFFER
  // A segment whose state is still being built ahead of it waits while the
  // segment ahead decides, or while the window ahead may still move and
  // would change its trimming.
  assign hold_back = s2_sop && from_ahead && (ahead_deciding || beyond_window);
  assign offer_valid = s2_valid && !hold_back;
  assign offer_sop = s2_sop;
  assign offer_eop = s2_eop;
  assign offer_data = s2_data;

  assign idle = !s1_valid && !s2_valid;

endmodule
