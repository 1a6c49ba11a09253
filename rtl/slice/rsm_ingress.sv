// Ingress half of a slice: segment and command ports, connection state, framing and writes.
module rsm_ingress
  import rsm_slice_pkg::*;
  import rsm_ingress_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // SEGMENTS IN
  input  logic                seg_valid,
  output logic                seg_ready,
  input  logic [255:0]        seg_data,
  input  logic                seg_sop,
  input  logic                seg_eop,
  input  logic [7:0]          seg_conn,
  input  logic [31:0]         seg_seq,
  input  logic [10:0]         seg_bytes,

  // CONFIGURATION
  input  logic                cfg_valid,
  output logic                cfg_ready,
  input  logic [1:0]          cfg_op,
  input  logic [7:0]          cfg_conn,
  input  logic [31:0]         cfg_seq,
  input  logic [5:0]          cfg_queue,

  // EVENTS
  output logic                evt_seg_accepted,
  output logic                evt_seg_dropped,
  output logic [1:0]          evt_drop_cause,
  output logic [10:0]         evt_trim_bytes,
  output logic                evt_proto_error,
  output logic [7:0]          evt_conn,
  output logic [31:0]         evt_seq,

  // FREE MAP
  input  logic [1:0]          alloc_valid,
  input  logic [1:0][8:0]     alloc_cell,
  output logic [1:0]          alloc_take,
  input  logic [1:0][9:0]     free_count,
  output logic                release_valid,
  output logic [8:0]          release_cell,

  // CELL STORE
  output logic                wr_valid,
  input  logic                wr_ready,
  output logic [8:0]          wr_cell,
  output logic                wr_half,
  output logic [255:0]        wr_data,
  output logic [31:0]         wr_mask,
  output logic                sp_rd_valid,
  input  logic                sp_rd_ready,
  output logic [8:0]          sp_rd_cell,
  output logic                sp_rd_half,
  input  logic                sp_rd_data_valid,
  input  logic [255:0]        sp_rd_data,

  // COMPLETED-MESSAGE QUEUE
  output logic                enq_valid,
  input  logic                enq_ready,
  output rsm_desc_t           enq_desc,
  input  logic                egress_idle
);

  // SEGMENT BUFFER
  typedef struct packed {
    logic         sop;
    logic         eop;
    seg_header_t  header;
    logic [255:0] data;
  } seg_beat_t;

  seg_beat_t          seg_port_beat;
  seg_beat_t          seg_arrived;
  seg_beat_t          seg_head;
  logic               seg_arrived_valid;
  logic               port_allow;
  logic               sop_allow;
  logic               seg_head_valid;
  logic               seg_head_take;

  assign seg_port_beat.sop = seg_sop;
  assign seg_port_beat.eop = seg_eop;
  assign seg_port_beat.header.conn = seg_conn;
  assign seg_port_beat.header.seq = seg_seq;
  assign seg_port_beat.header.bytes = seg_bytes;
  assign seg_port_beat.data = seg_data;

  rsm_ready2_buffer #(
    .WIDTH ($bits(seg_beat_t)),
    .DEPTH (3)
  ) u_seg_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_valid    (seg_valid),
    .port_data     (seg_port_beat),
    .port_ready    (seg_ready),
    .allow         (port_allow),
    .arrived_valid (seg_arrived_valid),
    .arrived_data  (seg_arrived),
    .permits_out   (),
    .head_valid    (seg_head_valid),
    .head_data     (seg_head),
    .head_take     (seg_head_take),
    .empty         ()
  );

  // COMMAND BUFFER
  typedef struct packed {
    logic [1:0]  op;
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [5:0]  queue;
  } cfg_command_t;

  cfg_command_t       cfg_port_command;
  cfg_command_t       cmd;
  logic               cfg_arrived_valid;
  logic               cmd_valid;
  logic               cmd_take;
  logic               run;

  assign cfg_port_command.op = cfg_op;
  assign cfg_port_command.conn = cfg_conn;
  assign cfg_port_command.seq = cfg_seq;
  assign cfg_port_command.queue = cfg_queue;

  rsm_ready2_buffer #(
    .WIDTH ($bits(cfg_command_t)),
    .DEPTH (3)
  ) u_cfg_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_valid    (cfg_valid),
    .port_data     (cfg_port_command),
    .port_ready    (cfg_ready),
    .allow         (port_allow),
    .arrived_valid (cfg_arrived_valid),
    .arrived_data  (),
    .permits_out   (),
    .head_valid    (cmd_valid),
    .head_data     (cmd),
    .head_take     (cmd_take),
    .empty         ()
  );

  // CONTROL MEMORIES
  logic               state_enable;
  logic               slot_enable;
  logic               memory_write;
  logic [7:0]         memory_address;
  conn_word_t         state_write_data;
  logic [127:0]       slot_row_write_data;
  logic [31:0]        slot_aux_write_data;
  conn_word_t         state_read_data;
  logic [127:0]       slot_row_read_data;
  logic [31:0]        slot_aux_read_data;

  rsm_sram_256x128 u_conn_state (
    .clk        (clk),
    .enable     (state_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  rsm_sram_256x128 u_slot_ptr (
    .clk        (clk),
    .enable     (slot_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (slot_row_write_data),
    .read_data  (slot_row_read_data)
  );

  rsm_sram_256x32 u_slot_aux (
    .clk        (clk),
    .enable     (slot_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (slot_aux_write_data),
    .read_data  (slot_aux_read_data)
  );

  // UNITS
  logic               read_issue;
  logic [7:0]         read_conn;
  logic               result_valid;
  conn_record_t       result;
  logic               result_room;
  logic               write_valid;
  conn_record_t       write_record;
  logic               newest_pending;
  conn_record_t       newest;
  logic               older_pending;
  conn_record_t       older;
  logic               ahead_open;
  logic               ahead_deciding;
  logic [7:0]         ahead_conn;
  logic [31:0]        ahead_in_order;
  logic [24:0]        ahead_start;
  logic [9:0]         ahead_island0_first;
  logic [9:0]         ahead_island0_last;
  logic [9:0]         ahead_island1_first;
  logic [9:0]         ahead_island1_last;
  logic               offer_valid;
  logic               offer_sop;
  logic               offer_eop;
  logic [255:0]       offer_data;
  seg_plan_t          offer_plan;
  conn_load_t         offer_load;
  logic               take;
  logic               front_idle;
  logic               engine_idle;
  logic               close_valid;
  logic [7:0]         close_conn;
  logic               error_valid;
  logic [7:0]         error_conn;
  logic               ctrl_state_enable;
  logic               ctrl_slot_enable;
  logic               ctrl_write;
  logic [7:0]         ctrl_address;
  conn_word_t         ctrl_state_data;
  logic               pipeline_idle;

  assign pipeline_idle = front_idle && engine_idle && !newest_pending && !older_pending;

  rsm_ingress_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (run),
    .seg_arrived_sop     (seg_arrived_valid && seg_arrived.sop),
    .cmd_arrived         (cfg_arrived_valid),
    .head_took_sop       (seg_head_take && seg_head.sop),
    .head_took_eop       (seg_head_take && seg_head.eop),
    .sop_allow           (sop_allow),
    .port_allow          (port_allow),
    .pipeline_idle       (pipeline_idle),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd.op),
    .cmd_conn            (cmd.conn),
    .cmd_seq             (cmd.seq),
    .cmd_queue           (cmd.queue),
    .cmd_take            (cmd_take),
    .close_valid         (close_valid),
    .close_conn          (close_conn),
    .error_valid         (error_valid),
    .error_conn          (error_conn),
    .mem_state_enable    (ctrl_state_enable),
    .mem_slot_enable     (ctrl_slot_enable),
    .mem_write           (ctrl_write),
    .mem_address         (ctrl_address),
    .mem_state_data      (ctrl_state_data),
    .mem_state_read      (state_read_data),
    .mem_slot_row_read   (slot_row_read_data),
    .mem_slot_valid_read (slot_aux_read_data[15:0]),
    .egress_idle         (egress_idle),
    .release_valid       (release_valid),
    .release_cell        (release_cell)
  );

  rsm_state_front u_front (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (run),
    .sop_allow           (sop_allow),
    .head_valid          (seg_head_valid),
    .head_sop            (seg_head.sop),
    .head_eop            (seg_head.eop),
    .head_header         (seg_head.header),
    .head_data           (seg_head.data),
    .head_take           (seg_head_take),
    .read_issue          (read_issue),
    .read_conn           (read_conn),
    .read_state          (state_read_data),
    .read_slot_row       (slot_row_read_data),
    .read_slot_valid     (slot_aux_read_data[15:0]),
    .result_valid        (result_valid),
    .result              (result),
    .newest_pending      (newest_pending),
    .newest              (newest),
    .older_pending       (older_pending),
    .older               (older),
    .ahead_open          (ahead_open),
    .ahead_deciding      (ahead_deciding),
    .ahead_conn          (ahead_conn),
    .ahead_in_order      (ahead_in_order),
    .ahead_start         (ahead_start),
    .ahead_island0_first (ahead_island0_first),
    .ahead_island0_last  (ahead_island0_last),
    .ahead_island1_first (ahead_island1_first),
    .ahead_island1_last  (ahead_island1_last),
    .offer_valid         (offer_valid),
    .offer_sop           (offer_sop),
    .offer_eop           (offer_eop),
    .offer_data          (offer_data),
    .offer_plan          (offer_plan),
    .offer_load          (offer_load),
    .take                (take),
    .idle                (front_idle)
  );

  rsm_seg_engine u_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .offer_valid         (offer_valid),
    .offer_sop           (offer_sop),
    .offer_eop           (offer_eop),
    .offer_data          (offer_data),
    .offer_plan          (offer_plan),
    .offer_load          (offer_load),
    .take                (take),
    .ahead_open          (ahead_open),
    .ahead_deciding      (ahead_deciding),
    .ahead_conn          (ahead_conn),
    .ahead_in_order      (ahead_in_order),
    .ahead_start         (ahead_start),
    .ahead_island0_first (ahead_island0_first),
    .ahead_island0_last  (ahead_island0_last),
    .ahead_island1_first (ahead_island1_first),
    .ahead_island1_last  (ahead_island1_last),
    .alloc_valid         (alloc_valid),
    .alloc_cell          (alloc_cell),
    .alloc_take          (alloc_take),
    .free_count          (free_count),
    .wr_valid            (wr_valid),
    .wr_ready            (wr_ready),
    .wr_cell             (wr_cell),
    .wr_half             (wr_half),
    .wr_data             (wr_data),
    .wr_mask             (wr_mask),
    .sp_rd_valid         (sp_rd_valid),
    .sp_rd_ready         (sp_rd_ready),
    .sp_rd_cell          (sp_rd_cell),
    .sp_rd_half          (sp_rd_half),
    .sp_rd_data_valid    (sp_rd_data_valid),
    .sp_rd_data          (sp_rd_data),
    .enq_valid           (enq_valid),
    .enq_ready           (enq_ready),
    .enq_desc            (enq_desc),
    .result_valid        (result_valid),
    .result              (result),
    .result_room         (result_room),
    .close_valid         (close_valid),
    .close_conn          (close_conn),
    .error_valid         (error_valid),
    .error_conn          (error_conn),
    .idle                (engine_idle),
    .evt_seg_accepted    (evt_seg_accepted),
    .evt_seg_dropped     (evt_seg_dropped),
    .evt_drop_cause      (evt_drop_cause),
    .evt_trim_bytes      (evt_trim_bytes),
    .evt_proto_error     (evt_proto_error),
    .evt_conn            (evt_conn),
    .evt_seq             (evt_seq)
  );

  rsm_write_back u_write_back (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (result_valid),
    .result         (result),
    .result_room    (result_room),
    .port_busy      (read_issue || !run),
    .write_valid    (write_valid),
    .write_record   (write_record),
    .newest_pending (newest_pending),
    .newest         (newest),
    .older_pending  (older_pending),
    .older          (older)
  );

  // MEMORY PORT
  // Commands and the sweep own the port while the pipeline is stopped.
  // Otherwise a state read takes any cycle and write-back takes the others.
  always_comb begin
    if (!run) begin
      state_enable = ctrl_state_enable;
      slot_enable = ctrl_slot_enable;
      memory_write = ctrl_write;
      memory_address = ctrl_address;
      state_write_data = ctrl_state_data;
      slot_row_write_data = '0;
      slot_aux_write_data = '0;
    end else if (read_issue) begin
      state_enable = 1'b1;
      slot_enable = 1'b1;
      memory_write = 1'b0;
      memory_address = read_conn;
      state_write_data = write_record.state;
      slot_row_write_data = write_record.slot_row;
      slot_aux_write_data = {16'd0, write_record.slot_valid};
    end else begin
      state_enable = write_valid;
      slot_enable = write_valid;
      memory_write = write_valid;
      memory_address = write_record.conn;
      state_write_data = write_record.state;
      slot_row_write_data = write_record.slot_row;
      slot_aux_write_data = {16'd0, write_record.slot_valid};
    end
  end

endmodule
