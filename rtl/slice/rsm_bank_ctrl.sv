// Controller of one cell bank: pending masked writes, merges and read forwarding.
module rsm_bank_ctrl #(
  parameter int PENDING_DEPTH = 3,
  parameter int URGENT_WAIT = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // CLIENT READ
  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic [127:0] read_word,         // word of the read granted three cycles ago

  // WRITE
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  input  logic [15:0]  write_mask,

  // STATUS
  output logic         room_next,         // a write can be taken in the next cycle
  output logic         urgent,            // a merge has waited, keep the reader off

  // MACRO
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data,
  input  logic [127:0] sram_read_data
);

  localparam int INDEX_BITS = (PENDING_DEPTH > 1) ? $clog2(PENDING_DEPTH) : 1;
  localparam int WAIT_BITS = $clog2(URGENT_WAIT + 1);

  // PENDING STORE
  logic [PENDING_DEPTH-1:0] entry_valid;
  logic [PENDING_DEPTH-1:0] entry_merging;   // merge read in flight
  logic [7:0]               entry_row     [PENDING_DEPTH];
  logic [127:0]             entry_data    [PENDING_DEPTH];
  logic [15:0]              entry_mask    [PENDING_DEPTH];
  logic [WAIT_BITS-1:0]     entry_wait    [PENDING_DEPTH];

  // READ PIPELINE
  logic [1:0]               stage_read;      // client reads still ahead of the macro output
  logic [7:0]               stage_row     [3];
  logic [2:0]               stage_merge;
  logic [INDEX_BITS-1:0]    stage_entry   [3];
  logic [127:0]             read_data_q;     // relay register at the macro

  logic [PENDING_DEPTH-1:0] full;
  logic [PENDING_DEPTH-1:0] need_merge;
  logic [PENDING_DEPTH-1:0] pinned;
  logic [PENDING_DEPTH-1:0] retire_ready;
  logic [PENDING_DEPTH-1:0] forward_hit;
  logic [PENDING_DEPTH-1:0] coalesce_hit;
  logic                     op_merge;
  logic                     op_retire;
  logic [INDEX_BITS-1:0]    merge_index;
  logic [INDEX_BITS-1:0]    retire_index;
  logic [INDEX_BITS-1:0]    free_index;
  logic                     free_found;
  logic                     allocate;

  logic [PENDING_DEPTH-1:0] valid_next;
  logic [PENDING_DEPTH-1:0] merging_next;
  logic [127:0]             data_next     [PENDING_DEPTH];
  logic [15:0]              mask_next     [PENDING_DEPTH];
  logic [WAIT_BITS-1:0]     wait_next     [PENDING_DEPTH];
  logic [PENDING_DEPTH-1:0] merging_kept;
  logic [WAIT_BITS-1:0]     wait_kept     [PENDING_DEPTH];
  logic                     urgent_next;

  // ENTRY STATE
  always_comb begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      full[i] = &entry_mask[i];
      need_merge[i] = entry_valid[i] && !full[i] && !entry_merging[i];
      pinned[i] = (stage_read[0] && entry_row[i] == stage_row[0]) || (stage_read[1] && entry_row[i] == stage_row[1]);
      retire_ready[i] = entry_valid[i] && full[i] && !entry_merging[i] && !pinned[i];
      forward_hit[i] = entry_valid[i] && entry_row[i] == stage_row[2];
    end
  end

  // OPERATION SELECT
  always_comb begin
    merge_index = '0;
    for (int i = PENDING_DEPTH - 1; i >= 0; i--) begin
      if (need_merge[i]) begin
        merge_index = INDEX_BITS'(i);
      end
    end
    retire_index = '0;
    for (int i = PENDING_DEPTH - 1; i >= 0; i--) begin
      if (retire_ready[i]) begin
        retire_index = INDEX_BITS'(i);
      end
    end
    free_index = '0;
    free_found = 1'b0;
    for (int i = PENDING_DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_index = INDEX_BITS'(i);
        free_found = 1'b1;
      end
    end
  end

  assign op_merge = !read_valid && (|need_merge);
  assign op_retire = !read_valid && !(|need_merge) && (|retire_ready);

  // WRITE INSERT
  // A write to the row of an entry that retires in this cycle still merges
  // into it, and the relay takes the merged word, so the write path does not
  // wait for the operation select.
  always_comb begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      coalesce_hit[i] = write_valid && entry_valid[i] && entry_row[i] == write_row;
    end
  end

  assign allocate = write_valid && !(|coalesce_hit);

  // FORWARDING
  always_comb begin
    read_word = read_data_q;
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      for (int b = 0; b < 16; b++) begin
        if (forward_hit[i] && entry_mask[i][b]) begin
          read_word[8*b +: 8] = entry_data[i][8*b +: 8];
        end
      end
    end
  end

  // NEXT ENTRY STATE
  // A merge returning in the same cycle as a coalescing write is applied first,
  // so the newer bytes win.
  always_comb begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      valid_next[i] = entry_valid[i];
      merging_next[i] = entry_merging[i];
      data_next[i] = entry_data[i];
      mask_next[i] = entry_mask[i];
      wait_next[i] = entry_wait[i];

      if (need_merge[i] && entry_wait[i] != WAIT_BITS'(URGENT_WAIT)) begin
        wait_next[i] = entry_wait[i] + 1'b1;
      end

      if (op_retire && retire_index == INDEX_BITS'(i)) begin
        valid_next[i] = 1'b0;
      end

      if (op_merge && merge_index == INDEX_BITS'(i)) begin
        merging_next[i] = 1'b1;
        wait_next[i] = '0;
      end

      if (stage_merge[2] && stage_entry[2] == INDEX_BITS'(i)) begin
        merging_next[i] = 1'b0;
        mask_next[i] = '1;
        for (int b = 0; b < 16; b++) begin
          if (!entry_mask[i][b]) begin
            data_next[i][8*b +: 8] = read_data_q[8*b +: 8];
          end
        end
      end

      merging_kept[i] = merging_next[i];
      wait_kept[i] = wait_next[i];

      if (coalesce_hit[i]) begin
        mask_next[i] = mask_next[i] | write_mask;
        for (int b = 0; b < 16; b++) begin
          if (write_mask[b]) begin
            data_next[i][8*b +: 8] = write_data[8*b +: 8];
          end
        end
      end

      if (allocate && free_index == INDEX_BITS'(i)) begin
        valid_next[i] = 1'b1;
        merging_next[i] = 1'b0;
        data_next[i] = write_data;
        mask_next[i] = write_mask;
        wait_next[i] = '0;
      end
    end
  end

  // URGENT MERGE
  // Judged on the entries as they stood before this cycle's write, so the
  // write from the far end of the slice stays off this path. A write that
  // completes an entry's mask can leave urgent set one cycle longer, which
  // only keeps the reader off the bank for that cycle.
  always_comb begin
    urgent_next = 1'b0;
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      if (entry_valid[i] && !merging_kept[i] && !(&entry_mask[i]) && wait_kept[i] == WAIT_BITS'(URGENT_WAIT)) begin
        urgent_next = 1'b1;
      end
    end
  end

  assign room_next = !(&valid_next);

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_merging <= '0;
      urgent <= 1'b0;
      stage_read <= '0;
      stage_merge <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_merging <= merging_next;
      urgent <= urgent_next;
      stage_read <= {stage_read[0], read_valid};
      stage_merge <= {stage_merge[1:0], op_merge};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      entry_data[i] <= data_next[i];
      entry_mask[i] <= mask_next[i];
      entry_wait[i] <= wait_next[i];
      if (allocate && free_index == INDEX_BITS'(i)) begin
        entry_row[i] <= write_row;
      end
    end
    stage_row[0] <= read_row;
    stage_row[1] <= stage_row[0];
    stage_row[2] <= stage_row[1];
    stage_entry[0] <= merge_index;
    stage_entry[1] <= stage_entry[0];
    stage_entry[2] <= stage_entry[1];
  end

  // MACRO RELAY REGISTERS
  // These registers are placed at the macro, at the far end of the bank bus.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= read_valid || op_merge || op_retire;
      sram_write <= op_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      sram_address <= read_row;
    end else if (op_merge) begin
      sram_address <= entry_row[merge_index];
    end else begin
      sram_address <= entry_row[retire_index];
    end
    sram_write_data <= data_next[retire_index];
    read_data_q <= sram_read_data;
  end

  // CHECKS
  overflow_check: assert property (@(posedge clk) disable iff (!rst_n) !(allocate && !free_found));
  single_entry_check: assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && (coalesce_hit & (coalesce_hit - 1'b1)) != '0));

endmodule
