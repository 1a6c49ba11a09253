`timescale 1ns/1ps

module rsm_top_x_tb;

  localparam real PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 0.37;   // keeps the two clocks' edges apart
  localparam int RESET_ACT_CYCLES = 2;   // edges after a reset falls before outputs are judged
  localparam int RESET_CYCLES = 16;
  localparam int APB_TIMEOUT = 40;
  localparam int SWEEP_TIMEOUT = 800;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CMD_CONN = 12'h008;
  localparam logic [11:0] ADDRESS_CMD_SEQ = 12'h00C;
  localparam logic [11:0] ADDRESS_CMD_QUEUE = 12'h010;
  localparam logic [11:0] ADDRESS_CMD_OP = 12'h014;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h018;

  // CLOCKS
  logic clk;
  logic pclk;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic         rst_n;
  logic         presetn;
  logic [36:0]  scan_out;
  logic         ing_valid;
  logic         ing_ready;
  logic [255:0] ing_data;
  logic         ing_sop;
  logic         ing_eop;
  logic [10:0]  ing_conn;
  logic [31:0]  ing_seq;
  logic [10:0]  ing_bytes;
  logic         ing_ack_valid;
  logic [10:0]  ing_ack_conn;
  logic [31:0]  ing_ack_seq;
  logic         egr_valid;
  logic         egr_ready;
  logic [255:0] egr_data;
  logic         egr_sop;
  logic         egr_eop;
  logic [4:0]   egr_last_bytes;
  logic [10:0]  egr_conn;
  logic [5:0]   egr_queue;
  logic [7:0]   egr_flags;
  logic [31:0]  egr_msg_len;
  logic [1:0]   egr_piece;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  rsm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (37'b0),
    .scan_out       (scan_out),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_conn       (ing_conn),
    .ing_seq        (ing_seq),
    .ing_bytes      (ing_bytes),
    .ing_ack_valid  (ing_ack_valid),
    .ing_ack_conn   (ing_ack_conn),
    .ing_ack_seq    (ing_ack_seq),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .egr_sop        (egr_sop),
    .egr_eop        (egr_eop),
    .egr_last_bytes (egr_last_bytes),
    .egr_conn       (egr_conn),
    .egr_queue      (egr_queue),
    .egr_flags      (egr_flags),
    .egr_msg_len    (egr_msg_len),
    .egr_piece      (egr_piece),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // UNKNOWN OUTPUT CHECK
  // Each domain's outputs are judged at the falling edge of its own clock.
  // Fields that ride with a valid, sop or pready are judged only then.
  bit core_checking;
  bit apb_checking;
  int errors;
  int pieces;
  int beats_out;
  int reports;
  int apb_done;
  int apb_errors;

  function automatic void judge(string name, logic [255:0] value, bit condition);
    if (condition && $isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("ERROR cycle %0d (%0t): %s is unknown (%h)", cycle, $time, name, value);
    end
  endfunction

  always @(negedge clk) begin
    if (core_checking) begin
      judge("ing_ready", ing_ready, 1);
      judge("ing_ack_valid", ing_ack_valid, 1);
      judge("egr_valid", egr_valid, 1);
      judge("egr_sop", egr_sop, 1);
      judge("egr_eop", egr_eop, 1);
      judge("scan_out", scan_out, 1);
      judge("ing_ack_conn", ing_ack_conn, ing_ack_valid === 1'b1);
      judge("ing_ack_seq", ing_ack_seq, ing_ack_valid === 1'b1);
      judge("egr_data", egr_data, egr_valid === 1'b1);
      judge("egr_last_bytes", egr_last_bytes, egr_valid === 1'b1);
      judge("egr_conn", egr_conn, egr_valid === 1'b1 && egr_sop === 1'b1);
      judge("egr_queue", egr_queue, egr_valid === 1'b1 && egr_sop === 1'b1);
      judge("egr_flags", egr_flags, egr_valid === 1'b1 && egr_sop === 1'b1);
      judge("egr_msg_len", egr_msg_len, egr_valid === 1'b1 && egr_sop === 1'b1);
      judge("egr_piece", egr_piece, egr_valid === 1'b1 && egr_sop === 1'b1);
      if (egr_valid === 1'b1 && egr_ready === 1'b1) beats_out++;
      if (egr_valid === 1'b1 && egr_ready === 1'b1 && egr_sop === 1'b1) pieces++;
      if (ing_ack_valid === 1'b1) reports++;
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      judge("apb_pready", apb_pready, 1);
      judge("apb_pslverr", apb_pslverr, 1);
      judge("apb_prdata", apb_prdata, apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 &&
                                      apb_pready === 1'b1);
    end
  end

  // APB
  // An APB reset abandons the access in flight.
  task automatic apb_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'bx;
    apb_pwrite <= 1'bx;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] write_data,
                            output logic [31:0] read_data, output logic failed);
    int waited;
    read_data = 'x;
    failed = 1'bx;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? write_data : 32'hxxxx_xxxx;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && presetn === 1'b1 && waited < APB_TIMEOUT);
    if (presetn === 1'b1 && apb_pready === 1'b1) begin
      read_data = apb_prdata;
      failed = apb_pslverr;
      apb_done++;
      if (apb_pslverr === 1'b1) apb_errors++;
    end else if (presetn === 1'b1) begin
      errors++;
      $display("ERROR cycle %0d: APB access to %h not answered in %0d pclk cycles", cycle, address, APB_TIMEOUT);
    end
    apb_idle();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] write_data);
    logic [31:0] read_data;
    logic failed;
    apb_access(1'b1, address, write_data, read_data, failed);
  endtask

  task automatic apb_read(logic [11:0] address);
    logic [31:0] read_data;
    logic failed;
    apb_access(1'b0, address, 32'h0, read_data, failed);
  endtask

  // Opens a connection and waits until its slice has taken the command.
  task automatic open_connection(logic [10:0] conn, logic [31:0] seq, logic [5:0] queue);
    logic [31:0] status;
    logic failed;
    apb_write(ADDRESS_CMD_CONN, 32'(conn));
    apb_write(ADDRESS_CMD_SEQ, seq);
    apb_write(ADDRESS_CMD_QUEUE, 32'(queue));
    apb_write(ADDRESS_CMD_OP, 32'd1);
    repeat (APB_TIMEOUT) begin
      apb_access(1'b0, ADDRESS_STATUS, 32'h0, status, failed);
      if (status[conn[2:0]] === 1'b0) return;
    end
    errors++;
    $display("ERROR cycle %0d: open of connection %0d still busy", cycle, conn);
  endtask

  // INGRESS
  // Unused lanes and the fields that are valid only with sop are unknown. A
  // core reset abandons the segment.
  task automatic ingress_idle();
    ing_valid <= 1'b0;
    ing_sop <= 1'bx;
    ing_eop <= 1'bx;
    ing_data <= 'x;
    ing_conn <= 'x;
    ing_seq <= 'x;
    ing_bytes <= 'x;
  endtask

  typedef byte unsigned byte_queue_t[$];

  function automatic byte_queue_t message(byte unsigned flags, int unsigned length, int body_bytes);
    byte_queue_t bytes;
    bytes.push_back(flags);
    for (int i = 3; i >= 0; i--) bytes.push_back(8'(length >> (8 * i)));
    for (int i = 0; i < body_bytes; i++) bytes.push_back(8'(13 * i + flags));
    return bytes;
  endfunction

  task automatic send_segment(logic [10:0] conn, logic [31:0] seq, byte unsigned stream[], int first, int count);
    int beats;
    beats = (count + 31) / 32;
    @(posedge clk);
    for (int beat = 0; beat < beats; beat++) begin
      ing_valid <= 1'b1;
      ing_sop <= beat == 0;
      ing_eop <= beat == beats - 1;
      for (int lane = 0; lane < 32; lane++) begin
        ing_data[8*lane +: 8] <= 32 * beat + lane < count ? stream[first + 32 * beat + lane] : 8'hxx;
      end
      ing_conn <= beat == 0 ? conn : 11'hxxx;
      ing_seq <= beat == 0 ? seq : 32'hxxxx_xxxx;
      ing_bytes <= beat == 0 ? 11'(count) : 11'hxxx;
      do @(posedge clk); while (ing_ready !== 1'b1 && rst_n === 1'b1);
      if (rst_n !== 1'b1) break;
    end
    ingress_idle();
  endtask

  task automatic wait_for_sweep();
    int waited;
    waited = 0;
    while (ing_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > SWEEP_TIMEOUT) begin
        errors++;
        $display("ERROR cycle %0d: ing_ready still low %0d cycles after reset", cycle, waited);
        return;
      end
    end
  endtask

  // RESETS
  // Both resets are asserted asynchronously, away from either clock's edges.
  task automatic core_reset();
    @(posedge clk);
    #(PERIOD_NS / 4.0) rst_n = 1'b0;
    ingress_idle();
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0) rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    @(posedge pclk);
    #(APB_PERIOD_NS / 4.0) presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    #(APB_PERIOD_NS / 4.0) presetn = 1'b1;
  endtask

  // TRAFFIC
  byte unsigned bytes_a[];
  byte unsigned bytes_b[];

  initial begin
    errors = 0;
    core_checking = 0;
    apb_checking = 0;
    pieces = 0;
    beats_out = 0;
    reports = 0;
    apb_done = 0;
    apb_errors = 0;

    // The design starts unknown and both resets are asserted before the
    // first clock edge. Every other input stays unknown for the first
    // cycles of the resets.
    rst_n = 1'b0;
    presetn = 1'b0;
    ing_valid = 1'bx;
    egr_ready = 1'bx;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    fork
      begin
        repeat (RESET_ACT_CYCLES) @(posedge clk);
        core_checking = 1;
      end
      begin
        repeat (RESET_ACT_CYCLES) @(posedge pclk);
        apb_checking = 1;
        @(posedge pclk);
        apb_idle();
      end
    join
    ingress_idle();
    egr_ready <= 1'b1;
    repeat (RESET_CYCLES) @(posedge pclk);
    #(PERIOD_NS / 4.0) rst_n = 1'b1;
    #(APB_PERIOD_NS / 2.0) presetn = 1'b1;
    wait_for_sweep();
    repeat (100) @(posedge clk);

    // Slice 2 gets a message in two segments, slice 5 a short one and an
    // empty one, and a closed connection of slice 6 gives a report.
    bytes_a = {message(8'h21, 50, 50), message(8'h22, 9, 9)};
    bytes_b = {message(8'h31, 20, 20), message(8'h32, 0, 0)};
    apb_read(ADDRESS_ID);
    open_connection({8'd1, 3'd2}, 32'd4000, 6'd3);
    open_connection({8'd3, 3'd5}, 32'd0, 6'd9);
    apb_read(ADDRESS_UNMAPPED);
    send_segment({8'd1, 3'd2}, 32'd4000, bytes_a, 0, 40);
    send_segment({8'd3, 3'd5}, 32'd0, bytes_b, 0, 30);
    egr_ready <= 1'b0;
    send_segment({8'd7, 3'd6}, 32'd0, bytes_b, 0, 30);
    send_segment({8'd1, 3'd2}, 32'd4040, bytes_a, 40, 24);
    repeat (12) @(posedge clk);
    egr_ready <= 1'b1;
    repeat (60) @(posedge clk);
    apb_read(12'h100 + 12'h20 * 2);
    apb_read(12'h100 + 12'h20 * 5 + 12'h14);

    // A core reset alone, in mid-segment and during a core-side read.
    fork
      send_segment({8'd3, 3'd5}, 32'd35, bytes_a, 0, 64);
      apb_read(ADDRESS_STATUS);
      begin
        @(posedge clk iff (ing_valid === 1'b1 && ing_ready === 1'b1));
        core_reset();
      end
    join
    apb_read(ADDRESS_STATUS);
    wait_for_sweep();
    open_connection({8'd1, 3'd2}, 32'd0, 6'd4);

    // An APB reset alone, during an access, while a message flows.
    fork
      send_segment({8'd1, 3'd2}, 32'd0, bytes_b, 0, 30);
      apb_read(12'h100 + 12'h20 * 2);
      begin
        @(posedge pclk iff (apb_psel === 1'b1 && apb_penable === 1'b1));
        apb_reset();
      end
    join
    apb_read(ADDRESS_CMD_CONN);
    apb_read(12'h100 + 12'h20 * 2);
    repeat (60) @(posedge clk);

    // VERDICT
    $display("four-state top: %0d cycles, %0d pieces in %0d beats, %0d reports, %0d APB accesses with %0d errors",
             cycle, pieces, beats_out, reports, apb_done, apb_errors);
    if (pieces < 3 || reports < 1 || apb_done < 20 || apb_errors < 1) begin
      errors++;
      $display("ERROR the traffic did not run as planned, so the check is void");
    end
    if (errors != 0) begin
      $display("FOUR STATE FAIL: %0d unknown outputs or faults", errors);
      $fatal(1, "four-state check failed");
    end
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
