`timescale 1ns/1ps

module rsm_slice_x_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int RESET_ACT_CYCLES = 2;   // edges after rst_n falls before outputs are judged
  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_TIMEOUT = 600;

  // CLOCK
  logic clk;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic         rst_n;
  logic         seg_valid;
  logic         seg_ready;
  logic [255:0] seg_data;
  logic         seg_sop;
  logic         seg_eop;
  logic [7:0]   seg_conn;
  logic [31:0]  seg_seq;
  logic [10:0]  seg_bytes;
  logic         msg_valid;
  logic         msg_ready;
  logic [255:0] msg_data;
  logic         msg_sop;
  logic         msg_eop;
  logic [4:0]   msg_last_bytes;
  logic [4:0]   msg_beats;
  logic [7:0]   msg_conn;
  logic [5:0]   msg_queue;
  logic [7:0]   msg_flags;
  logic [31:0]  msg_len;
  logic [1:0]   msg_piece;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [1:0]   cfg_op;
  logic [7:0]   cfg_conn;
  logic [31:0]  cfg_seq;
  logic [5:0]   cfg_queue;
  logic         evt_seg_accepted;
  logic         evt_seg_dropped;
  logic [1:0]   evt_drop_cause;
  logic [10:0]  evt_trim_bytes;
  logic         evt_proto_error;
  logic [7:0]   evt_conn;
  logic [31:0]  evt_seq;
  logic         evt_msg_out;
  logic [3:0]   scan_out;

  rsm_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'b0),
    .scan_out         (scan_out),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_data         (seg_data),
    .seg_sop          (seg_sop),
    .seg_eop          (seg_eop),
    .seg_conn         (seg_conn),
    .seg_seq          (seg_seq),
    .seg_bytes        (seg_bytes),
    .msg_valid        (msg_valid),
    .msg_ready        (msg_ready),
    .msg_data         (msg_data),
    .msg_sop          (msg_sop),
    .msg_eop          (msg_eop),
    .msg_last_bytes   (msg_last_bytes),
    .msg_beats        (msg_beats),
    .msg_conn         (msg_conn),
    .msg_queue        (msg_queue),
    .msg_flags        (msg_flags),
    .msg_len          (msg_len),
    .msg_piece        (msg_piece),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_op           (cfg_op),
    .cfg_conn         (cfg_conn),
    .cfg_seq          (cfg_seq),
    .cfg_queue        (cfg_queue),
    .evt_seg_accepted (evt_seg_accepted),
    .evt_seg_dropped  (evt_seg_dropped),
    .evt_drop_cause   (evt_drop_cause),
    .evt_trim_bytes   (evt_trim_bytes),
    .evt_proto_error  (evt_proto_error),
    .evt_conn         (evt_conn),
    .evt_seq          (evt_seq),
    .evt_msg_out      (evt_msg_out)
  );

  // UNKNOWN OUTPUT CHECK
  // Outputs are judged at the falling edge, where every registered port is
  // settled. Fields that ride with a valid, sop or event are judged only then.
  bit checking;
  int errors;
  int accepted;
  int dropped;
  int proto_errors;
  int pieces;
  int beats_out;

  function automatic void judge(string name, logic [255:0] value, bit condition);
    if (condition && $isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("ERROR cycle %0d: %s is unknown (%h)", cycle, name, value);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      judge("seg_ready", seg_ready, 1);
      judge("cfg_ready", cfg_ready, 1);
      judge("msg_valid", msg_valid, 1);
      judge("msg_sop", msg_sop, 1);
      judge("msg_eop", msg_eop, 1);
      judge("evt_seg_accepted", evt_seg_accepted, 1);
      judge("evt_seg_dropped", evt_seg_dropped, 1);
      judge("evt_proto_error", evt_proto_error, 1);
      judge("evt_msg_out", evt_msg_out, 1);
      judge("scan_out", scan_out, 1);
      judge("msg_data", msg_data, msg_valid === 1'b1);
      judge("msg_last_bytes", msg_last_bytes, msg_valid === 1'b1);
      judge("msg_beats", msg_beats, msg_valid === 1'b1 && msg_sop === 1'b1);
      judge("msg_conn", msg_conn, msg_valid === 1'b1 && msg_sop === 1'b1);
      judge("msg_queue", msg_queue, msg_valid === 1'b1 && msg_sop === 1'b1);
      judge("msg_flags", msg_flags, msg_valid === 1'b1 && msg_sop === 1'b1);
      judge("msg_len", msg_len, msg_valid === 1'b1 && msg_sop === 1'b1);
      judge("msg_piece", msg_piece, msg_valid === 1'b1 && msg_sop === 1'b1);
      judge("evt_trim_bytes", evt_trim_bytes, evt_seg_accepted === 1'b1);
      judge("evt_drop_cause", evt_drop_cause, evt_seg_dropped === 1'b1);
      judge("evt_conn", evt_conn, evt_seg_accepted === 1'b1 || evt_seg_dropped === 1'b1);
      // The in-order point is not specified on a drop for a closed connection.
      judge("evt_seq", evt_seq, evt_seg_accepted === 1'b1 || (evt_seg_dropped === 1'b1 && evt_drop_cause != 2'd0));
      if (evt_seg_accepted === 1'b1) accepted++;
      if (evt_seg_dropped === 1'b1) dropped++;
      if (evt_proto_error === 1'b1) proto_errors++;
      if (evt_msg_out === 1'b1) pieces++;
      if (msg_valid === 1'b1) beats_out++;
    end
  end

  // READY HISTORY
  // A transfer may start in a cycle only if ready was high two cycles before.
  logic seg_ready_past;
  logic cfg_ready_past;

  always @(posedge clk) begin
    seg_ready_past <= seg_ready;
    cfg_ready_past <= cfg_ready;
  end

  // DRIVERS
  // Inputs that the interface says are ignored are driven unknown.
  task automatic idle_inputs();
    seg_valid <= 1'b0;
    seg_sop <= 1'bx;
    seg_eop <= 1'bx;
    seg_data <= 'x;
    seg_conn <= 'x;
    seg_seq <= 'x;
    seg_bytes <= 'x;
    cfg_valid <= 1'b0;
    cfg_op <= 'x;
    cfg_conn <= 'x;
    cfg_seq <= 'x;
    cfg_queue <= 'x;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send_command(logic [1:0] op, logic [7:0] conn, logic [31:0] seq, logic [5:0] queue);
    @(posedge clk);
    while (!(cfg_ready_past === 1'b1 && cfg_ready === 1'b1)) @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_op <= op;
    cfg_conn <= conn;
    cfg_seq <= seq;
    cfg_queue <= queue;
    @(posedge clk);
    idle_inputs();
  endtask

  // Sends bytes[first +: count] of a stream as one segment, unused lanes
  // unknown. A core reset abandons the segment.
  task automatic send_segment(logic [7:0] conn, logic [31:0] seq, byte unsigned stream[], int first, int count);
    int beats;
    bit abandoned;
    beats = (count + 31) / 32;
    abandoned = 0;
    for (int beat = 0; beat < beats && !abandoned; beat++) begin
      @(posedge clk);
      while (!(seg_ready_past === 1'b1 && seg_ready === 1'b1) && rst_n === 1'b1) begin
        seg_valid <= 1'b0;
        @(posedge clk);
      end
      if (rst_n !== 1'b1) begin
        abandoned = 1;
        break;
      end
      seg_valid <= 1'b1;
      seg_sop <= beat == 0;
      seg_eop <= beat == beats - 1;
      for (int lane = 0; lane < 32; lane++) begin
        seg_data[8*lane +: 8] <= 32 * beat + lane < count ? stream[first + 32 * beat + lane] : 8'hxx;
      end
      seg_conn <= beat == 0 ? conn : 8'hxx;
      seg_seq <= beat == 0 ? seq : 32'hxxxx_xxxx;
      seg_bytes <= beat == 0 ? 11'(count) : 11'hxxx;
    end
    @(posedge clk);
    idle_inputs();
  endtask

  // One message: a flags byte, a big-endian body length and the body.
  typedef byte unsigned byte_queue_t[$];

  function automatic byte_queue_t message(byte unsigned flags, int unsigned length, int body_bytes);
    byte_queue_t bytes;
    bytes.push_back(flags);
    for (int i = 3; i >= 0; i--) bytes.push_back(8'(length >> (8 * i)));
    for (int i = 0; i < body_bytes; i++) bytes.push_back(8'(17 * i + flags));
    return bytes;
  endfunction

  task automatic wait_for_sweep();
    int waited;
    waited = 0;
    while (cfg_ready !== 1'b1 || seg_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > SWEEP_TIMEOUT) begin
        errors++;
        $display("ERROR cycle %0d: ready still low %0d cycles after reset", cycle, waited);
        return;
      end
    end
  endtask

  // RESET
  // The core reset is asserted asynchronously, between clock edges.
  task automatic core_reset();
    #(PERIOD_NS / 4.0) rst_n = 1'b0;
    idle_inputs();
    wait_cycles(RESET_ACT_CYCLES);
    checking = 1;
    wait_cycles(RESET_CYCLES - RESET_ACT_CYCLES);
    #(PERIOD_NS / 4.0) rst_n = 1'b1;
  endtask

  // TRAFFIC
  byte unsigned bytes_a[];
  byte unsigned bytes_b[];
  byte unsigned bytes_c[];

  initial begin
    errors = 0;
    checking = 0;
    accepted = 0;
    dropped = 0;
    proto_errors = 0;
    pieces = 0;
    beats_out = 0;

    // The design starts unknown and the reset is asserted before the first
    // clock edge. Every other input stays unknown for the first cycles of
    // the reset, since no port may take a transfer then.
    rst_n = 1'b0;
    msg_ready = 1'bx;
    seg_valid = 1'bx;
    cfg_valid = 1'bx;
    wait_cycles(RESET_ACT_CYCLES);
    checking = 1;
    wait_cycles(4);
    idle_inputs();
    wait_cycles(RESET_CYCLES);
    #(PERIOD_NS / 4.0) rst_n = 1'b1;
    msg_ready <= 1'b1;
    wait_for_sweep();
    wait_cycles(100);

    // Connection 5: two messages, the second completed out of order.
    // Connection 9: an empty message, a short one, then a length of 2^24.
    bytes_a = {message(8'h21, 40, 40), message(8'h42, 55, 55)};
    bytes_b = {message(8'h10, 0, 0), message(8'h11, 3, 3), message(8'h12, 32'h0100_0000, 0)};
    bytes_c = message(8'h33, 70, 70);

    send_command(2'd1, 8'd5, 32'd1000, 6'd3);
    send_command(2'd1, 8'd9, 32'hFFFF_FFF8, 6'd7);
    send_segment(8'd5, 32'd1000, bytes_a, 0, 60);
    send_segment(8'd5, 32'd1090, bytes_a, 90, 15);
    send_segment(8'd9, 32'hFFFF_FFF8, bytes_b, 0, 13);
    send_segment(8'd77, 32'd0, bytes_c, 0, 20);
    msg_ready <= 1'b0;
    send_segment(8'd5, 32'd1060, bytes_a, 60, 30);
    wait_cycles(10);
    msg_ready <= 1'b1;
    send_segment(8'd9, 32'd5, bytes_b, 13, 5);
    wait_cycles(60);

    // A core reset in mid-segment, then traffic on a fresh connection.
    send_command(2'd1, 8'd200, 32'd0, 6'd1);
    fork
      send_segment(8'd200, 32'd0, bytes_c, 0, 75);
      begin
        @(posedge clk iff (seg_valid === 1'b1 && seg_sop === 1'b1));
        core_reset();
      end
    join
    wait_for_sweep();
    wait_cycles(20);
    send_command(2'd1, 8'd200, 32'd0, 6'd1);
    send_segment(8'd200, 32'd0, bytes_c, 0, 75);
    send_command(2'd2, 8'd5, 32'd0, 6'd0);
    wait_cycles(80);

    // VERDICT
    $display("four-state slice: %0d cycles, %0d segments accepted, %0d dropped, %0d protocol errors, %0d pieces in %0d beats",
             cycle, accepted, dropped, proto_errors, pieces, beats_out);
    if (accepted < 5 || dropped < 1 || pieces < 4) begin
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
