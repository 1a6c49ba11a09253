`timescale 1ns / 1ps

package rsm_bank_watch_pkg;
  int watches = 0;
  int urgent_judged = 0;
  int yield_judged = 0;
endpackage

// Failures go through the bench's own fail path, so a broken rule ends the run in BENCH FAIL.
module rsm_bank_watch (
  input logic            clk,
  input logic            rst_n,
  input logic            slow_valid,
  input logic [7:0]      slow_banks,
  input logic [7:0]      urgent,
  input logic            prefetch_valid,
  input logic            prefetch_yield,
  input logic            prefetch_grant,
  input logic [7:0]      prefetch_banks,
  input logic            stream_grant,
  input logic            stream_read,
  input logic [7:0]      stream_banks,
  input logic [7:0][2:0] need_merge,
  input logic [7:0]      op_merge,
  input logic [7:0][1:0] merge_index
);
  import rsm_bank_watch_pkg::*;

  localparam int MERGE_WAIT = 4;

  int index;
  int waited[8][3];
  bit overdue;

  initial index = watches++;

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (waited[b, i]) waited[b][i] = 0;
    end else begin
      // URGENT MERGES
      for (int b = 0; b < 8; b++) begin
        overdue = 1'b0;
        for (int i = 0; i < 3; i++) begin
          if (need_merge[b][i] && waited[b][i] >= MERGE_WAIT) overdue = 1'b1;
        end
        if (overdue) begin
          urgent_judged++;
          if ((prefetch_grant && prefetch_banks[b]) || (stream_grant && stream_banks[b])) begin
            rsm_top_tb.fail($sformatf("%m: bank %0d read for the reader while a merge had waited %0d cycles",
                                      b, MERGE_WAIT));
          end else if (!(slow_valid && slow_banks[b]) && !op_merge[b]) begin
            rsm_top_tb.fail($sformatf("%m: bank %0d made no merge read after a merge had waited %0d cycles",
                                      b, MERGE_WAIT));
          end
        end
        for (int i = 0; i < 3; i++) begin
          if (need_merge[b][i] && !(op_merge[b] && merge_index[b] == 2'(i))) waited[b][i]++;
          else waited[b][i] = 0;
        end
      end

      // PREFETCH YIELD
      if (prefetch_valid && !prefetch_grant && !slow_valid && (prefetch_banks & urgent) == '0) begin
        yield_judged++;
        if (!(prefetch_yield && stream_grant && stream_read && (prefetch_banks & stream_banks) != '0)) begin
          rsm_top_tb.fail($sformatf("%m: prefetch of banks %b held off, stream banks %b, yield %0d, stream grant %0d",
                                    prefetch_banks, stream_banks, prefetch_yield, stream_grant));
        end
      end
    end
  end

  // The counts are printed once, after the bench's verdict.
  final begin
    if (index == 0) begin
      $display("BANK WATCH %0d cell stores, %0d cycles after a merge waited, %0d prefetch yields judged",
               watches, urgent_judged, yield_judged);
    end
  end

endmodule

bind rsm_cell_store rsm_bank_watch u_bank_watch (
  .clk            (clk),
  .rst_n          (rst_n),
  .slow_valid     (slow_valid),
  .slow_banks     (slow_banks),
  .urgent         (urgent),
  .prefetch_valid (prefetch_valid),
  .prefetch_yield (prefetch_yield),
  .prefetch_grant (prefetch_grant),
  .prefetch_banks (prefetch_banks),
  .stream_grant   (stream_grant),
  .stream_read    (stream_read),
  .stream_banks   (stream_banks),
  .need_merge     ({g_bank[7].u_bank_ctrl.need_merge, g_bank[6].u_bank_ctrl.need_merge,
                    g_bank[5].u_bank_ctrl.need_merge, g_bank[4].u_bank_ctrl.need_merge,
                    g_bank[3].u_bank_ctrl.need_merge, g_bank[2].u_bank_ctrl.need_merge,
                    g_bank[1].u_bank_ctrl.need_merge, g_bank[0].u_bank_ctrl.need_merge}),
  .op_merge       ({g_bank[7].u_bank_ctrl.op_merge, g_bank[6].u_bank_ctrl.op_merge,
                    g_bank[5].u_bank_ctrl.op_merge, g_bank[4].u_bank_ctrl.op_merge,
                    g_bank[3].u_bank_ctrl.op_merge, g_bank[2].u_bank_ctrl.op_merge,
                    g_bank[1].u_bank_ctrl.op_merge, g_bank[0].u_bank_ctrl.op_merge}),
  .merge_index    ({g_bank[7].u_bank_ctrl.merge_index, g_bank[6].u_bank_ctrl.merge_index,
                    g_bank[5].u_bank_ctrl.merge_index, g_bank[4].u_bank_ctrl.merge_index,
                    g_bank[3].u_bank_ctrl.merge_index, g_bank[2].u_bank_ctrl.merge_index,
                    g_bank[1].u_bank_ctrl.merge_index, g_bank[0].u_bank_ctrl.merge_index})
);
