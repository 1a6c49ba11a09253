// One stage of the egress merge chain: takes pieces from upstream and two slices in grant order.
module rsm_spine_egress_stage
  import rsm_top_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // GRANTS
  input  logic                grant_valid,
  input  logic [2:0]          grant_slice,

  // UPSTREAM STAGE
  input  logic                up_valid,
  input  rsm_egr_beat_t       up_beat,
  output logic                up_ready,

  // SLICE BUFFERS
  input  logic [1:0]          local_valid,
  input  rsm_msg_beat_t [1:0] local_beat,
  output logic [1:0]          local_pop,
  output logic [1:0]          local_pop_next,

  // DOWNSTREAM
  output logic                out_valid,
  output rsm_egr_beat_t       out_beat,
  input  logic                out_ready,
  output logic                beat_done,
  output logic                piece_done
);

  localparam int ORDER_DEPTH = GRANTS_AHEAD;
  localparam int INDEX_BITS = $clog2(ORDER_DEPTH);
  localparam bit PORT_STAGE = GROUP == 3;

  logic [ORDER_DEPTH-1:0][1:0] order;
  logic [INDEX_BITS-1:0]       order_write;
  logic [INDEX_BITS-1:0]       order_read;
  logic [INDEX_BITS:0]         order_count;
  logic                        order_push;
  logic [1:0]                  order_source;
  logic                        order_pop;
  logic                        from_upstream;   // order head, one-hot and registered
  logic [1:0]                  from_local;
  logic [INDEX_BITS:0]         order_count_next;
  logic [1:0]                  order_head_next;
  logic                        order_valid_next;
  logic [INDEX_BITS-1:0]       order_read_next;

  logic                        head_valid;
  logic                        skid_valid;
  logic                        take_up;
  logic                        push;
  rsm_egr_beat_t               in_beat;
  logic                        head_free;
  logic                        skid_valid_next;
  logic                        ready_next;

  // GRANT DECODE
  always_comb begin
    order_push = 1'b0;
    order_source = SOURCE_UPSTREAM;
    if (grant_valid) begin
      if (grant_slice[2:1] == 2'(GROUP)) begin
        order_push = 1'b1;
        order_source = grant_slice[0] ? SOURCE_LOCAL_1 : SOURCE_LOCAL_0;
      end else if (grant_slice[2:1] < 2'(GROUP)) begin
        order_push = 1'b1;
      end
    end
  end

  // ORDER FIFO
  // The head entry is kept decoded in its own register, so that the source select
  // of the beat registers never goes through the FIFO read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      from_upstream <= 1'b0;
      from_local <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 1'b1;
      end
      order_read <= order_read_next;
      order_count <= order_count_next;
      from_upstream <= order_valid_next && (order_head_next == SOURCE_UPSTREAM);
      from_local[0] <= order_valid_next && (order_head_next == SOURCE_LOCAL_0);
      from_local[1] <= order_valid_next && (order_head_next == SOURCE_LOCAL_1);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_write] <= order_source;
    end
  end

  // SOURCE SELECT
  assign take_up = up_valid && up_ready;
  assign local_pop[0] = from_local[0] && !skid_valid && local_valid[0];
  assign local_pop[1] = from_local[1] && !skid_valid && local_valid[1];
  assign push = take_up || (|local_pop);

  always_comb begin
    in_beat = up_beat;
    if (!from_upstream) begin
      in_beat.msg = from_local[1] ? local_beat[1] : local_beat[0];
      in_beat.slice = {2'(GROUP), from_local[1]};
    end
  end

  // A piece leaves the order FIFO with its last beat
  assign order_pop = push && in_beat.msg.eop;

  // NEXT ORDER HEAD
  always_comb begin
    order_count_next = order_count + (INDEX_BITS+1)'(order_push) - (INDEX_BITS+1)'(order_pop);
    order_read_next = order_read + INDEX_BITS'(order_pop);
    order_valid_next = order_count_next != '0;
    if (order_count - (INDEX_BITS+1)'(order_pop) != '0) begin
      order_head_next = order[order_read_next];
    end else begin
      order_head_next = order_source;
    end
  end

  // SKID BUFFER
  assign out_valid = head_valid;
  assign head_free = !head_valid || out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else if (push) begin
      skid_valid_next = 1'b1;
    end
  end

  assign ready_next = !skid_valid_next;

  // The receiving buffers size their ready on the beat that this stage will take next cycle
  assign local_pop_next[0] = ready_next && order_valid_next && (order_head_next == SOURCE_LOCAL_0);
  assign local_pop_next[1] = ready_next && order_valid_next && (order_head_next == SOURCE_LOCAL_1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      up_ready <= 1'b0;
      beat_done <= 1'b0;
      piece_done <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid_next;
      up_ready <= (GROUP != 0) && ready_next && order_valid_next && (order_head_next == SOURCE_UPSTREAM);
      beat_done <= push;
      piece_done <= order_pop;
    end
  end

  // BEAT REGISTERS
  // At the egress port out_ready is egr_ready, which arrives late in the cycle.
  // There the head and skid are two entries with a read and a write pointer,
  // so egr_ready reaches only the read pointer and the valid bits, never a
  // clock gate enable or the select of a wide register. A push never meets a
  // full skid entry, because both the pops and up_ready need it empty.
  if (PORT_STAGE) begin : g_port_entries
    logic [1:0]                entry_sop;   // reset, so that sop and eop are never unknown
    logic [1:0]                entry_eop;
    logic                      write_pointer;
    logic                      read_pointer;
    logic [1:0]                entry_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        entry_sop <= '0;
        entry_eop <= '0;
      end else begin
        if (push) begin
          write_pointer <= !write_pointer;
          entry_sop[write_pointer] <= in_beat.msg.sop;
          entry_eop[write_pointer] <= in_beat.msg.eop;
        end
        if (head_valid && out_ready) begin
          read_pointer <= !read_pointer;
        end
      end
    end

    for (genvar index = 0; index < 2; index++) begin : g_entry
      rsm_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (push && (write_pointer == 1'(index))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[index])
      );

      rsm_egr_beat_t value;

      always_ff @(posedge entry_clk[index]) begin
        value <= in_beat;
      end
    end

    always_comb begin
      out_beat = read_pointer ? g_entry[1].value : g_entry[0].value;
      out_beat.msg.sop = entry_sop[read_pointer];
      out_beat.msg.eop = entry_eop[read_pointer];
    end
  end else begin : g_spine_registers
    logic                      head_load;
    logic                      skid_load;
    logic                      head_sop;
    logic                      head_eop;
    rsm_egr_beat_t             head;
    rsm_egr_beat_t             skid;
    logic                      head_clk;
    logic                      skid_clk;

    // Framing bits are reset so that no unknown sop or eop moves down the spine after reset
    assign head_load = head_free && (skid_valid || push);
    assign skid_load = !head_free && push;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_sop <= 1'b0;
        head_eop <= 1'b0;
      end else if (head_load) begin
        head_sop <= skid_valid ? skid.msg.sop : in_beat.msg.sop;
        head_eop <= skid_valid ? skid.msg.eop : in_beat.msg.eop;
      end
    end

    rsm_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    rsm_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= skid_valid ? skid : in_beat;
    end

    always_ff @(posedge skid_clk) begin
      skid <= in_beat;
    end

    always_comb begin
      out_beat = head;
      out_beat.msg.sop = head_sop;
      out_beat.msg.eop = head_eop;
    end
  end

endmodule
