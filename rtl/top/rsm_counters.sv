// Event counters of one slice, 32 bits each, wrapping.
module rsm_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            accepted,
  input  logic            dropped,
  input  logic [1:0]      drop_cause,
  input  logic [10:0]     trim_bytes,
  input  logic            proto_error,
  input  logic            msg_out,
  output logic [6:0][31:0] count        // indexed as in the register map
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      if (accepted) begin
        count[0] <= count[0] + 32'd1;
      end
      if (dropped && (drop_cause == 2'd0)) begin
        count[1] <= count[1] + 32'd1;
      end
      if (dropped && (drop_cause == 2'd1)) begin
        count[2] <= count[2] + 32'd1;
      end
      if (dropped && (drop_cause == 2'd2)) begin
        count[3] <= count[3] + 32'd1;
      end
      count[4] <= count[4] + 32'(trim_bytes);
      if (msg_out) begin
        count[5] <= count[5] + 32'd1;
      end
      if (proto_error) begin
        count[6] <= count[6] + 32'd1;
      end
    end
  end

endmodule
