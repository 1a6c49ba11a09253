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
  input  logic [31:0]           ahead_start,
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
  seg_header_t        s2_header;
  logic [31:0]        s2_seq_end;
  logic [5:0]         s2_last_beat;

  // BYPASS REGISTERS
  conn_record_t       hold;
  conn_record_t       pending_copy;
  logic               pending_hit;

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

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      rotated[8*lane +: 8] = s1_data[8*(5'(lane) - s1_header.seq[4:0]) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_sop <= s1_sop;
      s2_eop <= s1_eop;
      s2_data <= rotated;
      if (s1_sop) begin
        s2_header <= s1_header;
        s2_seq_end <= s1_header.seq + {21'd0, s1_header.bytes};
        s2_last_beat <= 6'((s1_header.bytes - 11'd1) >> 5);
      end
    end
  end

  // BYPASS CAPTURE
  // Words not yet written when the read is issued are copied at once, the
  // memory word is taken one cycle later, and every later result for the
  // same connection replaces the copy until the segment leaves S2.
  always_ff @(posedge clk) begin
    if (read_issue) begin
      if (result_valid && (result.conn == head_header.conn)) begin
        pending_copy <= result;
        pending_hit <= 1'b1;
      end else if (newest_pending && (newest.conn == head_header.conn)) begin
        pending_copy <= newest;
        pending_hit <= 1'b1;
      end else if (older_pending && (older.conn == head_header.conn)) begin
        pending_copy <= older;
        pending_hit <= 1'b1;
      end else begin
        pending_hit <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_fresh) begin
      if (result_valid && (result.conn == s1_header.conn)) begin
        hold <= result;
      end else if (pending_hit) begin
        hold <= pending_copy;
      end else begin
        hold.conn <= s1_header.conn;
        hold.state <= read_state;
        hold.slot_row <= read_slot_row;
        hold.slot_valid <= read_slot_valid;
      end
    end else if (result_valid && (result.conn == hold.conn)) begin
      hold <= result;
    end
  end

  // TRACKER SOURCE
  frame_state_t       hold_frame;
  logic [10:0]        hold_window_offset;
  logic               from_ahead;
  logic [31:0]        source_in_order;
  logic [10:0]        source_window_offset;
  logic [9:0]         source_island0_first;
  logic [9:0]         source_island0_last;
  logic [9:0]         source_island1_first;
  logic [9:0]         source_island1_last;
  logic [10:0]        ahead_behind;

  rsm_state_unpack u_unpack (
    .word          (hold.state),
    .frame         (hold_frame),
    .window_offset (hold_window_offset)
  );

  assign from_ahead = ahead_open && (ahead_conn == s2_header.conn);
  assign ahead_behind = ahead_in_order[10:0] - ahead_start[10:0];

  always_comb begin
    if (from_ahead) begin
      source_in_order = ahead_in_order;
      source_window_offset = ahead_behind + {5'd0, ahead_start[5:0]};
      source_island0_first = ahead_island0_first;
      source_island0_last = ahead_island0_last;
      source_island1_first = ahead_island1_first;
      source_island1_last = ahead_island1_last;
    end else begin
      source_in_order = hold.state.in_order;
      source_window_offset = hold_window_offset;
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
  logic [10:0]        front_trim;
  logic [10:0]        kept_length;
  logic [10:0]        keep_low;
  logic [10:0]        keep_high;
  logic [10:0]        spill_edge;

  rsm_track_window u_window (
    .seq            (s2_header.seq),
    .seq_end        (s2_seq_end),
    .bytes          (s2_header.bytes),
    .in_order       (source_in_order),
    .window_offset  (source_window_offset),
    .island0_first  (source_island0_first),
    .island0_last   (source_island0_last),
    .island1_first  (source_island1_first),
    .island1_last   (source_island1_last),
    .kept_empty     (kept_empty),
    .in_sequence    (in_sequence),
    .beyond_window  (beyond_window),
    .front_trim     (front_trim),
    .kept_length    (kept_length),
    .trim_bytes     (offer_plan.trim_bytes),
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

  assign keep_low = {6'd0, s2_header.seq[4:0]} + front_trim;
  assign keep_high = keep_low + kept_length;
  assign spill_edge = {s2_last_beat + 6'd1, 5'd0};

  assign offer_plan.header = s2_header;
  assign offer_plan.last_beat = s2_last_beat;
  assign offer_plan.extra_step = !kept_empty && (keep_high > spill_edge);
  assign offer_plan.kept_empty = kept_empty;
  assign offer_plan.in_sequence = in_sequence;
  assign offer_plan.exposed = in_sequence && (offer_plan.advance != offer_plan.kept_end);
  assign offer_plan.keep_low = keep_low;
  assign offer_plan.keep_high = keep_high;
  assign offer_plan.in_order_old = source_in_order;
  assign offer_plan.island0_first = source_island0_first;
  assign offer_plan.island0_last = source_island0_last;
  assign offer_plan.island1_first = source_island1_first;
  assign offer_plan.island1_last = source_island1_last;

  assign offer_load.queue = hold.state.queue;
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
