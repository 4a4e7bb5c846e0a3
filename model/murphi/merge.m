-- Time-order merge of two lanes into the event buffer
--
-- Lanes detect onsets, fit them and queue events. The top holds up to two
-- events per lane, takes the lanes' watermarks and writes at most one event
-- per clock through a registered compare stage. Rule "clock" is one
-- clk_core edge, with the sample that the lanes take in that cycle.
--
-- Every compare is modulo, so adding a constant to every index changes
-- nothing. Each sample therefore moves every stored index back by one: the
-- newest sample always has index 0 and the live keys lie on both sides of
-- the wrap, between indexes 10 and 15 and at 0.
--
-- The merge sees a watermark three clocks late (lane flop, link copy,
-- compare stage). A bounded watermark only rises (dropping an incomplete
-- onset can lower it by a phase, still below any key the lane can emit), so
-- a late one can only hold a write back, which the buffer's ready already
-- does at random. The model therefore uses the lane's present watermark,
-- takes a lane that was unbounded in any of the last three clocks as
-- unbounded, and lets a head that has just arrived block the others with its
-- own key until it has been through the compare stage.

const
  LANES : 2;
  INDEXES : 16;
  PHASES : 2;
  KEYS : 32;
  HALF : 16;
  COUNTS : 2;
  SPAN : 6;
  HOLDOFF : 1;
  WINDOW : 1;
  QUEUE : 1;
  LINK : 2;
  LAG : 3;

  -- 0 is the design, 1 to 4 put back a rule that was rejected
  FAULT : 0;

  -- marks matter only where the merge orders by the count since the mark
  MARKS : (FAULT = 1) ? 1 : 0;

type
  lane_t : 0..LANES-1;
  index_t : 0..INDEXES-1;
  key_t : 0..KEYS-1;
  count_t : 0..COUNTS-1;

  event_t : record
    key : key_t;
    count : count_t;
  end;

  bound_t : record
    unbounded : boolean;
    key : key_t;
  end;

  candidate_t : record
    held : boolean;
    key : key_t;
  end;

  lane_state_t : record
    holdoff : 0..HOLDOFF;
    divider : event_t;
    queue : array [0..QUEUE-1] of event_t;
    queued : 0..QUEUE;
    fifo : event_t;
    late : 0..LAG;
  end;

  link_t : record
    entry : array [0..LINK-1] of event_t;
    held : 0..LINK;
    ready : boolean;
  end;

var
  recent : boolean;
  blocked : boolean;
  count : count_t;
  count_before : count_t;
  run : boolean;
  adc_reset : boolean;
  lane : array [lane_t] of lane_state_t;
  link : array [lane_t] of link_t;
  candidate : array [lane_t] of candidate_t;

-- Keys

function before(a : key_t; b : key_t) : boolean;
begin
  return a != b & (b + KEYS - a) % KEYS < HALF;
end;

-- (a, i) goes out ahead of (b, j)
function ahead(a : key_t; i : lane_t; b : key_t; j : lane_t) : boolean;
begin
  return before(a, b) | (a = b & i < j);
end;

function sample_of(k : key_t) : index_t;
begin
  return k / PHASES;
end;

function earlier(k : key_t) : key_t;
begin
  return (k + KEYS - PHASES) % KEYS;
end;

function order_key(e : event_t) : key_t;
begin
  if FAULT = 1 then
    return e.count * PHASES + e.key % PHASES;
  endif;
  return e.key;
end;

-- Lane

-- Newest sample whose onset, if any, is queued
function detected(i : lane_t) : index_t;
begin
  if isundefined(lane[i].divider.key) then
    return 0;
  endif;
  return sample_of(lane[i].divider.key);
end;

function window_done(i : lane_t; e : event_t) : boolean;
begin
  return (detected(i) + INDEXES - sample_of(e.key)) % INDEXES >= WINDOW + 1;
end;

function pending(i : lane_t) : boolean;
begin
  return !isundefined(lane[i].fifo.key) | lane[i].queued > 0;
end;

function watermark(i : lane_t) : bound_t;
var
  w : bound_t;
  idle : boolean;
begin
  idle := !run | adc_reset;
  w.unbounded := false;
  if FAULT = 2 & idle then
    w.unbounded := true;
  elsif !isundefined(lane[i].fifo.key) then
    w.key := order_key(lane[i].fifo);
  elsif lane[i].queued > 0 then
    w.key := order_key(lane[i].queue[0]);
  elsif idle & isundefined(lane[i].divider.key) then
    w.unbounded := true;
  elsif FAULT = 1 then
    w.key := count_before * PHASES;
  else
    w.key := earlier(detected(i) * PHASES);
  endif;
  if w.unbounded then
    undefine w.key;
  endif;
  return w;
end;

function unbounded(i : lane_t) : boolean;
var
  w : bound_t;
begin
  w := watermark(i);
  return w.unbounded;
end;

function can_detect(i : lane_t; choice : 0..PHASES) : boolean;
begin
  return choice = PHASES | (run & lane[i].holdoff = 0 & isundefined(lane[i].divider.key));
end;

-- A trigger on the new sample puts the onset on the sample before it
procedure detect(i : lane_t; choice : 0..PHASES);
begin
  if choice < PHASES then
    lane[i].divider.key := choice;
    if FAULT = 1 then
      lane[i].divider.count := count;
    endif;
    lane[i].holdoff := HOLDOFF;
  elsif lane[i].holdoff > 0 then
    lane[i].holdoff := lane[i].holdoff - 1;
  endif;
end;

procedure phase_ready(i : lane_t);
begin
  cover "onset lost on a full queue" lane[i].queued = QUEUE;
  if lane[i].queued < QUEUE then
    lane[i].queue[lane[i].queued] := lane[i].divider;
    lane[i].queued := lane[i].queued + 1;
  endif;
  undefine lane[i].divider;
end;

function can_fit(i : lane_t) : boolean;
begin
  return lane[i].queued > 0 & isundefined(lane[i].fifo.key) & window_done(i, lane[i].queue[0]);
end;

-- The fit and the event FIFO are one place here. The head of the queue
-- moves into the FIFO when its window is complete, the FIFO has room and
-- the fit has taken as long as it takes.
procedure fit(i : lane_t);
begin
  lane[i].fifo := lane[i].queue[0];
  for q : 0..QUEUE-1 do
    if q + 1 < QUEUE then
      lane[i].queue[q] := lane[i].queue[q+1];
    endif;
  endfor;
  undefine lane[i].queue[QUEUE-1];
  lane[i].queued := lane[i].queued - 1;
end;

procedure drop_incomplete(i : lane_t);
begin
  while lane[i].queued > 0 & !window_done(i, lane[i].queue[lane[i].queued-1]) do
    cover "incomplete onset dropped" true;
    undefine lane[i].queue[lane[i].queued-1];
    lane[i].queued := lane[i].queued - 1;
  end;
end;

-- Sample span

-- Every live key must stay within SPAN samples of the newest sample, or the
-- modulo compare would no longer hold
function within_span(k : key_t) : boolean;
begin
  return (INDEXES - sample_of(k)) % INDEXES + 1 <= SPAN;
end;

function span_allows() : boolean;
begin
  for i : lane_t do
    if !isundefined(lane[i].divider.key) & !within_span(lane[i].divider.key) then return false; endif;
    for q : 0..QUEUE-1 do
      if q < lane[i].queued & !within_span(lane[i].queue[q].key) then return false; endif;
    endfor;
    if !isundefined(lane[i].fifo.key) & !within_span(lane[i].fifo.key) then return false; endif;
    for h : 0..LINK-1 do
      if h < link[i].held & !within_span(link[i].entry[h].key) then return false; endif;
    endfor;
  endfor;
  return true;
end;

procedure shift(var e : event_t);
begin
  if !isundefined(e.key) then
    e.key := earlier(e.key);
  endif;
end;

procedure take_sample(onset0 : 0..PHASES; onset1 : 0..PHASES; marked : boolean);
begin
  detect(0, onset0);
  detect(1, onset1);
  for i : lane_t do
    shift(lane[i].divider);
    for q : 0..QUEUE-1 do
      shift(lane[i].queue[q]);
    endfor;
    shift(lane[i].fifo);
    for h : 0..LINK-1 do
      shift(link[i].entry[h]);
    endfor;
    if FAULT != 1 & candidate[i].held then
      candidate[i].key := earlier(candidate[i].key);
    endif;
  endfor;
  if FAULT = 1 then
    count_before := count;
    if marked then
      count := 0;
    else
      count := (count + 1) % COUNTS;
    endif;
  endif;
end;

-- Merge

-- What the merge knows of lane j: its compared head, else the head that
-- has just arrived, else its watermark
function view(j : lane_t) : bound_t;
var
  b : bound_t;
begin
  if candidate[j].held then
    b.unbounded := false;
    b.key := candidate[j].key;
  elsif link[j].held > 0 then
    b.unbounded := false;
    b.key := order_key(link[j].entry[0]);
  elsif lane[j].late > 0 then
    b.unbounded := true;
    undefine b.key;
  else
    b := watermark(j);
  endif;
  return b;
end;

-- Lane j lets the compared head of lane i go first
function yields(j : lane_t; i : lane_t) : boolean;
var
  b : bound_t;
  head : key_t;
begin
  b := view(j);
  head := candidate[i].key;
  if b.unbounded then
    return true;
  endif;
  if b.key = head then
    return j > i | (FAULT = 3 & !candidate[j].held & link[j].held = 0);
  endif;
  return before(head, b.key);
end;

function first(i : lane_t) : boolean;
begin
  if blocked | !candidate[i].held then
    return false;
  endif;
  for j : lane_t do
    if j != i & !yields(j, i) then
      return false;
    endif;
  endfor;
  return true;
end;

-- The compare stage registers each lane's head, or its watermark where it
-- holds none. A head that arrives in this clock is not in it, and neither is
-- the head behind one that leaves now: that lane is taken by its watermark,
-- and the next clock writes nothing if it still holds an event.
function propose(i : lane_t; popped : boolean) : candidate_t;
var
  c : candidate_t;
begin
  if link[i].held > 0 & (!popped | FAULT = 4) then
    c.held := true;
    c.key := order_key(link[i].entry[0]);
  else
    c.held := false;
    undefine c.key;
  endif;
  return c;
end;

-- Nothing that is still held, or that a lane can still detect, may go out
-- ahead of the event written from lane w
function in_order(w : lane_t) : boolean;
var
  k : key_t;
begin
  k := link[w].entry[0].key;
  for j : lane_t do
    for h : 0..LINK-1 do
      if h < link[j].held & (j != w | h > 0) then
        if !ahead(k, w, link[j].entry[h].key, j) then return false; endif;
      endif;
    endfor;
    if !isundefined(lane[j].fifo.key) then
      if !ahead(k, w, lane[j].fifo.key, j) then return false; endif;
    endif;
    for q : 0..QUEUE-1 do
      if q < lane[j].queued then
        if !ahead(k, w, lane[j].queue[q].key, j) then return false; endif;
      endif;
    endfor;
    if !isundefined(lane[j].divider.key) then
      if !ahead(k, w, lane[j].divider.key, j) then return false; endif;
    endif;
    if !ahead(k, w, 0, j) then return false; endif;
  endfor;
  return true;
end;

procedure write(w : lane_t);
begin
  if link[w].held = 0 then
    error "write from an empty holding register";
  endif;
  if order_key(link[w].entry[0]) != candidate[w].key then
    error "head written without its own compare";
  endif;
  if !in_order(w) then
    error "event written ahead of an earlier one";
  endif;
end;

procedure pop(i : lane_t);
begin
  for h : 0..LINK-1 do
    if h + 1 < LINK then
      link[i].entry[h] := link[i].entry[h+1];
    endif;
  endfor;
  undefine link[i].entry[LINK-1];
  link[i].held := link[i].held - 1;
end;

-- Start

startstate
begin
  recent := false;
  blocked := false;
  if FAULT = 1 then
    count := 0;
    count_before := 0;
  else
    undefine count;
    undefine count_before;
  endif;
  run := true;
  adc_reset := false;
  for i : lane_t do
    undefine lane[i];
    lane[i].holdoff := 0;
    lane[i].queued := 0;
    lane[i].late := 0;
    undefine link[i];
    link[i].held := 0;
    link[i].ready := true;
    candidate[i].held := false;
    undefine candidate[i].key;
  endfor;
end;

-- Environment

rule "run toggles"
  true
==>
begin
  run := !run;
end;

rule "ADC reset asserted"
  !adc_reset
==>
begin
  adc_reset := true;
  for i : lane_t do
    lane[i].holdoff := HOLDOFF;
  endfor;
end;

-- The reset lasts until every incomplete onset has been dropped
rule "ADC reset released"
  adc_reset
  & forall i : lane_t do
      isundefined(lane[i].divider.key)
      & (lane[i].queued = 0 | window_done(i, lane[i].queue[lane[i].queued-1]))
    end
==>
begin
  adc_reset := false;
end;

-- Clock edge, with the sample that the lanes take in this cycle. The
-- choices: a sample arrives (at most every other clock), a lane triggers on
-- it and with which phase, it carries a mark, a lane's fit completes, and
-- the buffer accepts a write.

ruleset arrive : boolean; onset0 : 0..PHASES; onset1 : 0..PHASES; mark : 0..MARKS;
        fit0 : boolean; fit1 : boolean; accept : boolean do
  rule "clock"
    (!fit0 | can_fit(0)) & (!fit1 | can_fit(1))
    & ((!arrive & onset0 = PHASES & onset1 = PHASES & mark = 0)
       | (arrive & !recent & !adc_reset
          & can_detect(0, onset0) & can_detect(1, onset1) & span_allows()))
  ==>
  var
    winner : 0..LANES;
    next : array [lane_t] of candidate_t;
    seen : array [lane_t] of bound_t;
  begin
    for i : lane_t do
      seen[i] := view(i);
    endfor;

    -- write stage
    winner := LANES;
    for i : lane_t do
      if first(i) then
        winner := i;
      endif;
    endfor;

    cover "equal keys held in both lanes"
      candidate[0].held & candidate[1].held & candidate[0].key = candidate[1].key;
    cover "lane 1 waits for an equal watermark of lane 0"
      candidate[1].held & !candidate[0].held & link[0].held = 0 & !seen[0].unbounded
      & seen[0].key = candidate[1].key;
    cover "write passes an unbounded watermark"
      winner < LANES & accept & (seen[0].unbounded | seen[1].unbounded);
    cover "write passes a late unbounded watermark"
      winner < LANES & accept
      & exists j : lane_t do seen[j].unbounded & !unbounded(j) end;
    cover "write held back by the buffer"
      winner < LANES & !accept;
    cover "head leaves while a second event is held"
      winner < LANES & accept & link[winner].held = LINK;
    cover "holding register full with the lane waiting"
      exists j : lane_t do link[j].held = LINK & !isundefined(lane[j].fifo.key) end;
    cover "event arrives while the head leaves"
      winner < LANES & accept & link[winner].ready & !isundefined(lane[winner].fifo.key);

    if winner < LANES & accept then
      write(winner);
    else
      winner := LANES;
    endif;

    -- compare stage
    for i : lane_t do
      next[i] := propose(i, winner = i);
    endfor;

    -- holding registers
    for i : lane_t do
      if winner = i then
        pop(i);
      endif;
      if link[i].ready & !isundefined(lane[i].fifo.key) then
        if link[i].held = LINK then
          error "holding register overflow";
        endif;
        link[i].entry[link[i].held] := lane[i].fifo;
        link[i].held := link[i].held + 1;
        undefine lane[i].fifo;
      endif;
      link[i].ready := link[i].held < LINK;
      candidate[i] := next[i];
    endfor;
    blocked := winner < LANES & FAULT != 4;
    if blocked then
      blocked := link[winner].held > 0;
    endif;

    -- lanes
    for i : lane_t do
      if unbounded(i) then
        lane[i].late := LAG;
      elsif lane[i].late > 0 then
        lane[i].late := lane[i].late - 1;
      endif;
    endfor;
    if fit0 then
      fit(0);
    endif;
    if fit1 then
      fit(1);
    endif;
    for i : lane_t do
      if !isundefined(lane[i].divider.key) then
        phase_ready(i);
      endif;
      if adc_reset then
        drop_incomplete(i);
      endif;
    endfor;

    recent := arrive;
    if arrive then
      take_sample(onset0, onset1, mark = 1);
    endif;
  end;
end;

-- Properties

-- Each lane's events, from the holding register back to the divider, are in
-- strictly increasing key order, so no event sits in two places
invariant "lane order"
  forall i : lane_t do
    forall h : 0..LINK-1 do
      h + 1 >= link[i].held | before(link[i].entry[h].key, link[i].entry[h+1].key)
    end
    & (link[i].held = 0 | isundefined(lane[i].fifo.key)
       | before(link[i].entry[link[i].held-1].key, lane[i].fifo.key))
    & (isundefined(lane[i].fifo.key) | lane[i].queued = 0
       | before(lane[i].fifo.key, lane[i].queue[0].key))
    & forall q : 0..QUEUE-1 do
        q + 1 >= lane[i].queued | before(lane[i].queue[q].key, lane[i].queue[q+1].key)
      end
    & (isundefined(lane[i].divider.key) | lane[i].queued = 0
       | before(lane[i].queue[lane[i].queued-1].key, lane[i].divider.key))
  end;

liveness "everything drains"
  forall i : lane_t do
    link[i].held = 0 & !pending(i) & isundefined(lane[i].divider.key)
  end;
