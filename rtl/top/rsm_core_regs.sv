// Core-side registers: request crossing from the APB side, status, commands and counter reads.
module rsm_core_regs
  import rsm_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // CROSSING FROM THE APB SIDE
  input  logic                    req,          // pclk domain, toggles once for every request
  input  rsm_core_request_t       req_data,     // held by the APB side while req differs from ack
  output logic                    ack,          // set equal to req when the request is answered
  output rsm_core_response_t      ack_data,     // held until the next answer
  output logic                    alive,        // out of reset and past the post-reset wait
  input  logic                    alive_seen,   // pclk domain, alive as the APB side sees it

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

  typedef enum logic [2:0] {
    WAIT_SEEN,
    SETTLE_REQ,
    RAISE,
    IDLE,
    DECODE,
    EXEC
  } state_t;

  state_t            state;
  logic              req_sync;
  logic              seen_sync;
  logic [1:0]        settle;
  logic              pending;
  rsm_core_request_t request;
  logic              request_clk;
  logic              answer;
  logic              stale;
  rsm_core_response_t response;
  logic              answer_clk;
  logic              command_write;
  logic              command_clk;
  logic [7:0]        busy;
  logic [31:0]       ack_lost;
  logic [2:0]        target;
  logic              command_ok;
  logic [31:0]       read_value;
  logic              read_error;
  logic              decode_clk;
  logic [7:0][6:0]   read_counter;   // one-hot, all zero unless a counter is read
  logic              read_status;
  logic              read_ack_lost;
  logic [3:0]        lost_q;

  // SYNCHRONIZERS
  // They are not reset, so they show the APB side's levels as soon as the core
  // reset has left its own synchronizer.
  rsm_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  rsm_sync u_seen_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (alive_seen),
    .q     (seen_sync)
  );

  assign pending = req_sync != ack;

  // COMMAND CHECK
  assign target = request.conn[2:0];
  assign command_ok = !busy[target] && ((request.op == 2'd2) || ((request.op == 2'd1) && (request.queue != 6'd63)));

  // READ DECODE
  // The address is decoded into one-hot selects in a cycle of its own, so that
  // EXEC holds only the AND-OR of the counters in front of ack_data. One select
  // for each counter keeps the fan-out of every select bit at 32.
  rsm_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (rst_n && (state == DECODE)),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    read_status <= request.addr == ADDR_STATUS;
    read_ack_lost <= request.addr == ADDR_ACK_LOST;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 7; k++) begin
        read_counter[s][k] <= (request.addr[9:6] == 4'b0001) && (request.addr[5:3] == 3'(s)) && (request.addr[2:0] == 3'(k));
      end
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    if (read_status) begin
      read_value = {16'd0, initialized, busy};
    end
    if (read_ack_lost) begin
      read_value = read_value | ack_lost;
    end
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 7; k++) begin
        if (read_counter[s][k]) begin
          read_value = read_value | count[s][k];
        end
      end
    end
    read_error = !(read_status || read_ack_lost || (|read_counter));
  end

  // HANDSHAKE
  // After reset the core side first waits until the APB side has seen alive low, so
  // even a short reset ends the access in flight there. A request still pending
  // after that is from before the reset, and it is answered with an error and
  // never executed. alive rises four cycles after that answer, so the APB side
  // sees the answer first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_SEEN;
      settle <= '0;
      alive <= 1'b0;
    end else begin
      if ((state == SETTLE_REQ) || (state == RAISE)) begin
        settle <= settle + 2'd1;
      end
      unique case (state)
        WAIT_SEEN: begin
          settle <= '0;
          if (!seen_sync) begin
            state <= SETTLE_REQ;
          end
        end
        SETTLE_REQ: begin
          if (settle == 2'd3) begin
            settle <= '0;
            state <= RAISE;
          end
        end
        RAISE: begin
          if (settle == 2'd3) begin
            alive <= 1'b1;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (pending) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXEC;
        end
        EXEC: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST CAPTURE
  rsm_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (rst_n && (state == IDLE) && pending),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= req_data;
  end

  // ANSWER
  // ack and its data have no reset, so a core reset never changes the level that
  // the APB side is waiting on.
  assign stale = (state == SETTLE_REQ) && (settle == 2'd3) && pending;
  assign answer = rst_n && ((state == EXEC) || stale);

  always_comb begin
    response.rdata = '0;
    response.slverr = 1'b1;
    if (state == EXEC) begin
      if (request.write) begin
        response.slverr = !((request.addr == ADDR_CMD_OP) && command_ok);
      end else begin
        response.rdata = read_value;
        response.slverr = read_error;
      end
    end
  end

  rsm_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack <= req_sync;
    ack_data <= response;
  end

  // COMMAND BUS
  assign command_write = rst_n && (state == EXEC) && request.write && (request.addr == ADDR_CMD_OP) && command_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_load <= '0;
    end else begin
      cmd_load <= '0;
      if (command_write) begin
        cmd_load[target] <= 1'b1;
      end
    end
  end

  rsm_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_write),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_op <= request.op;
    cmd_conn <= request.conn[10:3];
    cmd_seq <= request.seq;
    cmd_queue <= request.queue;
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
