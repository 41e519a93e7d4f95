-- Ring update and capture handshakes between ring_clk and core_clk

const
  -- Core edges from ctl_load to the apply or discard decision.
  CONFIG_SETTLE: 8;

  -- A core reset, with the bank clear after it in which the core answers no
  -- handshake, spans at least this many ring_clk edges and then this many
  -- core_clk edges, which flush the core's synchronizers.
  CORE_RESET_RING_STEPS: 3;
  CORE_CLEAR_STEPS: 3;

  -- A ring reset spans at least this many core_clk edges.
  RING_RESET_CORE_STEPS: 5;

  -- After a core reset the first beat of a carrier is held until the reload
  -- has been answered.
  FIRST_CARRIER_WAITS: true;

  -- The reload request clears when an update is applied. True clears it
  -- when the core sees the ring's request, even during the bank clear.
  RELOAD_CLEARS_ON_REQUEST: false;

  CORRUPT: 3;

type
  Version: 0..2;
  Config: 0..CORRUPT;
  Node: enum { TopNode, SliceNode };
  Settle: 1..CONFIG_SETTLE;
  Sync: record
    first: boolean;
    output: boolean;
    moved: boolean;
  end;

var
  -- ring domain
  ring_reset: boolean;
  ring_reset_steps: 0..RING_RESET_CORE_STEPS;
  resetting: array[Node] of boolean;
  shadow: array[Node] of Version;
  ring_live: boolean;
  req: boolean;
  cap_req: boolean;
  ack_sync: Sync;
  reload_sync: Sync;
  cap_ack_sync: Sync;

  -- core domain
  core_reset: boolean;
  core_reset_steps: 0..CORE_RESET_RING_STEPS;
  core_clear_steps: 0..CORE_CLEAR_STEPS;
  req_sync: Sync;
  cap_req_sync: Sync;
  alive_sync: Sync;
  ack: boolean;
  reload: boolean;
  settling: boolean;
  settle: Settle;
  discard: boolean;
  load_pulse: boolean;
  apply_pulse: boolean;
  start_pulse: boolean;
  top_stage: Config;
  top_work: Config;
  carrier: boolean;
  cap_ack: boolean;

  -- slice boundary registers and configuration
  slice_load: boolean;
  slice_apply: boolean;
  slice_start: boolean;
  slice_stage: Config;
  slice_work: Config;

  -- ghost state
  resets_armed: boolean;
  updates_armed: boolean;
  offer: Version;
  staged_offer: Version;
  served: boolean;
  update_owed: boolean;
  cap_served: boolean;
  copy_after_req: boolean;
  reset_met_stage: boolean;
  cfg_taken: boolean;
  ring_reset_since_core_reset: boolean;

-- level into a synchronizer, marked when it changes between receiver edges
procedure drive(var level: boolean; value: boolean; var s: Sync);
begin
  if level != value then
    s.moved := true;
  end;
  level := value;
end;

-- The ring's first edge after its reset comes a whole ring_clk period after
-- the release, so a level that the core changes during the reset is stable
-- by then.
procedure drive_to_ring(var level: boolean; value: boolean; var s: Sync);
begin
  if level != value & !ring_reset then
    s.moved := true;
  end;
  level := value;
end;

-- A level that changed since the last receiver edge may be sampled either
-- way by the first stage, so a pulse between two edges may be caught. A
-- stable level is always sampled.
procedure sync_step(var s: Sync; source: boolean; other: boolean);
begin
  s.output := s.first;
  s.first := source != other;
  s.moved := false;
end;

procedure sync_reset(var s: Sync);
begin
  s.first := false;
  s.output := false;
  s.moved := false;
end;

function ring_busy(): boolean;
begin
  return req | ack_sync.output;
end;

function capture_busy(): boolean;
begin
  return cap_req | cap_ack_sync.output;
end;

function core_pending(): boolean;
begin
  return req_sync.output & !ack & alive_sync.output;
end;

-- a copy taken while the node's reset is landing holds some reset bits
function copy_shadow(n: Node): Config;
begin
  if resetting[n] then
    return CORRUPT;
  else
    return shadow[n];
  end;
end;

procedure raise_req();
begin
  drive(req, true, req_sync);
  offer := shadow[TopNode];
  served := false;
end;

procedure drop_req();
begin
  drive(req, false, req_sync);
  undefine served;
  undefine offer;
  if settling then
    copy_after_req := false;
  end;
end;

procedure apply_core_reset();
begin
  sync_reset(req_sync);
  sync_reset(cap_req_sync);
  sync_reset(alive_sync);
  drive_to_ring(ack, false, ack_sync);
  drive_to_ring(reload, true, reload_sync);
  drive_to_ring(cap_ack, false, cap_ack_sync);
  settling := false;
  undefine settle;
  undefine discard;
  undefine top_stage;
  undefine slice_stage;
  undefine staged_offer;
  undefine copy_after_req;
  undefine reset_met_stage;
  load_pulse := false;
  apply_pulse := false;
  start_pulse := false;
  slice_load := false;
  slice_apply := false;
  slice_start := false;
  carrier := false;
  top_work := 0;
  slice_work := 0;
  cfg_taken := false;
  ring_reset_since_core_reset := ring_reset;
end;

-- ring reset as it reaches one node
procedure land_ring_reset(n: Node);
begin
  resetting[n] := false;
  shadow[n] := 0;
  if n = TopNode then
    drive(ring_live, false, alive_sync);
    drop_req();
    update_owed := false;
    drive(cap_req, false, cap_req_sync);
    undefine cap_served;
    sync_reset(ack_sync);
    sync_reset(cap_ack_sync);
    sync_reset(reload_sync);
  end;
end;

startstate "power up"
begin
  resets_armed := true;
  updates_armed := true;
  ring_reset := true;
  ring_reset_steps := RING_RESET_CORE_STEPS;
  core_reset := true;
  core_reset_steps := CORE_RESET_RING_STEPS;
  core_clear_steps := 0;
  ring_live := false;
  req := false;
  cap_req := false;
  ack := false;
  reload := false;
  cap_ack := false;
  apply_core_reset();
  for n: Node do
    land_ring_reset(n);
  end;
  undefine offer;
end;

-- ring_clk edge with the host's port inputs
ruleset operation: enum { Idle, Update, Capture }; version: 1..2;
        other_ack: boolean; other_reload: boolean; other_cap_ack: boolean do
rule "ring step"
  !ring_reset &
  (operation != Update -> version = 1) &
  (operation = Update -> updates_armed) &
  (other_ack -> ack_sync.moved) &
  (other_reload -> reload_sync.moved) &
  (other_cap_ack -> cap_ack_sync.moved)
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

  drive(ring_live, true, alive_sync);

  -- update handshake
  if req & ack_seen then
    assert served "ack does not answer the current request";
    drop_req();
  end;

  accepted := false;
  switch operation
  case Update:
    if !busy then
      assert !(load_pulse | slice_load) | (settling & discard)
        "ring_upd writes a shadow that a slice may copy";
      for n: Node do
        shadow[n] := version;
      end;
      raise_req();
      accepted := true;
      update_owed := true;
    end;
  case Capture:
    if !capture_busy() then
      drive(cap_req, true, cap_req_sync);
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
    drive(cap_req, false, cap_req_sync);
    undefine cap_served;
  end;

  sync_step(ack_sync, ack, other_ack);
  sync_step(reload_sync, reload, other_reload);
  sync_step(cap_ack_sync, cap_ack, other_cap_ack);

  if core_reset & core_reset_steps < CORE_RESET_RING_STEPS then
    core_reset_steps := core_reset_steps + 1;
  end;
end;
end;

-- core_clk edge with the carrier's first beat and the end of its despread pass
ruleset start: boolean; finish: boolean;
        other_req: boolean; other_cap_req: boolean; other_alive: boolean do
rule "core step"
  -- the skew of a ring reset between the nodes is below one core period
  ((forall n: Node do !resetting[n] end) | ring_reset_steps = 0) &
  (start -> (!core_reset & !settling & !carrier & !core_pending() &
             (FIRST_CARRIER_WAITS -> !(reload & alive_sync.output)))) &
  (finish -> !core_reset & carrier) &
  (other_req -> req_sync.moved) &
  (other_cap_req -> cap_req_sync.moved) &
  (other_alive -> alive_sync.moved)
==>
var
  req_seen: boolean;
  cap_req_seen: boolean;
  view_ok: boolean;
  pending: boolean;
  idle: boolean;
begin
  req_seen := req_sync.output;
  cap_req_seen := cap_req_sync.output;
  view_ok := req_seen & alive_sync.output;
  pending := core_pending();
  idle := !settling & !carrier;

  if !core_reset then
    -- slice boundary registers
    if slice_load then
      slice_stage := copy_shadow(SliceNode);
    end;
    if slice_apply then
      slice_work := slice_stage;
      undefine slice_stage;
    end;
    slice_load := load_pulse;
    slice_apply := apply_pulse;
    slice_start := start_pulse;
    load_pulse := false;
    apply_pulse := false;
    start_pulse := false;

    -- settle check, then apply or discard
    if settling then
      discard := discard | !view_ok;
      if settle = CONFIG_SETTLE then
        if !discard then
          assert !isundefined(staged_offer) & top_stage = staged_offer
            "applied configuration was not offered by the ring";
          top_work := top_stage;
          apply_pulse := true;
          drive_to_ring(ack, true, ack_sync);
          drive_to_ring(reload, false, reload_sync);
          cfg_taken := true;
          served := copy_after_req;
          if copy_after_req then
            update_owed := false;
          end;
        else
          undefine slice_stage;
        end;
        settling := false;
        undefine settle;
        undefine discard;
        undefine top_stage;
        undefine staged_offer;
        undefine copy_after_req;
        undefine reset_met_stage;
      else
        settle := settle + 1;
      end;
    elsif ack & !req_seen then
      drive_to_ring(ack, false, ack_sync);
    end;

    -- staging, or the first beat of a carrier
    if idle & pending then
      assert !(apply_pulse | slice_apply) "staging while a slice has not applied";
      top_stage := copy_shadow(TopNode);
      load_pulse := true;
      settling := true;
      settle := 1;
      discard := false;
      if req then
        staged_offer := offer;
      else
        undefine staged_offer;
      end;
      copy_after_req := req;
      reset_met_stage := ring_reset | !req;
    elsif start then
      if !cfg_taken then
        assert ring_reset_since_core_reset "carrier runs on the reset defaults";
      end;
      carrier := true;
      start_pulse := true;
    end;

    if finish then
      carrier := false;
    end;

    -- capture handshake
    if cap_req_seen & !cap_ack then
      assert !(!ring_reset & cap_req & (cap_ack_sync.first | cap_ack_sync.output))
        "snapshot rewritten while the ring may load it";
      drive_to_ring(cap_ack, true, cap_ack_sync);
      if cap_req then
        cap_served := true;
      end;
    elsif cap_ack & !cap_req_seen then
      drive_to_ring(cap_ack, false, cap_ack_sync);
    end;

  elsif core_reset_steps = CORE_RESET_RING_STEPS &
        core_clear_steps < CORE_CLEAR_STEPS then
    core_clear_steps := core_clear_steps + 1;
  end;

  -- the reload register runs during the bank clear
  if RELOAD_CLEARS_ON_REQUEST & req_seen then
    drive_to_ring(reload, false, reload_sync);
  end;

  sync_step(req_sync, req, other_req);
  sync_step(cap_req_sync, cap_req, other_cap_req);
  sync_step(alive_sync, ring_live, other_alive);

  if ring_reset & ring_reset_steps < RING_RESET_CORE_STEPS then
    ring_reset_steps := ring_reset_steps + 1;
  end;
end;
end;

-- resets are asserted at any step and released after their minimum span
rule "ring reset"
  resets_armed & !ring_reset
==>
begin
  ring_reset := true;
  ring_reset_steps := 0;
  for n: Node do
    resetting[n] := true;
  end;
  ring_reset_since_core_reset := true;
  if settling then
    reset_met_stage := true;
  end;
  if core_reset then
    core_reset_steps := CORE_RESET_RING_STEPS;
  end;
end;

ruleset n: Node do
rule "ring reset reaches a node"
  resetting[n]
==>
begin
  land_ring_reset(n);
end;
end;

rule "ring reset release"
  ring_reset & ring_reset_steps = RING_RESET_CORE_STEPS &
  forall n: Node do !resetting[n] end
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
  core_clear_steps := 0;
  apply_core_reset();
  if ring_reset then
    core_reset_steps := CORE_RESET_RING_STEPS;
  end;
end;

rule "core reset release"
  core_reset & core_reset_steps = CORE_RESET_RING_STEPS &
  core_clear_steps = CORE_CLEAR_STEPS
==>
begin
  core_reset := false;
  undefine core_reset_steps;
  undefine core_clear_steps;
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

invariant "no working configuration is corrupt"
  top_work != CORRUPT & slice_work != CORRUPT;

invariant "top and slices run one configuration"
  !(apply_pulse | slice_apply) -> slice_work = top_work;

invariant "a carrier starts on one whole configuration"
  slice_start -> (slice_work = top_work & top_work != CORRUPT);

invariant "upd_busy covers every pending copy"
  (!core_reset & !ring_reset &
   (core_pending() | (settling & !reset_met_stage))) -> ring_busy();

liveness "update handshake returns to idle with every update applied"
  !resets_armed & !updates_armed & !ring_reset & !core_reset &
  !req & !ack & !reload & !ack_sync.output & !req_sync.output &
  (cfg_taken | ring_reset_since_core_reset) & !update_owed;

liveness "capture handshake returns to idle"
  !resets_armed & !ring_reset & !core_reset & !cap_req & !cap_ack &
  !cap_ack_sync.output & !cap_req_sync.output;

-- outcomes that the run must reach
cover "ring reset lands on the top's copy"
  settling & top_stage = CORRUPT;

cover "ring reset lands on the slice's copy"
  !isundefined(slice_stage) & slice_stage = CORRUPT;

cover "staged update about to be discarded"
  settling & settle = CONFIG_SETTLE & discard;

cover "ring reset in the settle time, update still applied"
  settling & settle = CONFIG_SETTLE & !discard & reset_met_stage &
  req_sync.output & alive_sync.output;

cover "update applied while the ring is reset"
  apply_pulse & ring_reset;

cover "carrier starts on the reset defaults with the ring reset"
  slice_start & !cfg_taken;
