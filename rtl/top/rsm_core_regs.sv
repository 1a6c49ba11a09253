// Core-side registers: request crossing from the APB side, status, commands and counter reads.
module rsm_core_regs
  import rsm_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // CROSSING FROM THE APB SIDE
  input  logic                    req,          // pclk domain level
  input  rsm_core_request_t       req_data,     // held by the APB side while req is up
  output logic                    ack,
  output rsm_core_response_t      ack_data,     // held while ack is up
  output logic                    alive,        // out of reset and past the post-reset wait

  // STATUS SOURCES
  input  logic [7:0]              initialized,

  // COMMANDS TO THE SLICES
  output logic [7:0]              cmd_load,
  output logic [1:0]              cmd_op,
  output logic [7:0]              cmd_conn,
  output logic [31:0]             cmd_seq,
  output logic [5:0]              cmd_queue,
  input  logic [7:0]              cmd_taken,

  // COUNTERS
  input  logic [7:0][6:0][31:0]   count,
  input  logic [3:0]              ack_lost_step
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    EXEC,
    ANSWER
  } state_t;

  state_t            state;
  logic              req_sync;
  logic [1:0]        settle;
  rsm_core_request_t request;
  logic [7:0]        busy;
  logic [31:0]       ack_lost;
  logic [2:0]        target;
  logic              command_ok;
  logic [31:0]       read_value;
  logic              read_error;
  logic [3:0]        lost_q;

  // REQUEST SYNCHRONIZER
  rsm_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // COMMAND CHECK
  assign target = request.conn[2:0];
  assign command_ok = !busy[target] && ((request.op == 2'd2) || ((request.op == 2'd1) && (request.queue != 6'd63)));

  // READ DECODE
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (request.addr == ADDR_STATUS) begin
      read_value = {16'd0, initialized, busy};
    end else if (request.addr == ADDR_ACK_LOST) begin
      read_value = ack_lost;
    end else if ((request.addr[9:6] == 4'b0001) && (request.addr[2:0] != 3'd7)) begin
      read_value = count[request.addr[5:3]][request.addr[2:0]];
    end else begin
      read_error = 1'b1;
    end
  end

  // HANDSHAKE
  // After reset the request is not taken until it has been seen low through the whole
  // synchronizer, so a request left up from before the reset is never executed again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      settle <= '0;
      alive <= 1'b0;
      ack <= 1'b0;
      ack_data <= '0;
      request <= '0;
      cmd_load <= '0;
    end else begin
      cmd_load <= '0;
      case (state)
        WAIT_LOW: begin
          if (settle != 2'd3) begin
            settle <= settle + 2'd1;
          end else if (!req_sync) begin
            alive <= 1'b1;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            request <= req_data;
            state <= EXEC;
          end
        end
        EXEC: begin
          if (!req_sync) begin
            state <= IDLE;
          end else if (request.write) begin
            ack <= 1'b1;
            ack_data.rdata <= '0;
            state <= ANSWER;
            if ((request.addr == ADDR_CMD_OP) && command_ok) begin
              ack_data.slverr <= 1'b0;
              cmd_load[target] <= 1'b1;
            end else begin
              ack_data.slverr <= 1'b1;
            end
          end else begin
            ack <= 1'b1;
            ack_data.rdata <= read_value;
            ack_data.slverr <= read_error;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // COMMAND BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_op <= '0;
      cmd_conn <= '0;
      cmd_seq <= '0;
      cmd_queue <= '0;
    end else if ((state == EXEC) && req_sync && request.write) begin
      cmd_op <= request.op;
      cmd_conn <= request.conn[10:3];
      cmd_seq <= request.seq;
      cmd_queue <= request.queue;
    end
  end

  // BUSY BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~cmd_taken) | cmd_load;
    end
  end

  // ACKNOWLEDGE LOSSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= '0;
      ack_lost <= '0;
    end else begin
      lost_q <= ack_lost_step;
      ack_lost <= ack_lost + 32'(lost_q);
    end
  end

endmodule
