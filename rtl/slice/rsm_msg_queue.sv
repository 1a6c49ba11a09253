// Completed-message queue with a ring of prefetched head beats for its oldest entries.
module rsm_msg_queue
  import rsm_slice_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int PTR_BITS = $clog2(DEPTH),
  parameter int PREFETCH_TAG_BITS = PTR_BITS + 12,
  parameter int HEAD_SLOTS = 7
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // ENQUEUE
  input  logic                         enq_valid,
  output logic                         enq_ready,
  input  rsm_desc_t                    enq_desc,
  output logic                         egress_idle,

  // PREFETCH READ
  output logic                         prefetch_valid,
  output logic [3:0]                   prefetch_need,
  output logic [3:0][7:0]              prefetch_row,
  output logic [3:0]                   prefetch_group,
  output logic [PREFETCH_TAG_BITS-1:0] prefetch_tag,
  output logic                         prefetch_yield,
  input  logic                         prefetch_grant,
  input  logic                         prefetch_return_valid,
  input  logic [PREFETCH_TAG_BITS-1:0] prefetch_return_tag,
  input  logic [511:0]                 prefetch_return_data,

  // HEAD ENTRY
  output logic                         head_ready,
  output logic [7:0]                   head_conn,
  output logic [5:0]                   head_queue,
  output logic [7:0]                   head_flags,
  output logic [23:0]                  head_msg_len,
  output logic [1:0]                   head_piece,
  output logic [9:0]                   head_piece_bytes,
  output logic [255:0]                 head_beat,
  input  logic                         head_advance,

  // STREAM ISSUE
  output logic                         issue_ready,
  output logic [PTR_BITS-1:0]          issue_entry,
  output logic                         issue_skip_first,
  output logic [5:0]                   issue_offset,
  output logic [9:0]                   issue_piece_bytes,
  input  logic                         issue_advance,
  input  logic                         issue_no_stream,
  input  logic [PTR_BITS-1:0]          issue_cell_entry,
  input  logic [3:0]                   issue_cell_index,
  output logic [8:0]                   issue_cell,
  input  logic                         stream_done_valid,
  input  logic [PTR_BITS-1:0]          stream_done_entry,

  // CELL RETURN
  output logic                         return_ready,
  output logic [3:0]                   return_cell_count,
  output logic                         return_keep_last,
  input  logic [3:0]                   return_cell_index,
  output logic [8:0]                   return_cell,
  input  logic                         return_advance
);

  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);
  localparam int SLOTS = (HEAD_SLOTS < DEPTH) ? HEAD_SLOTS : DEPTH;
  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;

  // ENTRY STORAGE
  logic [DEPTH-1:0][7:0]        entry_conn;
  logic [DEPTH-1:0][5:0]        entry_queue;
  logic [DEPTH-1:0][7:0]        entry_flags;
  logic [DEPTH-1:0][23:0]       entry_msg_len;      // bodies are below 2^24 bytes
  logic [DEPTH-1:0][1:0]        entry_piece;
  logic [DEPTH-1:0][5:0]        entry_offset;
  logic [DEPTH-1:0][3:0]        entry_cell_count;
  logic [DEPTH-1:0]             entry_skip_first;   // first cell holds only prefix bytes
  logic [DEPTH-1:0]             entry_keep_last;    // last cell is lent to the next piece
  logic [DEPTH-1:0][9:0][8:0]   entry_cells;

  // ENTRY PROGRESS
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_requested;   // prefetch request loaded
  logic [DEPTH-1:0]      entry_fetched;     // head beat present
  logic [DEPTH-1:0]      entry_loaded;      // taken by the stream issue
  logic [DEPTH-1:0]      entry_streamed;    // every stream read has returned
  logic [DEPTH-1:0]      entry_sent;
  logic [DEPTH-1:0]      entry_returned;

  logic [PTR_BITS-1:0]   tail;
  logic [PTR_BITS-1:0]   fetch_ptr;
  logic [PTR_BITS-1:0]   out_ptr;
  logic [PTR_BITS-1:0]   load_ptr;
  logic [PTR_BITS-1:0]   return_ptr;
  logic [PTR_BITS-1:0]   release_ptr;
  logic [PTR_BITS:0]     used;

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == LAST) ? '0 : ptr + 1'b1;
  endfunction

  // PIECE SIZE
  // Every piece but the last holds 512 bytes and the last holds the rest of
  // the message, so the entry keeps msg_len and no separate byte count.
  function automatic logic [9:0] piece_size(input logic last, input logic [9:0] remaining);
    return last ? remaining : 10'd512;
  endfunction

  // ENQUEUE FIELDS
  logic       enq_skip_first;
  logic       enq_keep_last;
  logic [3:0] enq_last_cell;

  assign enq_skip_first = enq_desc.piece_bytes != '0 && !enq_desc.read_mask[0];
  assign enq_last_cell = enq_desc.cell_count - 1'b1;
  assign enq_keep_last = !enq_desc.free_mask[enq_last_cell];

  // PREFETCH SOURCE
  // A new entry goes straight from the enqueue port into the request register
  // when nothing older waits, to keep the head beat within the latency budget.
  logic                fetch_free;
  logic                fetch_waiting;
  logic                load_from_store;
  logic                load_from_enq;
  logic [PTR_BITS-1:0] source_entry;
  logic [8:0]          source_cells [3];
  logic                source_skip;
  logic [5:0]          source_offset;
  logic [9:0]          source_piece_bytes;

  logic                ring_room;

  assign fetch_free = (!prefetch_valid || prefetch_grant) && ring_room;
  assign fetch_waiting = entry_valid[fetch_ptr] && !entry_requested[fetch_ptr];
  assign load_from_store = fetch_free && fetch_waiting;
  assign load_from_enq = fetch_free && !fetch_waiting && enq_valid;

  always_comb begin
    if (fetch_waiting) begin
      source_entry = fetch_ptr;
      source_cells[0] = entry_cells[fetch_ptr][0];
      source_cells[1] = entry_cells[fetch_ptr][1];
      source_cells[2] = entry_cells[fetch_ptr][2];
      source_skip = entry_skip_first[fetch_ptr];
      source_offset = entry_offset[fetch_ptr];
      source_piece_bytes = piece_size(entry_piece[fetch_ptr][0], entry_msg_len[fetch_ptr][9:0]);
    end else begin
      source_entry = tail;
      source_cells[0] = enq_desc.cells[0];
      source_cells[1] = enq_desc.cells[1];
      source_cells[2] = enq_desc.cells[2];
      source_skip = enq_skip_first;
      source_offset = enq_desc.body_offset;
      source_piece_bytes = enq_desc.piece_bytes;
    end
  end

  // PREFETCH REQUEST
  // Word position p counts 16-byte words from the start of the first read cell,
  // so positions 4 and 5 fall in the next cell and share slots 0 and 1.
  logic [8:0] first_cell;
  logic [8:0] second_cell;
  logic [5:0] head_bytes;
  logic [2:0] end_position;
  logic [5:0] need_position;
  logic [3:0] slot_need;
  logic [3:0][7:0] slot_row;
  logic [3:0] slot_group;

  assign first_cell = source_skip ? source_cells[1] : source_cells[0];
  assign second_cell = source_skip ? source_cells[2] : source_cells[1];
  assign head_bytes = (source_piece_bytes >= 10'd32) ? 6'd32 : source_piece_bytes[5:0];
  assign end_position = 3'(({1'b0, source_offset} + {1'b0, head_bytes} - 7'd1) >> 4);

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      need_position[p] = head_bytes != '0 && 3'(p) >= {1'b0, source_offset[5:4]} && 3'(p) <= end_position;
    end
    for (int w = 0; w < 4; w++) begin
      slot_need[w] = need_position[w] || (w < 2 && need_position[(w + 4) % 6]);
      slot_row[w] = need_position[w] ? first_cell[8:1] : second_cell[8:1];
      slot_group[w] = need_position[w] ? first_cell[0] : second_cell[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
    end else if (!prefetch_valid || prefetch_grant) begin
      prefetch_valid <= load_from_store || load_from_enq;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_store || load_from_enq) begin
      prefetch_need <= slot_need;
      prefetch_row <= slot_row;
      prefetch_group <= slot_group;
      prefetch_tag <= {source_entry, source_offset, head_bytes};
    end
  end

  // HEAD BEAT REALIGN
  logic [PTR_BITS-1:0] fetched_entry;
  logic [5:0]          fetched_offset;
  logic [5:0]          fetched_bytes;
  logic [255:0]        fetched_beat;

  assign {fetched_entry, fetched_offset, fetched_bytes} = prefetch_return_tag;

  rsm_realign u_head_realign (
    .window     (prefetch_return_data),
    .start      (fetched_offset),
    .keep_bytes (fetched_bytes),
    .beat       (fetched_beat)
  );

  // HEAD-BEAT RING
  // A slot is taken when the prefetch request loads and given back when the
  // piece has left. Requests and returns keep queue order, so the slot of an
  // entry is its prefetch count modulo SLOTS and needs no tag.
  logic [SLOTS-1:0][255:0] ring_beat;
  logic [SLOT_BITS-1:0] ring_write;
  logic [SLOT_BITS-1:0] ring_read;
  logic [SLOT_BITS:0]   ring_used;
  logic [SLOT_BITS:0]   ring_used_next;
  logic [SLOT_BITS:0]   ring_filled;       // head beats present and not yet sent
  logic [SLOT_BITS:0]   ring_filled_next;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  assign ring_used_next = ring_used + (SLOT_BITS+1)'(load_from_store || load_from_enq) - (SLOT_BITS+1)'(head_advance);
  assign ring_filled_next = ring_filled + (SLOT_BITS+1)'(prefetch_return_valid) - (SLOT_BITS+1)'(head_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write <= '0;
      ring_read <= '0;
      ring_used <= '0;
      ring_filled <= '0;
      ring_room <= 1'b1;
      prefetch_yield <= 1'b0;
    end else begin
      if (prefetch_return_valid) begin
        ring_write <= next_slot(ring_write);
      end
      if (head_advance) begin
        ring_read <= next_slot(ring_read);
      end
      ring_used <= ring_used_next;
      ring_filled <= ring_filled_next;
      ring_room <= ring_used_next != (SLOT_BITS+1)'(SLOTS);
      // A head beat stays in the ring until its piece has left, so the
      // prefetch gives way to the stream for as long as a piece is leaving or
      // waiting. It keeps its priority only for the first piece of an idle
      // queue, whose head beat bounds the completion latency.
      prefetch_yield <= ring_filled_next != '0;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic slot_clk;

    rsm_clock_gate u_gate (
      .clk       (clk),
      .enable    (prefetch_return_valid && ring_write == SLOT_BITS'(k)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      ring_beat[k] <= fetched_beat;
    end
  end

  // ENTRY WRITE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    rsm_clock_gate u_gate (
      .clk       (clk),
      .enable    (enq_valid && tail == PTR_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_conn[i] <= enq_desc.conn;
      entry_queue[i] <= enq_desc.queue;
      entry_flags[i] <= enq_desc.flags;
      entry_msg_len[i] <= enq_desc.msg_len[23:0];
      entry_piece[i] <= enq_desc.piece;
      entry_offset[i] <= enq_desc.body_offset;
      entry_cell_count[i] <= enq_desc.cell_count;
      entry_skip_first[i] <= enq_skip_first;
      entry_keep_last[i] <= enq_keep_last;
      entry_cells[i] <= enq_desc.cells;
    end
  end

  // PROGRESS FLAGS
  logic release_now;

  assign release_now = entry_valid[release_ptr] && entry_sent[release_ptr] && entry_returned[release_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_requested <= '0;
      entry_fetched <= '0;
      entry_loaded <= '0;
      entry_streamed <= '0;
      entry_sent <= '0;
      entry_returned <= '0;
    end else begin
      if (enq_valid) begin
        entry_valid[tail] <= 1'b1;
        entry_requested[tail] <= load_from_enq;
        entry_fetched[tail] <= 1'b0;
        entry_loaded[tail] <= 1'b0;
        entry_streamed[tail] <= 1'b0;
        entry_sent[tail] <= 1'b0;
        entry_returned[tail] <= 1'b0;
      end
      if (load_from_store) begin
        entry_requested[fetch_ptr] <= 1'b1;
      end
      if (prefetch_return_valid) begin
        entry_fetched[fetched_entry] <= 1'b1;
      end
      if (issue_advance) begin
        entry_loaded[load_ptr] <= 1'b1;
      end
      if (issue_advance && issue_no_stream) begin
        entry_streamed[load_ptr] <= 1'b1;
      end
      if (stream_done_valid) begin
        entry_streamed[stream_done_entry] <= 1'b1;
      end
      if (head_advance) begin
        entry_sent[out_ptr] <= 1'b1;
      end
      if (return_advance) begin
        entry_returned[return_ptr] <= 1'b1;
      end
      if (release_now) begin
        entry_valid[release_ptr] <= 1'b0;
      end
    end
  end

  // POINTERS
  logic [PTR_BITS:0] used_next;

  assign used_next = used + (PTR_BITS+1)'(enq_valid) - (PTR_BITS+1)'(release_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      fetch_ptr <= '0;
      out_ptr <= '0;
      load_ptr <= '0;
      return_ptr <= '0;
      release_ptr <= '0;
      used <= '0;
      enq_ready <= 1'b0;
      egress_idle <= 1'b1;
    end else begin
      if (enq_valid) begin
        tail <= next_ptr(tail);
      end
      if (load_from_store || load_from_enq) begin
        fetch_ptr <= next_ptr(fetch_ptr);
      end
      if (head_advance) begin
        out_ptr <= next_ptr(out_ptr);
      end
      if (issue_advance) begin
        load_ptr <= next_ptr(load_ptr);
      end
      if (return_advance) begin
        return_ptr <= next_ptr(return_ptr);
      end
      if (release_now) begin
        release_ptr <= next_ptr(release_ptr);
      end
      used <= used_next;
      enq_ready <= used_next != (PTR_BITS+1)'(DEPTH);
      egress_idle <= used_next == '0;
    end
  end

  // READ PORTS
  assign head_ready = entry_valid[out_ptr] && entry_fetched[out_ptr] && !entry_sent[out_ptr];
  assign head_conn = entry_conn[out_ptr];
  assign head_queue = entry_queue[out_ptr];
  assign head_flags = entry_flags[out_ptr];
  assign head_msg_len = entry_msg_len[out_ptr];
  assign head_piece = entry_piece[out_ptr];
  assign head_piece_bytes = piece_size(entry_piece[out_ptr][0], entry_msg_len[out_ptr][9:0]);
  assign head_beat = ring_beat[ring_read];

  // An entry enqueued while the stream issue waits at the tail is offered in
  // its enqueue cycle, so its first stream read can share the cycle of its
  // prefetch. Its first read cell is one of the first three.
  logic       issue_bypass;
  logic [8:0] bypass_cell;

  assign issue_bypass = !entry_valid[load_ptr] && enq_valid;

  always_comb begin
    case (issue_cell_index[1:0])
      2'd0: bypass_cell = enq_desc.cells[0];
      2'd1: bypass_cell = enq_desc.cells[1];
      default: bypass_cell = enq_desc.cells[2];
    endcase
  end

  assign issue_ready = issue_bypass || (entry_valid[load_ptr] && !entry_loaded[load_ptr]);
  assign issue_entry = load_ptr;
  assign issue_skip_first = issue_bypass ? enq_skip_first : entry_skip_first[load_ptr];
  assign issue_offset = issue_bypass ? enq_desc.body_offset : entry_offset[load_ptr];
  assign issue_piece_bytes = issue_bypass ? enq_desc.piece_bytes : piece_size(entry_piece[load_ptr][0], entry_msg_len[load_ptr][9:0]);
  assign issue_cell = (issue_bypass && issue_cell_entry == load_ptr) ? bypass_cell : entry_cells[issue_cell_entry][issue_cell_index];

  assign return_ready = entry_valid[return_ptr] && entry_fetched[return_ptr] && entry_streamed[return_ptr] && !entry_returned[return_ptr];
  assign return_cell_count = entry_cell_count[return_ptr];
  assign return_keep_last = entry_keep_last[return_ptr];
  assign return_cell = entry_cells[return_ptr][return_cell_index];

  // DESCRIPTOR CHECKS
  // The entry keeps two bits in place of the two masks, which holds only for
  // the mask shapes below.
  logic [3:0]  span_cells;
  logic [9:0]  span_mask;
  logic [9:0]  free_expected;
  logic        descriptor_ok;

  assign span_cells = 4'(({5'b0, enq_desc.body_offset} + {1'b0, enq_desc.piece_bytes} - 11'd1) >> 6) + 4'd1;
  assign span_mask = ((10'd1 << span_cells) - 10'd1) << enq_skip_first;
  assign free_expected = (10'd1 << enq_last_cell) - 10'd1;

  always_comb begin
    descriptor_ok = enq_desc.msg_len[31:24] == '0 && enq_desc.piece_bytes == piece_size(enq_desc.piece[0], enq_desc.msg_len[9:0]);
    if (enq_desc.cell_count == '0 || enq_desc.cell_count > 4'(DESC_CELLS)) begin
      descriptor_ok = 1'b0;
    end
    if ((enq_desc.free_mask & free_expected) != free_expected) begin
      descriptor_ok = 1'b0;
    end
    if (enq_desc.piece_bytes != '0 && enq_desc.read_mask != span_mask) begin
      descriptor_ok = 1'b0;
    end
    if (enq_desc.piece_bytes != '0 && span_cells + 4'(enq_skip_first) != enq_desc.cell_count) begin
      descriptor_ok = 1'b0;
    end
  end

  descriptor_check: assert property (@(posedge clk) disable iff (!rst_n) !enq_valid || descriptor_ok);
  enqueue_full_check: assert property (@(posedge clk) disable iff (!rst_n) !enq_valid || !entry_valid[tail]);
  issue_bypass_check: assert property (@(posedge clk) disable iff (!rst_n) !issue_bypass || load_ptr == tail);
  prefetch_order_check: assert property (@(posedge clk) disable iff (!rst_n) !load_from_enq || fetch_ptr == tail);
  ring_order_check: assert property (@(posedge clk) disable iff (!rst_n) !head_advance || (ring_used != '0 && entry_fetched[out_ptr]));

endmodule
