-- Ring update and capture handshakes between ring_clk and core_clk

const
  SLICES: 2;

  -- Host rule: ring_rst_n is not asserted while upd_busy is high.
  NO_RING_RESET_WHEN_BUSY: true;

  -- A core reset, with the bank clear after it in which the core answers no
  -- handshake, spans at least this many ring_clk edges.
  CORE_RESET_RING_STEPS: 2;

  -- A ring reset spans at least this many core_clk edges.
  RING_RESET_CORE_STEPS: 3;

  -- After a core reset the first beat of a carrier is held until the reload
  -- has been answered.
  FIRST_CARRIER_WAITS: true;

type
  Version: 0..2;
  Status: 0..1;
  Slice: 0..SLICES-1;
  Sync: record
    first: boolean;
    output: boolean;
  end;

var
  -- ring domain
  ring_reset: boolean;
  ring_reset_steps: 0..RING_RESET_CORE_STEPS;
  shift_cfg: Version;
  shift_status: Status;
  shadow: Version;
  req: boolean;
  upd_lost: boolean;
  cap_req: boolean;
  ack_sync: Sync;
  reload_sync: Sync;
  cap_ack_sync: Sync;

  -- core domain
  core_reset: boolean;
  core_reset_steps: 0..CORE_RESET_RING_STEPS;
  req_sync: Sync;
  cap_req_sync: Sync;
  ring_reset_sync: Sync;
  ack: boolean;
  reload: boolean;
  cfg_taken: boolean;
  copying: boolean;
  copy_steps: 0..1;
  slice_done: array[Slice] of boolean;
  top_cfg: Version;
  slice_cfg: array[Slice] of Version;
  cap_ack: boolean;
  snapshot: Status;
  live: Status;

  -- ghost state
  resets_armed: boolean;
  updates_armed: boolean;
  served: boolean;
  update_owed: boolean;
  cap_served: boolean;
  copy_after_req: boolean;

-- synchronizer step, a changed level arrives after one or two steps
procedure sync_step(var s: Sync; source: boolean; fast: boolean);
begin
  if fast then
    s.output := source;
  else
    s.output := s.first;
  end;
  s.first := source;
end;

procedure sync_reset(var s: Sync; value: boolean);
begin
  s.first := value;
  s.output := value;
end;

function ring_busy(): boolean;
begin
  return req | ack_sync.output;
end;

function capture_busy(): boolean;
begin
  return cap_req | cap_ack_sync.output;
end;

-- The core holds an update pending only while it sees req high.
function core_pending(): boolean;
begin
  return req_sync.output & !ack;
end;

function core_may_copy(): boolean;
begin
  return !core_reset & (copying | (core_pending() & !ring_reset_sync.output));
end;

procedure write_shadow(value: Version);
begin
  assert !core_may_copy() "shadow changed while the core may copy it";
  shadow := value;
end;

procedure raise_req();
begin
  req := true;
  served := false;
end;

procedure drop_req();
begin
  req := false;
  undefine served;
  if copying then
    copy_after_req := false;
  end;
end;

procedure apply_ring_reset();
begin
  shift_cfg := 0;
  shift_status := 0;
  write_shadow(0);
  drop_req();
  upd_lost := false;
  update_owed := false;
  cap_req := false;
  undefine cap_served;
  sync_reset(ack_sync, false);
  sync_reset(cap_ack_sync, false);
  sync_reset(reload_sync, false);
end;

-- the snapshot register keeps its value, the ring may be loading it
procedure apply_core_reset();
begin
  sync_reset(req_sync, false);
  sync_reset(cap_req_sync, false);
  sync_reset(ring_reset_sync, true);
  ack := false;
  reload := true;
  cfg_taken := false;
  copying := false;
  undefine copy_steps;
  for i: Slice do
    undefine slice_done[i];
    slice_cfg[i] := 0;
  end;
  undefine copy_after_req;
  top_cfg := 0;
  cap_ack := false;
  live := 0;
end;

startstate "power up"
begin
  resets_armed := true;
  updates_armed := true;
  ring_reset := true;
  ring_reset_steps := RING_RESET_CORE_STEPS;
  core_reset := true;
  core_reset_steps := CORE_RESET_RING_STEPS;
  snapshot := 0;
  apply_core_reset();
  apply_ring_reset();
end;

-- ring_clk edge with the host's port inputs
ruleset operation: enum { Idle, Shift, Update, Capture };
        fast_ack: boolean; fast_reload: boolean; fast_cap_ack: boolean do
rule "ring step"
  !ring_reset &
  (operation = Update -> updates_armed) &
  (fast_ack -> ack_sync.first != ack) &
  (fast_reload -> reload_sync.first != reload) &
  (fast_cap_ack -> cap_ack_sync.first != cap_ack)
==>
var
  busy: boolean;
  ack_seen: boolean;
  reload_seen: boolean;
  cap_ack_seen: boolean;
  accepted: boolean;
begin
  busy := ring_busy();
  ack_seen := ack_sync.output;
  reload_seen := reload_sync.output;
  cap_ack_seen := cap_ack_sync.output;

  -- update handshake
  if req & ack_seen then
    assert served "ack does not answer the current request";
    drop_req();
  end;

  accepted := false;
  switch operation
  case Shift:
    shift_cfg := shift_cfg % 2 + 1;
  case Update:
    if busy then
      upd_lost := true;
    else
      write_shadow(shift_cfg);
      raise_req();
      accepted := true;
      update_owed := true;
    end;
  case Capture:
    if !capture_busy() then
      cap_req := true;
      cap_served := false;
    end;
  end;

  -- reload answer, shadows unchanged
  if reload_seen & !busy & !accepted then
    raise_req();
  end;

  -- capture handshake
  if cap_req & cap_ack_seen then
    assert cap_served "cap_ack does not answer the current capture";
    shift_status := snapshot;
    cap_req := false;
    undefine cap_served;
  end;

  sync_step(ack_sync, ack, fast_ack);
  sync_step(reload_sync, reload, fast_reload);
  sync_step(cap_ack_sync, cap_ack, fast_cap_ack);

  if core_reset & core_reset_steps < CORE_RESET_RING_STEPS then
    core_reset_steps := core_reset_steps + 1;
  end;
end;
end;

-- core_clk edge with the carrier's first beat and a status change
ruleset start: boolean; change: boolean; early0: boolean; early1: boolean;
        fast_req: boolean; fast_cap_req: boolean; fast_ring_reset: boolean do
rule "core step"
  !core_reset &
  (start -> (!copying & (!FIRST_CARRIER_WAITS | cfg_taken |
             (core_pending() & !ring_reset_sync.output)))) &
  (early0 -> copying & copy_steps = 0 & !slice_done[0]) &
  (early1 -> copying & copy_steps = 0 & !slice_done[1]) &
  (fast_req -> req_sync.first != req) &
  (fast_cap_req -> cap_req_sync.first != cap_req) &
  (fast_ring_reset -> ring_reset_sync.first != ring_reset)
==>
var
  req_seen: boolean;
  cap_req_seen: boolean;
  may_copy: boolean;
  done: boolean;
  early: array[Slice] of boolean;
begin
  req_seen := req_sync.output;
  cap_req_seen := cap_req_sync.output;
  may_copy := core_pending() & !ring_reset_sync.output;
  early[0] := early0;
  early[1] := early1;

  -- slice copies one or two steps after the load bit
  if copying then
    done := true;
    for i: Slice do
      if !slice_done[i] & (early[i] | copy_steps = 1) then
        slice_cfg[i] := shadow;
        slice_done[i] := true;
        assert slice_cfg[i] = top_cfg "slice copied a configuration other than the top's";
      end;
      done := done & slice_done[i];
    end;
    if done then
      copying := false;
      undefine copy_steps;
      for i: Slice do
        undefine slice_done[i];
      end;
      assert req "copy done with no request from the ring";
      ack := true;
      reload := false;
      cfg_taken := true;
      served := copy_after_req;
      if copy_after_req then
        update_owed := false;
      end;
      undefine copy_after_req;
    else
      copy_steps := 1;
    end;
  elsif ack & !req_seen then
    ack := false;
  end;

  -- first beat of a carrier
  if start then
    if may_copy then
      top_cfg := shadow;
      copying := true;
      copy_steps := 0;
      for i: Slice do
        slice_done[i] := false;
      end;
      copy_after_req := req;
    else
      assert cfg_taken "carrier runs on the reset defaults";
    end;
  end;

  -- capture handshake
  if cap_req_seen & !cap_ack then
    assert !(cap_req & (cap_ack_sync.first | cap_ack_sync.output))
      "snapshot rewritten while the ring may load it";
    snapshot := live;
    cap_ack := true;
    if cap_req then
      cap_served := true;
    end;
  elsif cap_ack & !cap_req_seen then
    cap_ack := false;
  end;

  if change then
    live := 1 - live;
  end;

  sync_step(req_sync, req, fast_req);
  sync_step(cap_req_sync, cap_req, fast_cap_req);
  sync_step(ring_reset_sync, ring_reset, fast_ring_reset);

  if ring_reset & ring_reset_steps < RING_RESET_CORE_STEPS then
    ring_reset_steps := ring_reset_steps + 1;
  end;
end;
end;

-- resets are asserted at any step and released after their minimum span
rule "ring reset"
  resets_armed & !ring_reset &
  (NO_RING_RESET_WHEN_BUSY -> !ring_busy())
==>
begin
  ring_reset := true;
  ring_reset_steps := 0;
  apply_ring_reset();
  if core_reset then
    core_reset_steps := CORE_RESET_RING_STEPS;
  end;
end;

rule "ring reset release"
  ring_reset & ring_reset_steps = RING_RESET_CORE_STEPS
==>
begin
  ring_reset := false;
  undefine ring_reset_steps;
end;

rule "core reset"
  resets_armed & !core_reset
==>
begin
  core_reset := true;
  core_reset_steps := 0;
  apply_core_reset();
  if ring_reset then
    ring_reset_steps := RING_RESET_CORE_STEPS;
  end;
end;

rule "core reset release"
  core_reset & core_reset_steps = CORE_RESET_RING_STEPS
==>
begin
  core_reset := false;
  undefine core_reset_steps;
end;

-- ghost switches for the liveness properties
rule "resets stop"
  resets_armed
==>
begin
  resets_armed := false;
end;

rule "updates stop"
  updates_armed
==>
begin
  updates_armed := false;
end;

invariant "top and slices run one configuration"
  (!copying & !core_reset) -> forall i: Slice do slice_cfg[i] = top_cfg end;

invariant "upd_busy covers every pending copy"
  (!core_reset & (copying | core_pending()) & !ring_reset) -> ring_busy();

liveness "update handshake returns to idle with every update applied"
  !resets_armed & !updates_armed & !ring_reset & !core_reset &
  !req & !ack & !reload & !ack_sync.output & !req_sync.output &
  cfg_taken & !update_owed;

liveness "capture handshake returns to idle"
  !resets_armed & !ring_reset & !core_reset & !cap_req & !cap_ack &
  !cap_ack_sync.output & !cap_req_sync.output;
