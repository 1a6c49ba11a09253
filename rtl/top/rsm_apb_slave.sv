// APB slave in the pclk domain: local registers and the request to the core side.
module rsm_apb_slave
  import rsm_top_pkg::*;
(
  input  logic               pclk,
  input  logic               rst_n,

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
  output logic               req,
  output rsm_core_request_t  req_data,
  input  logic               ack,          // clk domain level
  input  rsm_core_response_t ack_data,     // held by the core side while ack is up
  input  logic               alive         // clk domain level
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    WAIT_ACK,
    WAIT_DROP
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        alive_sync;
  logic [1:0]  settle;
  logic [9:0]  word;
  logic        start;
  logic        local_access;
  logic [31:0] local_rdata;
  logic        local_error;
  logic [10:0] cmd_conn;
  logic [31:0] cmd_seq;
  logic [5:0]  cmd_queue;

  // SYNCHRONIZERS
  rsm_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  rsm_sync u_alive_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (alive),
    .q     (alive_sync)
  );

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
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cmd_conn <= '0;
      cmd_seq <= '0;
      cmd_queue <= '0;
    end else if (apb_psel && apb_penable && apb_pready && apb_pwrite) begin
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

  // HANDSHAKE
  // After reset no request is raised until the acknowledge has been seen low through the
  // whole synchronizer, so an acknowledge from before the reset cannot answer a new access.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      settle <= '0;
      req <= 1'b0;
      req_data <= '0;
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
      case (state)
        WAIT_LOW: begin
          if (settle != 2'd3) begin
            settle <= settle + 2'd1;
          end else if (!ack_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start && !local_access) begin
            if (!alive_sync) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              req <= 1'b1;
              req_data.addr <= word;
              req_data.write <= apb_pwrite;
              req_data.op <= apb_pwdata[1:0];
              req_data.conn <= cmd_conn;
              req_data.seq <= cmd_seq;
              req_data.queue <= cmd_queue;
              state <= WAIT_ACK;
            end
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= ack_data.slverr;
            apb_prdata <= ack_data.rdata;
            req <= 1'b0;
            state <= WAIT_DROP;
          end else if (!alive_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            req <= 1'b0;
            state <= WAIT_DROP;
          end
        end
        WAIT_DROP: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
