const
  PORTS: 2;
  CELLS: 3;
  MAX_SIZE: 2;
  MERGE_DEPTH: 2;
  MONITOR_DEPTH: 2;
  CAPTURE_DEPTH: 1;
  CELL_RESERVE: 1;
  QUEUE_RESERVE: 1;
  PREFETCH: 2;

  -- rebuild: cycles that the buffer holds its registers clear, and the
  -- merge's flush and the merge's releases each cross one register stage
  REBUILD: 2;

  -- stamps scaled down from 2^32: half range, clamp at a quarter
  STAMPS: 16;
  HALF: 8;
  CLAMP: 4;
  RELEASE_DELAY: 1;
  MAX_AGE: 4;

  COUNTS: 16;

  -- checker bounds in core cycles
  SEEN_BOUND: 10;
  STALL_BOUND: 1;

type
  port_t: 0..PORTS-1;
  cell_t: scalarset(CELLS);
  age_t: 0..STAMPS-1;
  ghost_age_t: 0..MAX_AGE;
  size_t: 1..MAX_SIZE;
  beat_t: 0..1;
  count_t: 0..COUNTS-1;
  phase_t: 0..4;
  flight_t: 0..4;
  kind_t: enum {MIRROR, QUARANTINE};
  grant_t: enum {NOBODY, MONITOR, CAPTURE};
  holder_t: enum {FREE, FRAME};
  output_t: enum {TO_MONITOR, TO_CAPTURE};

  -- Stamps are held as their age, the difference from the timebase, because
  -- every rule reads them only that way. A tick ages every stored stamp.
  desc_t: record
    valid: boolean;
    age: age_t;
    first: cell_t;
    size: size_t;
    kind: kind_t;
    discard: boolean;
    on_time: boolean;
  end;

  copy_t: record
    busy: boolean;
    kind: kind_t;
    size: size_t;
    age: age_t;
    taken: 0..MAX_SIZE;
    beat: beat_t;
    first: cell_t;
    cell: cell_t;
  end;

  reader_t: record
    busy: boolean;
    first: cell_t;
    cell: cell_t;
    beat: beat_t;
    left: size_t;
    kind: kind_t;
    discard: boolean;
    next: cell_t;
  end;

  owner_t: record
    holder: holder_t;
    frame: cell_t;
  end;

  state_t: record
    last_released: age_t;

    -- allocator: counter, pointer RAM, read in flight and prefetch queue
    free_count: 0..CELLS;
    reserved_cells: 0..CELLS;
    fresh: array [cell_t] of boolean;
    ram: array [0..CELLS-1] of cell_t;
    ram_count: 0..CELLS;
    read_pending: boolean;
    read_cell: cell_t;
    prefetch: array [0..PREFETCH-1] of cell_t;
    prefetch_count: 0..PREFETCH;
    link: array [cell_t] of cell_t;

    -- copy engine
    copy: array [port_t] of copy_t;
    turn: port_t;

    -- merge queues and heads
    merge_queue: array [port_t] of array [0..MERGE_DEPTH-1] of desc_t;
    merge_count: array [port_t] of 0..MERGE_DEPTH;
    merge_reserved: array [port_t] of 0..MERGE_DEPTH;
    head: array [port_t] of desc_t;
    flight: array [port_t] of flight_t;

    -- merge decision: CHOOSE, RELOAD, VERDICT, RELEASE, RELOADED
    phase: phase_t;
    chosen: boolean;
    chosen_port: port_t;
    due: boolean;
    late: boolean;

    -- a release and the merge's pop, on their way to the output queues
    release: desc_t;
    release_port: port_t;

    -- rebuild cycles left in the buffer, and the flush as the merge sees it
    rebuild: 0..REBUILD;
    merge_flushing: boolean;

    -- output queues and readers
    monitor_queue: array [0..MONITOR_DEPTH-1] of desc_t;
    monitor_count: 0..MONITOR_DEPTH;
    monitor_reserved: 0..MONITOR_DEPTH;
    capture_queue: array [0..CAPTURE_DEPTH-1] of desc_t;
    capture_count: 0..CAPTURE_DEPTH;
    capture_reserved: 0..CAPTURE_DEPTH;
    monitor_reader: reader_t;
    capture_reader: reader_t;
    monitor_passed: count_t;
    capture_passed: count_t;

    -- checker state
    owner: array [cell_t] of owner_t;
    output_age: array [output_t] of ghost_age_t;
    ahead: array [0..CELLS-1] of cell_t;
    ahead_count: 0..CELLS;
    stall: 0..STALL_BOUND;
    unseen: array [port_t] of 0..SEEN_BOUND;
  end;

var
  s: state_t;

function due_age(age: age_t): boolean;
begin
  return (age + STAMPS - RELEASE_DELAY) % STAMPS < HALF;
end;

-- The late test compares the two stamps directly, (last - stamp) mod range
-- in [1, half), so that it needs no timebase at all.
function stamp_older(stamp_age: age_t; last_age: age_t): boolean;
var distance: age_t;
begin
  distance := (stamp_age + STAMPS - last_age) % STAMPS;
  return distance >= 1 & distance < HALF;
end;

-- true when the other reader has already passed quarantine cell number index
function passed(other: count_t; index: count_t): boolean;
var distance: count_t;
begin
  distance := (other + COUNTS - index) % COUNTS;
  return distance >= 1 & distance <= COUNTS / 2;
end;

function older(age: age_t): age_t;
begin
  return (age + 1) % STAMPS;
end;

function merge_path_full(): boolean;
begin
  for p: port_t do
    if s.copy[p].busy & s.copy[p].age >= MAX_AGE then return true; end;
    for i: 0..MERGE_DEPTH-1 do
      if i < s.merge_count[p] & s.merge_queue[p][i].age >= MAX_AGE then return true; end;
    end;
    if s.head[p].valid & s.head[p].age >= MAX_AGE then return true; end;
  end;
  return false;
end;

function free_cells(): 0..CELLS;
var total: 0..CELLS;
begin
  total := 0;
  for c: cell_t do
    if s.owner[c].holder = FREE then total := total + 1; end;
  end;
  return total;
end;

function fresh_cells(): 0..CELLS;
var total: 0..CELLS;
begin
  total := 0;
  for c: cell_t do
    if s.fresh[c] then total := total + 1; end;
  end;
  return total;
end;

-- places in the free list that hold the cell
function listed(cell: cell_t): 0..CELLS+PREFETCH+2;
var total: 0..CELLS+PREFETCH+2;
begin
  total := (s.fresh[cell] ? 1 : 0) + (s.read_pending & s.read_cell = cell ? 1 : 0);
  for i: 0..CELLS-1 do
    if i < s.ram_count & s.ram[i] = cell then total := total + 1; end;
  end;
  for i: 0..PREFETCH-1 do
    if i < s.prefetch_count & s.prefetch[i] = cell then total := total + 1; end;
  end;
  return total;
end;

function idle(): boolean;
begin
  return forall p: port_t do
      !s.copy[p].busy & s.merge_count[p] = 0 & !s.head[p].valid
    end
    & (forall p: port_t do s.flight[p] = 0 end) & !s.release.valid
    & s.rebuild = 0 & !s.merge_flushing
    & s.monitor_count = 0 & s.capture_count = 0
    & !s.monitor_reader.busy & !s.capture_reader.busy;
end;

procedure clear_desc(var entry: desc_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_reader(var reader: reader_t);
begin
  undefine reader;
  reader.busy := false;
end;

procedure clear_copy(var copy: copy_t);
begin
  undefine copy;
  copy.busy := false;
end;

-- push port of the free list, one push a cycle, written at the RAM's tail
procedure push(cell: cell_t; frame: cell_t; var pushes: 0..2);
begin
  assert s.owner[cell].holder = FRAME & s.owner[cell].frame = frame
    "push of a cell that the frame does not own";
  s.owner[cell].holder := FREE;
  undefine s.owner[cell].frame;
  undefine s.link[cell];
  pushes := pushes + 1;
  assert pushes <= 1 "two pushes in one cycle";
  assert s.ram_count < CELLS "pointer RAM overflow";
  s.ram[s.ram_count] := cell;
  s.ram_count := s.ram_count + 1;
end;

-- after reset and after a rebuild the counter holds every cell, and the RAM,
-- the read in flight and the prefetch queue are empty
procedure restart_free_list();
begin
  s.free_count := CELLS;
  s.reserved_cells := 0;
  for c: cell_t do
    s.fresh[c] := true;
    s.owner[c].holder := FREE;
    undefine s.owner[c].frame;
    undefine s.link[c];
  end;
  undefine s.ram;
  s.ram_count := 0;
  s.read_pending := false;
  undefine s.read_cell;
  undefine s.prefetch;
  s.prefetch_count := 0;
end;

procedure quarantine_cell(cell: cell_t; frame: cell_t; own: count_t; other: count_t;
                          var pushes: 0..2);
begin
  if passed(other, own) then
    assert s.ahead_count > 0 & s.ahead[0] = cell "readers pass quarantine cells in different orders";
    for i: 0..CELLS-1 do
      if i + 1 < s.ahead_count then s.ahead[i] := s.ahead[i+1]; else undefine s.ahead[i]; end;
    end;
    s.ahead_count := s.ahead_count - 1;
    push(cell, frame, pushes);
  else
    assert s.ahead_count < CELLS "leading reader runs past every cell";
    s.ahead[s.ahead_count] := cell;
    s.ahead_count := s.ahead_count + 1;
  end;
end;

-- buffer side of a rebuild: copy contexts, reservations, output queues, free
-- list and readers
procedure clear_buffer();
begin
  for p: port_t do
    clear_copy(s.copy[p]);
    s.merge_reserved[p] := 0;
  end;
  s.turn := 0;
  for i: 0..MONITOR_DEPTH-1 do clear_desc(s.monitor_queue[i]); end;
  s.monitor_count := 0;
  s.monitor_reserved := 0;
  for i: 0..CAPTURE_DEPTH-1 do clear_desc(s.capture_queue[i]); end;
  s.capture_count := 0;
  s.capture_reserved := 0;

  restart_free_list();
  s.stall := 0;

  -- the egress drops a partly passed frame
  clear_reader(s.monitor_reader);
  clear_reader(s.capture_reader);
  s.monitor_passed := 0;
  s.capture_passed := 0;
  undefine s.ahead;
  s.ahead_count := 0;
end;

-- merge side: queues, heads, reads in flight and the decision; the phase
-- runs on, and a RELEASE that follows finds nothing due
procedure clear_merge();
begin
  for p: port_t do
    for i: 0..MERGE_DEPTH-1 do clear_desc(s.merge_queue[p][i]); end;
    s.merge_count[p] := 0;
    clear_desc(s.head[p]);
    s.flight[p] := 0;
    s.unseen[p] := 0;
  end;
  s.chosen := false;
  undefine s.chosen_port;
  undefine s.late;
  if s.phase = 3 then s.due := false; else undefine s.due; end;
end;

-- The counts are read only through their difference, so the lagging count
-- is held at zero. The leader's count still wraps in the comparison.
procedure rebase_counts();
var distance: count_t;
begin
  distance := (s.monitor_passed + COUNTS - s.capture_passed) % COUNTS;
  if distance <= COUNTS / 2 then
    s.monitor_passed := distance;
    s.capture_passed := 0;
  else
    s.monitor_passed := 0;
    s.capture_passed := COUNTS - distance;
  end;
end;

startstate
begin
  undefine s;
  s.last_released := CLAMP;
  s.phase := 0;
  s.chosen := false;
  clear_buffer();
  clear_merge();
  clear_desc(s.release);
  s.rebuild := 0;
  s.merge_flushing := false;
  for o: output_t do s.output_age[o] := MAX_AGE; end;
end;

-- one core cycle

-- A flush starts a rebuild in the cycle that it is raised, after an
-- uncorrectable error in the link RAM, the free list or a queue. The inputs of
-- the buffer are not read while it rebuilds.
ruleset arrives: boolean; arrival_port: port_t; kind: kind_t; size: size_t;
        tick: boolean; grant: grant_t; flush: boolean do
  rule "core cycle"
    (arrives | (arrival_port = 0 & kind = MIRROR))
    & (!flush | s.rebuild = 0)
    & (!(flush | s.rebuild > 0) | (!arrives & grant = NOBODY))
    & size = (arrival_port = 0 ? MAX_SIZE : 1)
    & (!arrives | !s.copy[arrival_port].busy)
    & (!tick | !merge_path_full())
    & (grant != MONITOR | s.monitor_reader.busy)
    & (grant != CAPTURE | s.capture_reader.busy)
  ==>
  var
    old: state_t;
    serve: port_t;
    serving: boolean;
    cell: cell_t;
    found: boolean;
    frame: cell_t;
    admit: boolean;
    avail: 0..CELLS;
    pops: 0..1;
    pushes: 0..2;
    written: boolean;
    written_port: port_t;
    issue: boolean;
    issue_port: port_t;
    oldest: boolean;
    oldest_port: port_t;
    head: desc_t;
    passes: 0..2;
    buffer_held: boolean;
    merge_held: boolean;
  begin
    old := s;
    buffer_held := flush | old.rebuild > 0;
    merge_held := old.merge_flushing;
    pops := 0;
    pushes := 0;
    passes := 0;
    written := false;

    -- copy engine, one beat of one port in rotation
    serving := false;
    for k: 0..PORTS-1 do
      if !serving & old.copy[(old.turn + k) % PORTS].busy then
        serving := true;
        serve := (old.turn + k) % PORTS;
      end;
    end;
    s.stall := 0;
    if serving & !buffer_held then
      if old.copy[serve].beat = 0 then
        if old.prefetch_count = 0 then
          assert old.stall < STALL_BOUND "copy engine stalls longer than the stated bound";
          s.stall := old.stall + 1;
        else
          cell := old.prefetch[0];
          assert old.owner[cell].holder = FREE "pop of a cell that is not free";
          assert old.reserved_cells > 0 "pop without a reserved cell";
          pops := 1;
          if old.copy[serve].taken = 0 then
            frame := cell;
            s.copy[serve].first := cell;
          else
            frame := old.copy[serve].first;
            s.link[old.copy[serve].cell] := cell;
          end;
          s.owner[cell].holder := FRAME;
          s.owner[cell].frame := frame;
          s.copy[serve].cell := cell;
          s.copy[serve].taken := old.copy[serve].taken + 1;
          s.copy[serve].beat := 1;
          s.turn := (serve + 1) % PORTS;
        end;
      else
        s.turn := (serve + 1) % PORTS;
        if old.copy[serve].taken = old.copy[serve].size then
          written := true;
          written_port := serve;
        else
          s.copy[serve].beat := 0;
        end;
      end;
    end;

    -- admission
    if arrives & !buffer_held then
      avail := old.free_count - old.reserved_cells;
      if kind = QUARANTINE then
        admit := avail >= size
          & old.monitor_count + old.monitor_reserved < MONITOR_DEPTH
          & old.capture_count + old.capture_reserved < CAPTURE_DEPTH
          & old.merge_reserved[arrival_port] < MERGE_DEPTH;
      else
        admit := avail >= size + CELL_RESERVE
          & old.monitor_count + old.monitor_reserved < MONITOR_DEPTH - QUEUE_RESERVE
          & old.merge_reserved[arrival_port] < MERGE_DEPTH;
      end;
      if admit then
        s.copy[arrival_port].busy := true;
        s.copy[arrival_port].kind := kind;
        s.copy[arrival_port].size := size;
        s.copy[arrival_port].age := 0;
        s.copy[arrival_port].taken := 0;
        s.copy[arrival_port].beat := 0;
        s.reserved_cells := s.reserved_cells + size;
        s.monitor_reserved := s.monitor_reserved + 1;
        if kind = QUARANTINE then s.capture_reserved := s.capture_reserved + 1; end;
        s.merge_reserved[arrival_port] := s.merge_reserved[arrival_port] + 1;
      end;
    end;

    -- merge queue reads: a word lands four cycles after its request, and the
    -- read pointer steps then
    for p: port_t do
      if merge_held then
        -- reads in flight are dropped
      elsif old.flight[p] = 4 then
        assert !old.head[p].valid "head loaded over a valid head";
        assert old.merge_count[p] > 0 "head load from an empty merge queue";
        s.head[p] := old.merge_queue[p][0];
        for i: 0..MERGE_DEPTH-1 do
          if i + 1 < old.merge_count[p] then
            s.merge_queue[p][i] := old.merge_queue[p][i+1];
          else
            clear_desc(s.merge_queue[p][i]);
          end;
        end;
        s.merge_count[p] := old.merge_count[p] - 1;
        s.flight[p] := 0;
      elsif old.flight[p] = 3 & old.phase = 3 & old.chosen & old.chosen_port = p & !old.due then
        -- the reload of a head that stays is dropped in RELEASE
        s.flight[p] := 0;
      elsif old.flight[p] > 0 then
        s.flight[p] := old.flight[p] + 1;
      end;
    end;

    -- one request a cycle: in CHOOSE the reload of the oldest head when its
    -- queue holds a word, else the fill of the lowest empty head
    issue := false;
    oldest := false;
    for p: port_t do
      if old.head[p].valid & old.head[p].age < HALF
         & (!oldest | old.head[p].age > old.head[oldest_port].age) then
        oldest := true;
        oldest_port := p;
      end;
    end;
    if merge_held then
      issue := false;
    elsif old.phase = 0 & oldest & old.merge_count[oldest_port] > 0 then
      issue := true;
      issue_port := oldest_port;
    else
      for p: port_t do
        if !issue & !old.head[p].valid & old.merge_count[p] > 0 & old.flight[p] = 0 then
          issue := true;
          issue_port := p;
        end;
      end;
    end;
    if issue then
      s.flight[issue_port] := 1;
    end;

    -- descriptor write into the merge queue
    if written then
      assert !merge_held "descriptor reaches the merge during its flush";
      assert s.merge_count[written_port] < MERGE_DEPTH "merge queue overflow";
      assert old.merge_reserved[written_port] > 0 "descriptor without a merge queue reservation";
      if !old.head[written_port].valid & old.merge_count[written_port] = 0
         & old.flight[written_port] = 0 then
        s.unseen[written_port] := 1;
      end;
      s.merge_queue[written_port][s.merge_count[written_port]].valid := true;
      s.merge_queue[written_port][s.merge_count[written_port]].age := old.copy[written_port].age;
      s.merge_queue[written_port][s.merge_count[written_port]].first := old.copy[written_port].first;
      s.merge_queue[written_port][s.merge_count[written_port]].size := old.copy[written_port].size;
      s.merge_queue[written_port][s.merge_count[written_port]].kind := old.copy[written_port].kind;
      s.merge_queue[written_port][s.merge_count[written_port]].discard := false;
      s.merge_count[written_port] := s.merge_count[written_port] + 1;
      clear_copy(s.copy[written_port]);
    end;

    -- a release reaches the output queues, and the merge's pop the
    -- reservations, one cycle after RELEASE; the buffer drops it while it rebuilds
    if old.release.valid & !buffer_held then
      head := old.release;
      assert s.monitor_count < MONITOR_DEPTH "monitor queue overflow";
      assert old.monitor_reserved > 0 "release without a monitor reservation";
      s.monitor_queue[s.monitor_count] := head;
      s.monitor_count := s.monitor_count + 1;
      s.monitor_reserved := s.monitor_reserved - 1;
      if head.kind = QUARANTINE & head.discard then
        assert old.capture_reserved > 0 "discard returns a capture reservation never taken";
        s.capture_reserved := s.capture_reserved - 1;
      end;
      if head.kind = QUARANTINE & !head.discard then
        assert s.capture_count < CAPTURE_DEPTH "capture queue overflow";
        assert old.capture_reserved > 0 "release without a capture reservation";
        s.capture_queue[s.capture_count] := head;
        s.capture_count := s.capture_count + 1;
        s.capture_reserved := s.capture_reserved - 1;
      end;
      assert old.merge_reserved[old.release_port] > 0 "release without a merge queue reservation";
      s.merge_reserved[old.release_port] := s.merge_reserved[old.release_port] - 1;
    end;
    clear_desc(s.release);
    undefine s.release_port;

    -- merge decision
    if merge_held then
      -- the phase runs on, and the decision is cleared at the end of the cycle
    elsif old.phase = 0 then
      s.chosen := oldest;
      if oldest then s.chosen_port := oldest_port; else undefine s.chosen_port; end;
      for p: port_t do
        if old.unseen[p] > 0 & old.head[p].valid then s.unseen[p] := 0; end;
        if old.head[p].valid & isundefined(old.head[p].on_time) then
          s.head[p].on_time := old.head[p].age <= RELEASE_DELAY;
        end;
      end;
    elsif old.phase = 2 then
      s.due := false;
      if old.chosen then
        assert old.head[old.chosen_port].valid "chosen head is empty";
        s.due := due_age(old.head[old.chosen_port].age);
      end;
      if s.due then
        s.late := stamp_older(old.head[old.chosen_port].age, old.last_released);
      end;
    elsif old.phase = 3 then
      if old.due then
        head := old.head[old.chosen_port];
        assert head.valid "chosen head is empty";
        if old.late then
          assert !head.on_time | head.age > CLAMP "on-time frame discarded as late";
        else
          s.last_released := head.age;
        end;

        head.discard := old.late;
        undefine head.age;
        undefine head.on_time;
        s.release := head;
        s.release_port := old.chosen_port;
        if !old.late then
          assert old.head[old.chosen_port].age <= old.output_age[TO_MONITOR]
            "monitor output out of stamp order";
          s.output_age[TO_MONITOR] := old.head[old.chosen_port].age;
        end;
        if !old.late & head.kind = QUARANTINE then
          assert old.head[old.chosen_port].age <= old.output_age[TO_CAPTURE]
            "capture output out of stamp order";
          s.output_age[TO_CAPTURE] := old.head[old.chosen_port].age;
        end;
        clear_desc(s.head[old.chosen_port]);
      end;
      undefine s.due;
      undefine s.late;
      s.chosen := false;
      undefine s.chosen_port;
    end;
    s.phase := (old.phase + 1) % 5;

    -- The clamp acts on the value that RELEASE writes, so that a release in the
    -- same cycle is never overwritten by an older bound.
    if s.last_released > CLAMP then
      s.last_released := CLAMP;
    end;

    -- unseen descriptors
    for p: port_t do
      if !merge_held & old.unseen[p] > 0 & s.unseen[p] > 0 then
        assert old.unseen[p] < SEEN_BOUND "descriptor not seen by the merge within the bound";
        s.unseen[p] := old.unseen[p] + 1;
      end;
    end;

    -- monitor reader
    if buffer_held then
      -- readers stopped
    elsif !old.monitor_reader.busy then
      if old.monitor_count > 0 then
        head := old.monitor_queue[0];
        for i: 0..MONITOR_DEPTH-1 do
          if i + 1 < s.monitor_count then s.monitor_queue[i] := s.monitor_queue[i+1];
          else clear_desc(s.monitor_queue[i]); end;
        end;
        s.monitor_count := s.monitor_count - 1;
        s.monitor_reader.busy := true;
        s.monitor_reader.first := head.first;
        s.monitor_reader.cell := head.first;
        s.monitor_reader.beat := 0;
        s.monitor_reader.left := head.size;
        s.monitor_reader.kind := head.kind;
        s.monitor_reader.discard := head.discard;
      end;
    elsif grant = MONITOR then
      cell := old.monitor_reader.cell;
      assert old.owner[cell].holder = FRAME & old.owner[cell].frame = old.monitor_reader.first
        "monitor reader reads a cell of another frame";
      if old.monitor_reader.discard then
        -- a discard walk reads the link word and frees the cell in one grant
        push(cell, old.monitor_reader.first, pushes);
        if old.monitor_reader.left = 1 then
          clear_reader(s.monitor_reader);
        else
          s.monitor_reader.cell := old.link[cell];
          s.monitor_reader.left := old.monitor_reader.left - 1;
        end;
      elsif old.monitor_reader.beat = 0 then
        if old.monitor_reader.left > 1 then s.monitor_reader.next := old.link[cell]; end;
        s.monitor_reader.beat := 1;
      else
        if old.monitor_reader.kind = MIRROR then
          push(cell, old.monitor_reader.first, pushes);
        else
          passes := passes + 1;
          quarantine_cell(cell, old.monitor_reader.first, old.monitor_passed, old.capture_passed, pushes);
          s.monitor_passed := (old.monitor_passed + 1) % COUNTS;
        end;
        if old.monitor_reader.left = 1 then
          clear_reader(s.monitor_reader);
        else
          s.monitor_reader.cell := old.monitor_reader.next;
          undefine s.monitor_reader.next;
          s.monitor_reader.beat := 0;
          s.monitor_reader.left := old.monitor_reader.left - 1;
        end;
      end;
    end;

    -- capture reader
    if buffer_held then
      -- readers stopped
    elsif !old.capture_reader.busy then
      if old.capture_count > 0 then
        head := old.capture_queue[0];
        for i: 0..CAPTURE_DEPTH-1 do
          if i + 1 < s.capture_count then s.capture_queue[i] := s.capture_queue[i+1];
          else clear_desc(s.capture_queue[i]); end;
        end;
        s.capture_count := s.capture_count - 1;
        s.capture_reader.busy := true;
        s.capture_reader.first := head.first;
        s.capture_reader.cell := head.first;
        s.capture_reader.beat := 0;
        s.capture_reader.left := head.size;
        s.capture_reader.kind := head.kind;
        s.capture_reader.discard := false;
      end;
    elsif grant = CAPTURE then
      cell := old.capture_reader.cell;
      assert old.owner[cell].holder = FRAME & old.owner[cell].frame = old.capture_reader.first
        "capture reader reads a cell of another frame";
      if old.capture_reader.beat = 0 then
        if old.capture_reader.left > 1 then s.capture_reader.next := old.link[cell]; end;
        s.capture_reader.beat := 1;
      else
        passes := passes + 1;
        quarantine_cell(cell, old.capture_reader.first, old.capture_passed, old.monitor_passed, pushes);
        s.capture_passed := (old.capture_passed + 1) % COUNTS;
        if old.capture_reader.left = 1 then
          clear_reader(s.capture_reader);
        else
          s.capture_reader.cell := old.capture_reader.next;
          undefine s.capture_reader.next;
          s.capture_reader.beat := 0;
          s.capture_reader.left := old.capture_reader.left - 1;
        end;
      end;
    end;
    assert passes <= 1 "both readers pass a quarantine cell in one cycle";
    rebase_counts();

    -- prefetch queue: the pop leaves its head, a read in flight lands at its tail
    if pops = 1 then
      for i: 0..PREFETCH-1 do
        if i + 1 < old.prefetch_count then s.prefetch[i] := old.prefetch[i+1]; else undefine s.prefetch[i]; end;
      end;
    end;
    s.prefetch_count := old.prefetch_count - pops;
    if old.read_pending then
      s.prefetch[s.prefetch_count] := old.read_cell;
      s.prefetch_count := s.prefetch_count + 1;
    end;
    s.read_pending := false;
    undefine s.read_cell;

    -- prefetch: the counter's cells enter the queue directly, and only when the
    -- counter has handed out every cell is the RAM read
    if !buffer_held & old.prefetch_count + (old.read_pending ? 1 : 0) < PREFETCH then
      found := false;
      for c: cell_t do
        if !found & old.fresh[c] then cell := c; found := true; end;
      end;
      if found then
        s.fresh[cell] := false;
        s.prefetch[s.prefetch_count] := cell;
        s.prefetch_count := s.prefetch_count + 1;
      elsif old.ram_count > 0 then
        s.read_pending := true;
        s.read_cell := s.ram[0];
        for i: 0..CELLS-1 do
          if i + 1 < s.ram_count then s.ram[i] := s.ram[i+1]; else undefine s.ram[i]; end;
        end;
        s.ram_count := s.ram_count - 1;
      end;
    end;
    s.free_count := old.free_count + pushes - pops;
    s.reserved_cells := s.reserved_cells - pops;

    -- an idle engine never reads its rotation point, so it is held at port 0
    if forall p: port_t do !s.copy[p].busy end then s.turn := 0; end;

    -- rebuild: the buffer's registers are held clear, and the merge follows
    -- one cycle later
    if buffer_held then clear_buffer(); end;
    if merge_held then clear_merge(); end;
    s.merge_flushing := buffer_held;
    if flush then
      s.rebuild := REBUILD - 1;
    elsif old.rebuild > 0 then
      s.rebuild := old.rebuild - 1;
    end;

    -- timebase
    if tick then
      s.last_released := older(s.last_released);
      for p: port_t do
        if s.copy[p].busy then s.copy[p].age := older(s.copy[p].age); end;
        for i: 0..MERGE_DEPTH-1 do
          if i < s.merge_count[p] then s.merge_queue[p][i].age := older(s.merge_queue[p][i].age); end;
        end;
        if s.head[p].valid then s.head[p].age := older(s.head[p].age); end;
      end;
      for o: output_t do
        if s.output_age[o] < MAX_AGE then s.output_age[o] := s.output_age[o] + 1; end;
      end;
    end;
  end;
end;

-- checks

invariant "free count matches the free list"
  s.free_count = s.ram_count + (s.read_pending ? 1 : 0) + s.prefetch_count
    + fresh_cells()
  & s.free_count = free_cells();

invariant "free list holds every free cell once and no other"
  forall c: cell_t do
    listed(c) = (s.owner[c].holder = FREE ? 1 : 0)
  end;

invariant "reserved cells are in the free list"
  s.reserved_cells <= s.free_count;

invariant "reader counts differ by the cells one reader is ahead"
  (s.monitor_passed + COUNTS - s.capture_passed) % COUNTS = s.ahead_count
  | (s.capture_passed + COUNTS - s.monitor_passed) % COUNTS = s.ahead_count;

invariant "idle buffer holds every cell free"
  idle() -> s.free_count = CELLS & s.reserved_cells = 0
    & s.monitor_reserved = 0 & s.capture_reserved = 0
    & forall p: port_t do s.merge_reserved[p] = 0 end
    & s.monitor_passed = s.capture_passed & s.ahead_count = 0;

liveness "traffic drains" idle();
