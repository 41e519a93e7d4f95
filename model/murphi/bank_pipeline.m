-- Bank context pipeline of one accumulation bank, cycle by cycle

const
  DUMP_CYCLES: 2;
  WINDOWS: 2;
  PASSES: 2;
  ENTRIES: 4;
  SPACING: 4;
  VALUES: 8;
  DEPTH: 7;

  -- A pass becomes final when its pass-end marker leaves this stage. The
  -- specified rule is 7, final after the E8 write. Stage 3 is the earliest
  -- that passes.
  FINAL_STAGE: 7;

  SWITCH_LIMIT: 16;

type
  Stage: 0..DEPTH;
  Addr: 0..2*ENTRIES-1;
  Entry: 0..ENTRIES-1;
  Ctx: 0..1;
  Value: 0..VALUES-1;
  Count: 0..WINDOWS;
  Kind: enum { Empty, Dump, Drain };
  Token: record
    kind: Kind;
    addr: Addr;
    data: Value;
    expect: Value;
    pass_end: boolean;
  end;
  Status: enum { Stale, Clean, Accum, Drained };
  SourceState: enum { SourceIdle, SourceRun, SourceDone };

var
  -- registers E0 to E7, port A writes from E7 at E8
  pipe: array[Stage] of Token;
  other: array[0..1] of boolean;
  mem: array[Addr] of Value;

  -- slice schedule
  source: SourceState;
  pass: 0..PASSES-1;
  window: 0..WINDOWS-1;
  slot: 0..SPACING-1;
  used: 1..ENTRIES;

  -- spine sequencer
  ctx: Ctx;
  clearing: boolean;
  clear_ptr: Addr;
  final_passes: 0..PASSES;
  drain_ptr: 0..ENTRIES;
  peak_count: 0..ENTRIES;
  switch_count: 0..SWITCH_LIMIT;
  winner: boolean;
  reset_armed: boolean;

  -- ghost state per address
  status: array[Addr] of Status;
  issued: array[Addr] of Count;
  written: array[Addr] of Count;

function passes_of(count: 1..ENTRIES): 1..PASSES;
begin
  return (count + DUMP_CYCLES - 1) / DUMP_CYCLES;
end;

function drain_total(): 0..ENTRIES;
begin
  return DUMP_CYCLES * passes_of(used);
end;

function expected(a: Addr): Count;
begin
  if a % ENTRIES < used then
    return WINDOWS;
  else
    return 0;
  end;
end;

procedure clear_token(var t: Token);
begin
  t.kind := Empty;
  undefine t.addr;
  undefine t.data;
  undefine t.expect;
  t.pass_end := false;
end;

procedure core_reset();
begin
  for s: Stage do
    clear_token(pipe[s]);
  end;
  other[0] := false;
  other[1] := false;

  source := SourceIdle;
  undefine pass;
  undefine window;
  undefine slot;
  undefine used;

  ctx := 0;
  clearing := true;
  clear_ptr := 0;
  undefine final_passes;
  undefine drain_ptr;
  undefine peak_count;
  undefine switch_count;
  winner := false;

  for a: Addr do
    status[a] := Stale;
    issued[a] := 0;
    written[a] := 0;
  end;
end;

startstate "power up"
begin
  -- SRAM content at power up is not zero
  for a: Addr do
    mem[a] := (a * 3 + 1) % VALUES;
  end;
  reset_armed := true;
  core_reset();
end;

ruleset start: boolean; count: 1..ENTRIES; stall: boolean; busy: boolean do
rule "clock"
  (start -> (source = SourceIdle & !clearing)) &
  (!start -> count = 1) &
  (stall -> (source = SourceRun & slot = SPACING - 1 & slot >= DUMP_CYCLES)) &
  (busy -> (source = SourceRun & slot < DUMP_CYCLES & pass * DUMP_CYCLES + DUMP_CYCLES - 1 - slot >= used))
==>
var
  port_a: boolean;
  addr_a: Addr;
  value_a: Value;
  port_b: boolean;
  addr_b: Addr;
  read: Value;
  shifted: array[Stage] of Token;
  next_other: boolean;
  make_final: boolean;
  entry: 0..ENTRIES;
  a: Addr;
  done: boolean;
begin
  -- port A
  port_a := false;
  if clearing then
    port_a := true;
    addr_a := clear_ptr;
    value_a := 0;
  end;
  if pipe[DEPTH].kind != Empty then
    assert !port_a "port A driven by reset clear and a pipeline write";
    port_a := true;
    addr_a := pipe[DEPTH].addr;
    if pipe[DEPTH].kind = Dump then
      value_a := (pipe[DEPTH].data + 1) % VALUES;
    else
      value_a := 0;
    end;
  end;

  -- port B
  port_b := pipe[5].kind != Empty;
  if port_b then
    addr_b := pipe[5].addr;
    read := mem[addr_b];
  end;

  if port_a & port_b then
    assert addr_a != addr_b "port A and port B on one address in one cycle";
  end;

  -- read checks
  if pipe[5].kind = Dump then
    assert status[addr_b] = Accum "dump read of an entry not being accumulated";
    assert read = pipe[5].expect "dump read returned a wrong partial sum";
  elsif pipe[5].kind = Drain then
    assert status[addr_b] != Drained "entry drained twice";
    assert status[addr_b] = Clean | status[addr_b] = Accum "drain of an entry not owned by the carrier";
    assert issued[addr_b] = expected(addr_b) & written[addr_b] = issued[addr_b]
      "entry drained before its last write";
    assert read = written[addr_b] "drained value differs from the sum of the dumps";
    status[addr_b] := Drained;
  end;

  -- write checks and peak search
  done := false;
  if clearing then
    status[clear_ptr] := Clean;
    issued[clear_ptr] := 0;
    written[clear_ptr] := 0;
  elsif pipe[DEPTH].kind = Dump then
    assert status[addr_a] = Accum "sum write to an entry not being accumulated";
    written[addr_a] := written[addr_a] + 1;
  elsif pipe[DEPTH].kind = Drain then
    assert status[addr_a] = Drained "clear write to an entry not drained";
    status[addr_a] := Clean;
    issued[addr_a] := 0;
    written[addr_a] := 0;
    assert addr_a = ctx * ENTRIES + peak_count "peak search received an entry out of order";
    peak_count := peak_count + 1;
    done := peak_count = drain_total();
  end;
  if port_a then
    mem[addr_a] := value_a;
  end;

  -- reset clear pointer
  if clearing then
    if clear_ptr = 2 * ENTRIES - 1 then
      clearing := false;
      undefine clear_ptr;
    else
      clear_ptr := clear_ptr + 1;
    end;
  end;

  -- shift E3 to E8
  for s: Stage do
    if s >= 3 then
      shifted[s] := pipe[s - 1];
    end;
  end;
  if port_b then
    shifted[6].data := read;
  end;
  make_final := pipe[FINAL_STAGE].pass_end;

  -- bank select at E2, dumps first, then drain into idle slots
  shifted[2] := pipe[1];
  if pipe[1].kind = Empty & !other[1] & source != SourceIdle then
    if drain_ptr < DUMP_CYCLES * final_passes then
      shifted[2].kind := Drain;
      shifted[2].addr := ctx * ENTRIES + drain_ptr;
      drain_ptr := drain_ptr + 1;
    end;
  end;
  shifted[1] := pipe[0];
  next_other := false;

  -- slice schedule at E0
  clear_token(shifted[0]);
  if start then
    assert forall e: Entry do
      status[ctx * ENTRIES + e] = Clean & mem[ctx * ENTRIES + e] = 0
    end "carrier starts on a context that is not clear";
    source := SourceRun;
    used := count;
    pass := 0;
    window := 0;
    slot := 0;
    final_passes := 0;
    drain_ptr := 0;
    peak_count := 0;
  end;

  if source = SourceRun then
    if slot < DUMP_CYCLES then
      -- Dumps visit a pass's entries in the reverse of drain order, so the
      -- first entry drained is the one written last.
      entry := pass * DUMP_CYCLES + DUMP_CYCLES - 1 - slot;
      if entry < used then
        a := ctx * ENTRIES + entry;
        assert status[a] = Clean | status[a] = Accum "dump to an entry not owned by the carrier";
        shifted[0].kind := Dump;
        shifted[0].addr := a;
        shifted[0].expect := issued[a];
        status[a] := Accum;
        issued[a] := issued[a] + 1;
        next_other := true;
      else
        next_other := busy;
      end;
      shifted[0].pass_end := window = WINDOWS - 1 & slot = DUMP_CYCLES - 1;
    end;

    -- links stop after the last dump cycle of the carrier
    if pass = passes_of(used) - 1 & window = WINDOWS - 1 & slot = DUMP_CYCLES - 1 then
      source := SourceDone;
      undefine pass;
      undefine window;
      undefine slot;
      switch_count := 0;
    elsif !stall then
      if slot < SPACING - 1 then
        slot := slot + 1;
      elsif window < WINDOWS - 1 then
        slot := 0;
        window := window + 1;
      else
        slot := 0;
        window := 0;
        pass := pass + 1;
      end;
    end;
  elsif source = SourceDone then
    assert switch_count < SWITCH_LIMIT "final drain did not finish in time";
    switch_count := switch_count + 1;
  end;

  if make_final then
    final_passes := final_passes + 1;
  end;

  pipe := shifted;
  other[1] := other[0];
  other[0] := next_other;

  -- winner hand-off ends the carrier
  winner := done;
  if done then
    assert source = SourceDone "winner before the last acquisition pass ended";
    assert drain_ptr = drain_total() "winner before every entry was drained";
    source := SourceIdle;
    ctx := 1 - ctx;
    undefine used;
    undefine final_passes;
    undefine drain_ptr;
    undefine peak_count;
    undefine switch_count;
  end;
end;
end;

rule "core reset"
  reset_armed
==>
begin
  core_reset();
end;

rule "resets stop"
  reset_armed
==>
begin
  reset_armed := false;
end;

invariant "pipeline carries only its own context"
  forall s: Stage do
    pipe[s].kind != Empty -> pipe[s].addr / ENTRIES = ctx
  end;

invariant "no dump accepted during reset clear"
  clearing -> (source = SourceIdle &
               forall s: Stage do pipe[s].kind = Empty end);

liveness "carriers keep completing after resets stop"
  winner & !reset_armed;
