module slice25_engine_writes
  import rsm_slice_pkg::*;
  import rsm_ingress_pkg::*;
#(
  parameter bit SPACED_FIRST_BEATS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              offer_valid,
  input  logic              offer_sop,
  input  logic              offer_eop,
  input  logic [255:0]      offer_data,
  input  seg_plan_t         offer_plan,
  input  conn_load_t        offer_load,
  input  logic [1:0]        alloc_valid,
  input  logic [1:0][8:0]   alloc_cell,
  input  logic [1:0][9:0]   free_count,
  input  logic              wr_ready,
  input  logic              sp_rd_ready,
  input  logic              sp_rd_data_valid,
  input  logic [255:0]      sp_rd_data,
  input  logic              enq_ready,
  input  logic              result_room,
  input  logic              close_valid,
  input  logic [7:0]        close_conn
);

  logic              take;
  logic              wr_valid;
  logic [8:0]        wr_cell;
  logic              wr_half;
  logic [255:0]      wr_data;
  logic [31:0]       wr_mask;

  rsm_seg_engine u_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .offer_valid         (offer_valid),
    .offer_sop           (offer_sop),
    .offer_eop           (offer_eop),
    .offer_data          (offer_data),
    .offer_plan          (offer_plan),
    .offer_load          (offer_load),
    .take                (take),
    .ahead_open          (),
    .ahead_deciding      (),
    .ahead_conn          (),
    .ahead_in_order      (),
    .ahead_start         (),
    .ahead_island0_first (),
    .ahead_island0_last  (),
    .ahead_island1_first (),
    .ahead_island1_last  (),
    .alloc_valid         (alloc_valid),
    .alloc_cell          (alloc_cell),
    .alloc_take          (),
    .free_count          (free_count),
    .wr_valid            (wr_valid),
    .wr_ready            (wr_ready),
    .wr_cell             (wr_cell),
    .wr_half             (wr_half),
    .wr_data             (wr_data),
    .wr_mask             (wr_mask),
    .sp_rd_valid         (),
    .sp_rd_ready         (sp_rd_ready),
    .sp_rd_cell          (),
    .sp_rd_half          (),
    .sp_rd_data_valid    (sp_rd_data_valid),
    .sp_rd_data          (sp_rd_data),
    .enq_valid           (),
    .enq_ready           (enq_ready),
    .enq_desc            (),
    .result_valid        (),
    .result              (),
    .result_room         (result_room),
    .close_valid         (close_valid),
    .close_conn          (close_conn),
    .error_valid         (),
    .error_conn          (),
    .idle                (),
    .evt_seg_accepted    (),
    .evt_seg_dropped     (),
    .evt_drop_cause      (),
    .evt_trim_bytes      (),
    .evt_proto_error     (),
    .evt_conn            (),
    .evt_seq             ()
  );

  // START
  logic              started = 1'b0;
  logic              first_taken;
  logic              segment_open;    // a first beat taken, its last not yet
  logic [5:0]        beats_left;      // beats of the open segment still to come
  logic [1:0]        written;
  logic [1:0][1:0]   written_half;    // cell group and half of the last two writes

  always_ff @(posedge clk) begin
    started <= 1'b1;
    first_taken <= offer_valid && offer_sop && take;
    if (!rst_n) begin
      segment_open <= 1'b0;
    end else if (offer_valid && take) begin
      segment_open <= !offer_eop;
      beats_left <= (offer_sop ? offer_plan.last_beat : beats_left) - 6'd1;
    end
    written <= {written[0], rst_n && wr_valid};
    written_half <= {written_half[0], {wr_cell[0], wr_half}};
  end

  // INPUTS
  // Beats come in whole segments of as many beats as their byte counts ask
  // for, as the segment port requires. The state
  // front never hands over first beats in two cycles in a row, and the free
  // map of each group gives cells of that group.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (offer_valid) begin
      assume (offer_sop == !segment_open);
      assume (offer_eop == (offer_sop ? offer_plan.last_beat == '0 : beats_left == '0));
    end
    if (SPACED_FIRST_BEATS) begin
      assume (!(first_taken && offer_valid && offer_sop));
    end
    assume (alloc_cell[0][0] == 1'b0 && alloc_cell[1][0] == 1'b1);
  end

  // WRITES
  // No half-cell of one group is written in three cycles in a row, so no
  // bank is.
  always_comb begin
    if (started && rst_n && wr_valid && written == 2'b11) begin
      no_third_write: assert (!({wr_cell[0], wr_half} == written_half[0] && {wr_cell[0], wr_half} == written_half[1]));
    end
  end

endmodule
