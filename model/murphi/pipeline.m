-- Ingress judging stage and alignment controller of one stream, cycle by cycle

-- One rule firing is one clock cycle. Every stage reads registered state and the half table is
-- written at the end of the cycle, one writer per half by priority: stream disable, deadline and
-- start events, read-engine free, ingress. Starts are held in ticks relative to the air time seen
-- in the cycle. Sizes are scaled down with LEAD < play length and FIFO_DEPTH < play length.

const
  LEAD: 8;
  PLAY: 5;
  CP: 1;
  BEATS: 2;
  SAMPLES: 2 * BEATS;
  ADVANCE: 21;
  FIFO_DEPTH: 2;
  LOSSES: 2;
  DROP_MAX: 2;

type
  half_t: 0..1;
  symbol_t: scalarset(5);
  offset_t: 0..ADVANCE + 1;
  sample_t: 0..SAMPLES - 1;
  beat_t: 0..BEATS - 1;
  position_t: 0..PLAY - 1;
  fifo_index_t: 0..FIFO_DEPTH - 1;
  fifo_count_t: 0..FIFO_DEPTH;
  state_t: enum { free, filling, full, armed, playing };
  event_t: enum { none, deadline, start };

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
  -- Reads may lose more than LOSSES slots in a row only when stressed, which stands for bank
  -- traffic beyond the specified load and is the only way to provoke an underrun.
  stressed: boolean;

  -- air time, as seen by the judging stage and the controller alike
  gap: 1..3;
  odd: boolean;

  enabled: boolean;
  halves: array [half_t] of half_r;

  -- ingress: accepted beat, symbol being received, write stage
  judge_valid: boolean;
  judge_sop: boolean;
  judge_symbol: symbol_t;
  receiving: boolean;
  receive_half: half_t;
  receive_symbol: symbol_t;
  receive_beat: beat_t;
  write_valid: boolean;
  write_half: half_t;
  write_beat: beat_t;
  write_symbol: symbol_t;
  write_last: boolean;

  -- read engine
  armed_queue: array [half_t] of half_t;
  armed_count: 0..2;
  read_position: position_t;
  losses: 0..LOSSES;
  flight_valid: boolean;
  flight: entry_r;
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
  return (flight_valid & flight.symbol = s)
       | (judge_valid & judge_sop & judge_symbol = s)
       | (receiving & receive_symbol = s)
       | (write_valid & write_symbol = s)
       | (on_air & on_air_symbol = s);
end;

function read_requested(): boolean;
var
  in_flight: 0..1;
begin
  in_flight := 0;
  if flight_valid then
    in_flight := 1;
  end;
  return armed_count > 0 & fifo_count + in_flight < FIFO_DEPTH;
end;

-- start of waiting half h relative to the air time seen in this cycle
function current_start(h: half_t; tick: boolean): offset_t;
begin
  if tick then
    return halves[h].start - 1;
  end;
  return halves[h].start;
end;

-- A start on the slot grid: even, and the same as a waiting symbol's or at least one play
-- length from every symbol that waits or plays.
function on_grid(d: offset_t; tick: boolean; view_odd: boolean): boolean;
var
  other: offset_t;
  age: 0..2 * PLAY;
begin
  if (d % 2 = 1) != view_odd then
    return false;
  end;
  for h: half_t do
    if waiting(h) then
      other := current_start(h, tick);
      if d != other & d + 2 * PLAY > other & other + 2 * PLAY > d then
        return false;
      end;
    end;
  end;
  if on_air then
    age := 2 * on_air_position - 2;
    if view_odd then
      age := age + 1;
    elsif tick then
      age := age + 2;
    end;
    return d + age >= 2 * PLAY;
  end;
  return true;
end;

procedure free_half(h: half_t);
begin
  halves[h].state := free;
  undefine halves[h].owner;
  undefine halves[h].start;
  undefine halves[h].data;
end;

procedure close_symbol();
begin
  receiving := false;
  undefine receive_half;
  undefine receive_symbol;
  undefine receive_beat;
end;

procedure clear_write();
begin
  write_valid := false;
  undefine write_half;
  undefine write_beat;
  undefine write_symbol;
  undefine write_last;
end;

procedure end_play();
begin
  on_air := false;
  undefine on_air_symbol;
  undefine on_air_position;
end;

procedure clear_read_engine();
begin
  undefine armed_queue;
  armed_count := 0;
  undefine read_position;
  losses := 0;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
  flight_valid := false;
  undefine flight;
  drop := 0;
end;


-- one clock cycle

procedure cycle(tick: boolean; toggle: boolean; lose: boolean; d: offset_t);
var
  view_odd: boolean;
  take_now: boolean;
  disable: boolean;
  event: array [half_t] of event_t;
  start_now: array [half_t] of offset_t;
  free_by_read: array [half_t] of boolean;
  taken: array [half_t] of boolean;
  filled: array [half_t] of boolean;
  grant: boolean;
  granted: entry_r;
  read_half: half_t;
  duplicate: boolean;
  found: boolean;
  chosen: half_t;
  write_next: boolean;
  write_next_half: half_t;
  write_next_beat: beat_t;
  write_next_symbol: symbol_t;
  write_next_last: boolean;
  receive_next: boolean;
  receive_next_half: half_t;
  receive_next_symbol: symbol_t;
  receive_next_beat: beat_t;
  underran: boolean;
  popped: boolean;
  released: boolean;
  released_half: half_t;
  freed_now: boolean;
  write_now: boolean;
  requested: boolean;
begin
  if tick then
    view_odd := !odd;
  else
    view_odd := odd;
  end;
  take_now := tick & !view_odd;
  disable := toggle & enabled;

  -- deadline and start events
  for h: half_t do
    event[h] := none;
    free_by_read[h] := false;
    taken[h] := false;
    filled[h] := false;
    if waiting(h) then
      start_now[h] := current_start(h, tick);
      if tick & start_now[h] = LEAD & (halves[h].state = filling | halves[h].state = full) then
        event[h] := deadline;
      elsif tick & start_now[h] = 0 then
        event[h] := start;
        assert take_now "start on an odd air time";
        assert halves[h].state = armed "start of a half that missed its deadline";
      end;
    end;
  end;

  -- The write stage checks the registered half state again. A deadline can free the half after
  -- its beat was judged, and a last beat written then would mark a free half full for good.
  write_now := write_valid & halves[write_half].state = filling;
  if write_now then
    assert halves[write_half].owner = write_symbol "beat written to a half its symbol does not hold";
    if write_last then
      filled[write_half] := true;
    end;
  end;
  cover "beat dropped after its half was freed" write_valid & !write_now;

  -- read engine
  requested := read_requested();
  grant := false;
  if requested & !lose then
    grant := true;
    read_half := armed_queue[0];
    assert halves[read_half].state = armed | halves[read_half].state = playing
      "read of a half that is not armed";
    assert !(write_now & write_half = read_half) "read and write of one half in a cycle";
    granted.symbol := halves[read_half].data[sample_at(read_position)];
    granted.sample := sample_at(read_position);
    granted.first := read_position = 0;
    if read_position = PLAY - 1 then
      assert halves[read_half].state = playing "last read before the release";
      free_by_read[read_half] := true;
    end;
  end;

  -- judging stage, against the registered table
  write_next := false;
  receive_next := receiving;
  if receiving then
    receive_next_half := receive_half;
    receive_next_symbol := receive_symbol;
    receive_next_beat := receive_beat;
  end;
  if judge_valid then
    if judge_sop then
      receive_next := false;
      duplicate := false;
      found := false;
      for h: half_t do
        if waiting(h) & start_now[h] = d then
          duplicate := true;
        end;
        if !found & !held(h) then
          found := true;
          chosen := h;
        end;
      end;
      if enabled & !duplicate & d > LEAD & d <= ADVANCE then
        if found then
          cover "later symbol held first"
            exists h: half_t do waiting(h) & start_now[h] > d end;
          taken[chosen] := true;
          receive_next := true;
          receive_next_half := chosen;
          receive_next_symbol := judge_symbol;
          receive_next_beat := 0;
        else
          freed_now := false;
          for h: half_t do
            if free_by_read[h] | (event[h] = deadline & halves[h].state = filling) then
              freed_now := true;
            end;
          end;
          cover "header judged in the cycle a half is freed" freed_now;
        end;
      end;
    end;
    if receive_next then
      write_next := true;
      write_next_half := receive_next_half;
      write_next_beat := receive_next_beat;
      write_next_symbol := receive_next_symbol;
      write_next_last := receive_next_beat = BEATS - 1;
      if receive_next_beat = BEATS - 1 then
        receive_next := false;
      else
        receive_next_beat := receive_next_beat + 1;
      end;
    end;
  end;

  -- release and take
  underran := false;
  popped := false;
  released := false;
  for h: half_t do
    if event[h] = start then
      assert !on_air "release while the previous symbol plays";
      released := true;
      released_half := h;
    end;
  end;
  if take_now & (on_air | released) then
    if released then
      cover "release with its first sample prefetched" fifo_count > 0;
      on_air_symbol := halves[released_half].owner;
      on_air_position := 0;
    end;
    if fifo_count = 0 then
      assert stressed "underrun in specified operation";
      cover "underrun at a release" on_air_position = 0;
      underran := true;
    else
      assert fifo[0].first = (on_air_position = 0) "first-sample flag out of place";
      assert fifo[0].symbol = on_air_symbol "sample of another symbol played";
      assert fifo[0].sample = sample_at(on_air_position) "sample played out of place";
      popped := true;
    end;
  end;


  -- end of cycle: half table by priority

  for h: half_t do
    if disable then
      cover "disable in the cycle a header takes a half" taken[h];
      cover "disable in the cycle of a last read" free_by_read[h];
      cover "disable in the deadline tick's cycle" event[h] = deadline;
      if held(h) then
        free_half(h);
      end;
    elsif event[h] = deadline then
      if halves[h].state = filling then
        cover "last beat in the deadline tick's cycle" filled[h];
        free_half(h);
      else
        halves[h].state := armed;
        halves[h].start := start_now[h];
        armed_queue[armed_count] := h;
        if armed_count = 0 then
          read_position := 0;
        end;
        armed_count := armed_count + 1;
      end;
    elsif event[h] = start then
      halves[h].state := playing;
      undefine halves[h].start;
    elsif free_by_read[h] then
      assert !taken[h] & !filled[h] "ingress write to a half the read engine frees";
      free_half(h);
    elsif taken[h] then
      assert !filled[h] "two ingress writes to one half";
      halves[h].state := filling;
      halves[h].owner := judge_symbol;
      halves[h].start := d;
      undefine halves[h].data;
    else
      if filled[h] then
        assert halves[h].state = filling "full written to a half that is not filling";
        halves[h].state := full;
      end;
      if waiting(h) then
        halves[h].start := start_now[h];
      end;
    end;
  end;

  -- end of cycle: memory, ingress registers
  if write_now & !disable & halves[write_half].state != free then
    halves[write_half].data[2 * write_beat] := write_symbol;
    halves[write_half].data[2 * write_beat + 1] := write_symbol;
  end;
  if disable then
    close_symbol();
    clear_write();
  else
    receiving := receive_next;
    if receive_next then
      receive_half := receive_next_half;
      receive_symbol := receive_next_symbol;
      receive_beat := receive_next_beat;
    else
      close_symbol();
    end;
    write_valid := write_next;
    if write_next then
      write_half := write_next_half;
      write_beat := write_next_beat;
      write_symbol := write_next_symbol;
      write_last := write_next_last;
    else
      clear_write();
    end;
  end;

  -- end of cycle: read engine, FIFO, take side
  if disable then
    clear_read_engine();
    clear_fifo();
    end_play();
  else
    if grant then
      losses := 0;
      if read_position = PLAY - 1 then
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
      else
        read_position := read_position + 1;
      end;
    elsif requested & !stressed then
      losses := losses + 1;
    else
      losses := 0;
    end;

    if popped then
      for i: fifo_index_t do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
    end;
    -- An underrun also drops the sample that reaches the FIFO in its own cycle, which is the
    -- late sample of that take. Counting it only from the next cycle shifts the symbol by one.
    if underran then
      assert drop < DROP_MAX "drop count overflow";
      drop := drop + 1;
    end;
    if flight_valid then
      if drop > 0 then
        drop := drop - 1;
      else
        assert fifo_count < FIFO_DEPTH "FIFO overflow";
        fifo[fifo_count] := flight;
        fifo_count := fifo_count + 1;
      end;
    end;
    flight_valid := grant;
    if grant then
      flight := granted;
    else
      undefine flight;
    end;

    if take_now & (on_air | released) then
      on_air := true;
      if on_air_position = PLAY - 1 then
        end_play();
      else
        on_air_position := on_air_position + 1;
      end;
    end;
  end;

  if toggle then
    enabled := !enabled;
  end;
  if tick then
    odd := view_odd;
    gap := 1;
  else
    gap := gap + 1;
  end;
end;


ruleset load: boolean do
startstate "reset"
begin
  stressed := load;
  gap := 2;
  odd := false;
  enabled := true;
  for h: half_t do
    free_half(h);
  end;
  judge_valid := false;
  judge_sop := false;
  undefine judge_symbol;
  close_symbol();
  clear_write();
  clear_read_engine();
  clear_fifo();
  end_play();
end;
end;


-- inputs of one cycle: tick, CTRL write, a lost bank slot, the judged header's start and the
-- beat accepted into the judging stage

function inputs_legal(tick: boolean; lose: boolean; d: offset_t): boolean;
var
  view_odd: boolean;
begin
  if (tick & gap < 2) | (!tick & gap = 3) then
    return false;
  end;
  if lose & !(read_requested() & (stressed | losses < LOSSES)) then
    return false;
  end;
  view_odd := odd != tick;
  if judge_valid & judge_sop then
    return d = LEAD | d = ADVANCE + 1 | (d > LEAD & d <= ADVANCE & on_grid(d, tick, view_odd));
  end;
  return d = 0;
end;

ruleset tick: boolean; toggle: boolean; lose: boolean; d: offset_t do
  rule "idle"
    inputs_legal(tick, lose, d)
  ==>
  begin
    cycle(tick, toggle, lose, d);
    judge_valid := false;
    judge_sop := false;
    undefine judge_symbol;
  end;

  rule "beat"
    inputs_legal(tick, lose, d)
  ==>
  begin
    cycle(tick, toggle, lose, d);
    judge_valid := true;
    judge_sop := false;
    undefine judge_symbol;
  end;

  ruleset s: symbol_t do
    rule "header"
      inputs_legal(tick, lose, d) & !symbol_live(s)
    ==>
    begin
      cycle(tick, toggle, lose, d);
      judge_valid := true;
      judge_sop := true;
      judge_symbol := s;
    end;
  end;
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

cover "next symbol armed while one plays"
  armed_count = 2;

-- Without a bound on lost slots reads can fall behind without end. We keep at most one underrun
-- outstanding, which still allows an underrun at every take of a symbol.
assume "one underrun outstanding"
  drop <= 1;

liveness "both halves free"
  !held(0) & !held(1);

liveness "no drop pending"
  drop = 0;
