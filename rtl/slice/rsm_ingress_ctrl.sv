// Initialization sweep, connection commands and the return of a closed connection's cells.
module rsm_ingress_ctrl
  import rsm_slice_pkg::*;
  import rsm_ingress_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  output logic              run,

  // SEGMENT ORDER
  input  logic              seg_arrived_sop,
  input  logic              cmd_arrived,
  input  logic              head_took_sop,
  input  logic              head_took_eop,
  output logic              sop_allow,
  output logic              port_allow,
  input  logic              pipeline_idle,     // stages, write-back and enqueue empty

  // COMMANDS
  input  logic              cmd_valid,
  input  logic [1:0]        cmd_op,
  input  logic [7:0]        cmd_conn,
  input  logic [31:0]       cmd_seq,
  input  logic [5:0]        cmd_queue,
  output logic              cmd_take,
  output logic              close_valid,
  output logic [7:0]        close_conn,

  // PROTOCOL ERRORS
  input  logic              error_valid,
  input  logic [7:0]        error_conn,

  // MEMORY ACCESS
  output logic              mem_state_enable,
  output logic              mem_slot_enable,
  output logic              mem_write,
  output logic [7:0]        mem_address,
  output conn_word_t        mem_state_data,
  input  conn_word_t        mem_state_read,
  input  logic [15:0][7:0]  mem_slot_row_read,
  input  logic [15:0]       mem_slot_valid_read,

  // FREE MAP AND QUEUE
  input  logic              egress_idle,
  output logic              release_valid,
  output logic [8:0]        release_cell
);

  typedef enum logic [3:0] {
    CTRL_INIT,
    CTRL_RUN,
    CTRL_CMD_READ,
    CTRL_CMD_CAPTURE,
    CTRL_CMD_DECIDE,
    CTRL_REL_SETTLE,
    CTRL_REL_WAIT,
    CTRL_REL_READ,
    CTRL_REL_CAPTURE,
    CTRL_REL_FREE,
    CTRL_REL_WRITE
  } ctrl_state_t;

  localparam int RELEASE_DEPTH = 16;

  ctrl_state_t        state;
  logic [7:0]         sweep;
  logic [3:0]         slot;
  logic [1:0]         settle;
  logic [5:0]         cmd_state_queue;   // queue field of the addressed connection
  logic [15:0][7:0]   free_row;
  logic [15:0]        free_valid;

  // RELEASE LIST
  logic [7:0]         release_list [RELEASE_DEPTH];
  logic [3:0]         release_read;
  logic [3:0]         release_write;
  logic [4:0]         release_count;
  logic               release_push;
  logic [7:0]         release_push_conn;
  logic               release_pop;
  logic [7:0]         release_conn;
  logic               close_now;

  assign release_conn = release_list[release_read];
  assign close_now = (state == CTRL_CMD_DECIDE) && (cmd_op == CFG_CLOSE) && (cmd_state_queue != QUEUE_CLOSED);
  assign release_push = close_now || error_valid;
  assign release_push_conn = close_now ? cmd_conn : error_conn;
  assign release_pop = (state == CTRL_REL_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_read <= '0;
      release_write <= '0;
      release_count <= '0;
    end else begin
      if (release_push) begin
        release_write <= release_write + 4'd1;
      end
      if (release_pop) begin
        release_read <= release_read + 4'd1;
      end
      release_count <= release_count + 5'(release_push) - 5'(release_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_list[release_write] <= release_push_conn;
    end
  end

  // COMMAND FENCES
  // A command takes effect after every segment whose first beat reached
  // the port before it (or with it), so each command records the count of
  // first beats seen at its arrival and the head stops there.
  logic [7:0]         arrived_count;
  logic [7:0]         arrived_count_next;
  logic [7:0]         taken_count;
  logic [7:0]         fence [4];
  logic [1:0]         fence_read;
  logic [1:0]         fence_write;
  logic               head_mid;
  logic               fence_pending;     // the head command arrives in this cycle
  logic               at_fence;

  assign arrived_count_next = arrived_count + 8'(seg_arrived_sop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_count <= '0;
      taken_count <= '0;
      fence_read <= '0;
      fence_write <= '0;
      head_mid <= 1'b0;
    end else begin
      arrived_count <= arrived_count_next;
      if (head_took_sop) begin
        taken_count <= taken_count + 8'd1;
      end
      if (head_took_sop && !head_took_eop) begin
        head_mid <= 1'b1;
      end else if (head_took_eop) begin
        head_mid <= 1'b0;
      end
      if (cmd_arrived) begin
        fence_write <= fence_write + 2'd1;
      end
      if (cmd_take) begin
        fence_read <= fence_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_arrived) begin
      fence[fence_write] <= arrived_count_next;
    end
  end

  // A command that reaches the head in its arrival cycle has no entry yet,
  // since the entry is written at the end of that cycle, so it waits there
  // for one cycle.
  assign fence_pending = cmd_arrived && (fence_read == fence_write);
  assign at_fence = cmd_valid && !fence_pending && (taken_count == fence[fence_read]);
  assign sop_allow = (release_count == '0) && !at_fence;
  assign run = state == CTRL_RUN;
  assign port_allow = state != CTRL_INIT;

  // SEQUENCE
  logic               drained;

  assign drained = pipeline_idle && !head_mid && ((release_count != '0) || at_fence);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CTRL_INIT;
      sweep <= '0;
    end else begin
      case (state)
        CTRL_INIT: begin
          sweep <= sweep + 8'd1;
          if (sweep == 8'd255) begin
            state <= CTRL_RUN;
          end
        end
        CTRL_RUN: begin
          if (drained && (release_count != '0)) begin
            state <= CTRL_REL_SETTLE;
          end else if (drained && cmd_valid) begin
            state <= CTRL_CMD_READ;
          end
        end
        CTRL_CMD_READ: begin
          state <= CTRL_CMD_CAPTURE;
        end
        CTRL_CMD_CAPTURE: begin
          state <= CTRL_CMD_DECIDE;
        end
        CTRL_CMD_DECIDE: begin
          state <= CTRL_RUN;
        end
        CTRL_REL_SETTLE: begin
          if (settle == 2'd3) begin
            state <= CTRL_REL_WAIT;
          end
        end
        CTRL_REL_WAIT: begin
          if (egress_idle) begin
            state <= CTRL_REL_READ;
          end
        end
        CTRL_REL_READ: begin
          state <= CTRL_REL_CAPTURE;
        end
        CTRL_REL_CAPTURE: begin
          state <= CTRL_REL_FREE;
        end
        CTRL_REL_FREE: begin
          if (slot == 4'd15) begin
            state <= CTRL_REL_WRITE;
          end
        end
        CTRL_REL_WRITE: begin
          state <= CTRL_RUN;
        end
        default: begin
          state <= CTRL_RUN;
        end
      endcase
    end
  end

  // The queue's idle flag is registered on its side, so it is trusted only
  // a few cycles after the last enqueue.
  always_ff @(posedge clk) begin
    if (state == CTRL_REL_SETTLE) begin
      settle <= settle + 2'd1;
    end else begin
      settle <= '0;
    end
    if (state == CTRL_REL_FREE) begin
      slot <= slot + 4'd1;
    end else begin
      slot <= '0;
    end
    if (state == CTRL_CMD_CAPTURE) begin
      cmd_state_queue <= mem_state_read.queue;
    end
    if (state == CTRL_REL_CAPTURE) begin
      free_row <= mem_slot_row_read;
      free_valid <= mem_slot_valid_read;
    end
  end

  assign cmd_take = state == CTRL_CMD_DECIDE;
  assign close_valid = close_now;
  assign close_conn = cmd_conn;

  // MEMORY ACCESS
  // A close writes the same word as the sweep. Nothing of a closed
  // connection's state is read again, because its segments are dropped
  // before they are worked and an open writes a new word.
  conn_word_t         open_word;

  always_comb begin
    open_word = '0;
    open_word.queue = cmd_queue;
    open_word.in_order = cmd_seq;
  end

  always_comb begin
    mem_state_enable = 1'b0;
    mem_slot_enable = 1'b0;
    mem_write = 1'b0;
    mem_address = cmd_conn;
    mem_state_data = '0;
    mem_state_data.queue = QUEUE_CLOSED;
    case (state)
      CTRL_INIT: begin
        mem_state_enable = 1'b1;
        mem_slot_enable = 1'b1;
        mem_write = 1'b1;
        mem_address = sweep;
      end
      CTRL_CMD_READ: begin
        mem_state_enable = 1'b1;
      end
      CTRL_CMD_DECIDE: begin
        if ((cmd_op == CFG_OPEN) && (cmd_state_queue == QUEUE_CLOSED)) begin
          mem_state_enable = 1'b1;
          mem_slot_enable = 1'b1;
          mem_write = 1'b1;
          mem_state_data = open_word;
        end else if (close_now) begin
          mem_state_enable = 1'b1;
          mem_write = 1'b1;
        end
      end
      CTRL_REL_READ: begin
        mem_slot_enable = 1'b1;
        mem_address = release_conn;
      end
      CTRL_REL_WRITE: begin
        mem_slot_enable = 1'b1;
        mem_write = 1'b1;
        mem_address = release_conn;
      end
      default: begin
      end
    endcase
  end

  // CELL RETURN
  assign release_valid = (state == CTRL_REL_FREE) && free_valid[slot];
  assign release_cell = {free_row[slot], slot[0]};

endmodule
