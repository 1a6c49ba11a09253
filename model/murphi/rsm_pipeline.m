const
  BYPASS_LAST_WRITTEN: true;  -- third bypass source
  CONN_COUNT: 2;
  BEATS_MAX: 3;
  VERSIONS: 4;                -- a word's value counts its updates modulo this

type
  Conn: 0..CONN_COUNT-1;
  Beats: 1..BEATS_MAX;
  Version: 0..VERSIONS-1;
  Start: 0..CONN_COUNT*BEATS_MAX;       -- 0 is no segment
  Outcome: enum { DROP, STATE_ONLY, STATE_AND_SLOTS };
  SidePhase: enum { IDLE, WRITE };

  -- connection-state word and slot-map word of one connection
  Words: record
    state: Version;
    slots: Version;
  end;

  Register: record
    valid: boolean;
    conn: Conn;
    words: Words;
  end;

  ReadStage: record
    valid: boolean;
    conn: Conn;
    beats: Beats;
    words: Words;             -- as read from the memories
  end;

  WorkStage: record
    valid: boolean;
    conn: Conn;
    first: boolean;
    left: Beats;
    outcome: Outcome;
    words: Words;             -- returned data, then the selected words
  end;

var
  memory: array[Conn] of Words;
  reference: array[Conn] of Words;   -- updated in segment order
  read_stage: ReadStage;
  work: WorkStage;
  output: Register;
  writeback: Register;
  last_written: Register;
  wait: 0..BEATS_MAX-1;              -- cycles before the next first beat
  side_phase: SidePhase;
  side_conn: Conn;
  side_words: Words;

-- FUNCTIONS

function advance(v: Version): Version;
begin
  return (v + 1) % VERSIONS;
end;

function pipeline_empty(): boolean;
begin
  return !read_stage.valid & !work.valid & !output.valid & !writeback.valid;
end;

function start_conn(s: Start): Conn;
begin
  return (s - 1) / BEATS_MAX;
end;

function start_beats(s: Start): Beats;
begin
  return (s - 1) % BEATS_MAX + 1;
end;

procedure write_memory(r: Register);
begin
  memory[r.conn] := r.words;
  last_written := r;
end;

procedure empty_register(var r: Register);
begin
  r.valid := false;
  undefine r.conn;
  undefine r.words;
end;

-- START

startstate "idle"
begin
  for c: Conn do
    memory[c].state := 0;
    memory[c].slots := 0;
    reference[c] := memory[c];
  end;
  undefine read_stage;
  read_stage.valid := false;
  undefine work;
  work.valid := false;
  empty_register(output);
  empty_register(writeback);
  empty_register(last_written);
  wait := 0;
  side_phase := IDLE;
  undefine side_conn;
  undefine side_words;
end;

-- ONE CLOCK CYCLE

ruleset start: Start; outcome: Outcome; side: 0..CONN_COUNT do
  rule "cycle"
    (start = 0 | (wait = 0 & side_phase = IDLE))
    & (outcome = DROP | (work.valid & work.first))
    & (side = 0 | (start = 0 & side_phase = IDLE & pipeline_empty()))
  ==>
  var
    reading: boolean;
    selected: Words;
    finished: Register;
    next_read: ReadStage;
    c: Conn;
  begin
    reading := start != 0 | side != 0;

    -- read port
    next_read.valid := false;
    if start != 0 then
      next_read.valid := true;
      next_read.conn := start_conn(start);
      next_read.beats := start_beats(start);
      next_read.words := memory[next_read.conn];
    end;
    if side != 0 then
      c := side - 1;
      if memory[c] != reference[c] then error "command reads a stale word"; end;
      side_conn := c;
      side_words.state := advance(memory[c].state);
      side_words.slots := memory[c].slots;
      reference[c] := side_words;
    end;

    -- bypass in the first working cycle
    if work.valid & work.first then
      c := work.conn;
      if output.valid & output.conn = c then
        selected := output.words;
      elsif writeback.valid & writeback.conn = c then
        selected := writeback.words;
      elsif BYPASS_LAST_WRITTEN & last_written.valid & last_written.conn = c then
        selected := last_written.words;
      else
        selected := work.words;
      end;
      if selected != reference[c] then error "segment works on a stale state"; end;
      work.outcome := outcome;
      work.first := false;
      switch outcome
        case DROP:
        case STATE_ONLY:
          selected.state := advance(selected.state);
        case STATE_AND_SLOTS:
          selected.state := advance(selected.state);
          selected.slots := advance(selected.slots);
      end;
      work.words := selected;
      reference[c] := selected;
    end;

    -- write port
    if side_phase = WRITE then
      if reading then error "command write meets a read"; end;
      memory[side_conn] := side_words;
      last_written.valid := true;
      last_written.conn := side_conn;
      last_written.words := side_words;
      side_phase := IDLE;
      undefine side_conn;
      undefine side_words;
    elsif !reading then
      if writeback.valid then
        write_memory(writeback);
        empty_register(writeback);
        if output.valid then writeback := output; end;
      elsif output.valid then
        write_memory(output);
      end;
    elsif output.valid then
      if writeback.valid then error "write-back buffer overflow"; end;
      writeback := output;
    end;
    empty_register(output);
    if side != 0 then side_phase := WRITE; end;

    -- working cycle
    if work.valid & !work.first then
      if work.left = 1 then
        if work.outcome != DROP then
          finished.valid := true;
          finished.conn := work.conn;
          finished.words := work.words;
          output := finished;
        end;
        undefine work;
        work.valid := false;
      else
        work.left := work.left - 1;
      end;
    end;

    -- returned data enters the working stage
    if read_stage.valid then
      if work.valid then error "two segments in the working stage"; end;
      work.valid := true;
      work.conn := read_stage.conn;
      work.first := true;
      work.left := read_stage.beats;
      undefine work.outcome;
      work.words := read_stage.words;
    end;
    read_stage := next_read;
    if !read_stage.valid then
      undefine read_stage;
      read_stage.valid := false;
    end;

    -- input pacing
    if start != 0 then
      if start_beats(start) > 2 then wait := start_beats(start) - 1; else wait := 1; end;
    elsif wait > 0 then
      wait := wait - 1;
    end;
  end;
end;

-- PROPERTIES

invariant "no write lost"
  (pipeline_empty() & side_phase = IDLE)
  -> forall c: Conn do memory[c] = reference[c] end;

cover "missed-write window"
  work.valid & work.first & !output.valid & !writeback.valid
  & last_written.valid & last_written.conn = work.conn
  & work.words != last_written.words;

cover "bypass from the output register"
  work.valid & work.first & output.valid & output.conn = work.conn;

cover "bypass from the write-back buffer"
  work.valid & work.first & writeback.valid & writeback.conn = work.conn
  & !(output.valid & output.conn = work.conn);
