// Reassembler top: ingress steering, eight slices, egress arbiter, counters and APB registers.
module rsm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out,

  // INGRESS
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [10:0]  ing_conn,
  input  logic [31:0]  ing_seq,
  input  logic [10:0]  ing_bytes,
  output logic         ing_ack_valid,
  output logic [10:0]  ing_ack_conn,
  output logic [31:0]  ing_ack_seq,

  // EGRESS
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [255:0] egr_data,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [4:0]   egr_last_bytes,
  output logic [10:0]  egr_conn,
  output logic [5:0]   egr_queue,
  output logic [7:0]   egr_flags,
  output logic [31:0]  egr_msg_len,
  output logic [1:0]   egr_piece,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  import rsm_top_pkg::*;

  // RESETS
  logic                  core_rst_n;
  logic                  apb_rst_n;

  // SLICE PORTS
  logic [7:0]            seg_valid;
  logic [7:0]            seg_ready;
  rsm_seg_beat_t [3:0]   group_beat;
  logic [7:0]            msg_valid;
  logic [7:0]            msg_ready;
  rsm_msg_beat_t [7:0]   msg_beat;
  logic [7:0][4:0]       msg_beats;
  logic [7:0][31:0]      msg_len;            // bits 31:24 are always 0 and are not carried
  logic [7:0]            cfg_valid;
  logic [7:0]            cfg_ready;
  logic [7:0][1:0]       cfg_op;
  logic [7:0][7:0]       cfg_conn;
  logic [7:0][31:0]      cfg_seq;
  logic [7:0][5:0]       cfg_queue;
  logic [7:0]            evt_seg_accepted;
  logic [7:0]            evt_seg_dropped;
  logic [7:0][1:0]       evt_drop_cause;
  logic [7:0][10:0]      evt_trim_bytes;
  logic [7:0]            evt_proto_error;
  logic [7:0][7:0]       evt_conn;
  logic [7:0][31:0]      evt_seq;
  logic [7:0]            evt_msg_out;

  // SPINE
  logic [7:0]            initialized;
  logic [7:0]            cmd_load;
  logic [1:0]            cmd_op;
  logic [7:0]            cmd_conn;
  logic [31:0]           cmd_seq;
  logic [5:0]            cmd_queue;
  logic [7:0]            cmd_taken;
  logic [7:0]            accepted;
  logic [7:0]            dropped;
  logic [7:0][1:0]       drop_cause;
  logic [7:0][10:0]      trim_bytes;
  logic [7:0]            proto_error;
  logic [7:0]            msg_out;
  logic [7:0]            report_valid;
  logic [7:0][7:0]       report_conn;
  logic [7:0][31:0]      report_seq;
  logic [7:0]            west_report_valid;
  logic [7:0][7:0]       west_report_conn;
  logic [7:0][31:0]      west_report_seq;
  logic [7:0][6:0][31:0] count;
  logic [3:0]            ack_lost_step;

  // CROSSING
  logic                  req;
  rsm_core_request_t     req_data;
  logic                  ack;
  rsm_core_response_t    ack_data;
  logic                  alive;
  logic                  alive_seen;

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  rsm_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  rsm_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // INGRESS
  rsm_spine_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_sop     (ing_sop),
    .ing_eop     (ing_eop),
    .ing_conn    (ing_conn),
    .ing_seq     (ing_seq),
    .ing_bytes   (ing_bytes),
    .seg_ready   (seg_ready),
    .seg_valid   (seg_valid),
    .group_beat  (group_beat),
    .initialized (initialized)
  );

  // EGRESS
  for (genvar s = 0; s < 8; s++) begin : g_msg_len
    assign msg_beat[s].msg_len = msg_len[s][23:0];
  end

  rsm_spine_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .msg_valid      (msg_valid),
    .msg_beat       (msg_beat),
    .msg_beats      (msg_beats),
    .msg_ready      (msg_ready),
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
    .egr_piece      (egr_piece)
  );

  // SLICE CONTROL, COUNTERS AND REPORT RELAYS
  for (genvar s = 0; s < 8; s++) begin : g_slice_port
    rsm_slice_control u_control (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .cmd_load         (cmd_load[s]),
      .cmd_op           (cmd_op),
      .cmd_conn         (cmd_conn),
      .cmd_seq          (cmd_seq),
      .cmd_queue        (cmd_queue),
      .cmd_taken        (cmd_taken[s]),
      .cfg_valid        (cfg_valid[s]),
      .cfg_ready        (cfg_ready[s]),
      .cfg_op           (cfg_op[s]),
      .cfg_conn         (cfg_conn[s]),
      .cfg_seq          (cfg_seq[s]),
      .cfg_queue        (cfg_queue[s]),
      .evt_seg_accepted (evt_seg_accepted[s]),
      .evt_seg_dropped  (evt_seg_dropped[s]),
      .evt_drop_cause   (evt_drop_cause[s]),
      .evt_trim_bytes   (evt_trim_bytes[s]),
      .evt_proto_error  (evt_proto_error[s]),
      .evt_conn         (evt_conn[s]),
      .evt_seq          (evt_seq[s]),
      .evt_msg_out      (evt_msg_out[s]),
      .accepted         (accepted[s]),
      .dropped          (dropped[s]),
      .drop_cause       (drop_cause[s]),
      .trim_bytes       (trim_bytes[s]),
      .proto_error      (proto_error[s]),
      .msg_out          (msg_out[s]),
      .report_valid     (report_valid[s]),
      .report_conn      (report_conn[s]),
      .report_seq       (report_seq[s])
    );

    // The counters stand between the slice and the core-side registers and are
    // the relay stage on both paths, so the events need no relay of their own.
    rsm_counters u_counters (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .accepted    (accepted[s]),
      .dropped     (dropped[s]),
      .drop_cause  (drop_cause[s]),
      .trim_bytes  (trim_bytes[s]),
      .proto_error (proto_error[s]),
      .msg_out     (msg_out[s]),
      .count       (count[s])
    );

    // Reports travel to the west edge with one relay for every two slices of distance
    rsm_pipe #(
      .WIDTH  (1),
      .STAGES (s / 2)
    ) u_report_relay (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (report_valid[s]),
      .q     (west_report_valid[s])
    );

    rsm_pipe #(
      .WIDTH  (40),
      .STAGES (s / 2),
      .RESET  (1'b0)
    ) u_report_data_relay (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     ({report_conn[s], report_seq[s]}),
      .q     ({west_report_conn[s], west_report_seq[s]})
    );
  end

  // ACKNOWLEDGE REPORTS
  rsm_ack_merge u_ack_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .report_valid (west_report_valid),
    .report_conn  (west_report_conn),
    .report_seq   (west_report_seq),
    .ack_valid    (ing_ack_valid),
    .ack_conn     (ing_ack_conn),
    .ack_seq      (ing_ack_seq),
    .lost         (ack_lost_step)
  );

  // CORE-SIDE REGISTERS
  rsm_core_regs u_core_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req           (req),
    .req_data      (req_data),
    .ack           (ack),
    .ack_data      (ack_data),
    .alive         (alive),
    .alive_seen    (alive_seen),
    .initialized   (initialized),
    .cmd_load      (cmd_load),
    .cmd_op        (cmd_op),
    .cmd_conn      (cmd_conn),
    .cmd_seq       (cmd_seq),
    .cmd_queue     (cmd_queue),
    .cmd_taken     (cmd_taken),
    .count         (count),
    .ack_lost_step (ack_lost_step)
  );

  // APB SLAVE
  rsm_apb_slave u_apb_slave (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_data    (req_data),
    .ack         (ack),
    .ack_data    (ack_data),
    .alive       (alive),
    .alive_seen  (alive_seen)
  );

  // SLICES
  rsm_slice u_slice_0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (),
    .seg_valid        (seg_valid[0]),
    .seg_ready        (seg_ready[0]),
    .seg_data         (group_beat[0].data),
    .seg_sop          (group_beat[0].sop),
    .seg_eop          (group_beat[0].eop),
    .seg_conn         (group_beat[0].conn),
    .seg_seq          (group_beat[0].seq),
    .seg_bytes        (group_beat[0].bytes),
    .msg_valid        (msg_valid[0]),
    .msg_ready        (msg_ready[0]),
    .msg_data         (msg_beat[0].data),
    .msg_sop          (msg_beat[0].sop),
    .msg_eop          (msg_beat[0].eop),
    .msg_last_bytes   (msg_beat[0].last_bytes),
    .msg_beats        (msg_beats[0]),
    .msg_conn         (msg_beat[0].conn),
    .msg_queue        (msg_beat[0].queue),
    .msg_flags        (msg_beat[0].flags),
    .msg_len          (msg_len[0]),
    .msg_piece        (msg_beat[0].piece),
    .cfg_valid        (cfg_valid[0]),
    .cfg_ready        (cfg_ready[0]),
    .cfg_op           (cfg_op[0]),
    .cfg_conn         (cfg_conn[0]),
    .cfg_seq          (cfg_seq[0]),
    .cfg_queue        (cfg_queue[0]),
    .evt_seg_accepted (evt_seg_accepted[0]),
    .evt_seg_dropped  (evt_seg_dropped[0]),
    .evt_drop_cause   (evt_drop_cause[0]),
    .evt_trim_bytes   (evt_trim_bytes[0]),
    .evt_proto_error  (evt_proto_error[0]),
    .evt_conn         (evt_conn[0]),
    .evt_seq          (evt_seq[0]),
    .evt_msg_out      (evt_msg_out[0])
  );

  rsm_slice u_slice_1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (),
    .seg_valid        (seg_valid[1]),
    .seg_ready        (seg_ready[1]),
    .seg_data         (group_beat[0].data),
    .seg_sop          (group_beat[0].sop),
    .seg_eop          (group_beat[0].eop),
    .seg_conn         (group_beat[0].conn),
    .seg_seq          (group_beat[0].seq),
    .seg_bytes        (group_beat[0].bytes),
    .msg_valid        (msg_valid[1]),
    .msg_ready        (msg_ready[1]),
    .msg_data         (msg_beat[1].data),
    .msg_sop          (msg_beat[1].sop),
    .msg_eop          (msg_beat[1].eop),
    .msg_last_bytes   (msg_beat[1].last_bytes),
    .msg_beats        (msg_beats[1]),
    .msg_conn         (msg_beat[1].conn),
    .msg_queue        (msg_beat[1].queue),
    .msg_flags        (msg_beat[1].flags),
    .msg_len          (msg_len[1]),
    .msg_piece        (msg_beat[1].piece),
    .cfg_valid        (cfg_valid[1]),
    .cfg_ready        (cfg_ready[1]),
    .cfg_op           (cfg_op[1]),
    .cfg_conn         (cfg_conn[1]),
    .cfg_seq          (cfg_seq[1]),
    .cfg_queue        (cfg_queue[1]),
    .evt_seg_accepted (evt_seg_accepted[1]),
    .evt_seg_dropped  (evt_seg_dropped[1]),
    .evt_drop_cause   (evt_drop_cause[1]),
    .evt_trim_bytes   (evt_trim_bytes[1]),
    .evt_proto_error  (evt_proto_error[1]),
    .evt_conn         (evt_conn[1]),
    .evt_seq          (evt_seq[1]),
    .evt_msg_out      (evt_msg_out[1])
  );

  rsm_slice u_slice_2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (),
    .seg_valid        (seg_valid[2]),
    .seg_ready        (seg_ready[2]),
    .seg_data         (group_beat[1].data),
    .seg_sop          (group_beat[1].sop),
    .seg_eop          (group_beat[1].eop),
    .seg_conn         (group_beat[1].conn),
    .seg_seq          (group_beat[1].seq),
    .seg_bytes        (group_beat[1].bytes),
    .msg_valid        (msg_valid[2]),
    .msg_ready        (msg_ready[2]),
    .msg_data         (msg_beat[2].data),
    .msg_sop          (msg_beat[2].sop),
    .msg_eop          (msg_beat[2].eop),
    .msg_last_bytes   (msg_beat[2].last_bytes),
    .msg_beats        (msg_beats[2]),
    .msg_conn         (msg_beat[2].conn),
    .msg_queue        (msg_beat[2].queue),
    .msg_flags        (msg_beat[2].flags),
    .msg_len          (msg_len[2]),
    .msg_piece        (msg_beat[2].piece),
    .cfg_valid        (cfg_valid[2]),
    .cfg_ready        (cfg_ready[2]),
    .cfg_op           (cfg_op[2]),
    .cfg_conn         (cfg_conn[2]),
    .cfg_seq          (cfg_seq[2]),
    .cfg_queue        (cfg_queue[2]),
    .evt_seg_accepted (evt_seg_accepted[2]),
    .evt_seg_dropped  (evt_seg_dropped[2]),
    .evt_drop_cause   (evt_drop_cause[2]),
    .evt_trim_bytes   (evt_trim_bytes[2]),
    .evt_proto_error  (evt_proto_error[2]),
    .evt_conn         (evt_conn[2]),
    .evt_seq          (evt_seq[2]),
    .evt_msg_out      (evt_msg_out[2])
  );

  rsm_slice u_slice_3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (),
    .seg_valid        (seg_valid[3]),
    .seg_ready        (seg_ready[3]),
    .seg_data         (group_beat[1].data),
    .seg_sop          (group_beat[1].sop),
    .seg_eop          (group_beat[1].eop),
    .seg_conn         (group_beat[1].conn),
    .seg_seq          (group_beat[1].seq),
    .seg_bytes        (group_beat[1].bytes),
    .msg_valid        (msg_valid[3]),
    .msg_ready        (msg_ready[3]),
    .msg_data         (msg_beat[3].data),
    .msg_sop          (msg_beat[3].sop),
    .msg_eop          (msg_beat[3].eop),
    .msg_last_bytes   (msg_beat[3].last_bytes),
    .msg_beats        (msg_beats[3]),
    .msg_conn         (msg_beat[3].conn),
    .msg_queue        (msg_beat[3].queue),
    .msg_flags        (msg_beat[3].flags),
    .msg_len          (msg_len[3]),
    .msg_piece        (msg_beat[3].piece),
    .cfg_valid        (cfg_valid[3]),
    .cfg_ready        (cfg_ready[3]),
    .cfg_op           (cfg_op[3]),
    .cfg_conn         (cfg_conn[3]),
    .cfg_seq          (cfg_seq[3]),
    .cfg_queue        (cfg_queue[3]),
    .evt_seg_accepted (evt_seg_accepted[3]),
    .evt_seg_dropped  (evt_seg_dropped[3]),
    .evt_drop_cause   (evt_drop_cause[3]),
    .evt_trim_bytes   (evt_trim_bytes[3]),
    .evt_proto_error  (evt_proto_error[3]),
    .evt_conn         (evt_conn[3]),
    .evt_seq          (evt_seq[3]),
    .evt_msg_out      (evt_msg_out[3])
  );

  rsm_slice u_slice_4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (),
    .seg_valid        (seg_valid[4]),
    .seg_ready        (seg_ready[4]),
    .seg_data         (group_beat[2].data),
    .seg_sop          (group_beat[2].sop),
    .seg_eop          (group_beat[2].eop),
    .seg_conn         (group_beat[2].conn),
    .seg_seq          (group_beat[2].seq),
    .seg_bytes        (group_beat[2].bytes),
    .msg_valid        (msg_valid[4]),
    .msg_ready        (msg_ready[4]),
    .msg_data         (msg_beat[4].data),
    .msg_sop          (msg_beat[4].sop),
    .msg_eop          (msg_beat[4].eop),
    .msg_last_bytes   (msg_beat[4].last_bytes),
    .msg_beats        (msg_beats[4]),
    .msg_conn         (msg_beat[4].conn),
    .msg_queue        (msg_beat[4].queue),
    .msg_flags        (msg_beat[4].flags),
    .msg_len          (msg_len[4]),
    .msg_piece        (msg_beat[4].piece),
    .cfg_valid        (cfg_valid[4]),
    .cfg_ready        (cfg_ready[4]),
    .cfg_op           (cfg_op[4]),
    .cfg_conn         (cfg_conn[4]),
    .cfg_seq          (cfg_seq[4]),
    .cfg_queue        (cfg_queue[4]),
    .evt_seg_accepted (evt_seg_accepted[4]),
    .evt_seg_dropped  (evt_seg_dropped[4]),
    .evt_drop_cause   (evt_drop_cause[4]),
    .evt_trim_bytes   (evt_trim_bytes[4]),
    .evt_proto_error  (evt_proto_error[4]),
    .evt_conn         (evt_conn[4]),
    .evt_seq          (evt_seq[4]),
    .evt_msg_out      (evt_msg_out[4])
  );

  rsm_slice u_slice_5 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (),
    .seg_valid        (seg_valid[5]),
    .seg_ready        (seg_ready[5]),
    .seg_data         (group_beat[2].data),
    .seg_sop          (group_beat[2].sop),
    .seg_eop          (group_beat[2].eop),
    .seg_conn         (group_beat[2].conn),
    .seg_seq          (group_beat[2].seq),
    .seg_bytes        (group_beat[2].bytes),
    .msg_valid        (msg_valid[5]),
    .msg_ready        (msg_ready[5]),
    .msg_data         (msg_beat[5].data),
    .msg_sop          (msg_beat[5].sop),
    .msg_eop          (msg_beat[5].eop),
    .msg_last_bytes   (msg_beat[5].last_bytes),
    .msg_beats        (msg_beats[5]),
    .msg_conn         (msg_beat[5].conn),
    .msg_queue        (msg_beat[5].queue),
    .msg_flags        (msg_beat[5].flags),
    .msg_len          (msg_len[5]),
    .msg_piece        (msg_beat[5].piece),
    .cfg_valid        (cfg_valid[5]),
    .cfg_ready        (cfg_ready[5]),
    .cfg_op           (cfg_op[5]),
    .cfg_conn         (cfg_conn[5]),
    .cfg_seq          (cfg_seq[5]),
    .cfg_queue        (cfg_queue[5]),
    .evt_seg_accepted (evt_seg_accepted[5]),
    .evt_seg_dropped  (evt_seg_dropped[5]),
    .evt_drop_cause   (evt_drop_cause[5]),
    .evt_trim_bytes   (evt_trim_bytes[5]),
    .evt_proto_error  (evt_proto_error[5]),
    .evt_conn         (evt_conn[5]),
    .evt_seq          (evt_seq[5]),
    .evt_msg_out      (evt_msg_out[5])
  );

  rsm_slice u_slice_6 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (),
    .seg_valid        (seg_valid[6]),
    .seg_ready        (seg_ready[6]),
    .seg_data         (group_beat[3].data),
    .seg_sop          (group_beat[3].sop),
    .seg_eop          (group_beat[3].eop),
    .seg_conn         (group_beat[3].conn),
    .seg_seq          (group_beat[3].seq),
    .seg_bytes        (group_beat[3].bytes),
    .msg_valid        (msg_valid[6]),
    .msg_ready        (msg_ready[6]),
    .msg_data         (msg_beat[6].data),
    .msg_sop          (msg_beat[6].sop),
    .msg_eop          (msg_beat[6].eop),
    .msg_last_bytes   (msg_beat[6].last_bytes),
    .msg_beats        (msg_beats[6]),
    .msg_conn         (msg_beat[6].conn),
    .msg_queue        (msg_beat[6].queue),
    .msg_flags        (msg_beat[6].flags),
    .msg_len          (msg_len[6]),
    .msg_piece        (msg_beat[6].piece),
    .cfg_valid        (cfg_valid[6]),
    .cfg_ready        (cfg_ready[6]),
    .cfg_op           (cfg_op[6]),
    .cfg_conn         (cfg_conn[6]),
    .cfg_seq          (cfg_seq[6]),
    .cfg_queue        (cfg_queue[6]),
    .evt_seg_accepted (evt_seg_accepted[6]),
    .evt_seg_dropped  (evt_seg_dropped[6]),
    .evt_drop_cause   (evt_drop_cause[6]),
    .evt_trim_bytes   (evt_trim_bytes[6]),
    .evt_proto_error  (evt_proto_error[6]),
    .evt_conn         (evt_conn[6]),
    .evt_seq          (evt_seq[6]),
    .evt_msg_out      (evt_msg_out[6])
  );

  rsm_slice u_slice_7 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (),
    .seg_valid        (seg_valid[7]),
    .seg_ready        (seg_ready[7]),
    .seg_data         (group_beat[3].data),
    .seg_sop          (group_beat[3].sop),
    .seg_eop          (group_beat[3].eop),
    .seg_conn         (group_beat[3].conn),
    .seg_seq          (group_beat[3].seq),
    .seg_bytes        (group_beat[3].bytes),
    .msg_valid        (msg_valid[7]),
    .msg_ready        (msg_ready[7]),
    .msg_data         (msg_beat[7].data),
    .msg_sop          (msg_beat[7].sop),
    .msg_eop          (msg_beat[7].eop),
    .msg_last_bytes   (msg_beat[7].last_bytes),
    .msg_beats        (msg_beats[7]),
    .msg_conn         (msg_beat[7].conn),
    .msg_queue        (msg_beat[7].queue),
    .msg_flags        (msg_beat[7].flags),
    .msg_len          (msg_len[7]),
    .msg_piece        (msg_beat[7].piece),
    .cfg_valid        (cfg_valid[7]),
    .cfg_ready        (cfg_ready[7]),
    .cfg_op           (cfg_op[7]),
    .cfg_conn         (cfg_conn[7]),
    .cfg_seq          (cfg_seq[7]),
    .cfg_queue        (cfg_queue[7]),
    .evt_seg_accepted (evt_seg_accepted[7]),
    .evt_seg_dropped  (evt_seg_dropped[7]),
    .evt_drop_cause   (evt_drop_cause[7]),
    .evt_trim_bytes   (evt_trim_bytes[7]),
    .evt_proto_error  (evt_proto_error[7]),
    .evt_conn         (evt_conn[7]),
    .evt_seq          (evt_seq[7]),
    .evt_msg_out      (evt_msg_out[7])
  );

endmodule
