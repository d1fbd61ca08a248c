const
  PORTS: 2;
  CELLS: 4;
  MAX_SIZE: 2;
  MERGE_DEPTH: 1;
  MONITOR_DEPTH: 3;
  CAPTURE_DEPTH: 2;
  CELL_RESERVE: 1;
  QUEUE_RESERVE: 1;

  -- stamps scaled down from 2^32: half range, clamp at a quarter
  STAMPS: 8;
  HALF: 4;
  CLAMP: 2;
  RELEASE_DELAY: 1;

  -- The timebase is held while a frame in the merge path is MAX_AGE old,
  -- because the real merge drains far faster than the stamp range turns.
  MAX_AGE: 2;

  -- Every rule reads a stamp only through its difference from the timebase,
  -- so the timebase stays at NOW and a tick moves every stored stamp back.
  NOW: 0;

  -- quarantine cell counts wrap, modulo at least twice the cell count
  COUNTS: 16;

type
  port_t: 0..PORTS-1;
  cell_t: scalarset(CELLS);
  stamp_t: 0..STAMPS-1;
  age_t: 0..MAX_AGE;
  size_t: 1..MAX_SIZE;
  count_t: 0..COUNTS-1;
  kind_t: enum {MIRROR, QUARANTINE};
  output_t: enum {MONITOR, CAPTURE};

  desc_t: record
    stamp: stamp_t;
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
    stamp: stamp_t;
    taken: 0..MAX_SIZE;
    first: cell_t;
    last: cell_t;
  end;

  reader_t: record
    busy: boolean;
    first: cell_t;
    cell: cell_t;
    left: size_t;
    kind: kind_t;
    discard: boolean;
  end;

  -- a frame is named by its first cell
  owner_t: record
    free: boolean;
    frame: cell_t;
  end;

var
  last_released: stamp_t;

  -- allocator
  free_count: 0..CELLS;
  reserved_cells: 0..CELLS;
  link: array [cell_t] of cell_t;

  -- copy engine and merge queues
  copy: array [port_t] of copy_t;
  merge_queue: array [port_t] of array [0..MERGE_DEPTH-1] of desc_t;
  merge_count: array [port_t] of 0..MERGE_DEPTH;
  merge_reserved: array [port_t] of 0..MERGE_DEPTH;

  -- output queues
  monitor_queue: array [0..MONITOR_DEPTH-1] of desc_t;
  monitor_count: 0..MONITOR_DEPTH;
  monitor_reserved: 0..MONITOR_DEPTH;
  capture_queue: array [0..CAPTURE_DEPTH-1] of desc_t;
  capture_count: 0..CAPTURE_DEPTH;
  capture_reserved: 0..CAPTURE_DEPTH;

  -- readers
  monitor_reader: reader_t;
  capture_reader: reader_t;
  monitor_passed: count_t;
  capture_passed: count_t;

  -- checker state
  owner: array [cell_t] of owner_t;
  port_age: array [port_t] of age_t;
  output_age: array [output_t] of age_t;
  ahead: array [0..CELLS-1] of cell_t;
  ahead_count: 0..CELLS;

function age(stamp: stamp_t): stamp_t;
begin
  return (NOW + STAMPS - stamp) % STAMPS;
end;

function eligible(stamp: stamp_t): boolean;
begin
  return age(stamp) < HALF & age(stamp) >= RELEASE_DELAY;
end;

-- true when the other reader has already passed quarantine cell number index
function passed(other: count_t; index: count_t): boolean;
var distance: count_t;
begin
  distance := (other + COUNTS - index) % COUNTS;
  return distance >= 1 & distance <= COUNTS / 2;
end;

function free_cells(): 0..CELLS;
var total: 0..CELLS;
begin
  total := 0;
  for c: cell_t do
    if owner[c].free then total := total + 1; end;
  end;
  return total;
end;

function merge_path_full(): boolean;
begin
  for p: port_t do
    if copy[p].busy & age(copy[p].stamp) >= MAX_AGE then return true; end;
    for i: 0..MERGE_DEPTH-1 do
      if i < merge_count[p] & age(merge_queue[p][i].stamp) >= MAX_AGE then return true; end;
    end;
  end;
  return false;
end;

function idle(): boolean;
begin
  return forall p: port_t do !copy[p].busy & merge_count[p] = 0 end
    & monitor_count = 0 & capture_count = 0
    & !monitor_reader.busy & !capture_reader.busy;
end;

procedure older(var value: age_t);
begin
  if value < MAX_AGE then value := value + 1; end;
end;

-- push to the free list
procedure free_cell(cell: cell_t; frame: cell_t);
begin
  assert !owner[cell].free & owner[cell].frame = frame "push of a cell that the frame does not own";
  assert free_count < CELLS "free list overflow";
  owner[cell].free := true;
  undefine owner[cell].frame;
  undefine link[cell];
  free_count := free_count + 1;
end;

-- both readers must pass quarantine cells in one order, checked against the leader
procedure quarantine_cell(cell: cell_t; frame: cell_t; var own: count_t; other: count_t);
begin
  if passed(other, own) then
    assert ahead_count > 0 & ahead[0] = cell "readers pass quarantine cells in different orders";
    for i: 0..CELLS-1 do
      if i + 1 < ahead_count then ahead[i] := ahead[i+1]; else undefine ahead[i]; end;
    end;
    ahead_count := ahead_count - 1;
    free_cell(cell, frame);
  else
    assert ahead_count < CELLS "leading reader runs past every cell";
    ahead[ahead_count] := cell;
    ahead_count := ahead_count + 1;
  end;
  own := (own + 1) % COUNTS;
end;

-- The counts are read only through their difference, so the lagging count
-- is held at zero. The leader's count still wraps in the comparison.
procedure rebase_counts();
var distance: count_t;
begin
  distance := (monitor_passed + COUNTS - capture_passed) % COUNTS;
  if distance <= COUNTS / 2 then
    monitor_passed := distance;
    capture_passed := 0;
  else
    monitor_passed := 0;
    capture_passed := COUNTS - distance;
  end;
end;

startstate
begin
  last_released := (NOW + STAMPS - CLAMP) % STAMPS;

  free_count := CELLS;
  reserved_cells := 0;
  for c: cell_t do
    undefine link[c];
    owner[c].free := true;
    undefine owner[c].frame;
  end;

  for p: port_t do
    undefine copy[p];
    copy[p].busy := false;
    undefine merge_queue[p];
    merge_count[p] := 0;
    merge_reserved[p] := 0;
    port_age[p] := MAX_AGE;
  end;

  undefine monitor_queue;
  monitor_count := 0;
  monitor_reserved := 0;
  undefine capture_queue;
  capture_count := 0;
  capture_reserved := 0;

  undefine monitor_reader;
  monitor_reader.busy := false;
  undefine capture_reader;
  capture_reader.busy := false;
  monitor_passed := 0;
  capture_passed := 0;

  for o: output_t do output_age[o] := MAX_AGE; end;
  undefine ahead;
  ahead_count := 0;
end;

-- timebase and clamp

rule "timebase tick"
  !merge_path_full()
==>
begin
  last_released := (last_released + STAMPS - 1) % STAMPS;
  for p: port_t do
    if copy[p].busy then copy[p].stamp := (copy[p].stamp + STAMPS - 1) % STAMPS; end;
    for i: 0..MERGE_DEPTH-1 do
      if i < merge_count[p] then
        merge_queue[p][i].stamp := (merge_queue[p][i].stamp + STAMPS - 1) % STAMPS;
      end;
    end;
  end;

  if age(last_released) > CLAMP then
    last_released := (NOW + STAMPS - CLAMP) % STAMPS;
  end;

  for p: port_t do older(port_age[p]); end;
  for o: output_t do older(output_age[o]); end;
end;

-- ingress commit and admission

ruleset p: port_t; kind: kind_t; size: size_t; stamp_age: 0..MAX_AGE do
  rule "port commits a frame"
    !copy[p].busy & stamp_age <= port_age[p]
  ==>
  var
    avail: 0..CELLS;
    merge_total: 0..2*MERGE_DEPTH;
    admit: boolean;
  begin
    port_age[p] := stamp_age;
    avail := free_count - reserved_cells;
    merge_total := merge_count[p] + merge_reserved[p];
    if kind = QUARANTINE then
      admit := avail >= size
        & monitor_count + monitor_reserved < MONITOR_DEPTH
        & capture_count + capture_reserved < CAPTURE_DEPTH
        & merge_total < MERGE_DEPTH;
    else
      admit := avail >= size + CELL_RESERVE
        & monitor_count + monitor_reserved < MONITOR_DEPTH - QUEUE_RESERVE
        & merge_total < MERGE_DEPTH;
    end;

    if admit then
      reserved_cells := reserved_cells + size;
      monitor_reserved := monitor_reserved + 1;
      if kind = QUARANTINE then capture_reserved := capture_reserved + 1; end;
      merge_reserved[p] := merge_reserved[p] + 1;
      copy[p].busy := true;
      copy[p].kind := kind;
      copy[p].size := size;
      copy[p].stamp := (NOW + STAMPS - stamp_age) % STAMPS;
      copy[p].taken := 0;
    end;
  end;
end;

-- copy engine

ruleset p: port_t do
  rule "pop from an empty free list"
    copy[p].busy & copy[p].taken < copy[p].size & free_count = 0
  ==>
  begin
    error "pop from an empty free list";
  end;
end;

-- Free cells are never named anywhere else, so any of them can stand for the
-- head of the free list.
ruleset p: port_t do
  rule "copy engine takes a cell"
    copy[p].busy & copy[p].taken < copy[p].size & free_count > 0
  ==>
  var cell: cell_t; found: boolean;
  begin
    assert reserved_cells > 0 "pop without a reserved cell";
    found := false;
    for c: cell_t do
      if !found & owner[c].free then cell := c; found := true; end;
    end;
    assert found "free count above the free cells";
    free_count := free_count - 1;
    reserved_cells := reserved_cells - 1;

    if copy[p].taken = 0 then
      copy[p].first := cell;
    else
      link[copy[p].last] := cell;
    end;
    owner[cell].free := false;
    owner[cell].frame := copy[p].first;
    copy[p].last := cell;
    copy[p].taken := copy[p].taken + 1;
  end;
end;

ruleset p: port_t do
  rule "copy engine writes the descriptor"
    copy[p].busy & copy[p].taken = copy[p].size
  ==>
  var slot: 0..MERGE_DEPTH-1;
  begin
    assert merge_count[p] < MERGE_DEPTH "merge queue overflow";
    assert merge_reserved[p] > 0 "descriptor without a merge queue reservation";
    slot := merge_count[p];
    merge_queue[p][slot].stamp := copy[p].stamp;
    merge_queue[p][slot].first := copy[p].first;
    merge_queue[p][slot].size := copy[p].size;
    merge_queue[p][slot].kind := copy[p].kind;
    merge_queue[p][slot].discard := false;
    merge_queue[p][slot].on_time := age(copy[p].stamp) <= RELEASE_DELAY;
    merge_count[p] := merge_count[p] + 1;
    merge_reserved[p] := merge_reserved[p] - 1;
    undefine copy[p];
    copy[p].busy := false;
  end;
end;

-- merge release

rule "merge releases the oldest head"
  exists p: port_t do merge_count[p] > 0 & eligible(merge_queue[p][0].stamp) end
==>
var
  found: boolean;
  selected: port_t;
  oldest: stamp_t;
  head: desc_t;
  released_stamp: stamp_t;
  on_time: boolean;
  late: boolean;
begin
  found := false;
  for p: port_t do
    if merge_count[p] > 0 & eligible(merge_queue[p][0].stamp) then
      if !found | age(merge_queue[p][0].stamp) > oldest then
        found := true;
        selected := p;
        oldest := age(merge_queue[p][0].stamp);
      end;
    end;
  end;

  head := merge_queue[selected][0];
  released_stamp := head.stamp;
  on_time := head.on_time;
  for i: 0..MERGE_DEPTH-1 do
    if i + 1 < merge_count[selected] then
      merge_queue[selected][i] := merge_queue[selected][i+1];
    else
      undefine merge_queue[selected][i];
    end;
  end;
  merge_count[selected] := merge_count[selected] - 1;

  late := oldest > age(last_released);
  head.discard := late;
  undefine head.stamp;
  undefine head.on_time;

  assert monitor_count < MONITOR_DEPTH "monitor queue overflow";
  assert monitor_reserved > 0 "release without a monitor reservation";
  monitor_queue[monitor_count] := head;
  monitor_count := monitor_count + 1;
  monitor_reserved := monitor_reserved - 1;

  if late then
    assert !on_time "on-time frame discarded as late";
    if head.kind = QUARANTINE then
      assert capture_reserved > 0 "discard returns a capture reservation never taken";
      capture_reserved := capture_reserved - 1;
    end;
  else
    last_released := released_stamp;
    assert oldest <= output_age[MONITOR] "monitor output out of stamp order";
    output_age[MONITOR] := oldest;
    if head.kind = QUARANTINE then
      assert capture_count < CAPTURE_DEPTH "capture queue overflow";
      assert capture_reserved > 0 "release without a capture reservation";
      capture_queue[capture_count] := head;
      capture_count := capture_count + 1;
      capture_reserved := capture_reserved - 1;
      assert oldest <= output_age[CAPTURE] "capture output out of stamp order";
      output_age[CAPTURE] := oldest;
    end;
  end;
end;

-- monitor reader

rule "monitor reader takes a descriptor"
  !monitor_reader.busy & monitor_count > 0
==>
var head: desc_t;
begin
  head := monitor_queue[0];
  for i: 0..MONITOR_DEPTH-1 do
    if i + 1 < monitor_count then monitor_queue[i] := monitor_queue[i+1]; else undefine monitor_queue[i]; end;
  end;
  monitor_count := monitor_count - 1;

  monitor_reader.busy := true;
  monitor_reader.first := head.first;
  monitor_reader.cell := head.first;
  monitor_reader.left := head.size;
  monitor_reader.kind := head.kind;
  monitor_reader.discard := head.discard;
end;

rule "monitor reader passes a cell"
  monitor_reader.busy
==>
var cell: cell_t; next: cell_t;
begin
  cell := monitor_reader.cell;
  assert !owner[cell].free & owner[cell].frame = monitor_reader.first
    "monitor reader reads a cell of another frame";
  if monitor_reader.left > 1 then next := link[cell]; end;

  if monitor_reader.kind = MIRROR | monitor_reader.discard then
    free_cell(cell, monitor_reader.first);
  else
    quarantine_cell(cell, monitor_reader.first, monitor_passed, capture_passed);
    rebase_counts();
  end;

  if monitor_reader.left = 1 then
    undefine monitor_reader;
    monitor_reader.busy := false;
  else
    monitor_reader.cell := next;
    monitor_reader.left := monitor_reader.left - 1;
  end;
end;

-- capture reader

rule "capture reader takes a descriptor"
  !capture_reader.busy & capture_count > 0
==>
var head: desc_t;
begin
  head := capture_queue[0];
  for i: 0..CAPTURE_DEPTH-1 do
    if i + 1 < capture_count then capture_queue[i] := capture_queue[i+1]; else undefine capture_queue[i]; end;
  end;
  capture_count := capture_count - 1;

  assert head.kind = QUARANTINE & !head.discard "capture queue holds a frame it should not";
  capture_reader.busy := true;
  capture_reader.first := head.first;
  capture_reader.cell := head.first;
  capture_reader.left := head.size;
  capture_reader.kind := head.kind;
  capture_reader.discard := false;
end;

rule "capture reader passes a cell"
  capture_reader.busy
==>
var cell: cell_t; next: cell_t;
begin
  cell := capture_reader.cell;
  assert !owner[cell].free & owner[cell].frame = capture_reader.first
    "capture reader reads a cell of another frame";
  if capture_reader.left > 1 then next := link[cell]; end;

  quarantine_cell(cell, capture_reader.first, capture_passed, monitor_passed);
  rebase_counts();

  if capture_reader.left = 1 then
    undefine capture_reader;
    capture_reader.busy := false;
  else
    capture_reader.cell := next;
    capture_reader.left := capture_reader.left - 1;
  end;
end;

-- checks

invariant "free count matches the free cells"
  free_count = free_cells();

invariant "reserved cells are in the free list"
  reserved_cells <= free_count;

invariant "reader counts differ by the cells one reader is ahead"
  (monitor_passed + COUNTS - capture_passed) % COUNTS = ahead_count
  | (capture_passed + COUNTS - monitor_passed) % COUNTS = ahead_count;

invariant "idle buffer holds every cell free"
  idle() -> free_count = CELLS & reserved_cells = 0
    & monitor_reserved = 0 & capture_reserved = 0
    & forall p: port_t do merge_reserved[p] = 0 end
    & monitor_passed = capture_passed & ahead_count = 0;

liveness "traffic drains" idle();
