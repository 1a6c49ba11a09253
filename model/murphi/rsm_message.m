const
  -- configuration
  FULL_POOL: false;          -- unreserved cells all held at the start, resends only
  RESEND_WHOLE: false;       -- a resend is the longest segment from the report
  TRIM_UNDER_GRANT: true;    -- false: no cut, and the grant ends at the holder's enqueue
  FREE_LAST_CELL: true;      -- false: a piece's last partly used cell is always lent

  CELL_BYTES: 2;
  WINDOW_CELLS: FULL_POOL ? 6 : 4;   -- even, so that a slot keeps its bank group
  PIECE_BYTES: 4;
  PREFIX_BYTES: 2;
  GROUP_COUNT: FULL_POOL ? 2 : 1;
  CELL_COUNT: FULL_POOL ? 6 : 8;
  CELLS_PER_GROUP: CELL_COUNT / GROUP_COUNT;
  RESERVE_CELLS: 4;   -- cells that one piece can span
  RESERVE_GROUP: RESERVE_CELLS / GROUP_COUNT;
  QUEUE_DEPTH: 2;
  SEGMENT_MAX: FULL_POOL ? 10 : 4;
  CONN_COUNT: FULL_POOL ? 4 : 2;
  MESSAGE_COUNT: 2;
  STREAM_MAX: FULL_POOL ? 12 : 10;
  LENGTH_LIMIT: 7;    -- larger body length is a protocol error

type
  Conn: 0..CONN_COUNT-1;
  Seq: 0..STREAM_MAX;
  Wide: 0..63;
  Length: 1..SEGMENT_MAX;
  StreamCell: 0..(STREAM_MAX-1)/CELL_BYTES;
  SlotIndex: 0..WINDOW_CELLS-1;
  CellIndex: 0..RESERVE_CELLS-1;
  Offset: 0..CELL_BYTES-1;
  Message: 0..MESSAGE_COUNT;
  BodyCount: 0..LENGTH_LIMIT;
  Byte: 0..15;
  Epoch: 0..1;
  Group: 0..GROUP_COUNT-1;
  GroupCount: 0..CELLS_PER_GROUP;
  Cell: scalarset(CELLS_PER_GROUP);

  Status: enum { OPEN, CLOSING, CLOSED };
  Phase: enum { PREFIX, BODY };

  -- A slot's cell lies in the bank group of its stream cell.
  Slot: record
    valid: boolean;
    cell: Cell;
  end;

  Island: record
    lo: Seq;
    hi: Seq;
  end;

  Connection: record
    status: Status;
    epoch: Epoch;
    inorder: Seq;           -- next expected sequence number
    islands: 0..2;
    island: array[0..1] of Island;
    phase: Phase;
    frame: Seq;             -- first byte of the current prefix
    message_end: Seq;
    held: Seq;              -- start of the next descriptor
    slot: array[SlotIndex] of Slot;
  end;

  Contents: record
    conn: Conn;
    epoch: Epoch;
    stream_cell: StreamCell;
    written: array[Offset] of boolean;
    granted: boolean;       -- taken by a segment that used the reserve
  end;

  Descriptor: record
    conn: Conn;
    flags: Byte;
    message_length: BodyCount;
    first: boolean;
    last: boolean;
    piece_bytes: 0..PIECE_BYTES;
    body_offset: Offset;
    group: Group;           -- bank group of the first cell
    cell_count: 1..RESERVE_CELLS;
    cells: array[CellIndex] of Cell;
    read_mask: array[CellIndex] of boolean;
    free_mask: array[CellIndex] of boolean;
  end;

var
  conn: array[Conn] of Connection;
  free: array[Group] of array[Cell] of boolean;
  store: array[Group] of array[Cell] of Contents;
  queue: array[0..QUEUE_DEPTH-1] of Descriptor;
  queue_count: 0..QUEUE_DEPTH;
  reserve_granted: boolean;
  reserve_holder: Conn;
  busy: boolean;              -- seg_ready and cfg_ready held low
  pipe_conn: Conn;
  pipe_end: Seq;
  report: array[Conn] of Seq; -- last in-order point reported to the sender
  resend_only: boolean;
  delivered_message: array[Conn] of Message;
  delivered_body: array[Conn] of BodyCount;

-- SENT STREAM

function message_count(c: Conn): Message;
begin
  if c = 0 | (FULL_POOL & c = 1) then return 2; end;
  return 1;
end;

function body_length(c: Conn; m: Message): BodyCount;
begin
  if FULL_POOL then
    if c = 0 then
      if m = 0 then return 7; else return 1; end;
    elsif c = 1 then
      if m = 0 then return 5; else return 2; end;
    end;
    return 1;
  end;
  if c = 0 then
    if m = 0 then return 5; else return 1; end;
  end;
  return 2;
end;

function message_start(c: Conn; m: Message): Seq;
var x: Seq;
begin
  x := 0;
  for i := 0 to MESSAGE_COUNT - 1 do
    if i < m then x := x + PREFIX_BYTES + body_length(c, i); end;
  end;
  return x;
end;

function stream_length(c: Conn): Seq;
begin
  return message_start(c, message_count(c));
end;

function message_flags(c: Conn; m: Message): Byte;
begin
  return 2 * c + m + 1;
end;

-- Body bytes never decode as a legal length, so a misplaced prefix is seen.
function stream_byte(c: Conn; x: Seq): Byte;
var m: Message;
begin
  if x < message_start(c, 1) then m := 0; else m := 1; end;
  if x = message_start(c, m) then return message_flags(c, m); end;
  if x = message_start(c, m) + 1 then return body_length(c, m); end;
  return LENGTH_LIMIT + 1 + x % 4;
end;

-- FUNCTIONS

function free_in(g: Group): GroupCount;
var n: GroupCount;
begin
  n := 0;
  for x: Cell do
    if free[g][x] then n := n + 1; end;
  end;
  return n;
end;

function window_end(c: Conn): Wide;
begin
  return (conn[c].held / CELL_BYTES) * CELL_BYTES + WINDOW_CELLS * CELL_BYTES;
end;

function holds(c: Conn; sc: StreamCell): boolean;
begin
  return conn[c].slot[sc % WINDOW_CELLS].valid;
end;

-- Cell taken under the grant and still in the connection's slot map.
function holds_granted(c: Conn): boolean;
begin
  for i: SlotIndex do
    if conn[c].slot[i].valid then
      if store[i % GROUP_COUNT][conn[c].slot[i].cell].granted then return true; end;
    end;
  end;
  return false;
end;

-- A byte at or past the in-order point that is stored in an island.
function in_island(c: Conn; x: Wide): boolean;
begin
  for i := 0 to 1 do
    if i < conn[c].islands then
      if conn[c].island[i].lo <= x & x < conn[c].island[i].hi then return true; end;
    end;
  end;
  return false;
end;

function island_in_cell(c: Conn; sc: StreamCell): boolean;
begin
  for o: Offset do
    if in_island(c, sc * CELL_BYTES + o) then return true; end;
  end;
  return false;
end;

-- Cell needed by an open connection: it holds bytes not yet queued. Under
-- the old rule the partly consumed cell at the start of the window is kept
-- too, even when nothing past that start has arrived.
function needed(c: Conn; sc: StreamCell): boolean;
var lo: Wide;
begin
  lo := sc * CELL_BYTES;
  for o: Offset do
    if conn[c].held <= lo + o & lo + o < conn[c].inorder then return true; end;
  end;
  if island_in_cell(c, sc) then return true; end;
  return !FREE_LAST_CELL & lo < conn[c].held & conn[c].held < lo + CELL_BYTES;
end;

-- Read one stored byte back from the cell store.
function read_stored(c: Conn; x: Seq): Byte;
var sc: StreamCell;
begin
  sc := x / CELL_BYTES;
  if !holds(c, sc) then error "stored byte has no cell"; end;
  alias s: store[sc % GROUP_COUNT][conn[c].slot[sc % WINDOW_CELLS].cell] do
    if s.conn != c | s.epoch != conn[c].epoch | s.stream_cell != sc then
      error "cell holds another stream cell";
    end;
    if !s.written[x % CELL_BYTES] then error "stored byte never written"; end;
    return stream_byte(s.conn, s.stream_cell * CELL_BYTES + x % CELL_BYTES);
  end;
end;

procedure send_report(c: Conn);
begin
  if resend_only then report[c] := conn[c].inorder; end;
end;

procedure end_grant();
begin
  reserve_granted := false;
  undefine reserve_holder;
end;

-- SEGMENT IN

function piece_start(c: Conn): Wide;
begin
  if conn[c].held = conn[c].frame then return conn[c].frame + PREFIX_BYTES; end;
  return conn[c].held;
end;

function piece_end(c: Conn): Wide;
begin
  if piece_start(c) + PIECE_BYTES < conn[c].message_end then
    return piece_start(c) + PIECE_BYTES;
  end;
  return conn[c].message_end;
end;

-- End of the current piece, or of the prefix while it is incomplete.
function piece_limit(c: Conn): Wide;
begin
  if conn[c].phase = PREFIX then return conn[c].frame + PREFIX_BYTES; end;
  return piece_end(c);
end;

function can_parse(c: Conn): boolean;
begin
  return conn[c].phase = PREFIX & conn[c].frame + PREFIX_BYTES <= conn[c].inorder;
end;

function can_enqueue(c: Conn): boolean;
begin
  return conn[c].phase = BODY & piece_end(c) <= conn[c].inorder;
end;

-- New cells of group g that bytes lo to hi - 1 need.
function need_in(c: Conn; lo: Wide; hi: Wide; g: Group): 0..WINDOW_CELLS;
var n: 0..WINDOW_CELLS;
begin
  n := 0;
  for sc := lo / CELL_BYTES to (hi - 1) / CELL_BYTES do
    if sc % GROUP_COUNT = g & !holds(c, sc) then n := n + 1; end;
  end;
  return n;
end;

function fits_plain(c: Conn; lo: Wide; hi: Wide): boolean;
begin
  return forall g: Group do
    need_in(c, lo, hi, g) = 0 | need_in(c, lo, hi, g) + RESERVE_GROUP <= free_in(g)
  end;
end;

procedure take_segment(c: Conn; start: Seq; bytes: Length);
var
  lo: Wide;
  hi: Wide;
  new_lo: Wide;
  new_hi: Wide;
  keep: array[0..1] of Island;
  kept: 0..2;
  room: array[Group] of GroupCount;
  on_reserve: boolean;
  allowed: boolean;
  cut: boolean;
  cut_at: Wide;
  g: Group;
  chosen: Cell;
  found: boolean;
  in_order: boolean;
begin
  alias k: conn[c] do

  if k.status != OPEN then return; end;

  -- trim
  lo := start;
  if lo < k.inorder then lo := k.inorder; end;
  hi := start + bytes;
  cover "trimmed past the window" FULL_POOL | hi > window_end(c);
  if hi > window_end(c) then hi := window_end(c); end;
  if hi <= lo then
    send_report(c);
    return;
  end;
  in_order := lo = k.inorder;

  -- third island
  kept := 0;
  if !in_order then
    new_lo := lo;
    new_hi := hi;
    for i := 0 to 1 do
      if i < k.islands then
        if k.island[i].hi >= lo & k.island[i].lo <= hi then
          if k.island[i].lo < new_lo then new_lo := k.island[i].lo; end;
          if k.island[i].hi > new_hi then new_hi := k.island[i].hi; end;
        else
          keep[kept] := k.island[i];
          kept := kept + 1;
        end;
      end;
    end;
  end;
  cover "third island dropped" FULL_POOL | kept = 2;
  if kept = 2 then
    send_report(c);
    return;
  end;

  -- reserve
  on_reserve := !fits_plain(c, lo, hi);
  allowed := true;
  if on_reserve then
    if !in_order | (reserve_granted & reserve_holder != c) then
      allowed := false;
    elsif TRIM_UNDER_GRANT then
      cover "segment needs more than the free cells"
        !FULL_POOL | exists g: Group do need_in(c, lo, hi, g) > free_in(g) end;
      cover "reserve trimmed to piece end" k.phase = BODY & piece_limit(c) < hi;
      cover "reserve trimmed to prefix end" k.phase = PREFIX & piece_limit(c) < hi;
      if piece_limit(c) < hi then hi := piece_limit(c); end;
      for h: Group do room[h] := free_in(h); end;
      cut := false;
      cut_at := hi;
      for sc := lo / CELL_BYTES to (hi - 1) / CELL_BYTES do
        if !cut & !holds(c, sc) then
          g := sc % GROUP_COUNT;
          if room[g] = 0 then
            cut := true;
            cut_at := sc * CELL_BYTES;
          else
            room[g] := room[g] - 1;
          end;
        end;
      end;
      cover "reserve trimmed at a group with no free cell" !FULL_POOL | cut & cut_at > lo;
      if cut_at <= lo then
        allowed := false;
      else
        -- The cut segment is judged again and may now fit beside the reserve.
        hi := cut_at;
        on_reserve := !fits_plain(c, lo, hi);
        cover "cut segment fits beside the reserve" !on_reserve;
      end;
    else
      allowed := forall h: Group do need_in(c, lo, hi, h) <= free_in(h) end;
    end;
  end;
  if !allowed then
    cover "dropped for cells" true;
    send_report(c);
    return;
  end;
  if on_reserve then
    cover "reserve granted" !reserve_granted;
    reserve_granted := true;
    reserve_holder := c;
  end;

  -- write
  for sc := lo / CELL_BYTES to (hi - 1) / CELL_BYTES do
    g := sc % GROUP_COUNT;
    alias slot: k.slot[sc % WINDOW_CELLS] do
    if slot.valid then
      if store[g][slot.cell].conn != c | store[g][slot.cell].epoch != k.epoch | store[g][slot.cell].stream_cell != sc then
        error "slot holds another stream cell";
      end;
    else
      found := false;
      for x: Cell do
        if !found & free[g][x] then
          found := true;
          chosen := x;
        end;
      end;
      if !found then error "no free cell in the bank group"; end;
      free[g][chosen] := false;
      store[g][chosen].conn := c;
      store[g][chosen].epoch := k.epoch;
      store[g][chosen].stream_cell := sc;
      for o: Offset do store[g][chosen].written[o] := false; end;
      store[g][chosen].granted := on_reserve;
      slot.valid := true;
      slot.cell := chosen;
    end;
    for o: Offset do
      if sc * CELL_BYTES + o >= lo & sc * CELL_BYTES + o < hi then
        store[g][slot.cell].written[o] := true;
      end;
    end;
    end;
  end;

  -- islands and in-order point
  if in_order then
    k.inorder := hi;
    while k.islands > 0 & k.island[0].lo <= k.inorder do
      if k.island[0].hi > k.inorder then k.inorder := k.island[0].hi; end;
      if k.islands = 2 then k.island[0] := k.island[1]; end;
      undefine k.island[k.islands - 1];
      k.islands := k.islands - 1;
    end;
    cover "prefix held across segments" (k.phase = PREFIX & k.frame < lo & k.frame + PREFIX_BYTES <= hi);
    if can_parse(c) | can_enqueue(c) then
      busy := true;
      pipe_conn := c;
      pipe_end := hi;
    end;
  else
    if kept = 1 & keep[0].lo > new_lo then
      k.island[0].lo := new_lo;
      k.island[0].hi := new_hi;
      k.island[1] := keep[0];
    else
      for i := 0 to 1 do
        if i < kept then k.island[i] := keep[i]; end;
      end;
      k.island[kept].lo := new_lo;
      k.island[kept].hi := new_hi;
    end;
    k.islands := kept + 1;
    if k.islands = 1 then undefine k.island[1]; end;
  end;

  if lo != start | hi != start + bytes then send_report(c); end;
  end;
end;

-- FRAMER AND ENQUEUE

-- A prefix that ends inside the arriving segment comes from the writer's
-- stream, with any first bytes held in the state. Any other prefix is read
-- back from the cell store (slow path).
procedure parse_prefix(c: Conn);
var flags: Byte; length: Byte; finish: Wide;
begin
  alias k: conn[c] do
  cover "slow-path prefix" FULL_POOL | k.frame + PREFIX_BYTES > pipe_end;
  if k.frame + PREFIX_BYTES <= pipe_end then
    flags := stream_byte(c, k.frame);
    length := stream_byte(c, k.frame + 1);
  else
    flags := read_stored(c, k.frame);
    length := read_stored(c, k.frame + 1);
  end;
  if length > LENGTH_LIMIT then error "protocol error on a correct stream"; end;
  finish := k.frame + PREFIX_BYTES + length;
  if finish > stream_length(c) then error "message runs past the sent stream"; end;
  k.phase := BODY;
  k.message_end := finish;
  end;
end;

procedure enqueue_piece(c: Conn);
var
  start: Wide;
  finish: Wide;
  first_cell: StreamCell;
  count: Wide;
  sc: StreamCell;
begin
  alias k: conn[c] do
  alias d: queue[queue_count] do
  start := piece_start(c);
  finish := piece_end(c);
  first_cell := k.held / CELL_BYTES;
  count := (finish - 1) / CELL_BYTES - first_cell + 1;
  if count > RESERVE_CELLS then error "piece spans too many cells"; end;

  d.conn := c;
  d.flags := stream_byte(c, k.frame);
  d.message_length := k.message_end - start;
  d.first := start = k.frame + PREFIX_BYTES;
  d.last := finish = k.message_end;
  d.piece_bytes := finish - start;
  d.body_offset := start % CELL_BYTES;
  d.group := first_cell % GROUP_COUNT;
  d.cell_count := count;
  for i: CellIndex do
    if i < count then
      sc := first_cell + i;
      if !holds(c, sc) then error "in-order cell missing at enqueue"; end;
      d.cells[i] := k.slot[sc % WINDOW_CELLS].cell;
      d.read_mask[i] := sc * CELL_BYTES < finish & sc * CELL_BYTES + CELL_BYTES > start;
      d.free_mask[i] := sc * CELL_BYTES + CELL_BYTES <= finish
                      | (FREE_LAST_CELL & k.inorder = finish & !island_in_cell(c, sc));
      if d.free_mask[i] then
        k.slot[sc % WINDOW_CELLS].valid := false;
        undefine k.slot[sc % WINDOW_CELLS].cell;
      end;
    else
      undefine d.cells[i];
      undefine d.read_mask[i];
      undefine d.free_mask[i];
    end;
  end;
  cover "piece of a long message" d.first & !d.last;
  cover "lent cell" FULL_POOL | exists i: CellIndex do i < count & !d.free_mask[i] end;
  cover "prefix-only cell" exists i: CellIndex do i < count & !d.read_mask[i] & d.free_mask[i] end;
  cover "last cell freed at piece end" finish % CELL_BYTES != 0 & d.free_mask[count - 1];
  cover "reserve cell freed at piece end"
    finish % CELL_BYTES != 0 & d.free_mask[count - 1]
    & store[(d.group + count - 1) % GROUP_COUNT][d.cells[count - 1]].granted;
  queue_count := queue_count + 1;

  if finish = k.message_end then
    k.phase := PREFIX;
    k.frame := finish;
    undefine k.message_end;
  end;
  k.held := finish;
  if !TRIM_UNDER_GRANT & reserve_granted & reserve_holder = c then end_grant(); end;
  end;
  end;
end;

-- The grant is judged as each of the holder's segments finishes.
procedure segment_finished(c: Conn);
begin
  if TRIM_UNDER_GRANT & reserve_granted & reserve_holder = c & !holds_granted(c) then
    end_grant();
  end;
end;

procedure end_busy();
begin
  if !can_parse(pipe_conn) & !can_enqueue(pipe_conn) then
    segment_finished(pipe_conn);
    busy := false;
    undefine pipe_conn;
    undefine pipe_end;
  end;
end;

-- DONE

function finished(c: Conn): boolean;
begin
  return conn[c].status = CLOSED
       | (conn[c].status = OPEN & delivered_message[c] = message_count(c));
end;

function all_finished(): boolean;
begin
  for c: Conn do
    if !finished(c) then return false; end;
  end;
  return queue_count = 0 & !busy;
end;

-- START

-- Take a cell for stream cell sc of connection c, with both bytes written.
procedure place_cell(c: Conn; sc: StreamCell);
var found: boolean;
begin
  found := false;
  for x: Cell do
    if !found & free[sc % GROUP_COUNT][x] then
      found := true;
      free[sc % GROUP_COUNT][x] := false;
      alias s: store[sc % GROUP_COUNT][x] do
        s.conn := c;
        s.epoch := conn[c].epoch;
        s.stream_cell := sc;
        for o: Offset do s.written[o] := true; end;
        s.granted := false;
      end;
      conn[c].slot[sc % WINDOW_CELLS].valid := true;
      conn[c].slot[sc % WINDOW_CELLS].cell := x;
    end;
  end;
end;

startstate "start"
begin
  for c: Conn do
    conn[c].status := OPEN;
    conn[c].epoch := 0;
    conn[c].inorder := 0;
    conn[c].islands := 0;
    undefine conn[c].island;
    conn[c].phase := PREFIX;
    conn[c].frame := 0;
    undefine conn[c].message_end;
    conn[c].held := 0;
    for i: SlotIndex do
      conn[c].slot[i].valid := false;
      undefine conn[c].slot[i].cell;
    end;
    undefine report[c];
    delivered_message[c] := 0;
    delivered_body[c] := 0;
  end;
  for g: Group do
    for x: Cell do
      free[g][x] := true;
      undefine store[g][x];
    end;
  end;
  undefine queue;
  queue_count := 0;
  reserve_granted := false;
  undefine reserve_holder;
  busy := false;
  undefine pipe_conn;
  undefine pipe_end;
  resend_only := false;

  -- Connection 0 holds its parsed first prefix (group 0) and connection 1 an
  -- island at bytes 2 and 3 (group 1), so only the reserve is free.
  if FULL_POOL then
    conn[0].inorder := PREFIX_BYTES;
    conn[0].phase := BODY;
    conn[0].message_end := PREFIX_BYTES + body_length(0, 0);
    place_cell(0, 0);
    conn[1].islands := 1;
    conn[1].island[0].lo := 2;
    conn[1].island[0].hi := 4;
    place_cell(1, 1);
    resend_only := true;
    for c: Conn do report[c] := conn[c].inorder; end;
  end;
end;

-- SENDER

ruleset c: Conn; start: 0..STREAM_MAX-1; bytes: Length do
  rule "segment"
    !busy & !resend_only & start + bytes <= stream_length(c)
  ==>
  begin
    take_segment(c, start, bytes);
    if !busy then segment_finished(c); end;
  end;
end;

ruleset c: Conn; bytes: Length do
  rule "resend from report"
    !busy & resend_only & report[c] + bytes <= stream_length(c)
    & (!RESEND_WHOLE | bytes = SEGMENT_MAX | report[c] + bytes = stream_length(c))
  ==>
  begin
    take_segment(c, report[c], bytes);
    if !busy then segment_finished(c); end;
  end;
end;

-- From here on the sender only resends from its last report. A report older
-- than the in-order point leads to a trimmed resend and a new report, so the
-- model starts the fallback from the current in-order point.
rule "sender falls back"
  !resend_only
==>
begin
  resend_only := true;
  for c: Conn do
    if conn[c].status = OPEN then report[c] := conn[c].inorder; else report[c] := 0; end;
  end;
end;

-- FRAMER STEPS

rule "parse prefix"
  busy & can_parse(pipe_conn)
==>
begin
  parse_prefix(pipe_conn);
  end_busy();
end;

rule "enqueue piece"
  busy & can_enqueue(pipe_conn) & queue_count < QUEUE_DEPTH
==>
begin
  enqueue_piece(pipe_conn);
  end_busy();
end;

-- READER

rule "read entry"
  queue_count > 0
==>
var
  first_read: CellIndex;
  found: boolean;
  expect: Wide;
  length: BodyCount;
  position: Wide;
  index: Wide;
  g: Group;
  m: Message;
begin
  alias d: queue[0] do
  alias c: d.conn do
  m := delivered_message[c];
  if m = message_count(c) then error "piece after the last message"; end;
  length := body_length(c, m);

  -- boundaries and flags
  if d.flags != message_flags(c, m) then error "wrong flags"; end;
  if d.first != (delivered_body[c] = 0) then error "wrong first flag"; end;
  if d.message_length != length - delivered_body[c] then error "wrong msg_len"; end;
  if d.last != (delivered_body[c] + d.piece_bytes = length) then error "wrong last flag"; end;
  if !d.last & d.piece_bytes != PIECE_BYTES then error "short piece"; end;

  -- body bytes in order
  found := false;
  for i: CellIndex do
    if !found & i < d.cell_count then
      if d.read_mask[i] then found := true; first_read := i; end;
    end;
  end;
  if !found then error "no cell to read"; end;
  expect := message_start(c, m) + PREFIX_BYTES + delivered_body[c];
  for j := 0 to PIECE_BYTES - 1 do
    if j < d.piece_bytes then
      position := d.body_offset + j;
      index := first_read + position / CELL_BYTES;
      if index >= d.cell_count then error "piece reads past its cells"; end;
      if !d.read_mask[index] then error "body byte in an unread cell"; end;
      g := (d.group + index) % GROUP_COUNT;
      alias x: d.cells[index] do
        if free[g][x] then error "read of a free cell"; end;
        if store[g][x].conn != c | store[g][x].epoch != conn[c].epoch then error "read of another connection's cell"; end;
        if store[g][x].stream_cell * CELL_BYTES + position % CELL_BYTES != expect + j then
          error "body byte out of order";
        end;
        if !store[g][x].written[position % CELL_BYTES] then error "body byte never written"; end;
      end;
    end;
  end;

  delivered_body[c] := delivered_body[c] + d.piece_bytes;
  if d.last then
    delivered_message[c] := m + 1;
    delivered_body[c] := 0;
  end;

  -- release cells
  for i: CellIndex do
    if i < d.cell_count then
      if d.free_mask[i] then
        g := (d.group + i) % GROUP_COUNT;
        if free[g][d.cells[i]] then error "cell freed twice"; end;
        free[g][d.cells[i]] := true;
        undefine store[g][d.cells[i]];
      end;
    end;
  end;
  end;
  end;

  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- CONFIGURATION

ruleset c: Conn do
  rule "close"
    !busy & !resend_only & conn[c].status = OPEN
  ==>
  begin
    alias k: conn[c] do
    k.status := CLOSING;
    k.islands := 0;
    undefine k.island;
    undefine k.phase;
    undefine k.frame;
    undefine k.message_end;
    undefine k.held;
    undefine k.inorder;
    end;
    if reserve_granted & reserve_holder = c then end_grant(); end;
  end;

  rule "release slot"
    conn[c].status = CLOSING
    & !(exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].conn = c end)
  ==>
  var done: boolean;
  begin
    alias k: conn[c] do
    done := true;
    for i: SlotIndex do
      if k.slot[i].valid then
        if done then
          alias x: k.slot[i].cell do
          if free[i % GROUP_COUNT][x] then error "cell freed twice"; end;
          free[i % GROUP_COUNT][x] := true;
          undefine store[i % GROUP_COUNT][x];
          end;
          k.slot[i].valid := false;
          undefine k.slot[i].cell;
        end;
        done := false;
      end;
    end;
    if done then k.status := CLOSED; end;
    end;
  end;

  rule "open"
    !busy & !resend_only & conn[c].status = CLOSED & conn[c].epoch = 0
  ==>
  begin
    alias k: conn[c] do
    k.status := OPEN;
    k.epoch := 1;
    k.inorder := 0;
    k.islands := 0;
    k.phase := PREFIX;
    k.frame := 0;
    k.held := 0;
    for i: SlotIndex do
      if k.slot[i].valid then error "open finds cells still held"; end;
    end;
    delivered_message[c] := 0;
    delivered_body[c] := 0;
    end;
  end;
end;

-- PROPERTIES

function owners(g: Group; x: Cell): 0..CELL_COUNT;
var n: 0..CELL_COUNT;
begin
  n := 0;
  if free[g][x] then n := n + 1; end;
  for c: Conn do
    for i: SlotIndex do
      if conn[c].slot[i].valid & i % GROUP_COUNT = g then
        if conn[c].slot[i].cell = x then n := n + 1; end;
      end;
    end;
  end;
  for q := 0 to QUEUE_DEPTH - 1 do
    if q < queue_count then
      for i: CellIndex do
        if i < queue[q].cell_count & (queue[q].group + i) % GROUP_COUNT = g then
          if queue[q].free_mask[i] & queue[q].cells[i] = x then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

function holds_exactly(c: Conn; sc: StreamCell): boolean;
begin
  if !holds(c, sc) then return false; end;
  alias s: store[sc % GROUP_COUNT][conn[c].slot[sc % WINDOW_CELLS].cell] do
    return s.conn = c & s.epoch = conn[c].epoch & s.stream_cell = sc;
  end;
end;

-- Cells of group g that are held or queued and were taken under the grant.
function granted_in(g: Group): GroupCount;
var n: GroupCount;
begin
  n := 0;
  for x: Cell do
    if !free[g][x] then
      if store[g][x].granted then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every cell has exactly one owner"
  forall g: Group do forall x: Cell do owners(g, x) = 1 end end;

invariant "lent cells stay held"
  forall q: 0..QUEUE_DEPTH-1 do
    forall i: CellIndex do
      (q < queue_count & i < queue[q].cell_count)
      -> (queue[q].free_mask[i] | !free[(queue[q].group + i) % GROUP_COUNT][queue[q].cells[i]])
    end
  end;

invariant "no cell leaks"
  forall c: Conn do
    forall sc: StreamCell do
      (conn[c].status = OPEN -> (holds_exactly(c, sc) = needed(c, sc)))
      & (conn[c].status = CLOSED -> !holds(c, sc))
    end
  end;

invariant "reserve held by an open connection"
  reserve_granted -> conn[reserve_holder].status = OPEN;

invariant "reserve free or taken under the grant"
  forall g: Group do free_in(g) + granted_in(g) >= RESERVE_GROUP end;

invariant "cells taken under the grant held only by its holder"
  TRIM_UNDER_GRANT ->
  forall c: Conn do
    (conn[c].status = OPEN & holds_granted(c)) -> (reserve_granted & reserve_holder = c)
  end;

invariant "grant held only with a cell taken under it"
  TRIM_UNDER_GRANT
  -> ((reserve_granted & !(busy & pipe_conn = reserve_holder)) -> holds_granted(reserve_holder));

invariant "reserve whole when idle"
  TRIM_UNDER_GRANT ->
  ((!reserve_granted & queue_count = 0 & forall c: Conn do conn[c].status != CLOSING end)
   -> forall g: Group do free_in(g) >= RESERVE_GROUP end);

cover "enqueue waits for the queue"
  busy & can_enqueue(pipe_conn) & queue_count = QUEUE_DEPTH;

cover "close with entries queued"
  FULL_POOL
  | exists c: Conn do
      conn[c].status = CLOSING
      & exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].conn = c end
    end;

cover "reopen"
  FULL_POOL | exists c: Conn do conn[c].epoch = 1 end;

liveness "traffic finishes"
  all_finished();
