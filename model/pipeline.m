const
  PORTS: 2;
  CELLS: 3;
  MAX_SIZE: 2;
  MERGE_DEPTH: 1;
  MONITOR_DEPTH: 2;
  CAPTURE_DEPTH: 1;
  CELL_RESERVE: 1;
  QUEUE_RESERVE: 1;
  PREFETCH: 2;

  -- stamps scaled down from 2^32: half range, clamp at a quarter
  STAMPS: 16;
  HALF: 8;
  CLAMP: 4;
  RELEASE_DELAY: 1;
  MAX_AGE: 4;

  COUNTS: 16;

  -- checker bounds in core cycles
  SEEN_BOUND: 6;
  STALL_BOUND: 1;

type
  port_t: 0..PORTS-1;
  cell_t: scalarset(CELLS);
  age_t: 0..STAMPS-1;
  ghost_age_t: 0..MAX_AGE;
  size_t: 1..MAX_SIZE;
  beat_t: 0..1;
  count_t: 0..COUNTS-1;
  phase_t: 0..3;
  kind_t: enum {MIRROR, QUARANTINE};
  grant_t: enum {NOBODY, MONITOR, CAPTURE};
  holder_t: enum {FREE, FRAME, REFILL};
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

    -- allocator
    free_count: 0..CELLS;
    reserved_cells: 0..CELLS;
    ram_count: 0..CELLS;
    read_pending: boolean;
    prefetch_count: 0..PREFETCH;
    refill: 0..CELLS;
    link: array [cell_t] of cell_t;

    -- copy engine
    copy: array [port_t] of copy_t;
    turn: port_t;

    -- merge queues and heads
    merge_queue: array [port_t] of array [0..MERGE_DEPTH-1] of desc_t;
    merge_count: array [port_t] of 0..MERGE_DEPTH;
    merge_reserved: array [port_t] of 0..MERGE_DEPTH;
    head: array [port_t] of desc_t;
    load: desc_t;
    load_port: port_t;

    -- merge decision
    phase: phase_t;
    eligible: array [port_t] of boolean;
    latched_age: array [port_t] of age_t;
    selected: boolean;
    selected_port: port_t;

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

function eligible_age(age: age_t): boolean;
begin
  return age < HALF & age >= RELEASE_DELAY;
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
  return s.load.valid & s.load.age >= MAX_AGE;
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

function idle(): boolean;
begin
  return forall p: port_t do
      !s.copy[p].busy & s.merge_count[p] = 0 & !s.head[p].valid
    end
    & !s.load.valid & s.refill = 0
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

-- push port of the free list, one push a cycle
procedure push(cell: cell_t; frame: cell_t; var pushes: 0..2);
begin
  assert s.owner[cell].holder = FRAME & s.owner[cell].frame = frame
    "push of a cell that the frame does not own";
  s.owner[cell].holder := FREE;
  undefine s.owner[cell].frame;
  undefine s.link[cell];
  pushes := pushes + 1;
  assert pushes <= 1 "two pushes in one cycle";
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

  s.free_count := CELLS;
  s.reserved_cells := 0;
  s.ram_count := CELLS;
  s.read_pending := false;
  s.prefetch_count := 0;
  s.refill := 0;
  for c: cell_t do
    s.owner[c].holder := FREE;
  end;

  for p: port_t do
    clear_copy(s.copy[p]);
    for i: 0..MERGE_DEPTH-1 do clear_desc(s.merge_queue[p][i]); end;
    s.merge_count[p] := 0;
    s.merge_reserved[p] := 0;
    clear_desc(s.head[p]);
    s.unseen[p] := 0;
  end;
  s.turn := 0;
  clear_desc(s.load);

  s.phase := 0;
  s.selected := false;

  for i: 0..MONITOR_DEPTH-1 do clear_desc(s.monitor_queue[i]); end;
  s.monitor_count := 0;
  s.monitor_reserved := 0;
  for i: 0..CAPTURE_DEPTH-1 do clear_desc(s.capture_queue[i]); end;
  s.capture_count := 0;
  s.capture_reserved := 0;
  clear_reader(s.monitor_reader);
  clear_reader(s.capture_reader);
  s.monitor_passed := 0;
  s.capture_passed := 0;

  for o: output_t do s.output_age[o] := MAX_AGE; end;
  s.ahead_count := 0;
  s.stall := 0;
end;

-- one core cycle

ruleset arrives: boolean; arrival_port: port_t; kind: kind_t; size: size_t;
        tick: boolean; grant: grant_t do
  rule "core cycle"
    (arrives | (arrival_port = 0 & kind = MIRROR))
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
    best: age_t;
    head: desc_t;
    late: boolean;
    passes: 0..2;
  begin
    old := s;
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
    if serving then
      if old.copy[serve].beat = 0 then
        if old.prefetch_count = 0 then
          assert old.stall < STALL_BOUND "copy engine stalls longer than the stated bound";
          s.stall := old.stall + 1;
        else
          found := false;
          for c: cell_t do
            if !found & old.owner[c].holder = FREE then cell := c; found := true; end;
          end;
          assert found "prefetch holds a cell that is not free";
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

    -- admission, held while the refill runs
    if arrives & old.refill = 0 then
      avail := old.free_count - old.reserved_cells;
      if kind = QUARANTINE then
        admit := avail >= size
          & old.monitor_count + old.monitor_reserved < MONITOR_DEPTH
          & old.capture_count + old.capture_reserved < CAPTURE_DEPTH
          & old.merge_count[arrival_port] + old.merge_reserved[arrival_port] < MERGE_DEPTH;
      else
        admit := avail >= size + CELL_RESERVE
          & old.monitor_count + old.monitor_reserved < MONITOR_DEPTH - QUEUE_RESERVE
          & old.merge_count[arrival_port] + old.merge_reserved[arrival_port] < MERGE_DEPTH;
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

    -- merge queue read port: reload in C2, else fill an empty head
    if old.load.valid then
      assert !old.head[old.load_port].valid "head loaded over a valid head";
      s.head[old.load_port] := old.load;
      clear_desc(s.load);
      undefine s.load_port;
    end;
    issue := false;
    if old.phase = 2 & old.selected & old.merge_count[old.selected_port] > 0 then
      issue := true;
      issue_port := old.selected_port;
    else
      for p: port_t do
        if !issue & !old.head[p].valid & old.merge_count[p] > 0
           & !(old.load.valid & old.load_port = p) then
          issue := true;
          issue_port := p;
        end;
      end;
    end;
    if issue then
      s.load := old.merge_queue[issue_port][0];
      s.load_port := issue_port;
      for i: 0..MERGE_DEPTH-1 do
        if i + 1 < old.merge_count[issue_port] then
          s.merge_queue[issue_port][i] := old.merge_queue[issue_port][i+1];
        else
          clear_desc(s.merge_queue[issue_port][i]);
        end;
      end;
      s.merge_count[issue_port] := old.merge_count[issue_port] - 1;
    end;

    -- descriptor write into the merge queue
    if written then
      assert s.merge_count[written_port] < MERGE_DEPTH "merge queue overflow";
      assert old.merge_reserved[written_port] > 0 "descriptor without a merge queue reservation";
      if !old.head[written_port].valid & old.merge_count[written_port] = 0
         & !(old.load.valid & old.load_port = written_port) then
        s.unseen[written_port] := 1;
      end;
      s.merge_queue[written_port][s.merge_count[written_port]].valid := true;
      s.merge_queue[written_port][s.merge_count[written_port]].age := old.copy[written_port].age;
      s.merge_queue[written_port][s.merge_count[written_port]].first := old.copy[written_port].first;
      s.merge_queue[written_port][s.merge_count[written_port]].size := old.copy[written_port].size;
      s.merge_queue[written_port][s.merge_count[written_port]].kind := old.copy[written_port].kind;
      s.merge_queue[written_port][s.merge_count[written_port]].discard := false;
      s.merge_count[written_port] := s.merge_count[written_port] + 1;
      s.merge_reserved[written_port] := s.merge_reserved[written_port] - 1;
      clear_copy(s.copy[written_port]);
    end;

    -- merge decision
    if old.phase = 0 then
      for p: port_t do
        s.eligible[p] := old.head[p].valid & eligible_age(old.head[p].age);
        if s.eligible[p] then s.latched_age[p] := old.head[p].age; else undefine s.latched_age[p]; end;
        if old.unseen[p] > 0 & old.head[p].valid then s.unseen[p] := 0; end;
        if old.head[p].valid & isundefined(old.head[p].on_time) then
          s.head[p].on_time := old.head[p].age <= RELEASE_DELAY;
        end;
      end;
    elsif old.phase = 1 then
      s.selected := false;
      for p: port_t do
        if old.eligible[p] & (!s.selected | old.latched_age[p] > best) then
          s.selected := true;
          s.selected_port := p;
          best := old.latched_age[p];
        end;
      end;
      undefine s.eligible;
      undefine s.latched_age;
    elsif old.phase = 2 then
      if old.selected then
        head := old.head[old.selected_port];
        assert head.valid "selected head is empty";
        late := stamp_older(old.head[old.selected_port].age, old.last_released);
        if late then
          assert !head.on_time | head.age > CLAMP "on-time frame discarded as late";
        else
          s.last_released := head.age;
        end;

        head.discard := late;
        undefine head.age;
        undefine head.on_time;
        assert s.monitor_count < MONITOR_DEPTH "monitor queue overflow";
        assert old.monitor_reserved > 0 "release without a monitor reservation";
        s.monitor_queue[s.monitor_count] := head;
        s.monitor_count := s.monitor_count + 1;
        s.monitor_reserved := s.monitor_reserved - 1;
        if !late then
          assert old.head[old.selected_port].age <= old.output_age[TO_MONITOR]
            "monitor output out of stamp order";
          s.output_age[TO_MONITOR] := old.head[old.selected_port].age;
        end;
        if !late & head.kind = QUARANTINE then
          assert s.capture_count < CAPTURE_DEPTH "capture queue overflow";
          assert old.capture_reserved > 0 "release without a capture reservation";
          s.capture_queue[s.capture_count] := head;
          s.capture_count := s.capture_count + 1;
          s.capture_reserved := s.capture_reserved - 1;
          assert old.head[old.selected_port].age <= old.output_age[TO_CAPTURE]
            "capture output out of stamp order";
          s.output_age[TO_CAPTURE] := old.head[old.selected_port].age;
        end;
        clear_desc(s.head[old.selected_port]);
      end;
      s.selected := false;
      undefine s.selected_port;
    end;
    s.phase := (old.phase + 1) % 4;

    -- The clamp acts on the value that C2 writes, so that a release in the
    -- same cycle is never overwritten by an older bound.
    if s.last_released > CLAMP then
      s.last_released := CLAMP;
    end;

    -- unseen descriptors
    for p: port_t do
      if old.unseen[p] > 0 & s.unseen[p] > 0 then
        assert old.unseen[p] < SEEN_BOUND "descriptor not seen by the merge within the bound";
        s.unseen[p] := old.unseen[p] + 1;
      end;
    end;

    -- monitor reader
    if !old.monitor_reader.busy then
      if old.monitor_count > 0 then
        head := old.monitor_queue[0];
        for i: 0..MONITOR_DEPTH-1 do
          if i + 1 < s.monitor_count then s.monitor_queue[i] := s.monitor_queue[i+1];
          else clear_desc(s.monitor_queue[i]); end;
        end;
        s.monitor_count := s.monitor_count - 1;
        if head.discard & head.kind = QUARANTINE then
          assert old.capture_reserved > 0 "discard returns a capture reservation never taken";
          s.capture_reserved := s.capture_reserved - 1;
        end;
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
      if old.monitor_reader.beat = 0 then
        if old.monitor_reader.left > 1 then s.monitor_reader.next := old.link[cell]; end;
        s.monitor_reader.beat := 1;
      else
        if old.monitor_reader.kind = MIRROR | old.monitor_reader.discard then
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
    if !old.capture_reader.busy then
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

    -- refill after a flush owns the push port
    if old.refill > 0 then
      found := false;
      for c: cell_t do
        if !found & old.owner[c].holder = REFILL then cell := c; found := true; end;
      end;
      assert found "refill runs out of cells";
      assert pushes = 0 "reader push during the refill";
      s.owner[cell].holder := FREE;
      pushes := 1;
      s.refill := old.refill - 1;
    end;

    -- free list and prefetch
    s.ram_count := old.ram_count + pushes;
    s.prefetch_count := old.prefetch_count - pops;
    if old.read_pending then s.prefetch_count := s.prefetch_count + 1; end;
    s.read_pending := false;
    if old.ram_count > 0 & old.prefetch_count + (old.read_pending ? 1 : 0) < PREFETCH then
      s.read_pending := true;
      s.ram_count := s.ram_count - 1;
    end;
    s.free_count := old.free_count + pushes - pops;
    s.reserved_cells := s.reserved_cells - pops;

    -- an idle engine never reads its rotation point, so it is held at port 0
    if forall p: port_t do !s.copy[p].busy end then s.turn := 0; end;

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
      if s.load.valid then s.load.age := older(s.load.age); end;
      for o: output_t do
        if s.output_age[o] < MAX_AGE then s.output_age[o] := s.output_age[o] + 1; end;
      end;
    end;
  end;
end;

-- An uncorrectable error in the link RAM, the free list or a queue.
rule "flush"
  true
==>
begin
  -- copy contexts, queues, heads and reservations
  for p: port_t do
    clear_copy(s.copy[p]);
    for i: 0..MERGE_DEPTH-1 do clear_desc(s.merge_queue[p][i]); end;
    s.merge_count[p] := 0;
    s.merge_reserved[p] := 0;
    clear_desc(s.head[p]);
    s.unseen[p] := 0;
  end;
  for i: 0..MONITOR_DEPTH-1 do clear_desc(s.monitor_queue[i]); end;
  s.monitor_count := 0;
  s.monitor_reserved := 0;
  for i: 0..CAPTURE_DEPTH-1 do clear_desc(s.capture_queue[i]); end;
  s.capture_count := 0;
  s.capture_reserved := 0;

  s.reserved_cells := 0;

  -- free list, prefetch included, restarts from an empty refill
  s.free_count := 0;
  s.ram_count := 0;
  s.read_pending := false;
  s.prefetch_count := 0;
  s.refill := CELLS;
  for c: cell_t do
    s.owner[c].holder := REFILL;
    undefine s.owner[c].frame;
    undefine s.link[c];
  end;
  s.stall := 0;

  -- abort both readers, the egress drops a partly passed frame
  clear_reader(s.monitor_reader);
  clear_reader(s.capture_reader);
  s.monitor_passed := 0;
  s.capture_passed := 0;
  undefine s.ahead;
  s.ahead_count := 0;

  -- cancel the decision in progress and the head load in flight
  clear_desc(s.load);
  undefine s.load_port;
  s.phase := 0;
  s.selected := false;
  undefine s.selected_port;
  undefine s.eligible;
  undefine s.latched_age;
end;

-- checks

invariant "free count matches the free list"
  s.free_count = s.ram_count + (s.read_pending ? 1 : 0) + s.prefetch_count
  & s.free_count = free_cells();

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
