// Round-robin grant of whole pieces to the slices, issued ahead of the merge chain.
module rsm_egress_arbiter
  import rsm_top_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] sop_arrived,     // a piece has reached the slice's buffer
  input  logic       piece_done,      // a piece has passed the last merge stage
  output logic       grant_valid,
  output logic [2:0] grant_slice
);

  localparam int AHEAD_BITS = $clog2(GRANTS_AHEAD) + 1;

  logic [7:0][1:0]      waiting;         // pieces in the buffer that have no grant yet
  logic [7:0]           request;
  logic [2:0]           last;
  logic                 pick_valid;
  logic [2:0]           pick;
  logic [2:0]           candidate;
  logic [AHEAD_BITS-1:0] ahead;
  logic                 grant;
  logic                 done_q;

  // A piece can be granted in the cycle its arrival is reported
  for (genvar s = 0; s < 8; s++) begin : g_request
    assign request[s] = (waiting[s] != 2'd0) || sop_arrived[s];
  end

  // ROTATING PRIORITY
  always_comb begin
    pick_valid = 1'b0;
    pick = last;
    candidate = last;
    for (int i = 0; i < 8; i++) begin
      candidate = candidate + 3'd1;
      if (!pick_valid && request[candidate]) begin
        pick_valid = 1'b1;
        pick = candidate;
      end
    end
  end

  assign grant = pick_valid && (ahead != AHEAD_BITS'(GRANTS_AHEAD));

  // COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      ahead <= '0;
      last <= 3'd7;
      grant_valid <= 1'b0;
      grant_slice <= '0;
      done_q <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        waiting[s] <= waiting[s] + 2'(sop_arrived[s]) - 2'(grant && (pick == 3'(s)));
      end
      ahead <= ahead + AHEAD_BITS'(grant) - AHEAD_BITS'(done_q);
      done_q <= piece_done;
      if (grant) begin
        last <= pick;
      end
      grant_valid <= grant;
      grant_slice <= pick;
    end
  end

endmodule
