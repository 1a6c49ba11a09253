// Working stage: drop decision, half-cell writes, framing and enqueue for one segment at a time.
module rsm_seg_engine
  import rsm_slice_pkg::*;
  import rsm_ingress_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // BEATS FROM THE TRACKER STAGE
  input  logic                  offer_valid,
  input  logic                  offer_sop,
  input  logic                  offer_eop,
  input  logic [255:0]          offer_data,
  input  seg_plan_t             offer_plan,
  input  conn_load_t            offer_load,
  output logic                  take,

  // STATE AHEAD OF WRITE-BACK
  output logic                  ahead_open,
  output logic                  ahead_deciding,
  output logic [7:0]            ahead_conn,
  output logic [31:0]           ahead_in_order,
  output logic [24:0]           ahead_start,
  output logic [9:0]            ahead_island0_first,
  output logic [9:0]            ahead_island0_last,
  output logic [9:0]            ahead_island1_first,
  output logic [9:0]            ahead_island1_last,

  // FREE MAP
  input  logic [1:0]            alloc_valid,
  input  logic [1:0][8:0]       alloc_cell,
  output logic [1:0]            alloc_take,
  input  logic [1:0][9:0]       free_count,

  // CELL STORE
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [8:0]            wr_cell,
  output logic                  wr_half,
  output logic [255:0]          wr_data,
  output logic [31:0]           wr_mask,
  output logic                  sp_rd_valid,
  input  logic                  sp_rd_ready,
  output logic [8:0]            sp_rd_cell,
  output logic                  sp_rd_half,
  input  logic                  sp_rd_data_valid,
  input  logic [255:0]          sp_rd_data,

  // ENQUEUE
  output logic                  enq_valid,
  input  logic                  enq_ready,
  output rsm_desc_t             enq_desc,

  // RESULT TO WRITE-BACK
  output logic                  result_valid,
  output conn_record_t          result,
  input  logic                  result_room,

  // CLOSE AND PROTOCOL ERROR
  input  logic                  close_valid,
  input  logic [7:0]            close_conn,
  output logic                  error_valid,
  output logic [7:0]            error_conn,

  output logic                  idle,

  // EVENTS
  output logic                  evt_seg_accepted,
  output logic                  evt_seg_dropped,
  output logic [1:0]            evt_drop_cause,
  output logic [10:0]           evt_trim_bytes,
  output logic                  evt_proto_error,
  output logic [7:0]            evt_conn,
  output logic [31:0]           evt_seq
);

  typedef enum logic [1:0] {
    MODE_BEAT,
    MODE_EXTRA,
    MODE_SLOW,
    MODE_FINISH
  } mode_t;

  // SEGMENT REGISTERS
  logic               open;
  logic               beat_valid;
  logic               beat_eop;
  logic [255:0]       beat_data;
  logic [255:0]       carry;
  mode_t              mode;
  seg_plan_t          plan;
  logic [5:0]         step;
  logic               step_written;
  logic               first;
  logic               dropped;
  logic               failed;
  logic               read_waiting;
  logic               spill_written;
  logic               spill_owed;

  // CONNECTION REGISTERS
  logic [7:0]         conn;
  logic [5:0]         queue;
  frame_state_t       frame;
  logic [15:0][7:0]   slot_row;
  logic [15:0]        slot_valid;
  logic [31:0]        in_order;
  logic [9:0]         island0_first;
  logic [9:0]         island0_last;
  logic [9:0]         island1_first;
  logic [9:0]         island1_last;

  // RESERVE
  logic               grant_valid;
  logic [7:0]         grant_conn;
  logic [15:0]        grant_slots;    // holder's slots taken under the grant
  logic               on_reserve;
  logic [1:0]         trim_step;      // measure, clamp, rebuild
  logic [4:0]         trim_cells;     // first cell the groups cannot give
  logic [11:0]        trim_piece;     // piece end from P
  logic [10:0]        trim_cut;       // kept end after the cut
  logic               trim_empty;     // the cut left no byte
  logic               trim_done;
  logic               grant_check;    // holder's mask judged this cycle

  // ENQUEUE REGISTER
  logic               enq_held;

  // DROP DECISION
  logic               closed;
  logic [15:0]        missing;
  logic [3:0]         need_even;
  logic [3:0]         need_odd;
  logic               fits_plain;
  logic               fits_reserve;
  logic               grant_free;
  logic               use_reserve;
  logic               decide_drop;
  logic [1:0]         decide_cause;
  logic               drop_now;
  logic               active;
  logic [9:0]         merged0_first;
  logic [9:0]         merged0_last;
  logic [9:0]         merged1_first;
  logic [9:0]         merged1_last;
  logic               apply_track;

  always_comb begin
    need_even = '0;
    need_odd = '0;
    for (int slot = 0; slot < 16; slot += 2) begin
      need_even = need_even + 4'(missing[slot]);
      need_odd = need_odd + 4'(missing[slot+1]);
    end
  end

  // The plan is loaded with every first beat, and a kept
  // connection is the same one.
  assign conn = plan.conn;
  assign closed = queue == QUEUE_CLOSED;
  assign missing = plan.touched & ~slot_valid;
  // The reserve is kept in each bank group, because a piece's cells
  // alternate groups and a reserve held by one group alone cannot finish it.
  assign fits_reserve = ({6'd0, need_even} <= free_count[0]) && ({6'd0, need_odd} <= free_count[1]);
  assign fits_plain = ((need_even == '0) || ({6'd0, need_even} + 10'(RESERVE_PER_GROUP) <= free_count[0]))
                   && ((need_odd == '0) || ({6'd0, need_odd} + 10'(RESERVE_PER_GROUP) <= free_count[1]));
  assign grant_free = !grant_valid || (grant_conn == conn);
  // A segment whose cut left nothing stays off the reserve, because cells that
  // come back before its decision would let it keep bytes past its piece end.
  assign use_reserve = !fits_plain && plan.in_sequence && grant_free && fits_reserve && !trim_empty;

  // RESERVE TRIM
  // A segment that needs the reserve first spends three cycles here, to find
  // how far it may keep bytes (its piece end, and the cells that are free),
  // to clamp that to its kept end, and to rebuild its plan. The holder then
  // takes no cell for bytes past its piece, so the reserve comes back whole.
  logic               reserve_case;
  logic               trim_cycle;
  logic [11:0]        boundary;       // framer's next piece end
  logic [11:0]        piece_cap;
  logic [1:0][4:0]    free_capped;
  logic [15:0]        blocked;
  logic [4:0]         cell_stop;
  logic [11:0]        cell_cap;
  logic [11:0]        cap;
  logic [10:0]        cut;
  logic [10:0]        cut_reach;
  logic [4:0]         cut_cells;
  logic [15:0]        cut_slots;
  logic               cut_far;
  logic               cut_near;
  logic [10:0]        cut_after0;
  logic [10:0]        cut_after1;
  logic [10:0]        cut_advance;
  logic [10:0]        cut_keep_high;
  seg_plan_t          plan_trimmed;

  assign reserve_case = plan.in_sequence && !plan.kept_empty && !closed && !fits_plain && grant_free;
  assign trim_cycle = first && !trim_done && reserve_case;

  // piece end, or prefix end while the prefix is incomplete
  assign piece_cap = (frame.phase >= PHASE_BODY_FIRST) ? (boundary - in_order[11:0]) : (12'd5 - {9'd0, frame.phase});

  // first needed cell whose group has run out, in stream order from P's cell
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      free_capped[group] = (free_count[group] > 10'd16) ? 5'd16 : free_count[group][4:0];
    end
    for (int index = 0; index < 16; index++) begin
      logic [3:0] slot;
      logic [4:0] need_before;
      slot = in_order[9:6] + 4'(index);
      need_before = '0;
      for (int earlier = index % 2; earlier < index; earlier += 2) begin
        need_before = need_before + 5'(missing[4'(in_order[9:6] + 4'(earlier))]);
      end
      blocked[index] = missing[slot] && (need_before >= free_capped[slot[0]]);
    end
    cell_stop = 5'd16;
    for (int index = 15; index >= 0; index--) begin
      if (blocked[index]) begin
        cell_stop = 5'(index);
      end
    end
  end

  assign cell_cap = (trim_cells == '0) ? 12'd0 : ({1'b0, trim_cells, 6'd0} - {6'd0, in_order[5:0]});
  assign cap = (trim_piece < cell_cap) ? trim_piece : cell_cap;

  // with no byte left the plan stays, and trim_empty keeps it off the reserve
  assign cut = ((cap == '0) || (cap >= {1'b0, plan.kept_end})) ? plan.kept_end : cap[10:0];

  // the plan rebuilt for the shorter kept end
  assign cut_reach = {5'd0, in_order[5:0]} + trim_cut - 11'd1;
  assign cut_cells = cut_reach[10:6];

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      cut_slots[slot] = plan.touched[slot] && ({1'b0, 4'(4'(slot) - in_order[9:6])} <= cut_cells);
    end
  end

  assign cut_far = (island1_first != '0) && ({1'b0, island1_first} <= trim_cut);
  assign cut_near = (island0_first != '0) && ({1'b0, island0_first} <= trim_cut) && !cut_far;
  assign cut_after0 = {1'b0, island0_last} + 11'd1;
  assign cut_after1 = {1'b0, island1_last} + 11'd1;

  always_comb begin
    if (cut_far) begin
      cut_advance = (trim_cut >= cut_after1) ? trim_cut : cut_after1;
    end else if (cut_near) begin
      cut_advance = (trim_cut >= cut_after0) ? trim_cut : cut_after0;
    end else begin
      cut_advance = trim_cut;
    end
  end

  assign cut_keep_high = plan.keep_high - (plan.kept_end - trim_cut);

  always_comb begin
    plan_trimmed = plan;
    plan_trimmed.kept_end = trim_cut;
    plan_trimmed.keep_high = cut_keep_high;
    plan_trimmed.touched = cut_slots;
    plan_trimmed.merge_far = cut_far;
    plan_trimmed.merge_near = cut_near;
    plan_trimmed.advance = cut_advance;
    plan_trimmed.exposed = cut_advance != trim_cut;
    plan_trimmed.in_order_new = in_order + {21'd0, cut_advance};
    plan_trimmed.extra_step = plan.extra_step && (cut_keep_high > {plan.last_beat + 6'd1, 5'd0});
  end

  always_comb begin
    decide_drop = 1'b0;
    decide_cause = DROP_CLOSED;
    if (closed) begin
      decide_drop = 1'b1;
    end else if (!plan.kept_empty && plan.third_island) begin
      decide_drop = 1'b1;
      decide_cause = DROP_ISLAND;
    end else if (!plan.kept_empty && !fits_plain && !use_reserve) begin
      decide_drop = 1'b1;
      decide_cause = DROP_CELLS;
    end
  end

  assign drop_now = first ? decide_drop : dropped;
  assign active = open && !drop_now && !failed && !trim_cycle;
  assign apply_track = first && !trim_cycle && !decide_drop && !plan.kept_empty;

  rsm_track_merge u_merge (
    .in_sequence   (plan.in_sequence),
    .touch0        (plan.touch0),
    .touch1        (plan.touch1),
    .before0       (plan.before0),
    .merge_far     (plan.merge_far),
    .merge_near    (plan.merge_near),
    .kept_first    (plan.kept_first),
    .kept_end      (plan.kept_end),
    .advance       (plan.advance),
    .island0_first (island0_first),
    .island0_last  (island0_last),
    .island1_first (island1_first),
    .island1_last  (island1_last),
    .new0_first    (merged0_first),
    .new0_last     (merged0_last),
    .new1_first    (merged1_first),
    .new1_last     (merged1_last)
  );

  // TRACKER RESULT FOR THIS SEGMENT
  logic [31:0]        in_order_now;
  logic [9:0]         island0_first_now;
  logic [9:0]         island0_last_now;
  logic [9:0]         island1_first_now;
  logic [9:0]         island1_last_now;

  always_comb begin
    in_order_now = in_order;
    island0_first_now = island0_first;
    island0_last_now = island0_last;
    island1_first_now = island1_first;
    island1_last_now = island1_last;
    if (first) begin
      if (apply_track) begin
        in_order_now = plan.in_order_new;
        island0_first_now = merged0_first;
        island0_last_now = merged0_last;
        island1_first_now = merged1_first;
        island1_last_now = merged1_last;
      end
    end
  end

  // HALF-CELL STEP
  logic               in_step;
  logic [10:0]        step_base;
  logic [11:0]        low_gap;
  logic [11:0]        high_gap;
  logic [5:0]         low_lane;
  logic [5:0]         high_lane;
  logic [31:0]        lane_mask;
  logic [255:0]       half_data;
  logic [4:0]         step_half;
  logic [3:0]         step_slot;
  logic               step_group;
  logic               have_cell;
  logic               need_write;
  logic               write_go;
  logic               write_done;
  logic [10:0]        range_rel;
  logic [11:0]        fast_range_end;
  logic [11:0]        segment_base;
  logic [11:0]        kept_end_low;

  assign in_step = open && ((mode == MODE_BEAT) && beat_valid || (mode == MODE_EXTRA));
  assign step_base = {step, 5'd0};
  assign low_gap = {1'b0, plan.keep_low} - {1'b0, step_base};
  assign high_gap = {1'b0, plan.keep_high} - {1'b0, step_base};
  assign low_lane = low_gap[11] ? 6'd0 : ((low_gap >= 12'd32) ? 6'd32 : low_gap[5:0]);
  assign high_lane = high_gap[11] ? 6'd0 : ((high_gap >= 12'd32) ? 6'd32 : high_gap[5:0]);

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_mask[lane] = (6'(lane) >= low_lane) && (6'(lane) < high_lane);
      if (5'(lane) < plan.seq_low[4:0]) begin
        half_data[8*lane +: 8] = carry[8*lane +: 8];
      end else begin
        half_data[8*lane +: 8] = beat_data[8*lane +: 8];
      end
    end
  end

  assign step_half = plan.seq_low[9:5] + step[4:0];
  assign step_slot = step_half[4:1];
  assign step_group = step_slot[0];
  assign have_cell = slot_valid[step_slot];
  assign need_write = in_step && active && (mode == MODE_BEAT) && (lane_mask != '0) && !step_written;
  assign write_go = need_write && wr_ready && (have_cell || alloc_valid[step_group]);

  // SPILL HALF-CELL
  // The half-cell that the last beat spills into is written on the first
  // free bus cycle after the last beat's own half-cell, while the framer may
  // still be working on the last beat.
  logic               last_step;
  logic [10:0]        spill_edge;
  logic [4:0]         spill_half;
  logic [3:0]         spill_slot;
  logic               spill_group;
  logic               spill_have;
  logic               need_spill;
  logic               spill_go;
  logic               spill_take;
  logic               spill_ready;
  logic               last_has_lanes;
  logic [10:0]        spill_low_gap;
  logic [10:0]        spill_high_gap;
  logic [5:0]         spill_low;
  logic [31:0]        spill_mask;

  assign last_step = open && (mode == MODE_BEAT) && beat_valid && beat_eop;
  assign spill_edge = {plan.last_beat + 6'd1, 5'd0};
  assign spill_half = plan.seq_low[9:5] + plan.last_beat[4:0] + 5'd1;
  assign spill_slot = spill_half[4:1];
  assign spill_group = spill_slot[0];
  assign spill_have = slot_valid[spill_slot];
  assign last_has_lanes = plan.keep_low < spill_edge;
  assign need_spill = active && plan.extra_step && !spill_written && (last_step || (open && (mode == MODE_EXTRA)));
  assign spill_go = need_spill && !need_write && wr_ready && (spill_have || alloc_valid[spill_group]);

  // A spill half-cell that starts a new cell takes its cell with the last
  // beat. The cell is in the other bank group, so both takes fit.
  assign spill_take = need_spill && !spill_have && alloc_valid[spill_group] && (spill_go || (last_step && !spill_half[0]));
  assign spill_ready = plan.extra_step && (spill_half[0] ? (last_has_lanes || spill_have) : (spill_have || alloc_valid[spill_group]));

  assign spill_low_gap = plan.keep_low - spill_edge;
  assign spill_high_gap = plan.keep_high - spill_edge;
  assign spill_low = last_has_lanes ? 6'd0 : spill_low_gap[5:0];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      spill_mask[lane] = (6'(lane) >= spill_low) && (6'(lane) < spill_high_gap[5:0]);
    end
  end

  assign write_done = (!need_write || write_go) && ((mode != MODE_EXTRA) || !need_spill || spill_go);

  // WRITE BUS
  logic [8:0]         main_cell;
  logic [8:0]         spill_cell;

  assign main_cell = have_cell ? {slot_row[step_slot], step_group} : alloc_cell[step_group];
  assign spill_cell = spill_have ? {slot_row[spill_slot], spill_group} : alloc_cell[spill_group];

  assign wr_valid = write_go || spill_go;
  assign wr_cell = need_write ? main_cell : spill_cell;
  assign wr_half = need_write ? step_half[0] : spill_half[0];
  assign wr_data = need_write ? half_data : beat_data;
  assign wr_mask = need_write ? lane_mask : spill_mask;
  assign alloc_take[0] = (write_go && !have_cell && !step_group) || (spill_take && !spill_group);
  assign alloc_take[1] = (write_go && !have_cell && step_group) || (spill_take && spill_group);

  assign segment_base = {plan.seq_low[11:5], 5'd0};
  assign range_rel = (plan.keep_high <= step_base + 11'd32) ? plan.keep_high : (step_base + 11'd32);
  assign fast_range_end = segment_base + {1'b0, range_rel};
  assign kept_end_low = segment_base + {1'b0, plan.keep_high};

  // SLOT MAP AFTER THIS CYCLE'S ALLOCATION
  logic [15:0][7:0]   slot_row_now;
  logic [15:0]        slot_valid_now;

  always_comb begin
    slot_row_now = slot_row;
    slot_valid_now = slot_valid;
    if (write_go && !have_cell) begin
      slot_row_now[step_slot] = alloc_cell[step_group][8:1];
      slot_valid_now[step_slot] = 1'b1;
    end
    if (spill_take) begin
      slot_row_now[spill_slot] = alloc_cell[spill_group][8:1];
      slot_valid_now[spill_slot] = 1'b1;
    end
  end

  // FRAMER
  logic               slow;
  logic [11:0]        read_seq;
  logic [11:0]        read_end;
  logic [11:0]        read_room;
  logic [11:0]        slow_data_end;
  logic [255:0]       frame_data;
  logic               frame_data_valid;
  logic [11:0]        frame_range_end;
  logic [11:0]        frame_data_end;
  logic               frame_on;
  logic               boundary_reached;
  logic               prefix_done;
  logic               prefix_partial;
  logic               wants_bytes;
  logic               protocol_error;
  logic               again;
  logic               piece_last;
  frame_state_t       frame_after;

  assign slow = open && (mode == MODE_SLOW) && !failed;
  assign read_seq = frame.start[11:0] + {9'd0, frame.phase};
  assign read_end = {read_seq[11:5], 5'd0} + 12'd32;
  assign read_room = in_order[11:0] - read_end;
  assign slow_data_end = read_room[11] ? in_order[11:0] : read_end;

  assign frame_data = slow ? sp_rd_data : half_data;
  assign frame_data_valid = slow ? (read_waiting && sp_rd_data_valid) : 1'b1;
  // With its spill cell in hand, the last beat's step sees boundaries up to
  // the kept end, so a piece ending in the spill half-cell is enqueued now.
  assign frame_range_end = slow ? in_order[11:0] : (last_step && spill_ready) ? kept_end_low : fast_range_end;
  assign frame_data_end = slow ? slow_data_end : fast_range_end;
  assign frame_on = slow || (in_step && active && plan.in_sequence && write_done);

  rsm_frame_step u_frame (
    .state            (frame),
    .data             (frame_data),
    .data_valid       (frame_data_valid),
    .range_end        (frame_range_end),
    .data_end         (frame_data_end),
    .boundary_reached (boundary_reached),
    .prefix_done      (prefix_done),
    .prefix_partial   (prefix_partial),
    .wants_bytes      (wants_bytes),
    .protocol_error   (protocol_error),
    .again            (again),
    .piece_last       (piece_last),
    .boundary         (boundary),
    .next_state       (frame_after)
  );

  // DESCRIPTOR
  // A last cell with nothing past the boundary in it is freed with the piece
  // instead of being lent, so a piece leaves no partly used cell behind.
  logic [9:0]         island_reach;
  logic               last_clear;

  assign island_reach = {4'd0, boundary[5:0]} + island0_first_now;
  assign last_clear = (in_order_now[11:0] == boundary) && !((island0_first_now != '0) && (island_reach < 10'd64));

  rsm_desc_t          desc;
  logic [15:0]        retire;
  logic               can_enqueue;
  logic               enq_fire;
  logic               do_enqueue;
  logic               enqueue_wait;
  logic               do_parse;
  logic               do_partial;
  logic               do_fail;
  logic               stay;

  rsm_desc_build u_desc (
    .conn       (conn),
    .queue      (queue),
    .state      (frame),
    .boundary   (boundary),
    .piece_last (piece_last),
    .last_clear (last_clear),
    .slot_row   (slot_row_now),
    .desc       (desc),
    .retire     (retire)
  );

  assign can_enqueue = !enq_held || enq_fire;
  assign do_enqueue = frame_on && boundary_reached && can_enqueue;
  assign enqueue_wait = frame_on && boundary_reached && !can_enqueue;
  assign do_parse = frame_on && prefix_done && !protocol_error;
  assign do_fail = frame_on && prefix_done && protocol_error;
  assign do_partial = frame_on && prefix_partial;
  assign stay = (do_enqueue || do_parse) && again;

  // SLOW-PATH READS
  assign sp_rd_valid = slow && wants_bytes && !read_waiting;
  assign sp_rd_cell = {slot_row[read_seq[9:6]], read_seq[6]};
  assign sp_rd_half = read_seq[5];

  // STEP AND SEGMENT COMPLETION
  logic               step_complete;
  logic               beat_done;
  logic               steps_over;
  logic               slow_over;
  logic               want_finish;
  logic               finish;
  logic               keep_conn;

  assign step_complete = in_step && write_done && !enqueue_wait && !stay && !trim_cycle;
  assign beat_done = step_complete && (mode == MODE_BEAT);
  assign steps_over = (beat_done && beat_eop && !(plan.extra_step && active)) || (step_complete && (mode == MODE_EXTRA));
  assign slow_over = open && (mode == MODE_SLOW) && (failed || (!boundary_reached && !wants_bytes && !read_waiting));

  always_comb begin
    want_finish = 1'b0;
    if (open) begin
      if (mode == MODE_FINISH) begin
        want_finish = 1'b1;
      end else if (slow_over) begin
        want_finish = 1'b1;
      end else if (steps_over && !(active && !do_fail && plan.in_sequence && plan.exposed)) begin
        want_finish = 1'b1;
      end
    end
  end

  assign finish = want_finish && result_room;
  assign take = offer_valid && (!open || ((mode == MODE_BEAT) && (!beat_valid || (beat_done && !beat_eop))) || finish);
  assign keep_conn = open && finish && (conn == offer_plan.conn);

  // NEXT CONNECTION STATE
  logic [5:0]         queue_next;
  frame_state_t       frame_next;
  logic [15:0]        slot_valid_next;

  // A freed last cell that still owes its spill half-cell leaves the slot map
  // only with that write, which needs the cell.
  logic [15:0]        spill_held;
  logic [15:0]        spill_retired;
  logic [15:0]        spill_retire_next;

  assign spill_held = (plan.extra_step && !spill_written) ? (retire & (16'd1 << spill_slot)) : '0;
  assign spill_retire_next = do_enqueue ? (spill_retired | spill_held) : spill_retired;

  always_comb begin
    queue_next = queue;
    frame_next = frame;
    slot_valid_next = slot_valid_now;
    if (do_fail) begin
      queue_next = QUEUE_CLOSED;
    end
    if (do_enqueue || do_parse || do_partial) begin
      frame_next = frame_after;
    end
    if (do_enqueue) begin
      slot_valid_next = slot_valid_next & ~(retire & ~spill_held);
    end
    if (spill_go) begin
      slot_valid_next = slot_valid_next & ~spill_retire_next;
    end
  end

  // RESULT PACKING
  // D after this cycle is the boundary when a piece is enqueued, so both
  // offsets are formed at once and the enqueue only selects.
  logic [9:0]         offset_stay;
  logic [9:0]         offset_moved;
  logic               body_phase_next;

  assign offset_stay = in_order_now[9:0] - frame.start[9:0];
  assign offset_moved = in_order_now[9:0] - boundary[9:0];
  assign body_phase_next = frame_next.phase >= PHASE_BODY_FIRST;

  always_comb begin
    result = '0;
    result.conn = conn;
    result.state.queue = queue_next;
    result.state.in_order = in_order_now;
    result.state.island0_first = island0_first_now;
    result.state.island0_last = island0_last_now;
    result.state.island1_first = island1_first_now;
    result.state.island1_last = island1_last_now;
    result.state.desc_offset = do_enqueue ? offset_moved : offset_stay;
    result.state.phase = frame_next.phase;
    result.state.msg_end = body_phase_next ? frame_next.msg_end : {1'b0, frame_next.held[23:0]};
    result.state.flags = body_phase_next ? frame_next.flags : frame_next.held[31:24];
    result.slot_row = slot_row_now;
    result.slot_valid = slot_valid_next;
  end

  assign result_valid = finish;

  // SEGMENT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      beat_valid <= 1'b0;
      mode <= MODE_BEAT;
      first <= 1'b0;
      read_waiting <= 1'b0;
      spill_owed <= 1'b0;
    end else begin
      if (beat_done) begin
        beat_valid <= 1'b0;
      end
      if (first && !trim_cycle) begin
        first <= 1'b0;
      end
      if (steps_over) begin
        mode <= (active && !do_fail && plan.in_sequence && plan.exposed) ? MODE_SLOW : MODE_FINISH;
      end else if (beat_done && beat_eop) begin
        mode <= MODE_EXTRA;
      end
      if (spill_go || (take && offer_sop)) begin
        spill_owed <= 1'b0;
      end else if (do_enqueue && last_step && spill_ready) begin
        spill_owed <= 1'b1;
      end
      if (sp_rd_valid && sp_rd_ready) begin
        read_waiting <= 1'b1;
      end else if (read_waiting && sp_rd_data_valid) begin
        read_waiting <= 1'b0;
      end
      if (finish) begin
        open <= 1'b0;
        mode <= MODE_BEAT;
      end
      if (take) begin
        beat_valid <= 1'b1;
        if (offer_sop) begin
          open <= 1'b1;
          first <= 1'b1;
          mode <= MODE_BEAT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_complete) begin
      step_written <= 1'b0;
    end else if (write_go) begin
      step_written <= 1'b1;
    end
    if (spill_go) begin
      spill_written <= 1'b1;
      spill_retired <= '0;
    end else begin
      spill_retired <= spill_retire_next;
    end
    if (beat_done) begin
      carry <= beat_data;
      step <= step + 6'd1;
    end
    if (first) begin
      dropped <= decide_drop;
    end
    if (trim_cycle) begin
      case (trim_step)
        2'd0: begin
          trim_cells <= cell_stop;
          trim_piece <= piece_cap;
          trim_step <= 2'd1;
        end
        2'd1: begin
          trim_cut <= cut;
          trim_empty <= cap == '0;
          trim_step <= 2'd2;
        end
        default: begin
          plan <= plan_trimmed;
          trim_done <= 1'b1;
        end
      endcase
    end
    if (first && !trim_cycle) begin
      on_reserve <= use_reserve && !decide_drop;
    end
    if (do_fail) begin
      failed <= 1'b1;
    end
    if (take) begin
      beat_data <= offer_data;
      beat_eop <= offer_eop;
      if (offer_sop) begin
        plan <= offer_plan;
        trim_step <= 2'd0;
        trim_empty <= 1'b0;
        trim_done <= 1'b0;
        on_reserve <= 1'b0;
        step <= '0;
        step_written <= 1'b0;
        spill_written <= 1'b0;
        spill_retired <= '0;
        dropped <= 1'b0;
        failed <= 1'b0;
      end
    end
  end

  // CONNECTION STATE
  always_ff @(posedge clk) begin
    queue <= queue_next;
    frame <= frame_next;
    slot_row <= slot_row_now;
    slot_valid <= slot_valid_next;
    in_order <= in_order_now;
    island0_first <= island0_first_now;
    island0_last <= island0_last_now;
    island1_first <= island1_first_now;
    island1_last <= island1_last_now;
    if (take && offer_sop && !keep_conn) begin
      queue <= offer_load.queue;
      in_order <= offer_load.in_order;
      island0_first <= offer_load.island0_first;
      island0_last <= offer_load.island0_last;
      island1_first <= offer_load.island1_first;
      island1_last <= offer_load.island1_last;
      frame <= offer_load.frame;
      slot_row <= offer_load.slot_row;
      slot_valid <= offer_load.slot_valid;
    end
  end

  // RESERVE GRANT
  // Cells taken by a segment on the reserve are marked, and the grant ends
  // once its holder holds none of them.
  logic               grant_take;
  logic               grant_mine;
  logic               on_reserve_now;
  logic [15:0]        taken_slots;
  logic [15:0]        grant_slots_now;

  assign grant_take = first && !trim_cycle && !decide_drop && use_reserve;
  assign grant_mine = grant_valid && (grant_conn == conn);
  assign on_reserve_now = first ? grant_take : on_reserve;

  always_comb begin
    taken_slots = '0;
    if (write_go && !have_cell) begin
      taken_slots[step_slot] = 1'b1;
    end
    if (spill_take) begin
      taken_slots[spill_slot] = 1'b1;
    end
    grant_slots_now = grant_mine ? grant_slots : '0;
    if (on_reserve_now) begin
      grant_slots_now = grant_slots_now | taken_slots;
    end
    grant_slots_now = grant_slots_now & slot_valid_next;
  end

  // The holder's mask is judged in the cycle after its segment finishes,
  // unless the holder is back in the working stage by then. The segment that
  // takes the grant is judged too, because a one-beat segment can queue its
  // piece and finish in its decision cycle. A protocol error in that cycle
  // closes the connection, and the grant is not set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_conn <= '0;
      grant_slots <= '0;
      grant_check <= 1'b0;
    end else begin
      grant_check <= open && (grant_mine || grant_take) && finish;
      if (grant_valid && close_valid && (grant_conn == close_conn)) begin
        grant_valid <= 1'b0;
      end else if (open && grant_take && !grant_mine) begin
        grant_valid <= !do_fail;
        grant_conn <= conn;
        grant_slots <= grant_slots_now;
      end else if (open && grant_mine) begin
        grant_slots <= grant_slots_now;
        if (do_fail) begin
          grant_valid <= 1'b0;
        end
      end else if (grant_check && (grant_slots == '0)) begin
        grant_valid <= 1'b0;
      end
    end
  end

  // ENQUEUE REGISTER
  // A piece enqueued before its spill half-cell is written leaves only in a
  // cycle in which that write can be handed over, so the write is never later
  // than the cycle after enq_valid.
  assign enq_fire = enq_held && enq_ready && (!spill_owed || wr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_held <= 1'b0;
    end else if (do_enqueue) begin
      enq_held <= 1'b1;
    end else if (enq_fire) begin
      enq_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (do_enqueue) begin
      enq_desc <= desc;
    end
  end

  assign enq_valid = enq_fire;

  spill_retire_done: assert property (@(posedge clk) disable iff (!rst_n) !(finish && !spill_go && (spill_retire_next != '0)));
  spill_hand_over: assert property (@(posedge clk) disable iff (!rst_n) !(spill_owed && enq_fire && need_spill) || spill_go);

  // STATE SEEN BY THE NEXT SEGMENT
  assign ahead_open = open;
  assign ahead_deciding = open && first;
  assign ahead_conn = conn;
  assign ahead_in_order = in_order;
  assign ahead_start = frame.start;
  assign ahead_island0_first = island0_first;
  assign ahead_island0_last = island0_last;
  assign ahead_island1_first = island1_first;
  assign ahead_island1_last = island1_last;

  assign error_valid = do_fail;
  assign error_conn = conn;
  assign idle = !open && !enq_held;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_seg_accepted <= 1'b0;
      evt_seg_dropped <= 1'b0;
      evt_proto_error <= 1'b0;
    end else begin
      evt_seg_accepted <= first && !trim_cycle && !decide_drop;
      evt_seg_dropped <= first && !trim_cycle && decide_drop;
      evt_proto_error <= do_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      evt_drop_cause <= decide_cause;
      evt_trim_bytes <= plan.kept_empty ? plan.bytes : (plan.bytes - plan.kept_end + plan.kept_first);
      evt_conn <= conn;
      evt_seq <= in_order_now;
    end
  end

endmodule
