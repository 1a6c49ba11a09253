// Builds the islands that follow an accepted segment, as offsets from the new P.
module rsm_track_merge (
  input  logic        in_sequence,
  input  logic        touch0,
  input  logic        touch1,
  input  logic        before0,
  input  logic        merge_far,
  input  logic        merge_near,
  input  logic [10:0] kept_first,
  input  logic [10:0] kept_end,
  input  logic [10:0] advance,
  input  logic [9:0]  island0_first,
  input  logic [9:0]  island0_last,
  input  logic [9:0]  island1_first,
  input  logic [9:0]  island1_last,

  output logic [9:0]  new0_first,
  output logic [9:0]  new0_last,
  output logic [9:0]  new1_first,
  output logic [9:0]  new1_last
);

  logic [9:0] kept_last;
  logic [9:0] low0;
  logic [9:0] high0;
  logic [9:0] low1;
  logic [9:0] high1;
  logic [9:0] high_both;
  logic       present0;
  logic       present1;

  assign kept_last = kept_end[9:0] - 10'd1;
  assign present0 = island0_first != '0;
  assign present1 = island1_first != '0;

  assign low0 = (kept_first[9:0] < island0_first) ? kept_first[9:0] : island0_first;
  assign high0 = (kept_last > island0_last) ? kept_last : island0_last;
  assign low1 = (kept_first[9:0] < island1_first) ? kept_first[9:0] : island1_first;
  assign high1 = (kept_last > island1_last) ? kept_last : island1_last;
  assign high_both = (kept_last > island1_last) ? kept_last : island1_last;

  always_comb begin
    new0_first = island0_first;
    new0_last = island0_last;
    new1_first = island1_first;
    new1_last = island1_last;

    if (in_sequence) begin
      // shift what is left to the new in-order point
      if (merge_far) begin
        new0_first = '0;
        new0_last = '0;
        new1_first = '0;
        new1_last = '0;
      end else if (merge_near) begin
        new0_first = present1 ? (island1_first - advance[9:0]) : 10'd0;
        new0_last = present1 ? (island1_last - advance[9:0]) : 10'd0;
        new1_first = '0;
        new1_last = '0;
      end else begin
        new0_first = present0 ? (island0_first - advance[9:0]) : 10'd0;
        new0_last = present0 ? (island0_last - advance[9:0]) : 10'd0;
        new1_first = present1 ? (island1_first - advance[9:0]) : 10'd0;
        new1_last = present1 ? (island1_last - advance[9:0]) : 10'd0;
      end
    end else if (touch0 && touch1) begin
      new0_first = low0;
      new0_last = high_both;
      new1_first = '0;
      new1_last = '0;
    end else if (touch0) begin
      new0_first = low0;
      new0_last = high0;
    end else if (touch1) begin
      new1_first = low1;
      new1_last = high1;
    end else if (!present0) begin
      new0_first = kept_first[9:0];
      new0_last = kept_last;
    end else if (before0) begin
      new0_first = kept_first[9:0];
      new0_last = kept_last;
      new1_first = island0_first;
      new1_last = island0_last;
    end else begin
      new1_first = kept_first[9:0];
      new1_last = kept_last;
    end
  end

endmodule
