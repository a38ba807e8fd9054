const
  ENGINES: 3;
  CHANNELS: 2;
  BANKS: 2;
  WORDS: 2;
  DEPTH: 2;
  STAGES: 5;
  READ_STAGE: 2;

  -- the fill write stage shows its bank claim this many cycles before the write, to line up with the read edge
  CLAIM_LEAD: 2;

  WAIT_LIMIT: 8;
  WATCHED: 1;
  -- only channel 0, shared by two engines, is reset
  CHAN_RESETS: 1;

type
  engine_t: 0..ENGINES-1;
  channel_t: 0..CHANNELS-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  credit_t: 0..DEPTH;
  stage_t: 1..STAGES;
  lead_t: 0..CLAIM_LEAD;
  phase_t: enum { idle, ready, active, awaiting };

  request_rec: record
    valid: boolean;
    word: word_t;
  end;

  stage_rec: record
    valid: boolean;
    channel: channel_t;
    bank: bank_t;
  end;

var
  phase: array[engine_t] of phase_t;
  next_word: array[engine_t] of 0..WORDS;
  request: array[engine_t] of request_rec;
  advance: array[engine_t] of boolean;
  older: array[engine_t] of array[engine_t] of boolean;
  granted_last: engine_t;
  credit: array[channel_t] of credit_t;
  pipe: array[stage_t] of stage_rec;
  claim: array[lead_t] of bank_t;

  chan_reset: array[channel_t] of boolean;
  reload_wait: array[channel_t] of boolean;
  entries: array[channel_t] of credit_t;


  order: array[engine_t] of engine_t;
  order_count: 0..ENGINES;
  sent: array[engine_t] of array[word_t] of boolean;
  wait: 0..WAIT_LIMIT+1;
  chan_resets: 0..CHAN_RESETS;

-- engines 0 and 1 share channel 0, engine 2 has channel 1
function channel_of(e: engine_t): channel_t;
begin
  if e < 2 then return 0; end;
  return 1;
end;

-- each pass crosses from one bank to the other, engine 1 in the opposite order
function bank_of(e: engine_t; w: word_t): bank_t;
begin
  return (e + w) % BANKS;
end;

function pipe_holds(c: channel_t): boolean;
begin
  return exists s: stage_t do pipe[s].valid & pipe[s].channel = c end;
end;

function legal(e: engine_t): boolean;
var c: channel_t;
begin
  c := channel_of(e);
  if !request[e].valid then return false; end;
  if !isundefined(claim[0]) then
    if claim[0] = bank_of(e, request[e].word) then return false; end;
  end;
  if !isundefined(granted_last) then
    if granted_last = e then return false; end;
  end;
  return credit[c] > 0 & !chan_reset[c];
end;

function position(e: engine_t): 0..ENGINES;
var p: 0..ENGINES;
begin
  p := ENGINES;
  for i: engine_t do
    if i < order_count then
      if order[i] = e then p := i; end;
    end;
  end;
  return p;
end;

procedure make_youngest(e: engine_t);
var kept: 0..ENGINES;
begin
  for f: engine_t do
    if f != e then
      older[f][e] := true;
      older[e][f] := false;
    end;
  end;

  kept := 0;
  for i: engine_t do
    if i < order_count then
      if order[i] != e then
        order[kept] := order[i];
        kept := kept + 1;
      end;
    end;
  end;
  order[kept] := e;
  order_count := kept + 1;
  for i: engine_t do
    if i >= order_count then undefine order[i]; end;
  end;
end;

procedure drop_age(e: engine_t);
var kept: 0..ENGINES;
begin
  kept := 0;
  for i: engine_t do
    if i < order_count then
      if order[i] != e then
        order[kept] := order[i];
        kept := kept + 1;
      end;
    end;
  end;
  order_count := kept;
  for i: engine_t do
    if i >= order_count then undefine order[i]; end;
  end;
end;

procedure clear_stage(s: stage_t);
begin
  pipe[s].valid := false;
  undefine pipe[s].channel;
  undefine pipe[s].bank;
end;

startstate "reset"
begin
  for e: engine_t do
    phase[e] := idle;
    next_word[e] := 0;
    request[e].valid := false;
    undefine request[e].word;
    advance[e] := false;
    for f: engine_t do older[e][f] := false; end;
    for w: word_t do sent[e][w] := false; end;
  end;
  undefine granted_last;
  for c: channel_t do
    credit[c] := DEPTH;
    chan_reset[c] := false;
    reload_wait[c] := false;
    entries[c] := 0;
  end;
  for s: stage_t do clear_stage(s); end;
  undefine claim;
  undefine order;
  order_count := 0;
  wait := 0;
  chan_resets := 0;
end;

-- inputs for the next edge
ruleset e: engine_t do
  rule "first pass becomes ready"
    phase[e] = idle
  ==>
  begin
    phase[e] := ready;
  end;
end;

ruleset e: engine_t do
  rule "status returns and the next pass is ready"
    phase[e] = awaiting & !chan_reset[channel_of(e)]
  ==>
  begin
    phase[e] := ready;
    next_word[e] := 0;
    for w: word_t do sent[e][w] := false; end;
  end;
end;

-- a fill beat reaches the write stage at most every second cycle
ruleset fill_in: 0..BANKS; desc_write: boolean; pulses: 0..3; event: 0..2*CHANNELS do
rule "core clock"
  (fill_in = BANKS | isundefined(claim[0]))
  & (desc_write -> (!isundefined(granted_last) | exists e: engine_t do advance[e] | phase[e] = ready end))
  & forall ch: channel_t do
      (pulses / (1 << ch)) % 2 = 1 -> (entries[ch] > 0 & !chan_reset[ch])
    end
  & (event < CHANNELS -> (event = 0 & !chan_reset[event] & chan_resets < CHAN_RESETS))
  & ((event >= CHANNELS & event < 2 * CHANNELS) -> chan_reset[event - CHANNELS])
==>
var grant: engine_t;
var found: boolean;
var c: channel_t;
var allowed: array[engine_t] of boolean;
var read_bank: bank_t;
var write_bank: bank_t;
var served: boolean;
begin
  -- arbitration
  for e: engine_t do allowed[e] := legal(e); end;
  found := false;
  for e: engine_t do
    if allowed[e] & !exists f: engine_t do allowed[f] & older[f][e] end then
      assert !found "two requests are both oldest";
      grant := e;
      found := true;
    end;
  end;
  if !found then
    for e: engine_t do
      assert !allowed[e] "a legal request was not granted";
    end;
  end;

  -- checks on this cycle
  if found then
    assert forall f: engine_t do (allowed[f] & f != grant) -> position(grant) < position(f) end "grant is not the oldest legal request";
    assert !sent[grant][request[grant].word] "word granted twice";
    sent[grant][request[grant].word] := true;
  end;
  if pipe[READ_STAGE].valid & !isundefined(claim[CLAIM_LEAD]) then
    read_bank := pipe[READ_STAGE].bank;
    write_bank := claim[CLAIM_LEAD];
    assert read_bank != write_bank "bank read and written in one cycle";
  end;
  -- one engine is watched for starvation, which keeps a single counter in the state
  if request[WATCHED].valid & (!found | grant != WATCHED)
     & credit[channel_of(WATCHED)] > 0 & !chan_reset[channel_of(WATCHED)] then
    wait := wait + 1;
    assert wait <= WAIT_LIMIT "request starved";
  else
    wait := 0;
  end;

  -- reload pipeline and channel fifo
  if pipe[STAGES].valid then
    c := pipe[STAGES].channel;
    if !reload_wait[c] then
      assert entries[c] < DEPTH "channel fifo overflow";
      entries[c] := entries[c] + 1;
    end;
  end;
  for s: stage_t do
    if s < STAGES then
      if pipe[STAGES - s].valid then
        pipe[STAGES + 1 - s] := pipe[STAGES - s];
      else
        clear_stage(STAGES + 1 - s);
      end;
    end;
  end;
  if pipe[READ_STAGE + 1].valid then
    undefine pipe[READ_STAGE + 1].bank;
  end;
  clear_stage(1);
  if found then
    pipe[1].valid := true;
    pipe[1].channel := channel_of(grant);
    pipe[1].bank := bank_of(grant, request[grant].word);
  end;

  -- credits
  for ch: channel_t do
    if found & channel_of(grant) = ch then
      assert credit[ch] > 0 "credit below zero";
      credit[ch] := credit[ch] - 1;
    end;
    if (pulses / (1 << ch)) % 2 = 1 then
      entries[ch] := entries[ch] - 1;
      credit[ch] := credit[ch] + 1;
      assert entries[ch] + credit[ch] <= DEPTH "credit above the fifo depth";
    end;
    if reload_wait[ch] & !chan_reset[ch] & !pipe_holds(ch) then
      reload_wait[ch] := false;
      credit[ch] := DEPTH;
    end;
  end;

  -- engines see the registered grant and load the next request while masked
  if !isundefined(granted_last) then
    advance[granted_last] := true;
  end;
  served := desc_write;
  for e: engine_t do
    if advance[e] & !served then
      served := true;
      advance[e] := false;
      if next_word[e] < WORDS then
        request[e].valid := true;
        request[e].word := next_word[e];
        next_word[e] := next_word[e] + 1;
      else
        assert forall v: word_t do sent[e][v] end "pass finished with a word not granted";
        request[e].valid := false;
        undefine request[e].word;
        phase[e] := awaiting;
        drop_age(e);
      end;
    end;
  end;
  for e: engine_t do
    if phase[e] = ready & !served then
      served := true;
      phase[e] := active;
      request[e].valid := true;
      request[e].word := 0;
      next_word[e] := 1;
      make_youngest(e);
    end;
  end;

  -- the grant clears its request, because a load that loses to a descriptor write leaves the register as it was
  if found then
    request[grant].valid := false;
    undefine request[grant].word;
    granted_last := grant;
  else
    undefine granted_last;
  end;

  -- channel reset as seen in the core
  for ch: channel_t do
    if event = ch then
      chan_resets := chan_resets + 1;
      chan_reset[ch] := true;
      reload_wait[ch] := true;
      credit[ch] := 0;
      entries[ch] := 0;

      -- an engine ignores a grant registered before its channel reset, or it would skip the first word of the reissue
      if !isundefined(granted_last) then
        if channel_of(granted_last) = ch then undefine granted_last; end;
      end;
      for e: engine_t do
        if channel_of(e) = ch & (phase[e] = active | phase[e] = awaiting) then
          if phase[e] = awaiting then make_youngest(e); end;
          phase[e] := active;
          request[e].valid := true;
          request[e].word := 0;
          next_word[e] := 1;
          advance[e] := false;
          for v: word_t do sent[e][v] := false; end;
        end;
      end;
    end;
    if event = CHANNELS + ch then
      chan_reset[ch] := false;
    end;
  end;

  -- fill claim pipeline
  for k: lead_t do
    if k < CLAIM_LEAD then
      if isundefined(claim[CLAIM_LEAD - k - 1]) then
        undefine claim[CLAIM_LEAD - k];
      else
        claim[CLAIM_LEAD - k] := claim[CLAIM_LEAD - k - 1];
      end;
    end;
  end;
  if fill_in = BANKS then
    undefine claim[0];
  else
    claim[0] := fill_in;
  end;
end;
end;

function in_pipe(c: channel_t): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for s: stage_t do
    if pipe[s].valid & pipe[s].channel = c then n := n + 1; end;
  end;
  return n;
end;

invariant "every credit stands for a free fifo entry"
  forall c: channel_t do
    !reload_wait[c] -> credit[c] + in_pipe(c) + entries[c] = DEPTH
  end;

invariant "age matrix is a total order of the waiting passes"
  forall e: engine_t do forall f: engine_t do
    (e != f & position(e) < ENGINES & position(f) < ENGINES) -> (older[e][f] = (position(e) < position(f)))
  end end;
