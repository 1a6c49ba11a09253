// Storage whose core reset is held low for at least RESET_CYCLES cycles once it falls.
module rsm_storage_reset_view
  import rsm_slice_pkg::*;
#(
  parameter int RESET_CYCLES = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // MESSAGES OUT
  output logic            msg_valid,
  input  logic            msg_ready,
  output logic [255:0]    msg_data,
  output logic            msg_sop,
  output logic            msg_eop,
  output logic [4:0]      msg_last_bytes,
  output logic [4:0]      msg_beats,
  output logic [7:0]      msg_conn,
  output logic [5:0]      msg_queue,
  output logic [7:0]      msg_flags,
  output logic [31:0]     msg_len,
  output logic [1:0]      msg_piece,
  output logic            evt_msg_out,

  // FREE MAP
  output logic [1:0]      alloc_valid,
  output logic [1:0][8:0] alloc_cell,
  input  logic [1:0]      alloc_take,
  output logic [1:0][9:0] free_count,
  input  logic            release_valid,
  input  logic [8:0]      release_cell,

  // CELL STORE WRITE
  input  logic            wr_valid,
  output logic            wr_ready,
  input  logic [8:0]      wr_cell,
  input  logic            wr_half,
  input  logic [255:0]    wr_data,
  input  logic [31:0]     wr_mask,

  // SLOW-PATH READ
  input  logic            sp_rd_valid,
  output logic            sp_rd_ready,
  input  logic [8:0]      sp_rd_cell,
  input  logic            sp_rd_half,
  output logic            sp_rd_data_valid,
  output logic [255:0]    sp_rd_data,

  // ENQUEUE
  input  logic            enq_valid,
  output logic            enq_ready,
  input  rsm_desc_t       enq_desc,
  output logic            egress_idle
);
  // RESET HOLD
  // The input is registered first, so that one edge decides the reset for every register.
  logic       rst_q;
  logic [3:0] low_cycles;
  logic       held_rst_n;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign held_rst_n = rst_q && (low_cycles == '0 || low_cycles >= 4'(RESET_CYCLES));

  always_ff @(posedge clk) begin
    if (held_rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles >= 4'(RESET_CYCLES)) begin
      low_cycles <= 4'(RESET_CYCLES);
    end else begin
      low_cycles <= low_cycles + 4'd1;
    end
  end

  rsm_storage u_storage (
    .rst_n (held_rst_n),
    .*
  );

endmodule
