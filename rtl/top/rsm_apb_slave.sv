// APB slave in the pclk domain: local registers and the request to the core side.
module rsm_apb_slave
  import rsm_top_pkg::*;
(
  input  logic               pclk,
  input  logic               rst_n,
  input  logic               scan_en,

  // APB
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  // CROSSING TO THE CORE SIDE
  output logic               req,          // toggles once for every request
  output rsm_core_request_t  req_data,     // held while req differs from ack
  input  logic               ack,          // clk domain, follows req when answered
  input  rsm_core_response_t ack_data,     // held by the core side after ack toggles
  input  logic               alive,        // clk domain level
  output logic               alive_seen    // alive as this side sees it, back to the core side
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    CONFIRM
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        alive_sync;
  logic        answered;
  logic [9:0]  word;
  logic        start;
  logic        local_access;
  logic [31:0] local_rdata;
  logic        local_error;
  logic        local_write;
  logic        request_load;
  logic        request_clk;
  logic [10:0] cmd_conn;
  logic [31:0] cmd_seq;
  logic [5:0]  cmd_queue;

  // SYNCHRONIZERS
  // They are not reset, so they show the core side's levels as soon as the APB
  // reset has left its own synchronizer, two pclk edges after presetn rises.
  rsm_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  rsm_sync u_alive_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (alive),
    .q     (alive_sync)
  );

  assign alive_seen = alive_sync;
  assign answered = ack_sync == req;

  // DECODE
  // A transfer is served once: the cycle that completes it has pready high already.
  // Local registers answer in any state, because a core access never overlaps them.
  assign word = apb_paddr[11:2];
  assign start = apb_psel && !apb_pready;

  always_comb begin
    local_access = 1'b1;
    local_rdata = '0;
    local_error = 1'b0;
    case (word)
      ADDR_ID: begin
        local_rdata = ID_VALUE;
        local_error = apb_pwrite;
      end
      ADDR_CMD_CONN: begin
        local_rdata = {21'd0, cmd_conn};
      end
      ADDR_CMD_SEQ: begin
        local_rdata = cmd_seq;
      end
      ADDR_CMD_QUEUE: begin
        local_rdata = {26'd0, cmd_queue};
      end
      default: begin
        local_access = 1'b0;
      end
    endcase
  end

  // LOCAL REGISTERS, WRITTEN AS THE TRANSFER COMPLETES
  assign local_write = apb_psel && apb_penable && apb_pready && apb_pwrite;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cmd_conn <= '0;
      cmd_seq <= '0;
      cmd_queue <= '0;
    end else if (local_write) begin
      if (word == ADDR_CMD_CONN) begin
        cmd_conn <= apb_pwdata[10:0];
      end
      if (word == ADDR_CMD_SEQ) begin
        cmd_seq <= apb_pwdata;
      end
      if (word == ADDR_CMD_QUEUE) begin
        cmd_queue <= apb_pwdata[5:0];
      end
    end
  end

  // REQUEST
  // req and its data have no reset. An APB reset therefore never fakes a toggle,
  // and a request in flight stays valid until the core side answers it.
  assign request_load = rst_n && (state == IDLE) && start && !local_access && alive_sync && answered;

  rsm_clock_gate u_request_gate (
    .clk       (pclk),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req <= !req;
    req_data.addr <= word;
    req_data.write <= apb_pwrite;
    req_data.op <= apb_pwdata[1:0];
    req_data.conn <= cmd_conn;
    req_data.seq <= cmd_seq;
    req_data.queue <= cmd_queue;
  end

  // HANDSHAKE
  // A request is raised only while the acknowledge matches req, so no acknowledge
  // from before a reset of either side can answer it. An answer seen in WAIT_ACK is
  // only taken in the next cycle if alive is still high, so a core reset that reached
  // the synchronizer before the answer ends the access with an error.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;

      if (start && local_access) begin
        apb_pready <= 1'b1;
        apb_pslverr <= local_error;
        apb_prdata <= apb_pwrite ? 32'd0 : local_rdata;
      end

      unique case (state)
        IDLE: begin
          if (start && !local_access) begin
            if (!alive_sync) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (answered) begin
              state <= WAIT_ACK;
            end
          end
        end
        WAIT_ACK: begin
          if (!alive_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (answered) begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          apb_pready <= 1'b1;
          state <= IDLE;
          if (!alive_sync) begin
            apb_pslverr <= 1'b1;
          end else begin
            apb_pslverr <= ack_data.slverr;
            apb_prdata <= ack_data.rdata;
          end
        end
      endcase
    end
  end

endmodule
