// Free map of the 512 cells with a small cache of found free cells per bank group.
module rsm_free_map (
  input  logic            clk,
  input  logic            rst_n,

  // ALLOCATION
  output logic [1:0]      alloc_valid,
  output logic [1:0][8:0] alloc_cell,
  input  logic [1:0]      alloc_take,
  output logic [1:0][9:0] free_count,

  // RELEASE
  input  logic            release_valid,        // from the ingress
  input  logic [8:0]      release_cell,
  input  logic            reader_release_valid,
  input  logic [8:0]      reader_release_cell
);

  // A cell in the cache is cleared from the map, so the search never finds it
  // again and a release of it shows up as a double free.
  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [255:0] map;             // 1 for a free cell of this group, row c[8:1]
    logic [3:0]   chunk_select;    // 16-cell chunk picked last cycle
    logic         chunk_found;
    logic [1:0]   cache_valid;
    logic [1:0][7:0] cache_row;
    logic [9:0]   count;

    // CHUNK SEARCH
    logic [15:0] chunk_any;
    logic [3:0]  chunk_first;

    always_comb begin
      for (int k = 0; k < 16; k++) begin
        chunk_any[k] = |map[16*k +: 16];
      end
      chunk_first = '0;
      for (int k = 15; k >= 0; k--) begin
        if (chunk_any[k]) begin
          chunk_first = 4'(k);
        end
      end
    end

    // CELL SEARCH
    logic [15:0] chunk_bits;
    logic [3:0]  bit_first;
    logic        found;
    logic [7:0]  found_row;

    assign chunk_bits = map[16*chunk_select +: 16];

    always_comb begin
      bit_first = '0;
      for (int i = 15; i >= 0; i--) begin
        if (chunk_bits[i]) begin
          bit_first = 4'(i);
        end
      end
    end

    assign found = chunk_found && chunk_bits != '0;
    assign found_row = {chunk_select, bit_first};

    // CACHE
    logic       take;
    logic [1:0] kept_valid;
    logic [1:0][7:0] kept_row;
    logic       push;
    logic       push_slot;

    assign take = alloc_take[g];
    assign kept_valid = take ? {1'b0, cache_valid[1]} : cache_valid;
    assign kept_row[0] = take ? cache_row[1] : cache_row[0];
    assign kept_row[1] = cache_row[1];
    assign push = found && !(&kept_valid);
    assign push_slot = kept_valid[0];

    // RELEASES
    logic         release_mine;
    logic         reader_release_mine;
    logic [255:0] released;
    logic [255:0] taken;

    assign release_mine = release_valid && release_cell[0] == 1'(g);
    assign reader_release_mine = reader_release_valid && reader_release_cell[0] == 1'(g);

    always_comb begin
      released = '0;
      if (release_mine) begin
        released[release_cell[8:1]] = 1'b1;
      end
      if (reader_release_mine) begin
        released[reader_release_cell[8:1]] = 1'b1;
      end
      taken = '0;
      if (push) begin
        taken[found_row] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        map <= '1;
        chunk_found <= 1'b0;
        chunk_select <= '0;
        cache_valid <= '0;
        count <= 10'd256;
      end else begin
        map <= (map & ~taken) | released;
        chunk_found <= |chunk_any;
        chunk_select <= chunk_first;
        cache_valid <= kept_valid;
        if (push) begin
          cache_valid[push_slot] <= 1'b1;
        end
        count <= count - 10'(take) + 10'(release_mine) + 10'(reader_release_mine);
      end
    end

    always_ff @(posedge clk) begin
      cache_row[0] <= kept_row[0];
      cache_row[1] <= kept_row[1];
      if (push) begin
        cache_row[push_slot] <= found_row;
      end
    end

    assign alloc_valid[g] = cache_valid[0];
    assign alloc_cell[g] = {cache_row[0], 1'(g)};
    assign free_count[g] = count;

    // CHECKS
    logic double_free;

    always_comb begin
      double_free = 1'b0;
      if (release_mine && (map[release_cell[8:1]] || (cache_valid[0] && cache_row[0] == release_cell[8:1]) || (cache_valid[1] && cache_row[1] == release_cell[8:1]))) begin
        double_free = 1'b1;
      end
      if (reader_release_mine && (map[reader_release_cell[8:1]] || (cache_valid[0] && cache_row[0] == reader_release_cell[8:1]) || (cache_valid[1] && cache_row[1] == reader_release_cell[8:1]))) begin
        double_free = 1'b1;
      end
      if (release_mine && reader_release_mine && release_cell == reader_release_cell) begin
        double_free = 1'b1;
      end
    end

    double_free_check: assert property (@(posedge clk) disable iff (!rst_n) !double_free);
    take_check: assert property (@(posedge clk) disable iff (!rst_n) !take || cache_valid[0]);
    offered_check: assert property (@(posedge clk) disable iff (!rst_n) !cache_valid[0] || !map[cache_row[0]]);
  end

endmodule
