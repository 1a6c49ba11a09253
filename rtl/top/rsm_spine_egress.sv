// Egress spine: slice receiving buffers, piece arbiter and the merge chain to the east edge.
module rsm_spine_egress
  import rsm_top_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // SLICES
  input  logic [7:0]          msg_valid,
  input  rsm_msg_beat_t [7:0] msg_beat,
  input  logic [7:0][4:0]     msg_beats,
  output logic [7:0]          msg_ready,

  // EGRESS PORT
  output logic                egr_valid,
  input  logic                egr_ready,
  output logic [255:0]        egr_data,
  output logic                egr_sop,
  output logic                egr_eop,
  output logic [4:0]          egr_last_bytes,
  output logic [10:0]         egr_conn,
  output logic [5:0]          egr_queue,
  output logic [7:0]          egr_flags,
  output logic [31:0]         egr_msg_len,
  output logic [1:0]          egr_piece
);

  logic [7:0]                buffer_valid;
  rsm_msg_beat_t [7:0]       buffer_head;
  logic [7:0]                buffer_pop;
  logic [7:0]                buffer_pop_next;
  logic [7:0]                sop_arrived;
  logic [7:0][4:0]           sop_beats;
  logic                      grant_valid;
  logic [2:0]                grant_slice;
  logic [3:0]                stage_up_valid;
  rsm_egr_beat_t [3:0]       stage_up_beat;
  logic [3:0]                stage_up_ready;
  logic [3:0]                stage_out_valid;
  rsm_egr_beat_t [3:0]       stage_out_beat;
  logic [3:0]                stage_out_ready;
  logic [3:0]                stage_beat_done;
  logic [3:0]                stage_piece_done;
  rsm_egr_beat_t             egress_beat;

  // RECEIVING BUFFERS
  for (genvar s = 0; s < 8; s++) begin : g_buffer
    rsm_egress_buffer u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .msg_valid   (msg_valid[s]),
      .msg_beat    (msg_beat[s]),
      .msg_beats   (msg_beats[s]),
      .msg_ready   (msg_ready[s]),
      .head_valid  (buffer_valid[s]),
      .head        (buffer_head[s]),
      .pop         (buffer_pop[s]),
      .pop_next    (buffer_pop_next[s]),
      .sop_arrived (sop_arrived[s]),
      .sop_beats   (sop_beats[s])
    );
  end

  // ARBITER
  rsm_egress_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .sop_arrived (sop_arrived),
    .sop_beats   (sop_beats),
    .beat_done   (stage_beat_done[3]),
    .piece_done  (stage_piece_done[3]),
    .grant_valid (grant_valid),
    .grant_slice (grant_slice)
  );

  // MERGE CHAIN
  assign stage_up_valid[0] = 1'b0;
  assign stage_up_beat[0] = '0;

  for (genvar g = 1; g < 4; g++) begin : g_link
    assign stage_up_valid[g] = stage_out_valid[g-1];
    assign stage_up_beat[g] = stage_out_beat[g-1];
    assign stage_out_ready[g-1] = stage_up_ready[g];
  end

  assign stage_out_ready[3] = egr_ready;

  for (genvar g = 0; g < 4; g++) begin : g_stage
    rsm_spine_egress_stage #(
      .GROUP (g)
    ) u_stage (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .grant_valid    (grant_valid),
      .grant_slice    (grant_slice),
      .up_valid       (stage_up_valid[g]),
      .up_beat        (stage_up_beat[g]),
      .up_ready       (stage_up_ready[g]),
      .local_valid    (buffer_valid[2*g +: 2]),
      .local_beat     (buffer_head[2*g +: 2]),
      .local_pop      (buffer_pop[2*g +: 2]),
      .local_pop_next (buffer_pop_next[2*g +: 2]),
      .out_valid      (stage_out_valid[g]),
      .out_beat       (stage_out_beat[g]),
      .out_ready      (stage_out_ready[g]),
      .beat_done      (stage_beat_done[g]),
      .piece_done     (stage_piece_done[g])
    );
  end

  // EGRESS PORT
  assign egress_beat = stage_out_beat[3];
  assign egr_valid = stage_out_valid[3];
  assign egr_data = egress_beat.msg.data;
  assign egr_sop = egress_beat.msg.sop;
  assign egr_eop = egress_beat.msg.eop;
  assign egr_last_bytes = egress_beat.msg.last_bytes;
  assign egr_conn = {egress_beat.msg.conn, egress_beat.slice};
  assign egr_queue = egress_beat.msg.queue;
  assign egr_flags = egress_beat.msg.flags;
  assign egr_msg_len = {8'd0, egress_beat.msg.msg_len};
  assign egr_piece = egress_beat.msg.piece;

endmodule
