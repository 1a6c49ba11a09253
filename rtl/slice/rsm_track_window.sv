// Trims a segment to the window and compares it with the islands.
module rsm_track_window (
  input  logic [31:0] seq,
  input  logic [16:0] seq_end,        // low bits of seq + bytes
  input  logic [17:0] seq_block_prev,  // seq[31:14] less one
  input  logic [17:0] seq_block_next,  // seq[31:14] plus one
  input  logic [31:0] in_order,
  input  logic [10:0] window_end,     // base + 1024 - P
  input  logic [3:0]  window_cell,    // slot of the window's first cell
  input  logic [9:0]  island0_first,
  input  logic [9:0]  island0_last,
  input  logic [9:0]  island1_first,
  input  logic [9:0]  island1_last,

  output logic        kept_empty,
  output logic        in_sequence,
  output logic        beyond_window,  // untrimmed end lies past the window
  output logic [10:0] keep_low,       // kept bytes from seq with bits 4:0 cleared
  output logic [10:0] keep_high,
  output logic [10:0] kept_first,     // offsets from P
  output logic [10:0] kept_end,
  output logic [15:0] touched_slots,
  output logic        touch0,
  output logic        touch1,
  output logic        before0,
  output logic        third_island,
  output logic        merge_far,
  output logic        merge_near,
  output logic [10:0] advance,
  output logic [31:0] in_order_new
);

  logic        near;
  logic [15:0] offset_start;
  logic [16:0] offset_end;
  logic [10:0] base_gap;
  logic        behind;
  logic        start_beyond;
  logic        end_behind;
  logic [10:0] limit_low;
  logic [10:0] end_low;
  logic [11:0] near_sum;
  logic [11:0] far_sum;
  logic        end_carry;
  logic [10:0] new_low;
  logic        new_carry;
  logic [20:0] high_next;
  logic [10:0] island0_after;
  logic [10:0] island1_after;
  logic        present0;
  logic        present1;
  logic        reach0;
  logic        reach1;
  logic        cover0;
  logic        cover1;
  logic [3:0]  cell_first;
  logic [3:0]  cell_last;
  logic [3:0]  span;
  logic [9:0]  last_low;

  // OFFSETS FROM P
  // A segment whose 16 KB block is not next to P's lies at least 16 KB from
  // P and is trimmed whole whichever side it is on. Otherwise it starts less
  // than 32 KB from P, so 16 and 17 bits hold its offsets exactly.
  assign near = (in_order[31:14] == seq[31:14]) || (in_order[31:14] == seq_block_prev) || (in_order[31:14] == seq_block_next);
  assign offset_start = seq[15:0] - in_order[15:0];
  assign offset_end = seq_end - in_order[16:0];

  assign behind = offset_start[15];
  assign start_beyond = !behind && ((offset_start[14:11] != '0) || (offset_start[10:0] >= window_end));
  assign end_behind = offset_end[16] || (offset_end == '0);
  assign beyond_window = !near || (!offset_end[16] && ((offset_end[15:11] != '0) || (offset_end[10:0] > window_end)));

  // TRIM
  assign kept_empty = !near || start_beyond || end_behind;
  assign kept_first = behind ? 11'd0 : offset_start[10:0];
  assign kept_end = beyond_window ? window_end : offset_end[10:0];
  assign in_sequence = !kept_empty && (behind || (offset_start == '0));

  // KEPT BYTES FROM THE SEGMENT BASE
  // Offsets from P become offsets from seq with bits 4:0 cleared by one
  // addition each, so neither waits for the other.
  assign base_gap = in_order[10:0] - {seq[10:5], 5'd0};
  assign keep_low = base_gap + kept_first;
  assign keep_high = kept_empty ? keep_low : (base_gap + kept_end);

  // TOUCHED SLOTS
  assign last_low = seq_end[9:0] - 10'd1;
  assign cell_first = behind ? in_order[9:6] : seq[9:6];
  assign cell_last = beyond_window ? (window_cell - 4'd1) : last_low[9:6];
  assign span = cell_last - cell_first;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      touched_slots[slot] = !kept_empty && ((4'(slot) - cell_first) <= span);
    end
  end

  // ISLAND COMPARES
  assign present0 = island0_first != '0;
  assign present1 = island1_first != '0;
  assign island0_after = {1'b0, island0_last} + 11'd1;
  assign island1_after = {1'b0, island1_last} + 11'd1;

  assign touch0 = present0 && (kept_first <= island0_after) && (kept_end >= {1'b0, island0_first});
  assign touch1 = present1 && (kept_first <= island1_after) && (kept_end >= {1'b0, island1_first});
  assign before0 = kept_end < {1'b0, island0_first};
  assign third_island = !kept_empty && !in_sequence && !touch0 && !touch1 && present0 && present1;

  // IN-ORDER ADVANCE
  assign reach0 = present0 && (kept_end >= {1'b0, island0_first});
  assign reach1 = present1 && (kept_end >= {1'b0, island1_first});
  assign merge_far = in_sequence && reach1;
  assign merge_near = in_sequence && reach0 && !reach1;
  assign cover0 = kept_end >= island0_after;
  assign cover1 = kept_end >= island1_after;

  always_comb begin
    if (merge_far) begin
      advance = cover1 ? kept_end : island1_after;
    end else if (merge_near) begin
      advance = cover0 ? kept_end : island0_after;
    end else if (in_sequence) begin
      advance = kept_end;
    end else begin
      advance = 11'd0;
    end
  end

  // NEW IN-ORDER POINT
  // Each candidate is P plus an offset below 2048, formed beside the merge
  // decision. The carry out of the low 11 bits picks P's upper bits or their
  // increment.
  assign limit_low = in_order[10:0] + window_end;
  assign end_low = beyond_window ? limit_low : seq_end[10:0];
  assign end_carry = end_low < in_order[10:0];
  assign near_sum = {1'b0, in_order[10:0]} + {1'b0, island0_after};
  assign far_sum = {1'b0, in_order[10:0]} + {1'b0, island1_after};
  assign high_next = in_order[31:11] + 21'd1;

  always_comb begin
    new_low = in_order[10:0];
    new_carry = 1'b0;
    if (merge_far && !cover1) begin
      new_low = far_sum[10:0];
      new_carry = far_sum[11];
    end else if (merge_near && !cover0) begin
      new_low = near_sum[10:0];
      new_carry = near_sum[11];
    end else if (in_sequence) begin
      new_low = end_low;
      new_carry = end_carry;
    end
  end

  assign in_order_new = {new_carry ? high_next : in_order[31:11], new_low};

endmodule
