module slice25_front_spacing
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
  input  logic              ahead_open,
  input  logic              ahead_deciding,
  input  logic [7:0]        ahead_conn,
  input  logic [31:0]       ahead_in_order,
  input  logic [24:0]       ahead_start,
  input  logic [9:0]        ahead_island0_first,
  input  logic [9:0]        ahead_island0_last,
  input  logic [9:0]        ahead_island1_first,
  input  logic [9:0]        ahead_island1_last,
  input  logic              take
);

  logic              head_take;
  logic              read_issue;
  logic [7:0]        read_conn;
  logic              offer_valid;
  logic              offer_sop;
  logic              offer_eop;
  logic [255:0]      offer_data;
  seg_plan_t         offer_plan;
  conn_load_t        offer_load;
  logic              idle;

  rsm_state_front u_front (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (run),
    .sop_allow           (sop_allow),
    .head_valid          (head_valid),
    .head_sop            (head_sop),
    .head_eop            (head_eop),
    .head_header         (head_header),
    .head_data           (head_data),
    .head_take           (head_take),
    .read_issue          (read_issue),
    .read_conn           (read_conn),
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
    .offer_valid         (offer_valid),
    .offer_sop           (offer_sop),
    .offer_eop           (offer_eop),
    .offer_data          (offer_data),
    .offer_plan          (offer_plan),
    .offer_load          (offer_load),
    .take                (take),
    .idle                (idle)
  );

  // START
  logic              started = 1'b0;
  logic              first_taken;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    first_taken <= rst_n && offer_valid && offer_sop && take;
  end

  // FIRST BEATS
  // A first beat handed over is never followed by another in the next
  // cycle. The second property holds the two stages to one first beat.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else if (rst_n) begin
      first_beats_spaced: assert (!(first_taken && offer_valid && offer_sop));
      one_first_beat: assert (!(u_front.s1_valid && u_front.s1_sop && u_front.s2_valid && u_front.s2_sop));
    end
  end

endmodule
