module slice105_front_miter
  import rsm_ingress_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic              sop_allow,

  input  logic              head_valid,
  input  logic              head_sop,
  input  logic              head_eop,
  input  seg_header_t       head_header,
  input  logic [255:0]      head_data,

  input  conn_word_t        read_state,
  input  logic [15:0][7:0]  read_slot_row,
  input  logic [15:0]       read_slot_valid,

  input  logic              result_valid,
  input  conn_record_t      result,
  input  logic              newest_pending,
  input  conn_record_t      newest,
  input  logic              older_pending,
  input  conn_record_t      older,

  input  logic              engine_first,    // segment still deciding
  input  logic              engine_next,     // open segment wants its next beat
  input  logic              engine_finish,
  input  logic [7:0]        ahead_conn,
  input  logic [31:0]       ahead_in_order,
  input  logic [24:0]       ahead_start,
  input  logic [9:0]        ahead_island0_first,
  input  logic [9:0]        ahead_island0_last,
  input  logic [9:0]        ahead_island1_first,
  input  logic [9:0]        ahead_island1_last
);

  // FRONT OUTPUTS
  logic              golden_head_take;
  logic              golden_read_issue;
  logic [7:0]        golden_read_conn;
  logic              golden_offer_valid;
  logic              golden_offer_sop;
  logic              golden_offer_eop;
  logic [255:0]      golden_offer_data;
  seg_plan_t         golden_offer_plan;
  conn_load_t        golden_offer_load;
  logic              golden_idle;

  logic              mutant_head_take;
  logic              mutant_read_issue;
  logic [7:0]        mutant_read_conn;
  logic              mutant_offer_valid;
  logic              mutant_offer_sop;
  logic              mutant_offer_eop;
  logic [255:0]      mutant_offer_data;
  seg_plan_t         mutant_offer_plan;
  conn_load_t        mutant_offer_load;
  logic              mutant_idle;

  // WORKING STAGE
  // Only the engine's handshake is kept: it takes every beat offered while
  // closed and at its finish, opens with a first beat, and closes only at a
  // finish. Everything else it returns is left free.
  logic              open;
  logic              take;
  logic              ahead_open;
  logic              ahead_deciding;

  assign ahead_open = open;
  assign ahead_deciding = open && engine_first;
  assign take = golden_offer_valid && (!open || engine_next || (open && engine_finish));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (take && golden_offer_sop) begin
      open <= 1'b1;
    end else if (engine_finish) begin
      open <= 1'b0;
    end
  end

  rsm_state_front u_golden (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (run),
    .sop_allow           (sop_allow),
    .head_valid          (head_valid),
    .head_sop            (head_sop),
    .head_eop            (head_eop),
    .head_header         (head_header),
    .head_data           (head_data),
    .head_take           (golden_head_take),
    .read_issue          (golden_read_issue),
    .read_conn           (golden_read_conn),
    .read_state          (read_state),
    .read_slot_row       (read_slot_row),
    .read_slot_valid     (read_slot_valid),
    .result_valid        (result_valid),
    .result              (result),
    .newest_pending      (newest_pending),
    .newest              (newest),
    .older_pending       (older_pending),
    .older               (older),
    .ahead_open          (ahead_open),
    .ahead_deciding      (ahead_deciding),
    .ahead_conn          (ahead_conn),
    .ahead_in_order      (ahead_in_order),
    .ahead_start         (ahead_start),
    .ahead_island0_first (ahead_island0_first),
    .ahead_island0_last  (ahead_island0_last),
    .ahead_island1_first (ahead_island1_first),
    .ahead_island1_last  (ahead_island1_last),
    .offer_valid         (golden_offer_valid),
    .offer_sop           (golden_offer_sop),
    .offer_eop           (golden_offer_eop),
    .offer_data          (golden_offer_data),
    .offer_plan          (golden_offer_plan),
    .offer_load          (golden_offer_load),
    .take                (take),
    .idle                (golden_idle)
  );

  rsm_state_front_mutant u_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (run),
    .sop_allow           (sop_allow),
    .head_valid          (head_valid),
    .head_sop            (head_sop),
    .head_eop            (head_eop),
    .head_header         (head_header),
    .head_data           (head_data),
    .head_take           (mutant_head_take),
    .read_issue          (mutant_read_issue),
    .read_conn           (mutant_read_conn),
    .read_state          (read_state),
    .read_slot_row       (read_slot_row),
    .read_slot_valid     (read_slot_valid),
    .result_valid        (result_valid),
    .result              (result),
    .newest_pending      (newest_pending),
    .newest              (newest),
    .older_pending       (older_pending),
    .older               (older),
    .ahead_open          (ahead_open),
    .ahead_deciding      (ahead_deciding),
    .ahead_conn          (ahead_conn),
    .ahead_in_order      (ahead_in_order),
    .ahead_start         (ahead_start),
    .ahead_island0_first (ahead_island0_first),
    .ahead_island0_last  (ahead_island0_last),
    .ahead_island1_first (ahead_island1_first),
    .ahead_island1_last  (ahead_island1_last),
    .offer_valid         (mutant_offer_valid),
    .offer_sop           (mutant_offer_sop),
    .offer_eop           (mutant_offer_eop),
    .offer_data          (mutant_offer_data),
    .offer_plan          (mutant_offer_plan),
    .offer_load          (mutant_offer_load),
    .take                (take),
    .idle                (mutant_idle)
  );

  // START
  // Every register starts at zero, and reset is held in the first cycle.
  logic              started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // OUTPUTS
  // The engine reads the plan and the load only with a first beat it takes,
  // so they are compared there. Every other output counts in every cycle.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      handshake_same: assert (golden_head_take == mutant_head_take && golden_offer_valid == mutant_offer_valid && golden_idle == mutant_idle);
      read_same: assert (golden_read_issue == mutant_read_issue && golden_read_conn == mutant_read_conn);
      beat_same: assert (golden_offer_sop == mutant_offer_sop && golden_offer_eop == mutant_offer_eop && golden_offer_data == mutant_offer_data);
      conn_same: assert (golden_offer_plan.conn == mutant_offer_plan.conn);
      if (take && golden_offer_sop) begin
        plan_same: assert (golden_offer_plan == mutant_offer_plan);
        load_same: assert (golden_offer_load == mutant_offer_load);
      end
    end
  end

  // INVARIANTS FOR THE INDUCTION
  // The two fronts differ only in the hold register, and only while no first
  // beat waits behind its capture cycle. A first beat never shares the two
  // stages with another, and one held in S1 past its capture cycle waits
  // behind a later beat of an open segment.
  always_comb begin
    if (started) begin
      stages_same: assert (u_golden.s1_valid == u_mutant.s1_valid && u_golden.s1_sop == u_mutant.s1_sop
                           && u_golden.s1_eop == u_mutant.s1_eop && u_golden.s1_fresh == u_mutant.s1_fresh
                           && u_golden.s1_data == u_mutant.s1_data && u_golden.s1_header == u_mutant.s1_header
                           && u_golden.s2_valid == u_mutant.s2_valid && u_golden.s2_sop == u_mutant.s2_sop
                           && u_golden.s2_eop == u_mutant.s2_eop && u_golden.s2_data == u_mutant.s2_data
                           && u_golden.s2_seq_end == u_mutant.s2_seq_end
                           && u_golden.s2_seq_block_prev == u_mutant.s2_seq_block_prev
                           && u_golden.s2_seq_block_next == u_mutant.s2_seq_block_next
                           && u_golden.s2_last_beat == u_mutant.s2_last_beat
                           && u_golden.same_conn == u_mutant.same_conn
                           && u_golden.copy_newest == u_mutant.copy_newest && u_golden.copy_older == u_mutant.copy_older);
      fresh_is_first: assert (!u_golden.s1_fresh || (u_golden.s1_valid && u_golden.s1_sop));
      first_beat_stuck: assert (!(u_golden.s1_valid && u_golden.s1_sop && !u_golden.s1_fresh) || (u_golden.s2_valid && !u_golden.s2_sop && open));
      one_first_beat: assert (!(u_golden.s1_valid && u_golden.s1_sop && u_golden.s2_valid && u_golden.s2_sop));
      if ((u_golden.s2_valid && u_golden.s2_sop) || (u_golden.s1_valid && u_golden.s1_sop && !u_golden.s1_fresh)) begin
        hold_same: assert (u_golden.hold == u_mutant.hold);
      end
    end
  end

endmodule
