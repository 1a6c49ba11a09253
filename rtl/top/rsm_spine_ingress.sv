// Ingress spine: west-edge input registers and a four-stage broadcast to the slices.
module rsm_spine_ingress
  import rsm_top_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // INGRESS PORT
  input  logic                ing_valid,
  output logic                ing_ready,
  input  logic [255:0]        ing_data,
  input  logic                ing_sop,
  input  logic                ing_eop,
  input  logic [10:0]         ing_conn,
  input  logic [31:0]         ing_seq,
  input  logic [10:0]         ing_bytes,

  // SLICES
  input  logic [7:0]          seg_ready,
  output logic [7:0]          seg_valid,
  output rsm_seg_beat_t [3:0] group_beat,    // shared by slices 2g and 2g+1
  output logic [7:0]          initialized
);

  logic [3:0]                stage_in_valid;
  rsm_seg_beat_t [3:0]       stage_in_beat;
  logic [3:0]                stage_in_ready;
  logic [3:0]                stage_out_valid;
  rsm_seg_beat_t [3:0]       stage_out_beat;
  logic [3:0]                stage_out_ready;
  logic [3:0]                stage_enable;
  logic [3:0]                ready_from_east;   // every slice from this group eastward is initialized
  logic [2:0]                segment_slice;
  rsm_seg_beat_t             pin_beat;

  // DESTINATION OF THE CURRENT SEGMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_slice <= '0;
    end else if (ing_valid && ing_ready && ing_sop) begin
      segment_slice <= ing_conn[2:0];
    end
  end

  assign pin_beat.data = ing_data;
  assign pin_beat.sop = ing_sop;
  assign pin_beat.eop = ing_eop;
  assign pin_beat.conn = ing_conn[10:3];
  assign pin_beat.seq = ing_seq;
  assign pin_beat.bytes = ing_bytes;
  assign pin_beat.slice = ing_sop ? ing_conn[2:0] : segment_slice;

  // INITIALIZATION GATE
  // Ingress opens only once every slice has finished its sweep, so no beat waits in the spine meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_from_east <= '0;
    end else begin
      ready_from_east[3] <= &initialized[7:6];
      for (int g = 0; g < 3; g++) begin
        ready_from_east[g] <= (&initialized[2*g +: 2]) && ready_from_east[g+1];
      end
    end
  end

  // STAGES
  assign stage_in_valid[0] = ing_valid;
  assign stage_in_beat[0] = pin_beat;
  assign ing_ready = stage_in_ready[0];
  assign stage_enable[0] = ready_from_east[0];

  for (genvar g = 1; g < 4; g++) begin : g_link
    assign stage_in_valid[g] = stage_out_valid[g-1];
    assign stage_in_beat[g] = stage_out_beat[g-1];
    assign stage_out_ready[g-1] = stage_in_ready[g];
    assign stage_enable[g] = 1'b1;
  end

  assign stage_out_ready[3] = 1'b0;

  for (genvar g = 0; g < 4; g++) begin : g_stage
    rsm_spine_ingress_stage #(
      .GROUP (g)
    ) u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .enable      (stage_enable[g]),
      .in_valid    (stage_in_valid[g]),
      .in_beat     (stage_in_beat[g]),
      .in_ready    (stage_in_ready[g]),
      .out_valid   (stage_out_valid[g]),
      .out_beat    (stage_out_beat[g]),
      .out_ready   (stage_out_ready[g]),
      .seg_ready   (seg_ready[2*g +: 2]),
      .seg_valid   (seg_valid[2*g +: 2]),
      .seg_beat    (group_beat[g]),
      .initialized (initialized[2*g +: 2])
    );
  end

endmodule
