-- PTU scoreboard bank pipeline

const
  CLIENTS: 3;
  SLOTS: 2;
  TAGS: 4;
  MESSAGES: 2;
  WINDOW: 2;
  RUNS: 2;
  MASKS: 8;

type
  client_t: 0..CLIENTS-1;
  slot_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  count_t: 0..MESSAGES;
  word_t: array [client_t] of count_t;

  run_t: record
    tag: tag_t;
    count: 1..WINDOW;
  end;

  queue_t: record
    entries: array [0..RUNS-1] of run_t;
    used: 0..RUNS;
  end;

  update_t: record
    valid: boolean;
    tag: tag_t;
    slot: slot_t;
    increment: array [client_t] of 0..1;
    sent: count_t;
    closed: boolean;
    data: word_t;
    -- reference counts after this update
    expected: word_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    data: word_t;
  end;

  epoch_t: record
    valid: boolean;
    tag: tag_t;
    sent: count_t;
    closed: boolean;
    done: boolean;
    -- reference counts
    taken: word_t;
    acked: word_t;
  end;

  edge_t: record
    valid: boolean;
    tag: tag_t;
  end;

  client_state_t: record
    tags: array [0..WINDOW-1] of tag_t;
    held: 0..WINDOW;
  end;

var
  clearing: 0..SLOTS;
  memory: array [slot_t] of word_t;
  a1: update_t;
  a2: update_t;
  forward1: write_t;
  forward2: write_t;

  epochs: array [slot_t] of epoch_t;
  oldest: tag_t;
  in_flight: 0..SLOTS;
  enabled: array [client_t] of boolean;
  window: array [client_t] of 0..WINDOW;

  edge: array [client_t] of edge_t;
  queues: array [client_t] of queue_t;
  clients: array [client_t] of client_state_t;

function slot_of(tag: tag_t): slot_t;
begin
  return tag % SLOTS;
end;

function age(tag: tag_t): 0..TAGS-1;
begin
  return (tag + TAGS - oldest) % TAGS;
end;

function mask_bit(mask: 0..MASKS-1; c: client_t): boolean;
var value: 0..MASKS-1;
begin
  value := mask;
  for i := 0 to CLIENTS - 1 do
    if i < c then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function all_disabled(): boolean;
begin
  return forall c: client_t do !enabled[c] end;
end;

-- Epoch that the broadcaster is sending, or in_flight if none
function open_age(): 0..SLOTS;
var result: 0..SLOTS;
begin
  result := in_flight;
  for a := SLOTS - 1 to 0 by -1 do
    if a < in_flight then
      if !epochs[slot_of((oldest + a) % TAGS)].closed then
        result := a;
      end;
    end;
  end;
  return result;
end;

function window_room(): boolean;
begin
  return forall c: client_t do !enabled[c] | window[c] < WINDOW end;
end;

function pipeline_holds(s: slot_t): boolean;
begin
  return (a1.valid & a1.slot = s) | (a2.valid & a2.slot = s);
end;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

ruleset mask: 0..MASKS-1 do
  startstate "reset"
  begin
    clearing := 0;
    undefine memory;
    clear_update(a1);
    clear_update(a2);
    clear_write(forward1);
    clear_write(forward2);

    for s: slot_t do
      undefine epochs[s];
      epochs[s].valid := false;
    end;
    oldest := 0;
    in_flight := 0;

    for c: client_t do
      enabled[c] := mask_bit(mask, c);
      window[c] := 0;
      undefine edge[c];
      edge[c].valid := false;
      undefine queues[c];
      queues[c].used := 0;
      undefine clients[c];
      clients[c].held := 0;
    end;
  end;
end;

-- Bank clear after reset, one word per cycle
rule "clear"
  clearing < SLOTS
==>
begin
  for c: client_t do
    memory[clearing][c] := 0;
  end;
  clearing := clearing + 1;
end;

-- Mask change, applied only with no epoch in flight
ruleset mask: 0..MASKS-1 do
  rule "write client mask"
    clearing = SLOTS & in_flight = 0
    & exists c: client_t do mask_bit(mask, c) != enabled[c] end
  ==>
  begin
    assert !a1.valid & !a2.valid "mask changed with an update in the pipeline";
    for c: client_t do
      assert !edge[c].valid & queues[c].used = 0 & clients[c].held = 0
        "mask changed with acknowledgments outstanding";
      enabled[c] := mask_bit(mask, c);
    end;
  end;
end;

-- One core clock cycle. The choices are the inputs of the cycle: a
-- broadcast (none, a message, the last message), which clients acknowledge,
-- a fence allocation and a retirement.
ruleset broadcast: 0..2; acks: 0..MASKS-1; allocate: boolean; retire: boolean do
  rule "cycle"
    clearing = SLOTS
    & (broadcast = 0 | (open_age() < in_flight & window_room()))
    & (broadcast != 1 | epochs[slot_of((oldest + open_age()) % TAGS)].sent + 1 < MESSAGES)
    & forall c: client_t do !mask_bit(acks, c) | clients[c].held > 0 end
    & (!allocate | in_flight < SLOTS)
    & (!retire | (in_flight > 0
                  & epochs[slot_of(oldest)].closed
                  & epochs[slot_of(oldest)].done))
  ==>
  var base: word_t;
  var result: word_t;
  var write: write_t;
  var done: boolean;
  var chosen: tag_t;
  var found: boolean;
  var take: array [client_t] of boolean;
  var a0: update_t;
  var s: slot_t;
  var b: slot_t;
  var tag: tag_t;
  begin
    -- A2: forward, add, compare, write back or clear
    clear_write(write);
    done := false;
    if a2.valid then
      s := a2.slot;
      if forward1.valid & forward1.slot = s then
        base := forward1.data;
      elsif forward2.valid & forward2.slot = s then
        base := forward2.data;
      else
        base := a2.data;
      end;
      for c: client_t do
        result[c] := base[c] + a2.increment[c];
        assert result[c] = a2.expected[c] "bank count differs from acknowledgments taken";
      end;
      done := a2.closed
        & forall c: client_t do !enabled[c] | result[c] = a2.sent end;
      write.valid := true;
      write.slot := s;
      if done then
        for c: client_t do
          write.data[c] := 0;
        end;
      else
        write.data := result;
      end;
    end;

    -- A0: oldest epoch at the queue heads, merged across clients
    found := false;
    undefine chosen;
    for c: client_t do
      take[c] := false;
      if queues[c].used > 0 then
        if !found then
          chosen := queues[c].entries[0].tag;
          found := true;
        elsif age(queues[c].entries[0].tag) < age(chosen) then
          chosen := queues[c].entries[0].tag;
        end;
      end;
    end;
    clear_update(a0);
    if found then
      s := slot_of(chosen);
      assert epochs[s].valid & epochs[s].tag = chosen "acknowledgment for an epoch not in flight";
      a0.valid := true;
      a0.tag := chosen;
      a0.slot := s;
      a0.sent := epochs[s].sent;
      a0.closed := epochs[s].closed;
      for c: client_t do
        if queues[c].used > 0 then
          take[c] := queues[c].entries[0].tag = chosen;
        end;
        if take[c] then
          a0.increment[c] := 1;
          epochs[s].taken[c] := epochs[s].taken[c] + 1;
        else
          a0.increment[c] := 0;
        end;
      end;
      a0.expected := epochs[s].taken;

      -- The read at this edge sees the word before the A2 write of the same edge.
      a0.data := memory[s];
    end;

    -- SRAM write and forwarding registers
    if write.valid then
      memory[write.slot] := write.data;
      if done then
        epochs[write.slot].done := true;
      end;
    end;
    forward2 := forward1;
    forward1 := write;

    -- pipeline registers
    a2 := a1;
    a1 := a0;

    -- Queues: pop the taken acknowledgments, then append the edge register.
    for c: client_t do
      if take[c] then
        window[c] := window[c] - 1;
        if queues[c].entries[0].count = 1 then
          for i := 0 to RUNS - 2 do
            if i + 1 < queues[c].used then
              queues[c].entries[i] := queues[c].entries[i + 1];
            end;
          end;
          queues[c].used := queues[c].used - 1;
          undefine queues[c].entries[queues[c].used];
        else
          queues[c].entries[0].count := queues[c].entries[0].count - 1;
        end;
      end;
      if edge[c].valid then
        if queues[c].used > 0 then
          if queues[c].entries[queues[c].used - 1].tag = edge[c].tag then
            queues[c].entries[queues[c].used - 1].count := queues[c].entries[queues[c].used - 1].count + 1;
          else
            assert queues[c].used < RUNS "acknowledgment queue overflow";
            queues[c].entries[queues[c].used].tag := edge[c].tag;
            queues[c].entries[queues[c].used].count := 1;
            queues[c].used := queues[c].used + 1;
          end;
        else
          queues[c].entries[0].tag := edge[c].tag;
          queues[c].entries[0].count := 1;
          queues[c].used := 1;
        end;
      end;
    end;

    -- Edge registers: acknowledgments at the client ports
    for c: client_t do
      undefine edge[c];
      edge[c].valid := false;
      if mask_bit(acks, c) then
        tag := clients[c].tags[0];
        for i := 0 to WINDOW - 2 do
          if i + 1 < clients[c].held then
            clients[c].tags[i] := clients[c].tags[i + 1];
          end;
        end;
        clients[c].held := clients[c].held - 1;
        undefine clients[c].tags[clients[c].held];
        epochs[slot_of(tag)].acked[c] := epochs[slot_of(tag)].acked[c] + 1;
        edge[c].valid := true;
        edge[c].tag := tag;
      end;
    end;

    -- Broadcast into the epoch table and the clients
    if broadcast > 0 then
      tag := (oldest + open_age()) % TAGS;
      s := slot_of(tag);
      epochs[s].sent := epochs[s].sent + 1;
      if broadcast = 2 then
        epochs[s].closed := true;
      end;
      for c: client_t do
        if enabled[c] then
          clients[c].tags[clients[c].held] := tag;
          clients[c].held := clients[c].held + 1;
          window[c] := window[c] + 1;
        end;
      end;
    end;

    -- Fence allocation into the next slot; the freed slot is usable a cycle later.
    if allocate then
      tag := (oldest + in_flight) % TAGS;
      b := slot_of(tag);
      assert !epochs[b].valid "fence allocated into a busy slot";
      assert forall c: client_t do memory[b][c] = 0 end "reused slot does not start from zero";
      undefine epochs[b];
      epochs[b].valid := true;
      epochs[b].tag := tag;
      epochs[b].sent := 0;
      epochs[b].closed := false;
      epochs[b].done := all_disabled();
      for c: client_t do
        epochs[b].taken[c] := 0;
        epochs[b].acked[c] := 0;
      end;
    end;

    -- Retirement of the oldest epoch
    if retire then
      b := slot_of(oldest);
      undefine epochs[b];
      epochs[b].valid := false;
      oldest := (oldest + 1) % TAGS;
    end;
    if allocate & !retire then
      in_flight := in_flight + 1;
    elsif retire & !allocate then
      in_flight := in_flight - 1;
    end;
  end;
end;

-- A bank without an enabled client is done from the fence on.
invariant "done only when every enabled client acknowledged a closed epoch"
  forall s: slot_t do
    !epochs[s].valid | !epochs[s].done | all_disabled()
    | (epochs[s].closed
       & forall c: client_t do !enabled[c] | epochs[s].acked[c] = epochs[s].sent end)
  end;

invariant "done as soon as the last acknowledgment leaves the pipeline"
  forall s: slot_t do
    !epochs[s].valid | epochs[s].done | !epochs[s].closed | pipeline_holds(s)
    | exists c: client_t do enabled[c] & epochs[s].taken[c] != epochs[s].sent end
  end;

invariant "window counts acknowledgments not yet taken"
  forall c: client_t do
    !enabled[c]
    | window[c] = clients[c].held + (edge[c].valid ? 1 : 0)
      + (queues[c].used > 0 ? queues[c].entries[0].count : 0)
      + (queues[c].used > 1 ? queues[c].entries[1].count : 0)
  end;
