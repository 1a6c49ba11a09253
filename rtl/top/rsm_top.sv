// Reassembler top: ingress steering, eight slices, egress arbiter, counters and APB registers.
module rsm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out,

  // INGRESS
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [10:0]  ing_conn,
  input  logic [31:0]  ing_seq,
  input  logic [10:0]  ing_bytes,
  output logic         ing_ack_valid,
  output logic [10:0]  ing_ack_conn,
  output logic [31:0]  ing_ack_seq,

  // EGRESS
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [255:0] egr_data,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [4:0]   egr_last_bytes,
  output logic [10:0]  egr_conn,
  output logic [5:0]   egr_queue,
  output logic [7:0]   egr_flags,
  output logic [31:0]  egr_msg_len,
  output logic [1:0]   egr_piece,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

endmodule
