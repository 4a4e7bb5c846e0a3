-- History read-modify-write loop of one lane, cycle by cycle
--
-- A ring of four rows of four samples, split over two macros that share the
-- row address. Port A only reads rows, port B only writes them through a
-- per-sample mask. The fit follows the schedule of the plan scaled to a
-- five-sample window (two rows and two template words), and new samples
-- reach the ring from an eight-entry staging buffer in the cycles that the
-- fit leaves port B free. A ring slot holds the tag of the pulse that last
-- subtracted from it, or RAW for a sample as written.

const
  SIZE : 4;               -- samples per row
  ROWS : 4;
  RING : 16;              -- ROWS * SIZE
  INDEXES : 32;
  HALF : 16;
  WIDTH : 5;              -- window samples
  BEFORE : 1;             -- window start before the onset sample
  READS : 2;              -- rows read per pass
  GROUPS : 2;             -- template words per pass
  LIMIT : 8;              -- oldest window start that may still be dispatched
  STAGING : 8;
  QUEUE : 2;
  HOLDOFF : 1;
  RAW : 2;

  -- steps after the dispatch
  FIRST_READ : 1;
  SECOND_READ : GROUPS + 5;
  FIRST_WRITE : GROUPS + 10;
  LAST_WRITE : FIRST_WRITE + READS - 1;

  -- 0 is the design, 1 to 6 break one rule each
  FAULT : 0;

type
  index_t : 0..INDEXES-1;
  row_t : 0..ROWS-1;
  slot_t : 0..RING-1;
  tag_t : 0..RAW;

var
  next : index_t;
  staged : 0..STAGING;
  gap : boolean;
  holdoff : 0..HOLDOFF;
  queue : array [0..QUEUE-1] of index_t;
  queued : 0..QUEUE;
  busy : boolean;
  step : 0..LAST_WRITE;
  start : index_t;
  tag : 0..1;
  piled : boolean;
  previous : index_t;
  ring : array [slot_t] of tag_t;

-- Indexes

function distance(origin : index_t; target : index_t) : index_t;
begin
  return (target + INDEXES - origin) % INDEXES;
end;

function newest() : index_t;
begin
  return (next + INDEXES - 1) % INDEXES;
end;

function written() : index_t;
begin
  return (next + INDEXES - staged) % INDEXES;
end;

function row_of(i : index_t) : row_t;
begin
  return (i % RING) / SIZE;
end;

function window_start(o : index_t) : index_t;
begin
  return (o + INDEXES - BEFORE) % INDEXES;
end;

function in_window(first : index_t; i : index_t) : boolean;
begin
  return distance(first, i) < WIDTH;
end;

-- Fit schedule

function reading() : boolean;
begin
  return busy & ((step >= FIRST_READ & step < FIRST_READ + READS)
                 | (step >= SECOND_READ & step < SECOND_READ + READS));
end;

function read_row() : row_t;
var
  k : 0..READS-1;
begin
  if step < SECOND_READ then
    k := step - FIRST_READ;
  else
    k := step - SECOND_READ;
  endif;
  return (row_of(start) + k) % ROWS;
end;

function writing() : boolean;
begin
  return busy & step >= FIRST_WRITE;
end;

-- Read of one row by port A. Each window sample must be in the ring and
-- hold the residual that the previous pulse left.
procedure check_read(r : row_t);
var
  i : index_t;
  want : tag_t;
begin
  for s : 0..SIZE-1 do
    i := (start + INDEXES - start % SIZE + (r + ROWS - row_of(start)) % ROWS * SIZE + s) % INDEXES;
    if in_window(start, i) then
      if distance(i, written()) < 1 | distance(i, written()) > RING then
        error "fit read a sample that is not in the ring";
      endif;
      want := RAW;
      if !isundefined(previous) then
        if in_window(previous, i) then
          want := 1 - tag;
        endif;
      endif;
      if ring[i % RING] != want then
        error "fit read a sample without the previous pulse's residual";
      endif;
    endif;
  endfor;
end;

-- Residual write of one row by port B, masked to the window's samples
procedure write_residual(r : row_t);
var
  i : index_t;
begin
  for s : 0..SIZE-1 do
    i := (start + INDEXES - start % SIZE + (r + ROWS - row_of(start)) % ROWS * SIZE + s) % INDEXES;
    if in_window(start, i) | FAULT = 4 then
      ring[i % RING] := tag;
    endif;
  endfor;
end;

-- A sample is still needed while the fit uses its window or a queued onset
-- can still be dispatched
function needed(i : index_t) : boolean;
begin
  if busy & in_window(start, i) then
    return true;
  endif;
  for q : 0..QUEUE-1 do
    if q < queued then
      if in_window(window_start(queue[q]), i)
         & distance(window_start(queue[q]), newest()) <= LIMIT + 1 + (FAULT = 6 ? 1 : 0) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure stage_write();
var
  i : index_t;
begin
  i := written();
  if needed((i + INDEXES - RING) % INDEXES) then
    error "new sample overwrote one that is still needed";
  endif;
  ring[i % RING] := RAW;
  staged := staged - 1;
end;

-- Every compare is modulo and the ring address is the index modulo RING,
-- so moving every index back by one row, and the ring with it, changes
-- nothing. Each new row starts at index 8 and is moved back to index 4, so
-- the live indexes lie on both sides of the wrap.
function back(i : index_t) : index_t;
begin
  return (i + INDEXES - SIZE) % INDEXES;
end;

procedure rotate();
var
  first : tag_t;
begin
  next := back(next);
  for q : 0..QUEUE-1 do
    if q < queued then
      queue[q] := back(queue[q]);
    endif;
  endfor;
  if busy then
    start := back(start);
  endif;
  if !isundefined(previous) then
    previous := back(previous);
  endif;
  for k : 0..SIZE-1 do
    first := ring[k];
    for r : 0..ROWS-2 do
      ring[r * SIZE + k] := ring[(r + 1) * SIZE + k];
    endfor;
    ring[(ROWS - 1) * SIZE + k] := first;
  endfor;
end;

-- Dispatch

function complete(o : index_t) : boolean;
var
  first : index_t;
  limit : 0..WIDTH;
begin
  first := window_start(o);
  limit := WIDTH;
  if FAULT = 5 then
    limit := WIDTH - 1;
  endif;
  return distance((first + WIDTH) % INDEXES, written()) < HALF
         & distance((first + limit) % INDEXES, newest()) < HALF;
end;

function aged(o : index_t) : boolean;
begin
  return distance(window_start(o), newest()) > LIMIT + (FAULT = 6 ? 1 : 0);
end;

procedure pop();
begin
  for q : 0..QUEUE-1 do
    if q + 1 < queued then
      queue[q] := queue[q+1];
    else
      undefine queue[q];
    endif;
  endfor;
  queued := queued - 1;
end;

-- Start

startstate
begin
  next := SIZE;
  staged := 0;
  gap := false;
  holdoff := 0;
  undefine queue;
  queued := 0;
  busy := false;
  undefine step;
  undefine start;
  tag := 0;
  undefine piled;
  undefine previous;
  for s : slot_t do
    ring[s] := RAW;
  endfor;
end;

-- One clock cycle. The choices: a sample arrives (at most every other
-- cycle), the detector triggers on it, and the event FIFO has room.

ruleset arrive : boolean; trigger : boolean; room : boolean do
  rule "cycle"
    (arrive | !trigger) & (!arrive | !gap) & (!trigger | holdoff = 0)
  ==>
  var
    free : boolean;
    dispatch : boolean;
    read : boolean;
    row : row_t;
    o : index_t;
  begin
    free := !busy;

    -- port A
    read := reading();
    if read then
      row := read_row();
      check_read(row);
    endif;

    cover "staged sample waits for the row that port A reads"
      staged > 0 & !writing() & read & row_of(written()) = row;
    cover "staged sample waits for the write-back"
      staged > 0 & writing();
    cover "staging holds two samples"
      staged = 2;

    -- port B
    if writing() then
      if read & row = (row_of(start) + step - FIRST_WRITE) % ROWS then
        error "port B wrote the row that port A reads";
      endif;
      write_residual((row_of(start) + step - FIRST_WRITE) % ROWS);
    elsif staged > 0 then
      if !read | row_of(written()) != row | FAULT = 2 then
        if read & row_of(written()) = row then
          error "port B wrote the row that port A reads";
        endif;
        stage_write();
      endif;
    endif;

    -- engine
    if busy then
      if step = LAST_WRITE | (FAULT = 3 & step = SECOND_READ + READS - 1) then
        busy := false;
        previous := start;
        tag := 1 - tag;
        undefine step;
        undefine piled;
      else
        step := step + 1;
      endif;
    endif;

    -- dispatch, no earlier than the cycle after the last write, and ahead
    -- of an age drop of the same head
    if FAULT = 1 then
      dispatch := false;
      if free & queued > 0 & room then
        if aged(queue[0]) then
          pop();
        else
          dispatch := complete(queue[0]);
        endif;
      endif;
    else
      dispatch := free & queued > 0 & room & complete(queue[0]);
    endif;
    cover "dispatch at the age limit"
      dispatch & distance(window_start(queue[0]), newest()) = LIMIT + 1;
    cover "window overlaps the last pulse's"
      dispatch & !isundefined(previous)
      & distance(previous, window_start(queue[0])) < WIDTH;
    cover "window of a pile-up dispatched"
      dispatch & queued > 1 & in_window(window_start(queue[0]), queue[1]);
    if dispatch then
      busy := true;
      step := 0;
      start := window_start(queue[0]);
      piled := queued > 1;
      if piled then
        piled := in_window(start, queue[1]);
      endif;
      pop();
    elsif queued > 0 & FAULT != 1 then
      if aged(queue[0]) then
        cover "onset dropped by age while the fit runs" busy;
        cover "onset dropped by age while the event FIFO is full" free & !room;
        pop();
      endif;
    endif;

    -- samples
    if arrive then
      if staged = STAGING then
        error "staging buffer overflow";
      endif;
      o := newest();
      staged := staged + 1;
      next := (next + 1) % INDEXES;
      if trigger then
        holdoff := HOLDOFF;
        if busy & !piled & in_window(start, o) then
          error "onset inside the window found after its dispatch";
        endif;
        cover "onset lost on a full queue" queued = QUEUE;
        if queued < QUEUE then
          queue[queued] := o;
          queued := queued + 1;
        endif;
      elsif holdoff > 0 then
        holdoff := holdoff - 1;
      endif;
    endif;
    gap := arrive;

    -- the last finished pulse matters only while the window in the fit, or
    -- the oldest one still to come, can reach its samples
    if !isundefined(previous) then
      if busy then
        o := start;
      elsif queued > 0 then
        o := window_start(queue[0]);
      else
        o := window_start(newest());
      endif;
      if distance(o, (previous + WIDTH - 1) % INDEXES) >= HALF then
        undefine previous;
      endif;
    endif;

    if next = 2 * SIZE then
      rotate();
    endif;
  end;
end;

liveness "everything drains"
  !busy & queued = 0 & staged = 0;
