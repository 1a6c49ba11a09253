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
  output logic [3:0]       lost           // reports discarded in the previous cycle
);

  logic [7:0][1:0][39:0] entry;
  logic [7:0]            write_index;
  logic [7:0]            read_index;
  logic [7:0][1:0]       count;
  logic [7:0]            nonempty;
  logic [7:0]            pop;
  logic [7:0]            push;
  logic [7:0]            discard;
  logic [2:0]            last;
  logic                  pick_valid;
  logic [2:0]            pick;
  logic [2:0]            candidate;
  logic [3:0]            discard_count;

  for (genvar s = 0; s < 8; s++) begin : g_fifo
    assign nonempty[s] = count[s] != 2'd0;
    assign pop[s] = pick_valid && (pick == 3'(s));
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
  end

  // ROTATING PRIORITY
  always_comb begin
    pick_valid = 1'b0;
    pick = last;
    candidate = last;
    for (int i = 0; i < 8; i++) begin
      candidate = candidate + 3'd1;
      if (!pick_valid && nonempty[candidate]) begin
        pick_valid = 1'b1;
        pick = candidate;
      end
    end
  end

  always_comb begin
    discard_count = '0;
    for (int s = 0; s < 8; s++) begin
      discard_count = discard_count + 4'(discard[s]);
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'd7;
      ack_valid <= 1'b0;
      ack_conn <= '0;
      ack_seq <= '0;
      lost <= '0;
    end else begin
      if (pick_valid) begin
        last <= pick;
        ack_conn <= {entry[pick][read_index[pick]][39:32], pick};
        ack_seq <= entry[pick][read_index[pick]][31:0];
      end
      ack_valid <= pick_valid;
      lost <= discard_count;
    end
  end

endmodule
