// Acknowledge reports: a two-entry FIFO per slice and a round-robin onto the west port.
module rsm_ack_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       report_valid,
  input  logic [7:0][7:0]  report_conn,
  input  logic [7:0][31:0] report_seq,
  output logic             ack_valid,
  output logic [10:0]      ack_conn,
  output logic [31:0]      ack_seq,
  output logic [3:0]       lost           // reports discarded two cycles before
);

  logic [7:0][1:0][39:0] entry;
  logic [7:0][39:0]      head;
  logic [7:0]            write_index;
  logic [7:0]            read_index;
  logic [7:0][1:0]       count;
  logic [7:0]            nonempty;
  logic [7:0]            pop;
  logic [7:0]            push;
  logic [7:0]            discard;
  logic [7:0]            discard_q;
  logic [7:0]            after_last;    // slices after the one served last
  logic [7:0]            first_pass;
  logic [7:0]            grant;
  logic                  pick_valid;
  logic [2:0]            pick;
  logic [39:0]           picked;
  logic [3:0]            discard_count;

  for (genvar s = 0; s < 8; s++) begin : g_fifo
    assign nonempty[s] = count[s] != 2'd0;
    assign pop[s] = grant[s];
    assign push[s] = report_valid[s] && ((count[s] != 2'd2) || pop[s]);
    assign discard[s] = report_valid[s] && !push[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index[s] <= 1'b0;
        read_index[s] <= 1'b0;
        count[s] <= '0;
      end else begin
        if (push[s]) begin
          write_index[s] <= !write_index[s];
        end
        if (pop[s]) begin
          read_index[s] <= !read_index[s];
        end
        count[s] <= count[s] + 2'(push[s]) - 2'(pop[s]);
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic        entry_clk;
      logic [39:0] value;

      rsm_clock_gate u_gate (
        .clk       (clk),
        .enable    (push[s] && (write_index[s] == i[0])),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= {report_conn[s], report_seq[s]};
      end

      assign entry[s][i] = value;
    end

    assign head[s] = entry[s][read_index[s]];
  end

  // ROTATING PRIORITY
  // The lowest FIFO after the last one served wins, or else the lowest of all.
  // The grant is one-hot, so that it selects the report through a plain AND-OR.
  assign first_pass = nonempty & after_last;
  assign pick_valid = |nonempty;

  always_comb begin
    grant = '0;
    for (int s = 7; s >= 0; s--) begin
      if (nonempty[s]) begin
        grant = 8'b1 << s;
      end
    end
    if (first_pass != '0) begin
      grant = '0;
      for (int s = 7; s >= 0; s--) begin
        if (first_pass[s]) begin
          grant = 8'b1 << s;
        end
      end
    end
  end

  always_comb begin
    pick = '0;
    picked = '0;
    for (int s = 0; s < 8; s++) begin
      if (grant[s]) begin
        pick = pick | 3'(s);
        picked = picked | head[s];
      end
    end
  end

  // The discards are counted a cycle late to keep the adder off the pick
  always_comb begin
    discard_count = '0;
    for (int s = 0; s < 8; s++) begin
      discard_count = discard_count + 4'(discard_q[s]);
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
      ack_valid <= 1'b0;
      ack_conn <= '0;
      ack_seq <= '0;
      discard_q <= '0;
      lost <= '0;
    end else begin
      if (pick_valid) begin
        for (int s = 0; s < 8; s++) begin
          after_last[s] <= (grant & ((8'b1 << s) - 8'b1)) != '0;
        end
        ack_conn <= {picked[39:32], pick};
        ack_seq <= picked[31:0];
      end
      ack_valid <= pick_valid;
      discard_q <= discard;
      lost <= discard_count;
    end
  end

endmodule
