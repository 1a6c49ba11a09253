// Unit bench of one bank controller with its memory macro.
// Random masked writes and reads on a few rows, at the controller's own
// flow control: a write only in a cycle after room_next was high. Every read
// must return, byte by byte, a value that the row held at some point between
// the read's grant and its word, and after the traffic drains every row must
// read back exactly as written. Exits with $fatal on the first wrong byte.
`timescale 1ns/1ps
module rsm_bank_ctrl_tb;
  localparam int ROWS = 64;

  int unsigned cycles = 40000;
  int unsigned write_percent = 70;
  int unsigned read_percent = 20;
  int unsigned full_percent = 10;
  int unsigned complement_percent = 40;
  int unsigned rows = ROWS;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         read_valid = 1'b0;
  logic [7:0]   read_row = '0;
  logic [127:0] read_word;
  logic         write_valid = 1'b0;
  logic [7:0]   write_row = '0;
  logic [127:0] write_data = '0;
  logic [15:0]  write_mask = '0;
  logic         room_next;
  logic         urgent;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  rsm_bank_ctrl dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_word       (read_word),
    .write_valid     (write_valid),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .room_next       (room_next),
    .urgent          (urgent),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  rsm_sram_256x128 u_macro (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  always #0.5 clk = !clk;

  // The reference: each row's bytes after every accepted write.
  logic [127:0] gold [ROWS];
  logic         room_q;

  typedef struct {
    int unsigned row;
    int unsigned due;
    logic [127:0] seen [4];
  } read_t;
  read_t reads [$];

  typedef struct {
    logic [7:0]  row;
    logic [15:0] mask;
  } write_t;
  write_t recent [$];   // the last three writes, for writes that fill their words

  int unsigned cycle = 0;
  int unsigned reads_checked = 0;
  int unsigned writes_done = 0;
  int unsigned partial_writes = 0;
  int unsigned merges_seen = 0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [15:0] random_mask();
    logic [15:0] mask;
    if (($urandom % 100) < full_percent) return '1;
    mask = 16'($urandom);
    if (mask == '0) mask = 16'h0001;
    if (mask == '1) mask = 16'hfffe;
    return mask;
  endfunction

  function automatic void apply_write(int unsigned row, logic [127:0] data, logic [15:0] mask);
    for (int b = 0; b < 16; b++) begin
      if (mask[b]) gold[row][8*b +: 8] = data[8*b +: 8];
    end
  endfunction

  function automatic void check_read(read_t r, logic [127:0] word, string phase);
    for (int b = 0; b < 16; b++) begin
      bit ok = 0;
      for (int h = 0; h < 4; h++) begin
        if (word[8*b +: 8] === r.seen[h][8*b +: 8]) ok = 1;
      end
      if (!ok) begin
        $fatal(1, "%s: cycle %0d, read of row %0d, byte %0d is %02h, expected one of %02h %02h %02h %02h",
               phase, cycle, r.row, b, word[8*b +: 8], r.seen[0][8*b +: 8], r.seen[1][8*b +: 8],
               r.seen[2][8*b +: 8], r.seen[3][8*b +: 8]);
      end
    end
    reads_checked++;
  endfunction

  // One cycle: drive after the falling edge, judge after the rising edge.
  task automatic step(bit may_write, bit may_read);
    @(negedge clk);
    write_valid = 1'b0;
    read_valid = 1'b0;
    if (may_write && room_q && ($urandom % 100) < write_percent) begin
      write_valid = 1'b1;
      write_data = random_word();
      if (recent.size() != 0 && ($urandom % 100) < complement_percent) begin
        // the rest of a recent write's word, so that an entry fills
        int unsigned pick = $urandom % recent.size();
        write_row = recent[pick].row;
        write_mask = ~recent[pick].mask;
        if (write_mask == '0) write_mask = 16'h0001;
      end else begin
        write_row = 8'($urandom % rows);
        write_mask = random_mask();
      end
      recent.push_back('{write_row, write_mask});
      if (recent.size() > 3) void'(recent.pop_front());
    end
    if (may_read && ($urandom % 100) < read_percent) begin
      read_t r;
      read_valid = 1'b1;
      read_row = 8'($urandom % ROWS);
      r.row = read_row;
      r.due = cycle + 3;
      // The row as it stood before this cycle's write
      r.seen[0] = gold[read_row];
      r.seen[1] = gold[read_row];
      r.seen[2] = gold[read_row];
      r.seen[3] = gold[read_row];
      reads.push_back(r);
    end
    // room_next of this cycle, with this cycle's write, permits the next one
    #0.3;
    room_q = room_next;
    @(posedge clk);
    #0.1;
    if (write_valid) begin
      apply_write(write_row, write_data, write_mask);
      writes_done++;
      if (write_mask != '1) partial_writes++;
    end
    if (dut.op_merge) merges_seen++;
    cycle++;
    // Each pending read may see the row after any write up to its word's cycle
    foreach (reads[i]) begin
      int unsigned age = cycle - (reads[i].due - 3);
      if (age < 4) reads[i].seen[age] = gold[reads[i].row];
    end
    while (reads.size() != 0 && reads[0].due == cycle) begin
      check_read(reads.pop_front(), read_word, "traffic");
    end
  endtask

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) ;
    if ($value$plusargs("write_percent=%d", write_percent)) ;
    if ($value$plusargs("read_percent=%d", read_percent)) ;
    if ($value$plusargs("complement_percent=%d", complement_percent)) ;
    if ($value$plusargs("rows=%d", rows)) ;
    if (rows > ROWS) rows = ROWS;
    room_q = 1'b0;
    repeat (4) @(posedge clk);
    #0.2 rst_n = 1'b1;

    // Every row starts with a whole word, so that no byte is unknown.
    for (int unsigned row = 0; row < ROWS; row++) begin
      do step(1'b0, 1'b0); while (!room_q);
      @(negedge clk);
      write_valid = 1'b1;
      write_row = 8'(row);
      write_data = random_word();
      write_mask = '1;
      gold[row] = write_data;
      #0.3;
      room_q = room_next;
      @(posedge clk);
      #0.1;
      cycle++;
    end
    @(negedge clk);
    write_valid = 1'b0;

    repeat (cycles) step(1'b1, 1'b1);
    // Drain: no writes, and reads only after the pending entries retired.
    repeat (40) step(1'b0, 1'b0);
    if (dut.entry_valid != '0) $fatal(1, "entries still pending after the drain: %b", dut.entry_valid);
    for (int unsigned row = 0; row < ROWS; row++) begin
      read_t r;
      @(negedge clk);
      read_valid = 1'b1;
      read_row = 8'(row);
      r.row = row;
      r.due = cycle + 3;
      for (int h = 0; h < 4; h++) r.seen[h] = gold[row];
      reads.push_back(r);
      @(posedge clk);
      #0.1;
      cycle++;
      while (reads.size() != 0 && reads[0].due == cycle) check_read(reads.pop_front(), read_word, "final");
    end
    @(negedge clk);
    read_valid = 1'b0;
    repeat (4) begin
      @(posedge clk);
      #0.1;
      cycle++;
      while (reads.size() != 0 && reads[0].due == cycle) check_read(reads.pop_front(), read_word, "final");
    end
    if (reads.size() != 0) $fatal(1, "%0d reads never returned", reads.size());
    if (merges_seen == 0 || partial_writes == 0) $fatal(1, "no merge was made: the run tests nothing");
    $display("BANK CTRL PASS: %0d cycles, %0d writes (%0d partial), %0d merges, %0d reads checked",
             cycle, writes_done, partial_writes, merges_seen, reads_checked);
    $finish;
  end
endmodule
