// One stage of the ingress spine: a skid buffer that feeds two slices and the next stage.
module rsm_spine_ingress_stage
  import rsm_top_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          enable,       // accept beats from upstream

  // UPSTREAM
  input  logic          in_valid,
  input  rsm_seg_beat_t in_beat,
  output logic          in_ready,

  // NEXT STAGE
  output logic          out_valid,
  output rsm_seg_beat_t out_beat,
  input  logic          out_ready,

  // SLICE TAPS
  input  logic [1:0]    seg_ready,
  output logic [1:0]    seg_valid,
  output rsm_seg_beat_t seg_beat,
  output logic [1:0]    initialized
);

  localparam bit PORT_STAGE = GROUP == 0;

  logic          head_valid;
  rsm_seg_beat_t head;
  logic          skid_valid;
  rsm_seg_beat_t skid;
  logic [1:0]    ready_q;
  logic          head_local;
  logic          accept;
  logic          pop;
  logic          head_free;
  logic          head_valid_next;
  logic [2:0]    next_slice;
  logic          skid_valid_next;
  logic          next_local;
  logic          head_clk;
  logic          skid_clk;
  logic          head_enable;
  logic          skid_enable;

  // HEAD ROUTING
  assign head_local = head.slice[2:1] == 2'(GROUP);
  assign out_valid = head_valid && !head_local;
  assign out_beat = head;
  assign seg_beat = head;

  // A tap valid is only ever raised for the head beat, so a raised valid is the pop
  assign accept = in_valid && in_ready;
  assign pop = (|seg_valid) || (out_valid && out_ready);
  assign head_free = !head_valid || pop;

  // NEXT HEAD
  always_comb begin
    next_slice = head.slice;
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (head_free) begin
      if (skid_valid) begin
        next_slice = skid.slice;
        head_valid_next = 1'b1;
        skid_valid_next = 1'b0;
      end else begin
        next_slice = in_beat.slice;
        head_valid_next = accept;
      end
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  assign next_local = next_slice[2:1] == 2'(GROUP);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
      ready_q <= '0;
      seg_valid <= '0;
      initialized <= '0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next && enable;
      ready_q <= seg_ready;
      initialized <= initialized | ready_q;
      for (int i = 0; i < 2; i++) begin
        seg_valid[i] <= head_valid_next && next_local && (next_slice[0] == i[0]) && ready_q[i];
      end
    end
  end

  // DATA
  // At the west edge in_valid is ing_valid, which arrives too late for a clock
  // gate enable. There the gates open on in_ready in place of the accept, so
  // an empty head or skid entry may take a beat that is not valid. Its valid
  // bit stays low, and the taps and the next stage look at neither entry then.
  if (PORT_STAGE) begin : g_port_enable
    assign head_enable = head_free && (skid_valid || in_ready);
    assign skid_enable = !head_free && in_ready;
  end else begin : g_spine_enable
    assign head_enable = head_free && (skid_valid || accept);
    assign skid_enable = !head_free && accept;
  end

  rsm_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  rsm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_enable),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : in_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid <= in_beat;
  end

endmodule
