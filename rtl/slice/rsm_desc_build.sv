// Descriptor of the piece that ends at the framer boundary, and the slots it retires.
module rsm_desc_build
  import rsm_slice_pkg::*;
  import rsm_ingress_pkg::*;
(
  input  logic [7:0]        conn,
  input  logic [5:0]        queue,
  input  frame_state_t      state,
  input  logic [11:0]       boundary,
  input  logic              piece_last,
  input  logic              last_clear,     // nothing past the boundary in the last cell
  input  logic [15:0][7:0]  slot_row,
  output rsm_desc_t         desc,
  output logic [15:0]       retire
);

  logic [3:0]  first_cell;
  logic [11:0] boundary_before;
  logic [3:0]  last_index;
  logic [3:0]  body_index;
  logic [9:0]  piece_bytes;
  logic        ends_aligned;
  logic [DESC_CELLS-1:0] free_mask;

  assign first_cell = state.start[9:6];
  assign boundary_before = boundary - 12'd1;
  assign last_index = boundary_before[9:6] - first_cell;
  assign body_index = state.body_start[9:6] - first_cell;
  assign piece_bytes = piece_last ? state.remain[9:0] : 10'd512;
  assign ends_aligned = boundary[5:0] == '0;

  always_comb begin
    desc = '0;
    desc.conn = conn;
    desc.queue = queue;
    desc.flags = state.flags;
    desc.msg_len = {7'd0, state.remain};
    desc.piece = {state.phase == PHASE_BODY_FIRST, piece_last};
    desc.piece_bytes = piece_bytes;
    desc.body_offset = state.body_start[5:0];
    desc.cell_count = last_index + 4'd1;
    for (int index = 0; index < DESC_CELLS; index++) begin
      if (4'(index) <= last_index) begin
        desc.cells[index] = {slot_row[4'(first_cell + 4'(index))], index[0] ^ first_cell[0]};
      end
      desc.read_mask[index] = (piece_bytes != '0) && (4'(index) >= body_index) && (4'(index) <= last_index);
      free_mask[index] = (4'(index) < last_index) || ((4'(index) == last_index) && (ends_aligned || last_clear));
    end
    desc.free_mask = free_mask;
  end

  // SLOTS HANDED TO THE DESCRIPTOR
  always_comb begin
    retire = '0;
    for (int index = 0; index < DESC_CELLS; index++) begin
      retire[4'(first_cell + 4'(index))] = free_mask[index];
    end
  end

endmodule
