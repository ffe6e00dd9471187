-- label recycling at message level: labeler, merge engine, halo producer,
-- one bank queue, collector and free FIFO

const
  LABELS: 2;
  OVERFLOW: LABELS + 1;
  HEIGHT: 4;
  REACH: 1;
  RELEASE: 2;
  RUNS: 2;
  BANK_DEPTH: 2;
  PAIR_DEPTH: 2;
  CAND_DEPTH: LABELS;
  GENS: 3;
  SLOTS: (2 * REACH + 1) * RUNS;

  -- review failure modes, all 0 in the design
  HELD_HALO: 0;
  FRAME_STATE: 0;
  OVERFLOW_LINKED: 0;

  -- 1 leaves out the end-of-frame sweep of live labels
  NO_SWEEP: 0;

  -- 0 lets a late halo update run on to the ownership check
  ORDER_CHECK: 1;

  -- 1 keeps a label's earlier candidate and drops the later one
  KEEP_EARLIER: 0;

  -- 1 fails once a label is given twice in a frame, to show reuse is reached
  REUSE_WITNESS: 0;

type
  label_t: 0..OVERFLOW;
  real_t: 1..LABELS;
  table_t: 1..OVERFLOW;
  row_t: 0..HEIGHT + REACH + RELEASE;
  gen_t: 0..GENS - 1;
  run_index_t: 0..RUNS - 1;

  -- gen is not in the hardware. it counts how often the label was given, so
  -- a message from an earlier life of the label can be told apart.
  tag_t: record
    label: label_t;
    gen: gen_t;
  end;

  run_t: record
    first: tag_t;
    final: tag_t;
  end;

  entry_t: record
    mark: boolean;
    tag: tag_t;
    row: row_t;
  end;

  pair_t: record
    a: tag_t;
    b: tag_t;
    row: row_t;
  end;

  cand_t: record
    tag: tag_t;
    stamp: row_t;
  end;

  free_t: record
    label: label_t;
    release: row_t;
  end;

  label_state_t: record
    live: boolean;
    given: row_t;
    last: row_t;
    parent: label_t;
    hint: label_t;
    next: label_t;
    rank: 0..2;
    taint: boolean;
    gen: gen_t;
    comp: label_t;
    ghost_taint: boolean;
  end;

var
  tab: array [table_t] of label_state_t;

  -- labeler
  row: row_t;
  runs: 0..RUNS;
  col: run_index_t;
  window: array [0..HEIGHT - 1] of array [run_index_t] of run_t;
  touched: array [run_index_t] of boolean;
  counter: 0..LABELS;
  label_overflow: boolean;

  -- queues
  pairs: array [0..PAIR_DEPTH - 1] of pair_t;
  pair_count: 0..PAIR_DEPTH;
  cands: array [0..CAND_DEPTH - 1] of cand_t;
  cand_count: 0..CAND_DEPTH;
  fifo: array [0..LABELS] of free_t;
  fifo_count: 0..LABELS + 1;

  -- halo side
  halo_row: 0..HEIGHT;
  halo_slot: 0..SLOTS;
  held: entry_t;
  held_valid: boolean;
  bank: array [0..BANK_DEPTH - 1] of entry_t;
  bank_count: 0..BANK_DEPTH;
  rows_done: 0..HEIGHT;

  collector_late: boolean;

  -- next label for the end-of-frame sweep
  sweep: table_t;

  -- ghost sets that have formed and not yet been counted
  uncounted: 0..LABELS;

-- table helpers

procedure reset_label(l: table_t);
begin
  tab[l].live := false;
  undefine tab[l].given;
  undefine tab[l].last;
  tab[l].parent := l;
  tab[l].hint := l;
  tab[l].next := l;
  tab[l].rank := 0;
  tab[l].taint := false;
  undefine tab[l].comp;
  undefine tab[l].ghost_taint;
end;

procedure frame_start();
begin
  for l: table_t do
    reset_label(l);
    tab[l].gen := 0;
  endfor;
  row := 0;
  runs := 0;
  col := 0;
  undefine window;
  for k: run_index_t do
    touched[k] := false;
  endfor;
  counter := 0;
  label_overflow := false;
  undefine pairs;
  pair_count := 0;
  -- the plan before the review kept candidates and free labels across frames
  if FRAME_STATE = 0 then
    undefine cands;
    cand_count := 0;
    undefine fifo;
    fifo_count := 0;
  endif;
  halo_row := 0;
  halo_slot := 0;
  undefine held;
  held_valid := false;
  undefine bank;
  bank_count := 0;
  rows_done := 0;
  collector_late := false;
  sweep := 1;
  uncounted := 0;
end;

function find(l: table_t): table_t;
var
  x: table_t;
  steps: 0..OVERFLOW + 1;
begin
  x := l;
  steps := 0;
  while tab[x].parent != x do
    if steps = OVERFLOW then
      error "parent chain does not end";
    endif;
    x := tab[x].parent;
    steps := steps + 1;
  endwhile;
  return x;
end;

function is_live(t: tag_t): boolean;
begin
  if t.label = OVERFLOW then
    return true;
  endif;
  if !tab[t.label].live then
    return false;
  endif;
  return tab[t.label].gen = t.gen;
end;

function tag_of(l: table_t): tag_t;
var
  t: tag_t;
begin
  t.label := l;
  if l = OVERFLOW then
    t.gen := 0;
  else
    t.gen := tab[l].gen;
  endif;
  return t;
end;

function hint_of(t: tag_t): tag_t;
begin
  if t.label = OVERFLOW & OVERFLOW_LINKED = 0 then
    return t;
  endif;
  return tag_of(tab[t.label].hint);
end;

-- ghost sets follow the mask at once, the tables follow through the engine

procedure join_sets(a: tag_t; b: tag_t);
var
  from_comp: label_t;
  to_comp: label_t;
  low: label_t;
  stained: boolean;
begin
  if a.label = OVERFLOW | b.label = OVERFLOW then
    if a.label = OVERFLOW then
      to_comp := tab[b.label].comp;
    else
      to_comp := tab[a.label].comp;
    endif;
    for l: real_t do
      if tab[l].live then
        if tab[l].comp = to_comp then
          tab[l].ghost_taint := true;
        endif;
      endif;
    endfor;
  else
    from_comp := tab[b.label].comp;
    to_comp := tab[a.label].comp;
    if from_comp != to_comp then
      uncounted := uncounted - 1;
    endif;
    low := OVERFLOW;
    stained := false;
    for l: real_t do
      if tab[l].live then
        if tab[l].comp = from_comp | tab[l].comp = to_comp then
          if l < low then
            low := l;
          endif;
          stained := stained | tab[l].ghost_taint;
        endif;
      endif;
    endfor;
    for l: real_t do
      if tab[l].live then
        if tab[l].comp = from_comp | tab[l].comp = to_comp then
          tab[l].comp := low;
          tab[l].ghost_taint := stained;
        endif;
      endif;
    endfor;
  endif;
end;

-- allocation

procedure give(var t: tag_t);
var
  l: label_t;
begin
  if counter < LABELS then
    counter := counter + 1;
    l := counter;
  elsif fifo_count > 0 & fifo[0].release <= row then
    l := fifo[0].label;
    for i: 0..LABELS - 1 do
      fifo[i] := fifo[i + 1];
    endfor;
    undefine fifo[LABELS];
    fifo_count := fifo_count - 1;
  else
    l := OVERFLOW;
    -- late rule: no label while a candidate due for release is pending
    if cand_count > 0 then
      if cands[0].stamp + RELEASE <= row then
        collector_late := true;
      endif;
    endif;
  endif;

  if l = OVERFLOW then
    if label_overflow = false then
      label_overflow := true;
    endif;
    t.label := OVERFLOW;
    t.gen := 0;
  else
    if tab[l].live then
      error "label given while it is still live";
    endif;
    if tab[l].parent != l | tab[l].hint != l | tab[l].next != l
       | tab[l].rank != 0 | tab[l].taint then
      error "label given with stale table entries";
    endif;
    tab[l].live := true;
    tab[l].given := row;
    tab[l].last := row;
    if REUSE_WITNESS = 1 & tab[l].gen = 1 then
      error "witness: a label is given a second time in one frame";
    endif;
    tab[l].gen := (tab[l].gen + 1) % GENS;
    tab[l].comp := l;
    tab[l].ghost_taint := false;
    uncounted := uncounted + 1;
    t := tag_of(l);
  endif;
end;

procedure push_pair(a: tag_t; b: tag_t);
begin
  if pair_count = PAIR_DEPTH then
    error "pair queue sized too small in the model";
  endif;
  pairs[pair_count].a := a;
  pairs[pair_count].b := b;
  pairs[pair_count].row := row;
  pair_count := pair_count + 1;
end;

procedure push_bank(e: entry_t);
begin
  if bank_count = BANK_DEPTH then
    error "bank queue full";
  endif;
  bank[bank_count] := e;
  bank_count := bank_count + 1;
end;

-- labeler

-- lo = RUNS is a run that touches nothing above
function run_allowed(lo: 0..RUNS; hi: run_index_t; fresh: boolean): boolean;
begin
  if row >= HEIGHT | runs = RUNS then
    return false;
  endif;
  if lo = RUNS then
    return hi = 0 & fresh;
  endif;
  if row = 0 | lo > hi | lo < col then
    return false;
  endif;
  if isundefined(window[row - 1][hi].final.label) then
    return false;
  endif;
  -- a run that takes a new label and then joins is modelled below one run
  if fresh then
    return lo = hi & pair_count < PAIR_DEPTH;
  endif;
  return pair_count + hi - lo <= PAIR_DEPTH;
end;

ruleset lo: 0..RUNS; hi: run_index_t; fresh: boolean do
  rule "run"
    run_allowed(lo, hi, fresh)
  ==>
  var
    first: tag_t;
    current: tag_t;
    above: tag_t;
    hint: tag_t;
  begin
    if lo = RUNS | fresh then
      give(first);
    else
      above := window[row - 1][lo].first;
      if !is_live(above) then
        error "run touches a label that has been collected";
      endif;
      first := hint_of(above);
    endif;

    current := first;
    if lo < RUNS then
      for k: run_index_t do
        if k >= lo & k <= hi then
          above := window[row - 1][k].first;
          if !is_live(above) then
            error "run touches a label that has been collected";
          endif;
          touched[k] := true;
          hint := hint_of(above);
          if hint.label != current.label then
            push_pair(current, hint);
            join_sets(current, hint);
            if hint.label < current.label then
              current := hint;
            endif;
          endif;
        endif;
      endfor;
      col := hi;
    endif;

    if current.label != OVERFLOW then
      tab[current.label].last := row;
    endif;

    window[row][runs].first := first;
    window[row][runs].final := current;
    runs := runs + 1;
  end;
endruleset;

-- one queued candidate per label, compared by label alone as in the design.
-- a candidate with the stamp of the queued one is dropped, and a later one
-- takes the place of the queued one at the tail
procedure push_candidate(t: tag_t; stamp: row_t);
var
  found: boolean;
  at: 0..CAND_DEPTH - 1;
begin
  found := false;
  for i: 0..CAND_DEPTH - 1 do
    if i < cand_count & !found then
      if cands[i].tag.label = t.label then
        found := true;
        at := i;
      endif;
    endif;
  endfor;

  if found then
    if cands[at].stamp = stamp | KEEP_EARLIER = 1 then
      return;
    endif;
    for i: 0..CAND_DEPTH - 2 do
      if i >= at then
        cands[i] := cands[i + 1];
      endif;
    endfor;
    undefine cands[CAND_DEPTH - 1];
    cand_count := cand_count - 1;
  endif;

  if cand_count = CAND_DEPTH then
    error "candidate queue full";
  endif;
  cands[cand_count].tag := t;
  cands[cand_count].stamp := stamp;
  cand_count := cand_count + 1;
end;

-- a run of the row above that nothing touched ends its set here
rule "row end"
  row < HEIGHT + REACH & halo_row + REACH >= row
==>
begin
  if row > 0 & row <= HEIGHT then
    for k: run_index_t do
      if !touched[k] & !isundefined(window[row - 1][k].final.label) then
        if window[row - 1][k].final.label != OVERFLOW then
          push_candidate(window[row - 1][k].final, row);
        endif;
      endif;
    endfor;
  endif;

  for k: run_index_t do
    touched[k] := false;
  endfor;
  row := row + 1;
  runs := 0;
  col := 0;

  for r: 0..HEIGHT - 1 do
    if r + 1 < row then
      for k: run_index_t do
        undefine window[r][k].first;
      endfor;
      if r + REACH < halo_row then
        undefine window[r];
      endif;
    endif;
  endfor;
end;

-- halo producer and coalescing register

-- the producer visits the window slots of its row in a fixed order and
-- issues an update for the final label of every run it finds there
function slot_tag(slot: 0..SLOTS - 1): tag_t;
var
  r: 0..HEIGHT + 2 * REACH;
  k: run_index_t;
begin
  r := halo_row + slot / RUNS;
  k := slot % RUNS;
  return window[r - REACH][k].final;
end;

function slot_live(slot: 0..SLOTS - 1): boolean;
var
  r: 0..HEIGHT + 2 * REACH;
  k: run_index_t;
  t: tag_t;
begin
  r := halo_row + slot / RUNS;
  k := slot % RUNS;
  if r < REACH | r - REACH >= HEIGHT then
    return false;
  endif;
  if isundefined(window[r - REACH][k].final.label) then
    return false;
  endif;
  t := slot_tag(slot);
  return t.label != OVERFLOW;
end;

function coalesces(t: tag_t): boolean;
begin
  if !held_valid then
    return false;
  endif;
  return held.tag = t;
end;

function halo_ready(): boolean;
begin
  return halo_row < HEIGHT & halo_row + REACH < row & halo_slot < SLOTS;
end;

-- a full bank queue holds the update back
function halo_fits(): boolean;
begin
  if !halo_ready() then
    return false;
  endif;
  if !slot_live(halo_slot) then
    return false;
  endif;
  if !held_valid | coalesces(slot_tag(halo_slot)) then
    return true;
  endif;
  return bank_count < BANK_DEPTH;
end;

rule "halo update"
  halo_fits()
==>
var
  t: tag_t;
  e: entry_t;
begin
  t := slot_tag(halo_slot);
  if !coalesces(t) then
    if held_valid then
      push_bank(held);
    endif;
    e.mark := false;
    e.tag := t;
    e.row := halo_row;
    held := e;
    held_valid := true;
  endif;
  halo_slot := halo_slot + 1;
end;

rule "halo skip"
  halo_ready() & !slot_live(halo_slot)
==>
begin
  halo_slot := halo_slot + 1;
end;

rule "halo register closes"
  held_valid & bank_count < BANK_DEPTH
==>
begin
  push_bank(held);
  undefine held;
  held_valid := false;
end;

rule "halo row end"
  halo_row < HEIGHT & halo_row + REACH < row & halo_slot = SLOTS
  & (held_valid & HELD_HALO = 0 -> bank_count + 1 < BANK_DEPTH)
  & bank_count < BANK_DEPTH
==>
var
  e: entry_t;
begin
  -- the plan before the review let the register stay open past the mark
  if held_valid & HELD_HALO = 0 then
    push_bank(held);
    undefine held;
    held_valid := false;
  endif;
  e.mark := true;
  undefine e.tag;
  e.row := halo_row;
  push_bank(e);
  halo_row := halo_row + 1;
  halo_slot := 0;

  for r: 0..HEIGHT - 1 do
    if r + 1 < row & r + REACH < halo_row then
      undefine window[r];
    endif;
  endfor;
end;

-- bank: updates and marks in queue order

rule "bank"
  bank_count > 0
==>
var
  e: entry_t;
begin
  e := bank[0];
  for i: 0..BANK_DEPTH - 2 do
    bank[i] := bank[i + 1];
  endfor;
  undefine bank[BANK_DEPTH - 1];
  bank_count := bank_count - 1;

  if e.mark then
    if e.row != rows_done then
      error "row-end mark out of order";
    endif;
    rows_done := e.row + 1;
  else
    if !is_live(e.tag) then
      error "update reaches a label that is not live or was given again";
    endif;
    if ORDER_CHECK = 1 & e.row < rows_done then
      error "halo update arrives behind its row-end mark";
    endif;
  endif;
end;

-- merge engine

rule "merge"
  pair_count > 0
==>
var
  p: pair_t;
  ra: table_t;
  rb: table_t;
  root: table_t;
  other: table_t;
  swap: label_t;
begin
  p := pairs[0];
  for i: 0..PAIR_DEPTH - 2 do
    pairs[i] := pairs[i + 1];
  endfor;
  undefine pairs[PAIR_DEPTH - 1];
  pair_count := pair_count - 1;

  if !is_live(p.a) | !is_live(p.b) then
    error "pair names a label that is not live";
  endif;

  if OVERFLOW_LINKED = 0 & (p.a.label = OVERFLOW | p.b.label = OVERFLOW) then
    if p.a.label != OVERFLOW then
      tab[find(p.a.label)].taint := true;
    elsif p.b.label != OVERFLOW then
      tab[find(p.b.label)].taint := true;
    endif;
  else
    ra := find(p.a.label);
    rb := find(p.b.label);
    if ra != rb then
      if tab[ra].rank > tab[rb].rank then
        root := ra;
        other := rb;
      elsif tab[ra].rank < tab[rb].rank then
        root := rb;
        other := ra;
      else
        if ra < rb then
          root := ra;
          other := rb;
        else
          root := rb;
          other := ra;
        endif;
        tab[root].rank := tab[root].rank + 1;
      endif;
      tab[other].parent := root;
      tab[root].taint := tab[root].taint | tab[other].taint;
      tab[other].taint := false;
      swap := tab[root].next;
      tab[root].next := tab[other].next;
      tab[other].next := swap;
    else
      root := ra;
    endif;
    if p.a.label != root then
      tab[p.a.label].hint := root;
    endif;
    if p.b.label != root then
      tab[p.b.label].hint := root;
    endif;
    if ra != rb then
      tab[other].hint := root;
    endif;
  endif;
end;

-- collector

function pairs_retired(r: row_t): boolean;
begin
  if row <= r then
    return false;
  endif;
  for i: 0..PAIR_DEPTH - 1 do
    if i < pair_count then
      if pairs[i].row <= r then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function halo_all_done(): boolean;
begin
  return halo_row = HEIGHT & !held_valid & bank_count = 0;
end;

function halo_passed(r: row_t): boolean;
begin
  if rows_done >= r + REACH then
    return true;
  endif;
  -- rows past the last count as passed once the flush has ended
  return FRAME_STATE = 0 & halo_all_done();
end;

function in_flight(l: table_t): boolean;
begin
  if held_valid then
    if held.tag.label = l then
      return true;
    endif;
  endif;
  for i: 0..BANK_DEPTH - 1 do
    if i < bank_count then
      if !bank[i].mark then
        if bank[i].tag.label = l then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function collect_ready(): boolean;
begin
  if cand_count = 0 then
    return false;
  endif;
  return pairs_retired(cands[0].stamp) & halo_passed(cands[0].stamp);
end;

procedure collect_set(t: tag_t; stamp: row_t);
var
  l: table_t;
  root: table_t;
  m: table_t;
  steps: 0..OVERFLOW + 1;
  goes_on: boolean;
  walking: boolean;
  member: array [table_t] of boolean;
begin
  l := t.label;
  if !tab[l].live then
    return;
  endif;
  if tab[l].given + 1 > stamp then
    return;
  endif;
  if tab[l].gen != t.gen then
    error "candidate from an earlier life of its label passes the checks";
  endif;

  root := find(l);
  for x: table_t do
    member[x] := false;
  endfor;
  goes_on := false;
  m := root;
  steps := 0;
  walking := true;
  while walking do
    member[m] := true;
    if tab[m].live then
      if tab[m].last >= stamp then
        goes_on := true;
      endif;
    endif;
    m := tab[m].next;
    steps := steps + 1;
    if m = root then
      walking := false;
    elsif steps > OVERFLOW then
      error "member list does not close";
    endif;
  endwhile;
  if goes_on then
    return;
  endif;

  -- read, clear and free every member
  if member[OVERFLOW] then
    error "label 2047 collected and pushed onto the free FIFO";
  endif;
  for x: real_t do
    if member[x] != (tab[x].live & tab[x].comp = tab[l].comp) then
      error "collected members differ from the set";
    endif;
  endfor;

  -- the taint bit picks the count, tainted or untainted
  if tab[root].taint != tab[l].ghost_taint then
    error "collected set counted with the wrong taint";
  endif;
  uncounted := uncounted - 1;

  for x: real_t do
    if member[x] then
      if in_flight(x) then
        error "update of a collected label still in flight";
      endif;
      if fifo_count > LABELS - 1 then
        error "free FIFO overflows";
      endif;
      reset_label(x);
      fifo[fifo_count].label := x;
      fifo[fifo_count].release := stamp + RELEASE;
      fifo_count := fifo_count + 1;
    endif;
  endfor;
end;

rule "collect"
  collect_ready()
==>
var
  c: cand_t;
begin
  c := cands[0];
  for i: 0..CAND_DEPTH - 2 do
    cands[i] := cands[i + 1];
  endfor;
  undefine cands[CAND_DEPTH - 1];
  cand_count := cand_count - 1;
  collect_set(c.tag, c.stamp);
end;

function frame_flushed(): boolean;
begin
  return row = HEIGHT + REACH & halo_all_done() & pair_count = 0;
end;

-- in a frame with label overflow a tainted set can end with no candidate,
-- so every label still live after the flush row is taken as a candidate
-- stamped one row past the flush row
rule "sweep"
  NO_SWEEP = 0 & label_overflow & sweep < OVERFLOW & frame_flushed()
  & cand_count = 0
==>
begin
  if tab[sweep].live then
    if !tab[find(sweep)].taint then
      error "sweep finds an untainted set";
    endif;
    collect_set(tag_of(sweep), HEIGHT + 1);
  endif;
  sweep := sweep + 1;
end;

-- end of frame and the next frame start

rule "end of frame"
  frame_flushed() & (FRAME_STATE = 1 | !collect_ready())
  & (label_overflow & NO_SWEEP = 0 -> sweep = OVERFLOW)
==>
begin
  if FRAME_STATE = 0 then
    if cand_count > 0 then
      error "candidate queue not empty at the end of the frame";
    endif;
    for l: real_t do
      if tab[l].live then
        if tab[find(l)].taint then
          error "tainted set left uncollected at the end of the frame";
        else
          error "untainted set left uncollected at the end of the frame";
        endif;
      endif;
    endfor;
    if uncounted != 0 then
      error "set ended without being counted";
    endif;
  endif;
  frame_start();
end;

startstate
begin
  undefine cands;
  cand_count := 0;
  undefine fifo;
  fifo_count := 0;
  frame_start();
end;

-- properties

function entry_in_set(l: real_t; x: label_t): boolean;
begin
  if x = OVERFLOW then
    return true;
  endif;
  if !tab[x].live then
    return false;
  endif;
  return tab[x].comp = tab[l].comp;
end;

function tables_in_set(): boolean;
begin
  for l: real_t do
    if tab[l].live then
      if !entry_in_set(l, tab[l].parent) | !entry_in_set(l, tab[l].next)
         | !entry_in_set(l, tab[l].hint) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function free_labels_idle(): boolean;
begin
  for i: 0..LABELS do
    if i < fifo_count then
      if fifo[i].label = OVERFLOW then
        return false;
      endif;
      if tab[fifo[i].label].live then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

invariant "table entries of a live label stay in its set"
  tables_in_set();

invariant "a free label is neither live nor 2047"
  free_labels_idle();
