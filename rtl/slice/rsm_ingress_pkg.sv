// Packings and types of the ingress half of a slice.
package rsm_ingress_pkg;

  localparam logic [5:0] QUEUE_CLOSED = 6'd63;
  localparam int RESERVE_PER_GROUP = 5;

  // CONNECTION STATE WORD
  typedef struct packed {
    logic [3:0]  spare;
    logic [7:0]  flags;
    logic [24:0] msg_end;
    logic [2:0]  phase;
    logic [9:0]  desc_offset;
    logic [9:0]  island1_last;
    logic [9:0]  island1_first;
    logic [9:0]  island0_last;
    logic [9:0]  island0_first;
    logic [31:0] in_order;
    logic [5:0]  queue;
  } conn_word_t;

  // FRAMER PHASES
  localparam logic [2:0] PHASE_BODY_FIRST = 3'd5;
  localparam logic [2:0] PHASE_BODY_LATER = 3'd6;

  // STATE AND SLOT MAP OF ONE CONNECTION
  typedef struct packed {
    logic [7:0]        conn;
    conn_word_t        state;
    logic [15:0][7:0]  slot_row;  // cell bits 8:1 per slot
    logic [15:0]       slot_valid;
  } conn_record_t;

  // FRAMER STATE IN THE WORKING STAGE
  typedef struct packed {
    logic [24:0] start;       // D, low bits
    logic [2:0]  phase;
    logic [31:0] held;        // prefix bytes D to D+3, first in 31:24
    logic [7:0]  flags;
    logic [24:0] msg_end;
    logic [24:0] remain;      // body bytes from body_start to the message end
    logic [11:0] body_start;
  } frame_state_t;

  // SEGMENT HEADER
  typedef struct packed {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [10:0] bytes;
  } seg_header_t;

  // SEGMENT PLAN HANDED FROM THE TRACKER'S FIRST HALF
  typedef struct packed {
    logic [7:0]  conn;
    logic [11:0] seq_low;
    logic [10:0] bytes;
    logic [5:0]  last_beat;
    logic        extra_step;     // the last beat spills into one more half-cell
    logic        kept_empty;
    logic        in_sequence;
    logic        exposed;        // stored bytes become in order behind the segment
    logic [10:0] kept_first;
    logic [10:0] kept_end;
    logic [10:0] advance;
    logic [10:0] keep_low;       // kept bytes relative to seq with bits 4:0 cleared
    logic [10:0] keep_high;
    logic [15:0] touched;
    logic        touch0;
    logic        touch1;
    logic        before0;
    logic        third_island;
    logic        merge_far;
    logic        merge_near;
    logic [31:0] in_order_new;
  } seg_plan_t;

  // CONNECTION STATE LOADED INTO THE WORKING STAGE
  typedef struct packed {
    logic [5:0]        queue;
    logic [31:0]       in_order;
    logic [9:0]        island0_first;
    logic [9:0]        island0_last;
    logic [9:0]        island1_first;
    logic [9:0]        island1_last;
    frame_state_t      frame;
    logic [15:0][7:0]  slot_row;
    logic [15:0]       slot_valid;
  } conn_load_t;

endpackage
