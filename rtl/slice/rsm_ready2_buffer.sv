// Port register and skid buffer for a stream whose ready acts two cycles late.
module rsm_ready2_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             port_valid,
  input  logic [WIDTH-1:0] port_data,
  output logic             port_ready,
  input  logic             allow,        // a new permission may be given

  output logic             arrived_valid,
  output logic [WIDTH-1:0] arrived_data,
  output logic             permits_out,  // permissions given whose transfer may still come

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take,
  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic             in_valid;
  logic             in_fresh;        // the transfer arrived in this cycle
  logic             in_hold;         // the transfer waits for room in the skid
  logic [WIDTH-1:0] in_data;
  logic [WIDTH-1:0] store [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic             ready_last;
  logic             ready_before;
  logic             push;
  logic             pop;
  logic             bypass;
  logic [POINTER_BITS+2:0] demand;
  logic             held_next;

  // PORT REGISTER
  // The port register is one more entry: a transfer stays in it while the
  // skid is full, and no permitted transfer can arrive behind it then. It
  // waits even when the head pops in that cycle, so its enable comes from
  // registers and does not wait for the port valid or the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_fresh <= 1'b0;
      in_hold <= 1'b0;
    end else begin
      in_fresh <= port_valid;
      in_hold <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_next) begin
      in_data <= port_data;
    end
  end

  assign in_valid = in_fresh || in_hold;

  assign arrived_valid = in_fresh;
  assign arrived_data = in_data;

  // HEAD
  assign head_valid = (count != '0) || in_valid;
  assign head_data = (count != '0) ? store[read_pointer] : in_data;
  assign empty = (count == '0) && !in_valid;

  // SKID ENTRIES
  assign pop = (count != '0) && head_take;
  assign bypass = in_valid && (count == '0) && head_take;
  assign held_next = in_valid && (count == (POINTER_BITS+1)'(DEPTH));
  assign push = in_valid && !bypass && !held_next;
  assign count_next = count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count_next;
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= in_data;
    end
  end

  // READY
  // Three permissions can be in flight when ready falls, so a new one is
  // given only if the skid and the port register hold them all without any
  // pop.
  assign demand = {2'b00, count_next} + (POINTER_BITS+3)'(held_next) + (POINTER_BITS+3)'(ready_before) + (POINTER_BITS+3)'(ready_last) + (POINTER_BITS+3)'(port_ready) + 1'b1;
  assign permits_out = port_ready || ready_last || ready_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      ready_last <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      port_ready <= allow && (demand <= (POINTER_BITS+3)'(DEPTH + 1));
      ready_last <= port_ready;
      ready_before <= ready_last;
    end
  end

endmodule
