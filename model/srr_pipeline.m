-- one rule firing is one clk cycle
-- left out: the post-reset tag sweep, range errors, BIST and stages 4 to 7,
-- which appear only as the splitter hold. Versions wrap after two fills of a
-- window.

const
  WINDOWS: 2;
  DATA_WORDS: 8;
  PUNT_DEPTH: 1;
  VERSIONS: 2;
  SEQUENCES: 4;

  -- the read stage holds for a replayed read in the cycle after a fill write
  REPLAY_AFTER_WRITE: true;

  -- the read stage takes data only from a read steered by the true hold
  STEERING_CHECKED: true;

type
  window_t: 0..WINDOWS-1;
  version_t: 0..VERSIONS-1;
  sequence_t: 0..SEQUENCES-1;
  word_t: 1..DATA_WORDS;

  -- beat 0 is the header, and beat 8 also sets the valid bit
  beat_t: 0..DATA_WORDS;

  entry_t: record
    window_valid: boolean;
    tag_version: version_t;
    word: array [word_t] of version_t;
  end;

  -- sequence names the command whose address was read
  read_t: record
    unknown: boolean;
    sequence: sequence_t;
    data: entry_t;
  end;

  command_t: record
    full: boolean;
    window: window_t;
    sequence: sequence_t;
    expect_valid: boolean;
    expect: version_t;
  end;

  stage3_t: record
    full: boolean;
    window: window_t;
    sequence: sequence_t;
    hit: boolean;
  end;

  fill_t: record
    full: boolean;
    window: window_t;
    version: version_t;
    beat: beat_t;
  end;

var
  table: array [window_t] of entry_t;
  read_out: read_t;

  skid: command_t;
  stage1: command_t;
  stage2: command_t;
  stage3: stage3_t;
  read_data: boolean;
  hold_last: boolean;

  punt_count: 0..PUNT_DEPTH;
  fill: fill_t;
  cmd_ready: boolean;

  next_sequence: sequence_t;
  out_sequence: sequence_t;

  firmware_beat: beat_t;
  firmware_window: window_t;
  last_version: array [window_t] of version_t;
  fresh_valid: array [window_t] of boolean;
  fresh: array [window_t] of version_t;

procedure clear_command(var c: command_t);
begin
  undefine c;
  c.full := false;
end;

procedure forget_window(var c: command_t; w: window_t);
begin
  if c.full & c.window = w then
    c.expect_valid := false;
    undefine c.expect;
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
    last_version[w] := 0;
    fresh_valid[w] := false;
    undefine fresh[w];
  endfor;
  undefine read_out;
  read_out.unknown := true;
  clear_command(skid);
  clear_command(stage1);
  clear_command(stage2);
  undefine stage3;
  stage3.full := false;
  punt_count := 0;
  undefine fill;
  fill.full := false;
  cmd_ready := true;
  read_data := false;
  hold_last := false;
  next_sequence := 0;
  out_sequence := 0;
  firmware_beat := 0;
  undefine firmware_window;
end;

ruleset cmd_valid: boolean; cmd_window: window_t;
        fill_valid: boolean; header_window: window_t;
        split_hold: boolean; punt_ready: boolean do
  rule "clock cycle"
    (cmd_valid | cmd_window = 0)
    & ((fill_valid & firmware_beat = 0) | header_window = 0)
  ==>
  var
    punt_stall: boolean;
    hold3: boolean;
    local_hold: boolean;
    hold: boolean;
    read_stall: boolean;
    write: boolean;
    steered: command_t;
    read: boolean;
    incoming: command_t;
    new_read: read_t;
    w: window_t;
  begin

    -- holds
    punt_stall := stage3.full & !stage3.hit & punt_count = PUNT_DEPTH;
    hold3 := split_hold | punt_stall;
    local_hold := punt_stall | (stage2.full & !read_data);
    hold := split_hold | local_hold;

    -- The splitter hold arrives too late for the read address, so the read is
    -- steered by last cycle's hold and can miss the command that R2 holds next.
    read_stall := hold_last | local_hold;

    -- single memory port
    write := fill.full;
    if read_stall then
      steered := stage2;
    else
      steered := stage1;
    endif;
    read := !write & steered.full;
    if REPLAY_AFTER_WRITE then
      read_data := read;
    else
      read_data := steered.full;
    endif;
    if STEERING_CHECKED then
      read_data := read_data & (read_stall = hold);
    endif;

    -- command handshake on the registered ready
    clear_command(incoming);
    if cmd_valid & cmd_ready then
      incoming.full := true;
      incoming.window := cmd_window;
      incoming.sequence := next_sequence;
      incoming.expect_valid := fresh_valid[cmd_window];
      if fresh_valid[cmd_window] then
        incoming.expect := fresh[cmd_window];
      endif;
      next_sequence := (next_sequence + 1) % SEQUENCES;
    endif;

    -- cycle 3 leaves
    if !hold3 then
      if stage3.full then
        assert stage3.sequence = out_sequence "commands leave cycle 3 out of order";
        out_sequence := (out_sequence + 1) % SEQUENCES;
        if !stage3.hit then
          punt_count := punt_count + 1;
        endif;
      endif;
      undefine stage3;
      stage3.full := false;
    endif;

    -- cycle 2 captures
    if !hold then
      if stage2.full then
        assert !read_out.unknown "cycle 2 captures unknown read data";
        assert read_out.sequence = stage2.sequence
          "cycle 2 captures data read for another command";
        if read_out.data.window_valid then
          for k: word_t do
            assert read_out.data.word[k] = read_out.data.tag_version
              "hit on a mix of old and new words";
          endfor;
        endif;
        if stage2.expect_valid then
          assert read_out.data.window_valid & read_out.data.tag_version = stage2.expect
            "command accepted after a fill misses the new entry";
        endif;
        stage3.full := true;
        stage3.window := stage2.window;
        stage3.sequence := stage2.sequence;
        stage3.hit := read_out.data.window_valid;
      endif;
      stage2 := stage1;
      clear_command(stage1);
      if skid.full then
        stage1 := skid;
        clear_command(skid);
      endif;
    endif;

    -- intake register and skid buffer
    if incoming.full then
      if !hold & !stage1.full then
        stage1 := incoming;
      else
        assert !skid.full "skid buffer overrun";
        skid := incoming;
      endif;
    endif;
    cmd_ready := !skid.full;

    -- memory read at the edge, unknown after a cycle without one
    undefine new_read;
    new_read.unknown := true;
    if read then
      new_read.unknown := false;
      new_read.sequence := steered.sequence;
      new_read.data := table[steered.window];
    endif;
    read_out := new_read;
    hold_last := split_hold;

    -- fill write, one beat in the cycle after its handshake
    if write then
      w := fill.window;
      if fill.beat = 0 then
        table[w].window_valid := false;
        table[w].tag_version := fill.version;
      else
        table[w].word[fill.beat] := fill.version;
        if fill.beat = DATA_WORDS then
          table[w].window_valid := true;
        endif;
      endif;
      undefine fill;
      fill.full := false;
    endif;

    -- punt port
    if punt_ready & punt_count > 0 then
      punt_count := punt_count - 1;
    endif;

    -- fill port
    if fill_valid then
      if firmware_beat = 0 then
        firmware_window := header_window;
        last_version[header_window] := (last_version[header_window] + 1) % VERSIONS;
        fresh_valid[header_window] := false;
        undefine fresh[header_window];
        forget_window(skid, header_window);
        forget_window(stage1, header_window);
        forget_window(stage2, header_window);
      endif;
      fill.full := true;
      fill.window := firmware_window;
      fill.version := last_version[firmware_window];
      fill.beat := firmware_beat;
      if firmware_beat = DATA_WORDS then
        fresh_valid[firmware_window] := true;
        fresh[firmware_window] := last_version[firmware_window];
        firmware_beat := 0;
        undefine firmware_window;
      else
        firmware_beat := firmware_beat + 1;
      endif;
    endif;
  end;
endruleset;

invariant "stages hold commands in order"
  (stage3.full & stage2.full -> stage2.sequence = (stage3.sequence + 1) % SEQUENCES)
  & (stage2.full & stage1.full -> stage1.sequence = (stage2.sequence + 1) % SEQUENCES)
  & (stage1.full & skid.full -> skid.sequence = (stage1.sequence + 1) % SEQUENCES);

liveness "the pipe can drain"
  !skid.full & !stage1.full & !stage2.full & !stage3.full;
