// Beat formats carried along the spine of the top.
package rsm_top_pkg;

  // SEGMENT BEAT, INGRESS SPINE
  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [7:0]   conn;     // connection within the slice
    logic [31:0]  seq;
    logic [10:0]  bytes;
    logic [2:0]   slice;    // destination, held for every beat of the segment
  } rsm_seg_beat_t;

  // MESSAGE BEAT, AS RECEIVED FROM A SLICE
  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   last_bytes;
    logic [7:0]   conn;
    logic [5:0]   queue;
    logic [7:0]   flags;
    logic [23:0]  msg_len;    // a body is shorter than 2^24 bytes
    logic [1:0]   piece;
  } rsm_msg_beat_t;

  // MESSAGE BEAT, EGRESS SPINE
  typedef struct packed {
    rsm_msg_beat_t msg;
    logic [2:0]    slice;
  } rsm_egr_beat_t;

  // EGRESS MERGE SOURCES
  localparam logic [1:0] SOURCE_UPSTREAM = 2'd0;
  localparam logic [1:0] SOURCE_LOCAL_0 = 2'd1;
  localparam logic [1:0] SOURCE_LOCAL_1 = 2'd2;

  // EGRESS GRANTS IN FLIGHT
  localparam int GRANTS_AHEAD = 8;
  localparam int BEATS_AHEAD = 8;     // granted beats short of the last stage that hold the next grant

  // REGISTER MAP, WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CMD_CONN = 10'h002;
  localparam logic [9:0] ADDR_CMD_SEQ = 10'h003;
  localparam logic [9:0] ADDR_CMD_QUEUE = 10'h004;
  localparam logic [9:0] ADDR_CMD_OP = 10'h005;
  localparam logic [9:0] ADDR_ACK_LOST = 10'h080;
  localparam logic [31:0] ID_VALUE = 32'h52534D01;

  // CORE REQUEST, HELD BY THE APB SIDE WHILE ITS REQUEST IS UP
  typedef struct packed {
    logic [9:0]  addr;
    logic        write;
    logic [1:0]  op;
    logic [10:0] conn;
    logic [31:0] seq;
    logic [5:0]  queue;
  } rsm_core_request_t;

  // CORE RESPONSE, HELD BY THE CORE SIDE WHILE ITS ACKNOWLEDGE IS UP
  typedef struct packed {
    logic [31:0] rdata;
    logic        slverr;
  } rsm_core_response_t;

endpackage
