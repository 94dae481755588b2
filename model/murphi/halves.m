-- Buffer halves and descriptors of one stream, message level

-- Time runs in takes and every start is held relative to the current air time, so a tick moves
-- each held start one take closer. Sizes are scaled down with LEAD < PLAY and FIFO_DEPTH < PLAY.

const
  LEAD: 2;
  PLAY: 4;
  CP: 1;
  SAMPLES: 3;
  BEATS: 3;
  ADVANCE: 11;
  FIFO_DEPTH: 3;
  DROP_MAX: 2;

type
  half_t: 0..1;
  symbol_t: scalarset(4);
  offset_t: 0..ADVANCE + 1;
  sample_t: 0..SAMPLES - 1;
  beat_t: 0..BEATS - 1;
  position_t: 0..PLAY - 1;
  fifo_index_t: 0..FIFO_DEPTH - 1;
  fifo_count_t: 0..FIFO_DEPTH;
  state_t: enum { free, filling, full, armed, playing };

  half_r: record
    state: state_t;
    owner: symbol_t;
    start: offset_t;
    data: array [sample_t] of symbol_t;
  end;

  entry_r: record
    symbol: symbol_t;
    sample: sample_t;
    first: boolean;
  end;

var
  enabled: boolean;
  halves: array [half_t] of half_r;

  -- ingress
  writing: boolean;
  write_half: half_t;
  write_symbol: symbol_t;
  write_beat: beat_t;

  -- read engine, halves in arming order
  armed_queue: array [half_t] of half_t;
  armed_count: 0..2;
  read_position: position_t;
  drop: 0..DROP_MAX;

  fifo: array [fifo_index_t] of entry_r;
  fifo_count: fifo_count_t;

  -- take side
  on_air: boolean;
  on_air_symbol: symbol_t;
  on_air_position: position_t;


function sample_at(position: position_t): sample_t;
begin
  if position < CP then
    return SAMPLES - CP + position;
  end;
  return position - CP;
end;

function held(h: half_t): boolean;
begin
  return halves[h].state != free;
end;

function waiting(h: half_t): boolean;
begin
  return halves[h].state = filling | halves[h].state = full | halves[h].state = armed;
end;

function symbol_live(s: symbol_t): boolean;
begin
  for h: half_t do
    if held(h) & halves[h].owner = s then
      return true;
    end;
  end;
  for i: fifo_index_t do
    if i < fifo_count & fifo[i].symbol = s then
      return true;
    end;
  end;
  return on_air & on_air_symbol = s;
end;

-- A start on the slot grid: the same as a waiting symbol, or at least PLAY takes from every
-- symbol that waits or plays.
function on_grid(d: offset_t): boolean;
begin
  for h: half_t do
    if waiting(h) & d != halves[h].start & d + PLAY > halves[h].start & halves[h].start + PLAY > d then
      return false;
    end;
  end;
  return !on_air | d + on_air_position >= PLAY + 1;
end;

procedure free_half(h: half_t);
begin
  halves[h].state := free;
  undefine halves[h].owner;
  undefine halves[h].start;
  undefine halves[h].data;
end;

procedure pop_armed();
begin
  undefine armed_queue[0];
  if armed_count = 2 then
    armed_queue[0] := armed_queue[1];
    undefine armed_queue[1];
  end;
  armed_count := armed_count - 1;
  undefine read_position;
  if armed_count > 0 then
    read_position := 0;
  end;
end;

procedure push_fifo(e: entry_r);
begin
  assert fifo_count < FIFO_DEPTH "FIFO overflow";
  fifo[fifo_count] := e;
  fifo_count := fifo_count + 1;
end;

procedure pop_fifo();
begin
  for i: fifo_index_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure close_symbol();
begin
  writing := false;
  undefine write_half;
  undefine write_symbol;
  undefine write_beat;
end;

procedure end_play();
begin
  on_air := false;
  undefine on_air_symbol;
  undefine on_air_position;
end;

procedure underrun();
begin
  assert drop < DROP_MAX "drop count overflow";
  drop := drop + 1;
end;


startstate "reset"
begin
  enabled := true;
  for h: half_t do
    free_half(h);
  end;
  close_symbol();
  undefine armed_queue;
  armed_count := 0;
  undefine read_position;
  drop := 0;
  undefine fifo;
  fifo_count := 0;
  end_play();
end;


-- ingress: a header judged at offset d from its start

ruleset d: offset_t; s: symbol_t do
  rule "header"
    on_grid(d) & !symbol_live(s)
  ==>
  var
    duplicate: boolean;
    chosen: half_t;
    found: boolean;
  begin
    -- a new SOP closes the symbol before it, complete or not
    close_symbol();

    duplicate := false;
    for h: half_t do
      if waiting(h) & halves[h].start = d then
        duplicate := true;
      end;
    end;

    found := false;
    for h: half_t do
      if !found & !held(h) then
        chosen := h;
        found := true;
      end;
    end;

    if enabled & !duplicate & d > LEAD & d <= ADVANCE then
      if found then
        cover "later symbol held first" exists h: half_t do waiting(h) & halves[h].start > d end;
        halves[chosen].state := filling;
        halves[chosen].owner := s;
        halves[chosen].start := d;
        writing := true;
        write_half := chosen;
        write_symbol := s;
        write_beat := 0;
      else
        -- rule 6 with a later symbol holding a half
        cover "earlier symbol blocked by a later one"
          exists h: half_t do waiting(h) & halves[h].start > d end;
      end;
    end;
  end;
end;

rule "beat"
  writing
==>
begin
  assert halves[write_half].state = filling & halves[write_half].owner = write_symbol
    "beat written to a half its symbol does not hold";
  halves[write_half].data[write_beat] := write_symbol;
  if write_beat = BEATS - 1 then
    halves[write_half].state := full;
    close_symbol();
  else
    write_beat := write_beat + 1;
  end;
end;


-- timer: one take, with the deadline and start events of every waiting half

procedure deadline(h: half_t);
begin
  switch halves[h].state
  case filling:
    if writing & write_half = h then
      cover "deadline while the symbol is written" true;
      close_symbol();
    end;
    free_half(h);
  case full:
    halves[h].state := armed;
    armed_queue[armed_count] := h;
    if armed_count = 0 then
      read_position := 0;
    end;
    armed_count := armed_count + 1;
  else
    error "deadline of a half that is not filling or full";
  end;
end;

procedure release(h: half_t);
begin
  switch halves[h].state
  case armed:
    assert !on_air "release while the previous symbol plays";
    cover "release with its first sample prefetched" fifo_count > 0;
    halves[h].state := playing;
    undefine halves[h].start;
    on_air := true;
    on_air_symbol := halves[h].owner;
    on_air_position := 0;
  else
    error "start of a half that missed its deadline";
  end;
end;

procedure take();
var
  head: entry_r;
begin
  if fifo_count = 0 then
    cover "underrun at a release" on_air_position = 0;
    underrun();
  else
    head := fifo[0];
    assert head.first = (on_air_position = 0) "first-sample flag out of place";
    assert head.symbol = on_air_symbol "sample of another symbol played";
    assert head.sample = sample_at(on_air_position) "sample played out of place";
    pop_fifo();
  end;
  if on_air_position = PLAY - 1 then
    end_play();
  else
    on_air_position := on_air_position + 1;
  end;
end;

rule "tick"
  true
==>
begin
  for h: half_t do
    if waiting(h) then
      assert halves[h].start > 0 "waiting half past its start";
      halves[h].start := halves[h].start - 1;
      if halves[h].start = LEAD then
        deadline(h);
      elsif halves[h].start = 0 then
        release(h);
      end;
    end;
  end;
  if on_air then
    take();
  end;
end;


-- read engine: armed halves in arming order, the last read frees

rule "read"
  armed_count > 0 & (drop > 0 | fifo_count < FIFO_DEPTH)
==>
var
  h: half_t;
  e: entry_r;
begin
  h := armed_queue[0];
  assert halves[h].state = armed | halves[h].state = playing "read of a half that is not armed";
  e.symbol := halves[h].data[sample_at(read_position)];
  e.sample := sample_at(read_position);
  e.first := read_position = 0;
  if drop > 0 then
    drop := drop - 1;
  else
    push_fifo(e);
  end;
  if read_position = PLAY - 1 then
    assert halves[h].state = playing "last read before the release";
    free_half(h);
    pop_armed();
  else
    read_position := read_position + 1;
  end;
end;


-- CTRL.STREAM_EN

rule "disable"
  enabled
==>
begin
  enabled := false;
  for h: half_t do
    free_half(h);
  end;
  close_symbol();
  undefine armed_queue;
  armed_count := 0;
  undefine read_position;

  -- A drop still owed from an underrun is cancelled too. Kept, it would take the first sample of
  -- the stream's next symbol after the enable.
  drop := 0;
  undefine fifo;
  fifo_count := 0;
  end_play();
end;

rule "enable"
  !enabled
==>
begin
  enabled := true;
end;


-- Enough symbol ids that a header can always arrive
invariant "a fresh symbol id"
  exists s: symbol_t do !symbol_live(s) end;

invariant "one owner per symbol"
  !(held(0) & held(1) & halves[0].owner = halves[1].owner);

invariant "no waiting half at or past its start"
  forall h: half_t do
    (halves[h].state = filling | halves[h].state = full) -> halves[h].start > LEAD
  end
  & forall h: half_t do
    halves[h].state = armed -> (halves[h].start > 0 & halves[h].start <= LEAD)
  end;

-- A half can still be read after its symbol's play has ended when reads fall behind, so two
-- halves can be playing at once.
invariant "arming order is start order"
  armed_count = 2 -> (halves[armed_queue[0]].state = playing
                      & (halves[armed_queue[1]].state = armed | halves[armed_queue[1]].state = playing));

-- Reads are untimed here, so takes can outrun them without end. We keep at most one underrun
-- outstanding, which still puts an underrun at every take of a symbol.
assume "one underrun outstanding"
  drop <= 1;

cover "FIFO holds two symbols"
  fifo_count >= 2 & fifo[fifo_count - 1].symbol != fifo[0].symbol;

liveness "both halves free"
  !held(0) & !held(1);

liveness "no drop pending"
  drop = 0;
