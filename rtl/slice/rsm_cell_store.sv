// Cell store: eight banks, their controllers and the read arbiter.
module rsm_cell_store #(
  parameter int STREAM_TAG_BITS = 17,
  parameter int PREFETCH_TAG_BITS = 17
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // WRITE PORT
  input  logic                         wr_valid,
  output logic                         wr_ready,
  input  logic [8:0]                   wr_cell,
  input  logic                         wr_half,
  input  logic [255:0]                 wr_data,
  input  logic [31:0]                  wr_mask,

  // SLOW-PATH READ PORT
  input  logic                         sp_rd_valid,
  output logic                         sp_rd_ready,
  input  logic [8:0]                   sp_rd_cell,
  input  logic                         sp_rd_half,
  output logic                         sp_rd_data_valid,
  output logic [255:0]                 sp_rd_data,

  // STREAM READ
  input  logic                         stream_valid,
  input  logic                         stream_read,        // clear for a token that reads nothing
  input  logic [8:0]                   stream_cell,
  input  logic                         stream_half,
  input  logic [STREAM_TAG_BITS-1:0]   stream_tag,
  output logic                         stream_grant,
  output logic                         stream_return_valid,
  output logic [STREAM_TAG_BITS-1:0]   stream_return_tag,
  output logic [255:0]                 stream_return_data,

  // PREFETCH READ
  input  logic                         prefetch_valid,
  input  logic [3:0]                   prefetch_need,      // word w of the cell in slot w is read
  input  logic [3:0][7:0]              prefetch_row,
  input  logic [3:0]                   prefetch_group,
  input  logic [PREFETCH_TAG_BITS-1:0] prefetch_tag,
  input  logic                         prefetch_yield,     // the prefetch is ahead and gives way to the stream
  output logic                         prefetch_grant,
  output logic                         prefetch_return_valid,
  output logic [PREFETCH_TAG_BITS-1:0] prefetch_return_tag,
  output logic [511:0]                 prefetch_return_data
);

  // SLOW-PATH REQUEST REGISTER
  // A request can wait one cycle for its banks (see ARBITER), so a new one is
  // refused in the cycle after an acceptance.
  logic       slow_valid;
  logic       slow_grant;
  logic [8:0] slow_cell;
  logic       slow_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_rd_ready <= 1'b0;
      slow_valid <= 1'b0;
    end else begin
      sp_rd_ready <= !(sp_rd_valid && sp_rd_ready);
      slow_valid <= (sp_rd_valid && sp_rd_ready) || (slow_valid && !slow_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (sp_rd_valid && sp_rd_ready) begin
      slow_cell <= sp_rd_cell;
      slow_half <= sp_rd_half;
    end
  end

  // ARBITER
  // The slow path returns through the prefetch's return pipeline, so it keeps
  // the prefetch off for its cycle. It gives way for one cycle to a stream
  // read of its banks, which keeps a piece's beats contiguous at the message
  // port. The spacing rule keeps the stream off those banks in the next cycle.
  logic [7:0] urgent;
  logic [7:0] slow_banks;
  logic [7:0] prefetch_banks;
  logic [7:0] stream_banks;
  logic       stream_slot_free;

  always_comb begin
    slow_banks = '0;
    slow_banks[{slow_cell[0], slow_half, 1'b0}] = 1'b1;
    slow_banks[{slow_cell[0], slow_half, 1'b1}] = 1'b1;

    stream_banks = '0;
    stream_banks[{stream_cell[0], stream_half, 1'b0}] = stream_read;
    stream_banks[{stream_cell[0], stream_half, 1'b1}] = stream_read;

    prefetch_banks = '0;
    for (int w = 0; w < 4; w++) begin
      if (prefetch_need[w]) begin
        prefetch_banks[{prefetch_group[w], 2'(w)}] = 1'b1;
      end
    end
  end

  // A bank read by the stream waits a cycle before the stream reads it again,
  // which leaves it a slot for writes and merges at least every second cycle.
  logic [7:0] stream_recent;
  logic       stream_first;
  logic [7:0] shared_banks;     // the prefetch reads the stream's word there
  logic [7:0] contested_banks;

  // A stream read of a word that the prefetch reads in the same cycle takes
  // the prefetch's bank read, because both return registers load from it.
  always_comb begin
    shared_banks = '0;
    for (int k = 0; k < 2; k++) begin
      shared_banks[{stream_cell[0], stream_half, 1'(k)}] = prefetch_need[{stream_half, 1'(k)}]
        && prefetch_group[{stream_half, 1'(k)}] == stream_cell[0]
        && prefetch_row[{stream_half, 1'(k)}] == stream_cell[8:1];
    end
  end

  assign contested_banks = prefetch_banks & stream_banks & ~shared_banks;

  // A yielding prefetch gives up a bank only to a stream read that
  // will be granted, so the bank is never left idle.
  assign stream_first = prefetch_yield && stream_valid && contested_banks != '0 && (stream_banks & (urgent | stream_recent)) == '0;
  assign prefetch_grant = prefetch_valid && !slow_valid && (prefetch_banks & urgent) == '0 && !stream_first;
  assign stream_slot_free = (stream_banks & (urgent | stream_recent | (prefetch_grant ? prefetch_banks & ~shared_banks : 8'h00))) == '0;
  assign stream_grant = stream_valid && (!stream_read || stream_slot_free);
  assign slow_grant = slow_valid && !(stream_grant && (stream_banks & slow_banks) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_recent <= '0;
    end else begin
      stream_recent <= stream_grant ? stream_banks : 8'h00;
    end
  end

  // BANK READ COMMANDS
  logic [7:0]      bank_read_valid;
  logic [7:0][7:0] bank_read_row;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read_valid[b] = 1'b0;
      bank_read_row[b] = stream_cell[8:1];
      if (slow_grant && slow_banks[b]) begin
        bank_read_valid[b] = 1'b1;
        bank_read_row[b] = slow_cell[8:1];
      end else if (prefetch_grant && prefetch_banks[b]) begin
        bank_read_valid[b] = 1'b1;
        bank_read_row[b] = prefetch_row[b % 4];
      end else if (stream_grant && stream_banks[b]) begin
        bank_read_valid[b] = 1'b1;
      end
    end
  end

  // BANK WRITE ROUTING
  logic [7:0]        bank_write_valid;
  logic [7:0][127:0] bank_write_data;
  logic [7:0][15:0]  bank_write_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write_data[b] = wr_data[128*(b % 2) +: 128];
      bank_write_mask[b] = wr_mask[16*(b % 2) +: 16];
      bank_write_valid[b] = wr_valid && wr_cell[0] == b[2] && wr_half == b[1] && bank_write_mask[b] != '0;
    end
  end

  // BANK CONTROLLERS
  logic [7:0]        room_next;
  logic [7:0][127:0] bank_word;
  logic [7:0]        sram_enable;
  logic [7:0]        sram_write;
  logic [7:0][7:0]   sram_address;
  logic [7:0][127:0] sram_write_data;
  logic [7:0][127:0] sram_read_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    rsm_bank_ctrl u_bank_ctrl (
      .clk             (clk),
      .rst_n           (rst_n),
      .read_valid      (bank_read_valid[b]),
      .read_row        (bank_read_row[b]),
      .read_word       (bank_word[b]),
      .write_valid     (bank_write_valid[b]),
      .write_row       (wr_cell[8:1]),
      .write_data      (bank_write_data[b]),
      .write_mask      (bank_write_mask[b]),
      .room_next       (room_next[b]),
      .urgent          (urgent[b]),
      .sram_enable     (sram_enable[b]),
      .sram_write      (sram_write[b]),
      .sram_address    (sram_address[b]),
      .sram_write_data (sram_write_data[b]),
      .sram_read_data  (sram_read_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= &room_next;
    end
  end

  // CELL BANKS
  rsm_sram_256x128 u_cell_bank_0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  rsm_sram_256x128 u_cell_bank_1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  rsm_sram_256x128 u_cell_bank_2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2])
  );

  rsm_sram_256x128 u_cell_bank_3 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[3])
  );

  rsm_sram_256x128 u_cell_bank_4 (
    .clk        (clk),
    .enable     (sram_enable[4]),
    .write      (sram_write[4]),
    .address    (sram_address[4]),
    .write_data (sram_write_data[4]),
    .read_data  (sram_read_data[4])
  );

  rsm_sram_256x128 u_cell_bank_5 (
    .clk        (clk),
    .enable     (sram_enable[5]),
    .write      (sram_write[5]),
    .address    (sram_address[5]),
    .write_data (sram_write_data[5]),
    .read_data  (sram_read_data[5])
  );

  rsm_sram_256x128 u_cell_bank_6 (
    .clk        (clk),
    .enable     (sram_enable[6]),
    .write      (sram_write[6]),
    .address    (sram_address[6]),
    .write_data (sram_write_data[6]),
    .read_data  (sram_read_data[6])
  );

  rsm_sram_256x128 u_cell_bank_7 (
    .clk        (clk),
    .enable     (sram_enable[7]),
    .write      (sram_write[7]),
    .address    (sram_address[7]),
    .write_data (sram_write_data[7]),
    .read_data  (sram_read_data[7])
  );

  // RETURN PIPELINE
  // Grant to return register is four cycles: relay in, macro, relay out, forward.
  logic [2:0]                         half_slow;
  logic [2:0]                         slow_pipe_half;
  logic [255:0]                       slow_return_data;
  logic [2:0]                         half_stream;
  logic [2:0]                         half_group;
  logic [2:0]                         half_half;
  logic [STREAM_TAG_BITS-1:0]         half_tag [3];
  logic [2:0]                         fetch_valid;
  logic [3:0]                         fetch_group [3];
  logic [PREFETCH_TAG_BITS-1:0]       fetch_tag [3];
  logic [255:0]                       half_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_slow <= '0;
      half_stream <= '0;
      fetch_valid <= '0;
      sp_rd_data_valid <= 1'b0;
      stream_return_valid <= 1'b0;
      prefetch_return_valid <= 1'b0;
    end else begin
      half_slow <= {half_slow[1:0], slow_grant};
      half_stream <= {half_stream[1:0], stream_grant};
      fetch_valid <= {fetch_valid[1:0], prefetch_grant};
      sp_rd_data_valid <= half_slow[2];
      stream_return_valid <= half_stream[2];
      prefetch_return_valid <= fetch_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    half_group[0] <= stream_cell[0];
    half_half[0] <= stream_half;
    half_tag[0] <= stream_tag;
    for (int w = 0; w < 4; w++) begin
      fetch_group[0][w] <= (slow_grant && w / 2 == int'(slow_half)) ? slow_cell[0] : prefetch_group[w];
    end
    fetch_tag[0] <= prefetch_tag;
    slow_pipe_half[0] <= slow_half;
    for (int s = 1; s < 3; s++) begin
      slow_pipe_half[s] <= slow_pipe_half[s-1];
      half_group[s] <= half_group[s-1];
      half_half[s] <= half_half[s-1];
      half_tag[s] <= half_tag[s-1];
      fetch_group[s] <= fetch_group[s-1];
      fetch_tag[s] <= fetch_tag[s-1];
    end
  end

  // RETURN REGISTERS
  // These load in every cycle. They are read only in the cycle after a
  // return, and the realigners drop the bytes of a word that was not read.
  always_ff @(posedge clk) begin
    half_data[127:0] <= bank_word[{half_group[2], half_half[2], 1'b0}];
    half_data[255:128] <= bank_word[{half_group[2], half_half[2], 1'b1}];
    stream_return_tag <= half_tag[2];
    for (int w = 0; w < 4; w++) begin
      prefetch_return_data[128*w +: 128] <= bank_word[{fetch_group[2][w], 2'(w)}];
    end
    prefetch_return_tag <= fetch_tag[2];
  end

  // The slow path's half is picked before its own register, so that no
  // select lies between the register and the framer.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      slow_return_data[128*k +: 128] <= bank_word[{fetch_group[2][{slow_pipe_half[2], 1'(k)}], slow_pipe_half[2], 1'(k)}];
    end
  end

  assign sp_rd_data = slow_return_data;
  assign stream_return_data = half_data;

  // CHECKS
  logic [7:0] granted_slow;
  logic [7:0] granted_prefetch;
  logic [7:0] granted_stream;

  assign granted_prefetch = prefetch_grant ? prefetch_banks : 8'h00;
  assign granted_stream = stream_grant ? stream_banks : 8'h00;

  assign granted_slow = slow_grant ? slow_banks : 8'h00;

  bank_conflict_check: assert property (@(posedge clk) disable iff (!rst_n) (granted_prefetch & granted_stream & ~shared_banks) == '0 && (granted_slow & granted_stream) == '0 && !(slow_valid && prefetch_grant));
  slow_wait_check: assert property (@(posedge clk) disable iff (!rst_n) (slow_valid && !slow_grant) |=> slow_grant);
  stream_spacing_check: assert property (@(posedge clk) disable iff (!rst_n) (granted_stream & stream_recent) == '0);

endmodule
