// Trims a segment to the window and compares it with the islands.
module rsm_track_window (
  input  logic [31:0] seq,
  input  logic [31:0] seq_end,
  input  logic [10:0] bytes,
  input  logic [31:0] in_order,
  input  logic [10:0] window_offset,  // P - base
  input  logic [9:0]  island0_first,
  input  logic [9:0]  island0_last,
  input  logic [9:0]  island1_first,
  input  logic [9:0]  island1_last,

  output logic        kept_empty,
  output logic        in_sequence,
  output logic        beyond_window,  // untrimmed end lies past the window
  output logic [10:0] front_trim,
  output logic [10:0] kept_length,
  output logic [10:0] trim_bytes,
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

  logic [31:0] offset_start;
  logic [31:0] offset_end;
  logic [10:0] window_end;
  logic        behind;
  logic        start_beyond;
  logic        end_behind;
  logic [31:0] window_limit;
  logic [31:0] kept_end_abs;
  logic [31:0] near_end_abs;
  logic [31:0] far_end_abs;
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
  logic [10:0] limit_low;
  logic [9:0]  last_low;

  // OFFSETS FROM P
  assign offset_start = seq - in_order;
  assign offset_end = seq_end - in_order;
  assign window_end = 11'd1024 - window_offset;

  assign behind = offset_start[31];
  assign start_beyond = !behind && ((offset_start[31:11] != '0) || (offset_start[10:0] >= window_end));
  assign end_behind = offset_end[31] || (offset_end == '0);
  assign beyond_window = !offset_end[31] && ((offset_end[31:11] != '0) || (offset_end[10:0] > window_end));

  // TRIM
  assign kept_empty = start_beyond || end_behind;
  assign kept_first = behind ? 11'd0 : offset_start[10:0];
  assign kept_end = beyond_window ? window_end : offset_end[10:0];
  assign front_trim = behind ? (11'd0 - offset_start[10:0]) : 11'd0;
  assign kept_length = kept_empty ? 11'd0 : (kept_end - kept_first);
  assign trim_bytes = bytes - kept_length;
  assign in_sequence = !kept_empty && (behind || (offset_start == '0));

  // TOUCHED SLOTS
  assign limit_low = in_order[10:0] + window_end - 11'd1;
  assign last_low = beyond_window ? limit_low[9:0] : (seq_end[9:0] - 10'd1);
  assign cell_first = behind ? in_order[9:6] : seq[9:6];
  assign cell_last = last_low[9:6];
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
  assign window_limit = in_order + {21'd0, window_end};
  assign kept_end_abs = beyond_window ? window_limit : seq_end;
  assign near_end_abs = in_order + {21'd0, island0_after};
  assign far_end_abs = in_order + {21'd0, island1_after};

  always_comb begin
    if (merge_far) begin
      in_order_new = cover1 ? kept_end_abs : far_end_abs;
    end else if (merge_near) begin
      in_order_new = cover0 ? kept_end_abs : near_end_abs;
    end else if (in_sequence) begin
      in_order_new = kept_end_abs;
    end else begin
      in_order_new = in_order;
    end
  end

endmodule
