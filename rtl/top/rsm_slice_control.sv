// Per-slice command register, configuration sender and event capture.
module rsm_slice_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COMMAND FROM THE CORE REGISTERS
  input  logic        cmd_load,
  input  logic [1:0]  cmd_op,
  input  logic [7:0]  cmd_conn,
  input  logic [31:0] cmd_seq,
  input  logic [5:0]  cmd_queue,
  output logic        cmd_taken,

  // CONFIGURATION PORT
  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic [1:0]  cfg_op,
  output logic [7:0]  cfg_conn,
  output logic [31:0] cfg_seq,
  output logic [5:0]  cfg_queue,

  // EVENTS FROM THE SLICE
  input  logic        evt_seg_accepted,
  input  logic        evt_seg_dropped,
  input  logic [1:0]  evt_drop_cause,
  input  logic [10:0] evt_trim_bytes,
  input  logic        evt_proto_error,
  input  logic [7:0]  evt_conn,
  input  logic [31:0] evt_seq,
  input  logic        evt_msg_out,

  // CAPTURED EVENTS
  output logic        accepted,
  output logic        dropped,
  output logic [1:0]  drop_cause,
  output logic [10:0] trim_bytes,
  output logic        proto_error,
  output logic        msg_out,
  output logic        report_valid,     // dropped, or accepted with bytes trimmed
  output logic [7:0]  report_conn,
  output logic [31:0] report_seq
);

  logic cmd_valid;
  logic ready_q;
  logic command_clk;

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      ready_q <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      ready_q <= cfg_ready;
      cmd_valid <= (cmd_valid && !cfg_valid) || cmd_load;
      cfg_valid <= cmd_valid && !cfg_valid && ready_q;
    end
  end

  // The command fields are read by the slice only with cfg_valid, so they have no reset
  rsm_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (cmd_load),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cfg_op <= cmd_op;
    cfg_conn <= cmd_conn;
    cfg_seq <= cmd_seq;
    cfg_queue <= cmd_queue;
  end

  assign cmd_taken = cfg_valid;

  // EVENT CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      dropped <= 1'b0;
      drop_cause <= '0;
      trim_bytes <= '0;
      proto_error <= 1'b0;
      msg_out <= 1'b0;
    end else begin
      accepted <= evt_seg_accepted;
      dropped <= evt_seg_dropped;
      drop_cause <= evt_drop_cause;
      trim_bytes <= evt_seg_accepted ? evt_trim_bytes : 11'd0;
      proto_error <= evt_proto_error;
      msg_out <= evt_msg_out;
    end
  end

  always_ff @(posedge clk) begin
    report_conn <= evt_conn;
    report_seq <= evt_seq;
  end

  assign report_valid = dropped || (trim_bytes != 11'd0);

endmodule
