-- left out: range errors, backend errors, resets, the post-reset tag sweep,
-- two windows on one index and intake timing. The punt queue holds one punt
-- instead of four.

const
  WINDOWS: 2;
  CONTEXTS: 2;
  SUBREADS: 2;
  HOSTS: 4;
  PIPE_DEPTH: 2;
  PUNT_DEPTH: 1;
  DATA_WORDS: 8;
  ORDER_DEPTH: 3;

  -- firmware takes a punt without waiting for its own fill or reissue to be accepted
  PUNTS_TAKEN_FREELY: true;

  -- a pending BIST start waits until the fill sequencer is between fills
  BIST_WAITS_FOR_FILL: true;

  BIST_STARTS: true;

type
  host_t: scalarset(HOSTS);
  window_t: scalarset(WINDOWS);
  context_t: 0..CONTEXTS-1;
  subread_t: 0..SUBREADS-1;
  runs_t: 0..SUBREADS;
  word_t: 1..DATA_WORDS;
  beat_t: 1..DATA_WORDS+1;

  -- 2 is the March pattern left by BIST
  version_t: 0..2;

  status_t: enum { STATUS_OK, STATUS_PUNTED };
  firmware_t: enum { FW_IDLE, FW_FILL, FW_REISSUE, FW_WAIT };
  bist_t: enum { BIST_IDLE, BIST_PENDING, BIST_RUNNING };
  source_t: enum { FROM_APB, FROM_TAP };

  entry_t: record
    window_valid: boolean;
    tag_version: version_t;
    word: array [word_t] of version_t;
  end;

  command_t: record
    host: host_t;
    window: window_t;
    from_firmware: boolean;
  end;

  pipe_t: record
    host: host_t;
    window: window_t;
    context: context_t;
    read: boolean;
    hit: boolean;
    expect_hit: boolean;
  end;

  context_record_t: record
    in_use: boolean;
    resolved: boolean;
    done: boolean;
    host: host_t;
    status: status_t;
    count: runs_t;
  end;

  punt_t: record
    host: host_t;
    window: window_t;
  end;

var
  table: array [window_t] of entry_t;

  fill_active: boolean;
  fill_window: window_t;
  fill_version: version_t;
  fill_next: beat_t;

  cmd_full: boolean;
  cmd: command_t;

  pipe: array [0..PIPE_DEPTH-1] of pipe_t;
  pipe_count: 0..PIPE_DEPTH;

  split_busy: boolean;
  split_context: context_t;
  split_runs: runs_t;
  split_next: subread_t;

  sub_full: boolean;
  sub_context: context_t;
  sub_index: subread_t;

  outstanding: array [context_t] of array [subread_t] of boolean;
  stray: boolean;

  contexts: array [context_t] of context_record_t;
  context_head: context_t;
  context_tail: context_t;

  punt_queue: array [0..PUNT_DEPTH-1] of punt_t;
  punt_count: 0..PUNT_DEPTH;

  cpl_full: boolean;
  cpl_host: host_t;
  cpl_status: status_t;

  host_busy: array [host_t] of boolean;
  order: array [0..ORDER_DEPTH-1] of host_t;
  order_count: 0..ORDER_DEPTH;

  inbox: array [0..HOSTS-1] of punt_t;
  inbox_count: 0..HOSTS;
  firmware: firmware_t;
  firmware_host: host_t;
  firmware_window: window_t;
  firmware_beat: beat_t;

  bist: bist_t;
  bist_source: source_t;
  bist_ignored: boolean;

function next_context(c: context_t): context_t;
begin
  if c = CONTEXTS - 1 then return 0; endif;
  return c + 1;
end;

function contexts_idle(): boolean;
begin
  for c: context_t do
    if contexts[c].in_use then return false; endif;
  endfor;
  return true;
end;

function cmd_ready(): boolean;
begin
  return bist = BIST_IDLE
       & pipe_count < PIPE_DEPTH
       & !contexts[context_tail].in_use;
end;

function fill_header_ready(): boolean;
begin
  return !fill_active & bist = BIST_IDLE;
end;

procedure pop_pipe();
begin
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i+1];
    endif;
  endfor;
  undefine pipe[pipe_count-1];
  pipe_count := pipe_count - 1;
end;

procedure pop_order();
begin
  for i: 0..ORDER_DEPTH-2 do
    if i + 1 < order_count then
      order[i] := order[i+1];
    endif;
  endfor;
  undefine order[order_count-1];
  order_count := order_count - 1;
end;

procedure pop_punt();
begin
  for i: 0..PUNT_DEPTH-1 do
    if i + 1 < punt_count then
      punt_queue[i] := punt_queue[i+1];
    endif;
  endfor;
  undefine punt_queue[punt_count-1];
  punt_count := punt_count - 1;
end;

procedure pop_inbox();
begin
  for i: 0..HOSTS-2 do
    if i + 1 < inbox_count then
      inbox[i] := inbox[i+1];
    endif;
  endfor;
  undefine inbox[inbox_count-1];
  inbox_count := inbox_count - 1;
end;

procedure start_bist(source: source_t);
begin
  if bist = BIST_IDLE then
    bist := BIST_PENDING;
    bist_source := source;
    bist_ignored := false;
  else
    bist_ignored := true;
  endif;
end;

startstate
begin
  for w: window_t do
    table[w].window_valid := false;
    table[w].tag_version := 0;
    for k: word_t do
      table[w].word[k] := 0;
    endfor;
  endfor;
  fill_active := false;
  undefine fill_window;
  undefine fill_version;
  undefine fill_next;
  cmd_full := false;
  undefine cmd;
  undefine pipe;
  pipe_count := 0;
  split_busy := false;
  undefine split_context;
  undefine split_runs;
  undefine split_next;
  sub_full := false;
  undefine sub_context;
  undefine sub_index;
  for c: context_t do
    for i: subread_t do
      outstanding[c][i] := false;
    endfor;
    undefine contexts[c];
    contexts[c].in_use := false;
  endfor;
  stray := false;
  context_head := 0;
  context_tail := 0;
  undefine punt_queue;
  punt_count := 0;
  cpl_full := false;
  undefine cpl_host;
  undefine cpl_status;
  for h: host_t do
    host_busy[h] := false;
  endfor;
  undefine order;
  order_count := 0;
  undefine inbox;
  inbox_count := 0;
  firmware := FW_IDLE;
  undefine firmware_host;
  undefine firmware_window;
  undefine firmware_beat;
  bist := BIST_IDLE;
  undefine bist_source;
end;

-- queue engine

ruleset h: host_t; w: window_t do
  rule "queue engine sends a command"
    !cmd_full & !host_busy[h]
  ==>
  begin
    cmd_full := true;
    cmd.host := h;
    cmd.window := w;
    cmd.from_firmware := false;
    host_busy[h] := true;
  end;
endruleset;

rule "command accepted"
  cmd_full & cmd_ready()
==>
begin
  assert host_busy[cmd.host] "command from an idle host";
  assert order_count < ORDER_DEPTH "order record overflow";

  contexts[context_tail].in_use := true;
  contexts[context_tail].resolved := false;
  contexts[context_tail].done := false;
  contexts[context_tail].host := cmd.host;
  contexts[context_tail].count := 0;

  pipe[pipe_count].host := cmd.host;
  pipe[pipe_count].window := cmd.window;
  pipe[pipe_count].context := context_tail;
  pipe[pipe_count].read := false;
  pipe[pipe_count].expect_hit := table[cmd.window].window_valid;
  pipe_count := pipe_count + 1;
  context_tail := next_context(context_tail);

  order[order_count] := cmd.host;
  order_count := order_count + 1;

  if cmd.from_firmware then
    assert firmware = FW_WAIT "reissue accepted while firmware is not waiting";
    firmware := FW_IDLE;
    undefine firmware_host;
    undefine firmware_window;
  endif;
  cmd_full := false;
  undefine cmd;
end;

-- intake read, all nine memories in one cycle

ruleset i: 0..PIPE_DEPTH-1 do
  rule "intake reads the window entry"
    i < pipe_count & !pipe[i].read & (i = 0 | pipe[i-1].read)
  ==>
  var w: window_t;
  begin
    w := pipe[i].window;
    pipe[i].read := true;
    pipe[i].hit := table[w].window_valid;
    if table[w].window_valid then
      for k: word_t do
        assert table[w].word[k] = table[w].tag_version "hit on a mix of old and new words";
      endfor;
    endif;
    if pipe[i].expect_hit then
      assert table[w].window_valid "miss on a window filled before the command was accepted";
    endif;
  end;
endruleset;

-- hit goes to the splitter with its run total

ruleset runs: 1..SUBREADS do
  rule "hit resolves to runs"
    pipe_count > 0 & pipe[0].read & pipe[0].hit & !split_busy
  ==>
  var c: context_t;
  begin
    c := pipe[0].context;
    assert contexts[c].in_use & !contexts[c].resolved "resolve of a context not in use";
    contexts[c].resolved := true;
    contexts[c].status := STATUS_OK;
    contexts[c].count := runs;
    split_busy := true;
    split_context := c;
    split_runs := runs;
    split_next := 0;
    pop_pipe();
  end;
endruleset;

-- miss leaves into the punt queue, and the context is done once it is there

rule "miss enters the punt queue"
  pipe_count > 0 & pipe[0].read & !pipe[0].hit & punt_count < PUNT_DEPTH
==>
var c: context_t;
begin
  c := pipe[0].context;
  assert contexts[c].in_use & !contexts[c].resolved "punt of a context not in use";
  contexts[c].resolved := true;
  contexts[c].status := STATUS_PUNTED;
  contexts[c].done := true;
  punt_queue[punt_count].host := pipe[0].host;
  punt_queue[punt_count].window := pipe[0].window;
  punt_count := punt_count + 1;
  pop_pipe();
end;

rule "splitter issues a sub-read"
  split_busy & !sub_full
==>
begin
  sub_full := true;
  sub_context := split_context;
  sub_index := split_next;
  if split_next + 1 = split_runs then
    split_busy := false;
    undefine split_context;
    undefine split_runs;
    undefine split_next;
  else
    split_next := split_next + 1;
  endif;
end;

-- backend

rule "backend takes a sub-read"
  sub_full
==>
begin
  assert contexts[sub_context].in_use "sub-read for a free context";
  assert !outstanding[sub_context][sub_index] "sub-read issued twice";
  outstanding[sub_context][sub_index] := true;
  sub_full := false;
  undefine sub_context;
  undefine sub_index;
end;

ruleset c: context_t; i: subread_t do
  rule "sub-read completion"
    outstanding[c][i]
  ==>
  begin
    outstanding[c][i] := false;
    if !contexts[c].in_use | contexts[c].count = 0 then
      stray := true;
    else
      contexts[c].count := contexts[c].count - 1;
      if contexts[c].count = 0 then
        contexts[c].done := true;
      endif;
    endif;
  end;
endruleset;

-- in-order retire

rule "head context retires"
  contexts[context_head].in_use & contexts[context_head].done & !cpl_full
==>
begin
  cpl_full := true;
  cpl_host := contexts[context_head].host;
  cpl_status := contexts[context_head].status;
  undefine contexts[context_head];
  contexts[context_head].in_use := false;
  context_head := next_context(context_head);
end;

rule "queue engine takes a read completion"
  cpl_full
==>
begin
  assert order_count > 0 & order[0] = cpl_host "read completion out of command order";
  assert host_busy[cpl_host] "read completion for an idle host";
  pop_order();
  if cpl_status = STATUS_OK then
    host_busy[cpl_host] := false;
  endif;
  cpl_full := false;
  undefine cpl_host;
  undefine cpl_status;
end;

-- firmware

rule "firmware takes a punt"
  punt_count > 0
  & (PUNTS_TAKEN_FREELY | (firmware = FW_IDLE & inbox_count = 0))
==>
begin
  assert inbox_count < HOSTS "firmware inbox overflow";
  inbox[inbox_count] := punt_queue[0];
  inbox_count := inbox_count + 1;
  pop_punt();
end;

rule "firmware starts on its next punt"
  firmware = FW_IDLE & inbox_count > 0
==>
begin
  firmware := FW_FILL;
  firmware_host := inbox[0].host;
  firmware_window := inbox[0].window;
  firmware_beat := 1;
  pop_inbox();
end;

rule "fill header accepted"
  firmware = FW_FILL & firmware_beat = 1 & fill_header_ready()
==>
var w: window_t;
begin
  w := firmware_window;
  fill_active := true;
  fill_window := w;
  if table[w].tag_version = 0 then
    fill_version := 1;
  else
    fill_version := 0;
  endif;
  fill_next := 2;
  table[w].window_valid := false;
  table[w].tag_version := fill_version;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count & !pipe[i].read & pipe[i].window = w then
      pipe[i].expect_hit := false;
    endif;
  endfor;
  firmware_beat := 2;
end;

rule "fill data beat accepted"
  firmware = FW_FILL & firmware_beat > 1
==>
var w: window_t;
begin
  assert fill_active & fill_next = firmware_beat & fill_window = firmware_window
    "fill beat the sequencer does not expect";
  w := fill_window;
  table[w].word[firmware_beat - 1] := fill_version;
  if firmware_beat = DATA_WORDS + 1 then
    table[w].window_valid := true;
    fill_active := false;
    undefine fill_window;
    undefine fill_version;
    undefine fill_next;
    firmware := FW_REISSUE;
    undefine firmware_beat;
  else
    fill_next := fill_next + 1;
    firmware_beat := firmware_beat + 1;
  endif;
end;

rule "firmware reissues the command"
  firmware = FW_REISSUE & !cmd_full
==>
begin
  cmd_full := true;
  cmd.host := firmware_host;
  cmd.window := firmware_window;
  cmd.from_firmware := true;
  firmware := FW_WAIT;
end;

-- BIST starts

rule "BIST start from APB"
  BIST_STARTS & !(bist != BIST_IDLE & bist_ignored)
==>
begin
  start_bist(FROM_APB);
end;

rule "BIST start from the TAP"
  BIST_STARTS & !(bist != BIST_IDLE & bist_ignored)
==>
begin
  start_bist(FROM_TAP);
end;

rule "BIST start from both in one cycle"
  BIST_STARTS & bist = BIST_IDLE
==>
begin
  start_bist(FROM_TAP);
  start_bist(FROM_APB);
end;

rule "BIST begins"
  bist = BIST_PENDING
  & (!BIST_WAITS_FOR_FILL | !fill_active)
  & contexts_idle()
==>
begin
  assert pipe_count = 0 & !split_busy & !sub_full "BIST begins with commands in flight";
  bist := BIST_RUNNING;
  for w: window_t do
    table[w].window_valid := false;
    table[w].tag_version := 2;
    for k: word_t do
      table[w].word[k] := 2;
    endfor;
  endfor;
end;

-- BIST ends by writing zero to every tag word

rule "BIST ends"
  bist = BIST_RUNNING
==>
begin
  for w: window_t do
    table[w].window_valid := false;
  endfor;
  bist := BIST_IDLE;
  undefine bist_source;
end;

invariant "a context is held by one command"
  forall i: 0..PIPE_DEPTH-1 do
    forall j: 0..PIPE_DEPTH-1 do
      (i < pipe_count & j < pipe_count & i != j) -> pipe[i].context != pipe[j].context
    end
  end;

invariant "every command in the pipe owns its context"
  forall i: 0..PIPE_DEPTH-1 do
    i < pipe_count ->
      (contexts[pipe[i].context].in_use
       & !contexts[pipe[i].context].resolved
       & contexts[pipe[i].context].host = pipe[i].host)
  end;

invariant "sub-reads are outstanding only on a counting context"
  forall c: context_t do
    forall i: subread_t do
      outstanding[c][i] -> (contexts[c].in_use & contexts[c].count > 0)
    end
  end;

invariant "no stray sub-read completion"
  !stray;

invariant "a valid window entry is one fill"
  forall w: window_t do
    table[w].window_valid ->
      forall k: word_t do table[w].word[k] = table[w].tag_version end
  end;

