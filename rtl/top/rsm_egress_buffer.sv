// Three-beat receiving buffer for one slice message port, with the ready of latency two.
module rsm_egress_buffer
  import rsm_top_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // SLICE
  input  logic          msg_valid,
  input  rsm_msg_beat_t msg_beat,
  input  logic [4:0]    msg_beats,
  output logic          msg_ready,

  // MERGE STAGE
  output logic          head_valid,
  output rsm_msg_beat_t head,
  input  logic          pop,
  input  logic          pop_next,       // the stage takes a beat next cycle if one is here
  output logic          sop_arrived,
  output logic [4:0]    sop_beats
);

  localparam int DEPTH = 3;

  rsm_msg_beat_t [DEPTH-1:0] entry;
  logic [1:0]                write_index;
  logic [1:0]                read_index;
  logic [2:0]                count;
  logic                      ready_1;          // msg_ready one cycle ago
  logic                      ready_2;          // msg_ready two cycles ago
  logic [2:0]                expected;
  logic                      sure_pop;
  logic [3:0]                committed;

  assign head_valid = count != 3'd0;
  assign head = entry[read_index];

  // PERMISSION
  // Count every permitted beat as arriving, then take off the pop that the stage has
  // already promised for the next cycle. Three entries then hold a full-rate stream.
  assign expected = count - 3'(pop) + 3'(ready_2);
  assign sure_pop = pop_next && (expected != 3'd0);
  assign committed = 4'(expected) + 4'(ready_1) + 4'(msg_ready) + 4'd1 - 4'(sure_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_ready <= 1'b0;
      ready_1 <= 1'b0;
      ready_2 <= 1'b0;
    end else begin
      msg_ready <= committed <= 4'(DEPTH);
      ready_1 <= msg_ready;
      ready_2 <= ready_1;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      sop_arrived <= 1'b0;
      sop_beats <= '0;
    end else begin
      if (msg_valid) begin
        write_index <= (write_index == 2'(DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'(DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
      end
      count <= count + 3'(msg_valid) - 3'(pop);
      sop_arrived <= msg_valid && msg_beat.sop;
      sop_beats <= msg_beats;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic          entry_clk;
    rsm_msg_beat_t value;

    rsm_clock_gate u_gate (
      .clk       (clk),
      .enable    (msg_valid && (write_index == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= msg_beat;
    end

    assign entry[i] = value;
  end

endmodule
