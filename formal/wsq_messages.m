const
  DIES: 2;
  SLOTS: 7;
  STRINGS: 2;
  LINES: 2;
  WINDOW: 4;
  RESERVE: 3;
  HOLDER_LIMIT: 8;
  GROUP_IDS: 4;
  STEPS: 12;
  WORDS: 2;
  CHAN_DEPTH: 1;
  ANSWER_DEPTH: 1;

  -- disturbance budgets keep the graph finite
  CHAN_RESETS: 1;
  FAB_RESETS: 1;
  CORE_RESETS: 1;
  FAILURES: 1;

type
  die_t: scalarset(DIES);
  group_t: 0..GROUP_IDS-1;
  step_t: 0..STEPS-1;
  word_t: 0..WORDS-1;
  count_t: 0..SLOTS;
  margin_t: -SLOTS..SLOTS;
  kind_t: enum { coarse, middle, fine };
  phase_t: enum { idle, sending, awaiting, halted };
  link_t: enum { unlinked, other, watched };

  slot_rec: record
    busy: boolean;
    die: die_t;
    group: group_t;
    written: 0..WORDS;
  end;

  engine_rec: record
    step: step_t;
    phase: phase_t;
    word: word_t;
    delivery: 0..1;
  end;

  word_msg: record
    die: die_t;
    kind: kind_t;
    group: group_t;
    delivery: 0..1;
    word: word_t;
    data_die: die_t;
    data_group: group_t;
    current: boolean;
  end;

  status_msg: record
    die: die_t;
    kind: kind_t;
    group: group_t;
    delivery: 0..1;
    fail: boolean;
    current: boolean;
  end;

  receive_rec: record
    active: boolean;
    kind: kind_t;
    group: group_t;
    delivery: 0..1;
    word: word_t;
    repeat: boolean;
  end;

var
  watch: slot_rec;
  others_free: 0..SLOTS-1;
  link: array[die_t] of array[group_t] of link_t;
  fill_group: array[die_t] of group_t;
  engine: array[die_t] of engine_rec;

  filling: boolean;
  fill_die: die_t;
  dropping: boolean;

  chan: array[0..CHAN_DEPTH-1] of word_msg;
  chan_count: 0..CHAN_DEPTH;
  chan_reset: boolean;

  bridge_next: array[die_t] of group_t;
  bridge_active: boolean;
  bridge_die: die_t;
  bridge_word: word_t;
  bridge_lost: boolean;

  expect: array[die_t] of step_t;
  programmed: array[die_t] of boolean;
  receive: array[die_t] of receive_rec;
  answer: array[0..ANSWER_DEPTH-1] of status_msg;
  answer_count: 0..ANSWER_DEPTH;

  chan_resets: 0..CHAN_RESETS;
  fab_resets: 0..FAB_RESETS;
  core_resets: 0..CORE_RESETS;
  failures: 0..FAILURES;

-- pass order of a block, as the engine computes it
function step_kind(step: step_t): kind_t;
var j: 0..STEPS;
begin
  if step < STRINGS then
    return coarse;
  end;
  if step < STRINGS + 3 * STRINGS * (LINES - 1) then
    j := (step - STRINGS) % 3;
    if j = 0 then return coarse; end;
    if j = 1 then return middle; end;
    return fine;
  end;
  j := (step - STRINGS - 3 * STRINGS * (LINES - 1)) % 2;
  if j = 0 then return middle; end;
  return fine;
end;

function step_group(step: step_t): group_t;
var j: 0..STEPS;
var line: 0..LINES;
var string: 0..STRINGS;
begin
  if step < STRINGS then
    return step;
  end;
  if step < STRINGS + 3 * STRINGS * (LINES - 1) then
    j := step - STRINGS;
    line := 1 + j / (3 * STRINGS);
    string := (j % (3 * STRINGS)) / 3;
    if (j % 3) != 0 then
      line := line - 1;
    end;
    return line * STRINGS + string;
  end;
  j := step - STRINGS - 3 * STRINGS * (LINES - 1);
  return (LINES - 1) * STRINGS + j / 2;
end;

-- reference order written out for two strings and two word lines
function reference_kind(step: step_t): kind_t;
begin
  switch step
  case 0, 1, 2, 5: return coarse;
  case 3, 6, 8, 10: return middle;
  else return fine;
  end;
end;

function reference_group(step: step_t): group_t;
begin
  switch step
  case 0, 3, 4: return 0;
  case 1, 6, 7: return 1;
  case 2, 8, 9: return 2;
  else return 3;
  end;
end;

-- admission
function held(d: die_t): count_t;
var n: count_t;
begin
  n := 0;
  for g: group_t do
    if link[d][g] != unlinked then n := n + 1; end;
  end;
  return n;
end;

function free_slots(): count_t;
var n: count_t;
begin
  n := others_free;
  if !watch.busy then n := n + 1; end;
  return n;
end;

function unreserved(): margin_t;
var n: margin_t;
begin
  n := free_slots();
  for d: die_t do
    if held(d) > 0 & held(d) < RESERVE then
      n := n - (RESERVE - held(d));
    end;
  end;
  return n;
end;

function holders(): 0..DIES;
var n: 0..DIES;
begin
  n := 0;
  for d: die_t do
    if held(d) > 0 then n := n + 1; end;
  end;
  return n;
end;

function admit(d: die_t): boolean;
begin
  if engine[d].phase = halted then
    return false;
  end;
  if held(d) > 0 then
    return held(d) + 1 <= WINDOW & (held(d) < RESERVE | unreserved() > 0);
  end;
  return holders() < HOLDER_LIMIT & unreserved() >= RESERVE;
end;

function resident(d: die_t; g: group_t): boolean;
begin
  return link[d][g] != unlinked & !(filling & fill_die = d & fill_group[d] = g);
end;

procedure clear_watch();
begin
  watch.busy := false;
  undefine watch.die;
  undefine watch.group;
  undefine watch.written;
end;

procedure unlink(d: die_t; g: group_t);
begin
  if link[d][g] = watched then
    clear_watch();
  elsif link[d][g] = other then
    others_free := others_free + 1;
  end;
  link[d][g] := unlinked;
end;

-- ghost: words and answers of earlier deliveries of a die are marked stale
procedure make_stale(d: die_t);
begin
  for i: 0..CHAN_DEPTH-1 do
    if i < chan_count then
      if chan[i].die = d then chan[i].current := false; end;
    end;
  end;
  for i: 0..ANSWER_DEPTH-1 do
    if i < answer_count then
      if answer[i].die = d then answer[i].current := false; end;
    end;
  end;
end;

procedure idle_engine(d: die_t);
begin
  engine[d].step := 0;
  engine[d].phase := idle;
  undefine engine[d].word;
  engine[d].delivery := 0;
end;

procedure clear_receive(d: die_t);
begin
  receive[d].active := false;
  undefine receive[d].kind;
  undefine receive[d].group;
  undefine receive[d].delivery;
  undefine receive[d].word;
  undefine receive[d].repeat;
end;

procedure clear_bridge_page();
begin
  bridge_active := false;
  undefine bridge_die;
  undefine bridge_word;
  bridge_lost := false;
end;

procedure clear_fill();
begin
  filling := false;
  undefine fill_die;
end;

procedure clear_chan();
begin
  for i: 0..CHAN_DEPTH-1 do undefine chan[i]; end;
  chan_count := 0;
end;

procedure abandon_fill();
begin
  if filling then
    unlink(fill_die, fill_group[fill_die]);
  end;
  clear_fill();
  if bridge_active then
    bridge_lost := true;
  end;
  dropping := true;
end;

procedure reset_core();
begin
  clear_watch();
  others_free := SLOTS - 1;
  for d: die_t do
    for g: group_t do link[d][g] := unlinked; end;
    fill_group[d] := 0;
    idle_engine(d);
    make_stale(d);
  end;
  clear_fill();
  dropping := false;
  clear_chan();
  chan_reset := false;
end;

startstate "reset"
begin
  clear_watch();
  others_free := SLOTS - 1;
  for d: die_t do
    for g: group_t do link[d][g] := unlinked; end;
    fill_group[d] := 0;
    idle_engine(d);
    bridge_next[d] := 0;
    expect[d] := 0;
    programmed[d] := false;
    clear_receive(d);
  end;
  clear_fill();
  dropping := false;
  clear_chan();
  chan_reset := false;
  clear_bridge_page();
  for i: 0..ANSWER_DEPTH-1 do undefine answer[i]; end;
  answer_count := 0;
  chan_resets := 0;
  fab_resets := 0;
  core_resets := 0;
  failures := 0;
end;

-- fill port
procedure start_page(d: die_t; kind: link_t);
begin
  assert bridge_next[d] = fill_group[d] "page tag differs from the expected page";
  assert link[d][fill_group[d]] = unlinked "group already linked";
  link[d][fill_group[d]] := kind;
  filling := true;
  fill_die := d;
  dropping := false;
  bridge_active := true;
  bridge_die := d;
  bridge_word := 1;
  bridge_lost := false;
end;

ruleset d: die_t do
  rule "bridge presents first beat into the watched slot"
    !bridge_active & admit(d) & !watch.busy
  ==>
  begin
    watch.busy := true;
    watch.die := d;
    watch.group := fill_group[d];
    watch.written := 1;
    start_page(d, watched);
  end;

  rule "bridge presents first beat into another slot"
    !bridge_active & admit(d) & others_free > 0
  ==>
  begin
    others_free := others_free - 1;
    start_page(d, other);
  end;
end;

rule "bridge presents next beat"
  bridge_active
==>
begin
  if bridge_lost then
    assert dropping "beat of an abandoned page reached a slot";
  else
    assert filling & fill_die = bridge_die "beat without a page in progress";
    if link[fill_die][fill_group[fill_die]] = watched then
      watch.written := watch.written + 1;
    end;
  end;
  if bridge_word = WORDS - 1 then
    if !bridge_lost then
      fill_group[fill_die] := (fill_group[fill_die] + 1) % GROUP_IDS;
      bridge_next[bridge_die] := (bridge_next[bridge_die] + 1) % GROUP_IDS;
      clear_fill();
    end;
    clear_bridge_page();
  else
    bridge_word := bridge_word + 1;
  end;
end;

-- engines and reload
ruleset d: die_t do
  rule "issue pass"
    engine[d].phase = idle & !chan_reset & resident(d, step_group(engine[d].step))
  ==>
  begin
    engine[d].phase := sending;
    engine[d].word := 0;
  end;

  rule "read word into channel fifo"
    engine[d].phase = sending & !chan_reset & chan_count < CHAN_DEPTH
  ==>
  var g: group_t;
  begin
    g := step_group(engine[d].step);
    assert link[d][g] != unlinked "pass reads a group with no slot";
    chan[chan_count].die := d;
    chan[chan_count].kind := step_kind(engine[d].step);
    chan[chan_count].group := g;
    chan[chan_count].delivery := engine[d].delivery;
    chan[chan_count].word := engine[d].word;
    if link[d][g] = watched then
      assert watch.written > engine[d].word "pass reads an unwritten word";
      chan[chan_count].data_die := watch.die;
      chan[chan_count].data_group := watch.group;
    else
      chan[chan_count].data_die := d;
      chan[chan_count].data_group := g;
    end;
    chan[chan_count].current := true;
    chan_count := chan_count + 1;
    if engine[d].word = WORDS - 1 then
      engine[d].phase := awaiting;
      undefine engine[d].word;
    else
      engine[d].word := engine[d].word + 1;
    end;
  end;
end;

-- channel controller
procedure withdraw(d: die_t);
var kept: 0..ANSWER_DEPTH;
begin
  kept := 0;
  for i: 0..ANSWER_DEPTH-1 do
    if i < answer_count then
      if answer[i].die != d then
        answer[kept] := answer[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: 0..ANSWER_DEPTH-1 do
    if i >= kept then undefine answer[i]; end;
  end;
  answer_count := kept;
end;

procedure take_word(fail: boolean);
var m: word_msg;
var d: die_t;
var step: step_t;
var previous: step_t;
begin
  m := chan[0];
  for i: 0..CHAN_DEPTH-1 do
    if i + 1 < chan_count then chan[i] := chan[i + 1]; end;
  end;
  undefine chan[chan_count - 1];
  chan_count := chan_count - 1;
  d := m.die;

  assert m.data_die = m.die & m.data_group = m.group "delivered data is not the page its tag names";

  if m.word = 0 then
    withdraw(d);
    step := expect[d];
    previous := (expect[d] + STEPS - 1) % STEPS;
    receive[d].active := true;
    receive[d].kind := m.kind;
    receive[d].group := m.group;
    receive[d].delivery := m.delivery;
    if m.kind = reference_kind(step) & m.group = reference_group(step) then
      receive[d].repeat := false;
    elsif programmed[d] & m.kind = reference_kind(previous) & m.group = reference_group(previous) then
      receive[d].repeat := true;
    else
      error "pass out of order";
    end;
  else
    assert receive[d].active "word without the first word of its page";
    assert receive[d].kind = m.kind & receive[d].group = m.group & receive[d].delivery = m.delivery "words of two deliveries mixed";
    assert receive[d].word + 1 = m.word "words out of order";
  end;
  receive[d].word := m.word;

  if m.word = WORDS - 1 then
    answer[answer_count].die := d;
    answer[answer_count].kind := m.kind;
    answer[answer_count].group := m.group;
    answer[answer_count].delivery := m.delivery;
    answer[answer_count].fail := fail;
    answer[answer_count].current := m.current;
    answer_count := answer_count + 1;
    if !receive[d].repeat & !fail then
      expect[d] := (expect[d] + 1) % STEPS;
      programmed[d] := true;
    end;
    clear_receive(d);
  end;
end;

rule "controller takes word"
  chan_count > 0 & (chan[0].word != WORDS - 1 | answer_count < ANSWER_DEPTH)
==>
begin
  take_word(false);
end;

rule "controller takes last word and the program fails"
  chan_count > 0 & chan[0].word = WORDS - 1 & answer_count < ANSWER_DEPTH & failures < FAILURES
==>
begin
  failures := failures + 1;
  take_word(true);
end;

rule "release takes status"
  answer_count > 0 & !chan_reset
==>
var m: status_msg;
var d: die_t;
var g: group_t;
begin
  m := answer[0];
  for i: 0..ANSWER_DEPTH-1 do
    if i + 1 < answer_count then answer[i] := answer[i + 1]; end;
  end;
  undefine answer[answer_count - 1];
  answer_count := answer_count - 1;
  d := m.die;

  -- a status is matched only once the whole delivery is in the channel fifo
  if engine[d].phase = awaiting
     & m.kind = step_kind(engine[d].step)
     & m.group = step_group(engine[d].step)
     & m.delivery = engine[d].delivery then
    assert m.current "status of an earlier delivery completed the pass";
    if m.fail then
      engine[d].phase := halted;
    else
      if m.kind = fine then
        g := step_group(engine[d].step);
        unlink(d, g);
      end;
      engine[d].step := (engine[d].step + 1) % STEPS;
      engine[d].phase := idle;
      engine[d].delivery := 0;
    end;
  end;
end;

-- host commands
ruleset d: die_t do
  rule "resume"
    engine[d].phase = halted
  ==>
  begin
    engine[d].phase := sending;
    engine[d].word := 0;
    engine[d].delivery := 1 - engine[d].delivery;
    make_stale(d);
  end;

  rule "flush"
    engine[d].phase = halted & !(filling & fill_die = d)
  ==>
  begin
    for g: group_t do
      unlink(d, g);
    end;
    fill_group[d] := 0;
    idle_engine(d);
    make_stale(d);
    bridge_next[d] := 0;
    expect[d] := 0;
    programmed[d] := false;
  end;
end;

-- resets
rule "channel reset asserted"
  !chan_reset & chan_resets < CHAN_RESETS
==>
begin
  chan_resets := chan_resets + 1;
  chan_reset := true;
  clear_chan();
end;

rule "channel reset released"
  chan_reset
==>
begin
  chan_reset := false;
  for d: die_t do
    if engine[d].phase = sending | engine[d].phase = awaiting then
      engine[d].phase := sending;
      engine[d].word := 0;
      engine[d].delivery := 1 - engine[d].delivery;
      make_stale(d);
    end;
  end;
end;

rule "fill reset"
  fab_resets < FAB_RESETS
==>
begin
  fab_resets := fab_resets + 1;
  abandon_fill();
end;

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  if bridge_active then
    bridge_lost := true;
  end;
  reset_core();
  dropping := true;
  for d: die_t do
    bridge_next[d] := 0;
    expect[d] := 0;
    programmed[d] := false;
    clear_receive(d);
  end;
end;

-- ownership and admission
function links(kind: link_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for d: die_t do for g: group_t do
    if link[d][g] = kind then n := n + 1; end;
  end end;
  return n;
end;

invariant "the watched slot belongs to at most one page"
  links(watched) <= 1
  & (watch.busy = (links(watched) = 1))
  & (watch.busy -> link[watch.die][watch.group] = watched);

invariant "freed slots return to the free list"
  others_free + links(other) = SLOTS - 1;

invariant "the watched slot is full unless its page is being filled"
  watch.busy -> (watch.written = WORDS | (filling & fill_die = watch.die & fill_group[watch.die] = watch.group));

invariant "reservations are covered by free slots"
  unreserved() >= 0;

invariant "an admitted page finds a free slot"
  forall d: die_t do admit(d) -> free_slots() > 0 end;

invariant "a die holds at most its window"
  forall d: die_t do held(d) <= WINDOW end;

invariant "a group is resident from its coarse pass to its fine status"
  forall d: die_t do
    (engine[d].phase != idle | step_kind(engine[d].step) != coarse)
      -> link[d][step_group(engine[d].step)] != unlinked
  end;

invariant "an admitted die waiting for a page is never refused it"
  forall d: die_t do
    (held(d) > 0 & engine[d].phase = idle
      & link[d][step_group(engine[d].step)] = unlinked & !(filling & fill_die = d))
      -> (admit(d) & fill_group[d] = step_group(engine[d].step))
  end;
