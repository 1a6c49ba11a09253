// Round-robin grant of whole pieces to the slices, made just early enough for the merge chain.
module rsm_egress_arbiter
  import rsm_top_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      sop_arrived,     // a piece has reached the slice's buffer
  input  logic [7:0][4:0] sop_beats,       // its msg_beats
  input  logic            beat_done,       // a beat has entered the last merge stage
  input  logic            piece_done,      // a piece has entered the last merge stage
  output logic            grant_valid,
  output logic [2:0]      grant_slice
);

  localparam int AHEAD_BITS = $clog2(GRANTS_AHEAD) + 1;

  logic [7:0][2:0][4:0]  queued;          // msg_beats of the waiting pieces, oldest first
  logic [7:0][1:0]       waiting;         // pieces in the buffer that have no grant yet
  logic [7:0]            request;
  logic [7:0][4:0]       head_beats;
  logic [2:0]            last;
  logic                  pick_valid;
  logic [2:0]            pick;
  logic [2:0]            candidate;
  logic [AHEAD_BITS-1:0] ahead;           // granted pieces not yet in the last stage
  logic [7:0]            ahead_beats;     // their beats not yet in the last stage
  logic [AHEAD_BITS-1:0] ahead_next;
  logic [7:0]            beats_sum;
  logic                  grant;
  logic                  done_q;
  logic                  beat_q;

  // A piece can be granted in the cycle its arrival is reported
  for (genvar s = 0; s < 8; s++) begin : g_request
    assign request[s] = (waiting[s] != 2'd0) || sop_arrived[s];
    assign head_beats[s] = (waiting[s] != 2'd0) ? queued[s][0] : sop_beats[s];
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

  // The next grant waits until few beats are left ahead of it, so that every slice
  // whose previous piece has drained has had time to show its next one.
  assign grant = pick_valid && (ahead != AHEAD_BITS'(GRANTS_AHEAD)) && (ahead_beats <= 8'(BEATS_AHEAD));

  // WAITING PIECES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      queued <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (grant && (pick == 3'(s)) && (waiting[s] != 2'd0)) begin
          queued[s][0] <= queued[s][1];
          queued[s][1] <= queued[s][2];
          if (sop_arrived[s]) begin
            queued[s][waiting[s] - 2'd1] <= sop_beats[s];
          end else begin
            waiting[s] <= waiting[s] - 2'd1;
          end
        end else if (!(grant && (pick == 3'(s))) && sop_arrived[s]) begin
          queued[s][waiting[s]] <= sop_beats[s];
          waiting[s] <= waiting[s] + 2'd1;
        end
      end
    end
  end

  // BUDGET
  assign ahead_next = ahead + AHEAD_BITS'(grant) - AHEAD_BITS'(done_q);
  assign beats_sum = ahead_beats + (grant ? 8'(head_beats[pick]) : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
      ahead_beats <= '0;
      last <= 3'd7;
      grant_valid <= 1'b0;
      grant_slice <= '0;
      done_q <= 1'b0;
      beat_q <= 1'b0;
    end else begin
      ahead <= ahead_next;
      // The beat count only steers timing. It restarts from zero whenever the chain
      // is empty, so a wrong msg_beats cannot stop the arbiter.
      if ((ahead_next == '0) || (beats_sum < 8'(beat_q))) begin
        ahead_beats <= '0;
      end else begin
        ahead_beats <= beats_sum - 8'(beat_q);
      end
      done_q <= piece_done;
      beat_q <= beat_done;
      if (grant) begin
        last <= pick;
      end
      grant_valid <= grant;
      grant_slice <= pick;
    end
  end

endmodule
