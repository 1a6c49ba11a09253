// Event counters of one slice, 32 bits each, wrapping.
module rsm_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            accepted,
  input  logic            dropped,
  input  logic [1:0]      drop_cause,
  input  logic [10:0]     trim_bytes,
  input  logic            proto_error,
  input  logic            msg_out,
  output logic [6:0][31:0] count        // indexed as in the register map
);

  logic [6:0]        step;
  logic [6:0][31:0]  increment;

  assign step[0] = accepted;
  assign step[1] = dropped && (drop_cause == 2'd0);
  assign step[2] = dropped && (drop_cause == 2'd1);
  assign step[3] = dropped && (drop_cause == 2'd2);
  assign step[4] = trim_bytes != 11'd0;
  assign step[5] = msg_out;
  assign step[6] = proto_error;

  for (genvar k = 0; k < 7; k++) begin : g_count
    logic        count_clk;
    logic [31:0] value;

    if (k == 4) begin : g_bytes
      assign increment[k] = 32'(trim_bytes);
    end else begin : g_events
      assign increment[k] = 32'd1;
    end

    // Each counter is clocked only when it moves or is cleared
    rsm_clock_gate u_gate (
      .clk       (clk),
      .enable    (step[k] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + increment[k];
      end
    end

    assign count[k] = value;
  end

endmodule
