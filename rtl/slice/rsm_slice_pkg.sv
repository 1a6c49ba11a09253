// Types shared by the units of a slice.
package rsm_slice_pkg;

  localparam int CELLS = 512;
  localparam int CELL_BITS = 9;
  localparam int DESC_CELLS = 10;

  // COMPLETED-MESSAGE DESCRIPTOR
  typedef struct packed {
    logic [7:0]                             conn;
    logic [5:0]                             queue;
    logic [7:0]                             flags;
    logic [31:0]                            msg_len;
    logic [1:0]                             piece;        // first, last
    logic [9:0]                             piece_bytes;
    logic [5:0]                             body_offset;
    logic [3:0]                             cell_count;
    logic [DESC_CELLS-1:0]                  read_mask;
    logic [DESC_CELLS-1:0]                  free_mask;
    logic [DESC_CELLS-1:0][CELL_BITS-1:0]   cells;
  } rsm_desc_t;

  // DROP CAUSES
  localparam logic [1:0] DROP_CLOSED = 2'd0;
  localparam logic [1:0] DROP_ISLAND = 2'd1;
  localparam logic [1:0] DROP_CELLS = 2'd2;

  // CONFIGURATION OPERATIONS
  localparam logic [1:0] CFG_OPEN = 2'd1;
  localparam logic [1:0] CFG_CLOSE = 2'd2;

endpackage
