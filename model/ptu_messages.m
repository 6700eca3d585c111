-- PTU message protocol

const
  CLIENTS: 2;
  BANKS: 2;
  SLOTS: 2;
  TAGS: 4;
  BUFFERS: 1;
  WINDOW: 2;
  QUEUE: 2;
  MESSAGES: 2;
  BATCH_PTES: 1;
  OUTSTANDING: 2;
  COUNT_MOD: 8;
  MASKS: 4;

type
  client_t: 0..CLIENTS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  epochs_t: 0..SLOTS;
  counter_t: 0..COUNT_MOD-1;
  sent_t: 0..MESSAGES;
  credit_t: 0..BUFFERS;
  window_t: 0..WINDOW;

  message_t: record
    tag: tag_t;
    number: 0..MESSAGES-1;
    last: boolean;
  end;

  write_t: record
    tag: tag_t;
  end;

  epoch_t: record
    valid: boolean;
    tag: tag_t;
    pte_count: counter_t;
    messages: 1..MESSAGES;
    partial: boolean;
    sent: sent_t;
    closed: boolean;
    done: array [bank_t] of boolean;
    count: array [client_t] of sent_t;
    -- reference values, never read by the engine's rules
    unanswered: 0..BATCH_PTES;
    acked: array [client_t] of sent_t;
  end;

  port_t: record
    queue: array [0..QUEUE-1] of message_t;
    queued: 0..QUEUE;
    credit: credit_t;
    window: window_t;
  end;

  client_state_t: record
    in_reset: boolean;
    to_grant: credit_t;
    buffer: array [0..BUFFERS-1] of message_t;
    held: 0..BUFFERS;
    fresh: boolean;
    previous: message_t;
    credits_returning: 0..BUFFERS;
    acks: array [0..WINDOW-1] of tag_t;
    acks_queued: 0..WINDOW;
  end;

var
  -- command processor and intake
  batch_tag: tag_t;
  batch_ptes: 0..BATCH_PTES;
  ptes_taken: counter_t;
  in_flight: epochs_t;
  oldest: tag_t;

  -- PTE writer and AXI slave
  writes: array [0..OUTSTANDING-1] of write_t;
  outstanding: 0..OUTSTANDING;
  responses: counter_t;
  wdone_tag: tag_t;

  -- coalescer
  coalescing: boolean;
  coalesce_tag: tag_t;
  coalesce_number: 0..MESSAGES;

  -- epoch table, banks and broadcaster
  epochs: array [slot_t] of epoch_t;
  ports: array [client_t] of port_t;
  enabled: array [client_t] of boolean;

  -- clients
  clients: array [client_t] of client_state_t;

  -- completions expected by the command processor
  expect_tag: tag_t;

function slot_of(tag: tag_t): slot_t;
begin
  return tag % SLOTS;
end;

function bank_of(c: client_t): bank_t;
begin
  return c * BANKS / CLIENTS;
end;

function next_tag(tag: tag_t): tag_t;
begin
  return (tag + 1) % TAGS;
end;

-- Age of a tag relative to the oldest epoch in flight
function age(tag: tag_t): 0..TAGS-1;
begin
  return (tag + TAGS - oldest) % TAGS;
end;

function mask_bit(mask: 0..MASKS-1; c: client_t): boolean;
var value: 0..MASKS-1;
begin
  value := mask;
  for i := 1 to c do
    value := value / 2;
  end;
  return value % 2 = 1;
end;

function all_enabled(): boolean;
begin
  return forall c: client_t do enabled[c] end;
end;

function bank_disabled(b: bank_t): boolean;
begin
  return forall c: client_t do bank_of(c) != b | !enabled[c] end;
end;

-- Writes done: the response count has reached the fence's PTE count,
-- compared as a two's-complement difference
function writes_done(s: slot_t): boolean;
begin
  return (responses + COUNT_MOD - epochs[s].pte_count) % COUNT_MOD < COUNT_MOD / 2;
end;

startstate "reset"
begin
  batch_tag := 0;
  batch_ptes := 0;
  ptes_taken := 0;
  in_flight := 0;
  oldest := 0;

  undefine writes;
  outstanding := 0;
  responses := 0;
  wdone_tag := 0;

  coalescing := false;
  undefine coalesce_tag;
  undefine coalesce_number;

  for s: slot_t do
    undefine epochs[s];
    epochs[s].valid := false;
  end;

  for c: client_t do
    undefine ports[c].queue;
    ports[c].queued := 0;
    ports[c].credit := 0;
    ports[c].window := 0;
    enabled[c] := true;

    clients[c].in_reset := false;
    clients[c].to_grant := BUFFERS;
    undefine clients[c].buffer;
    clients[c].held := 0;
    clients[c].fresh := true;
    undefine clients[c].previous;
    clients[c].credits_returning := 0;
    undefine clients[c].acks;
    clients[c].acks_queued := 0;
  end;

  expect_tag := 0;
end;

-- Command link: PTE beat, issued as an AXI write
rule "take pte"
  batch_ptes < BATCH_PTES & outstanding < OUTSTANDING
==>
begin
  writes[outstanding].tag := batch_tag;
  outstanding := outstanding + 1;
  batch_ptes := batch_ptes + 1;
  ptes_taken := (ptes_taken + 1) % COUNT_MOD;
end;

-- Command link: fence beat, with the number of coalesced messages
ruleset messages: 1..MESSAGES do
  rule "take fence"
    in_flight < SLOTS
  ==>
  var s: slot_t;
  begin
    s := slot_of(batch_tag);
    assert !epochs[s].valid "fence allocated into a busy slot";

    undefine epochs[s];
    epochs[s].valid := true;
    epochs[s].tag := batch_tag;
    epochs[s].pte_count := ptes_taken;
    epochs[s].messages := messages;
    epochs[s].partial := !all_enabled();
    epochs[s].sent := 0;
    epochs[s].closed := false;
    for b: bank_t do
      epochs[s].done[b] := bank_disabled(b);
    end;
    for c: client_t do
      epochs[s].count[c] := 0;
      epochs[s].acked[c] := 0;
    end;
    epochs[s].unanswered := 0;
    for i := 0 to OUTSTANDING - 1 do
      if i < outstanding then
        if writes[i].tag = batch_tag then
          epochs[s].unanswered := epochs[s].unanswered + 1;
        end;
      end;
    end;

    batch_ptes := 0;
    batch_tag := next_tag(batch_tag);
    in_flight := in_flight + 1;
  end;
end;

-- AXI slave: B response for the oldest write, in order
rule "write response"
  outstanding > 0
==>
var tag: tag_t;
begin
  tag := writes[0].tag;
  for i := 0 to OUTSTANDING - 1 do
    if i + 1 < outstanding then
      writes[i] := writes[i + 1];
    end;
  end;
  outstanding := outstanding - 1;
  undefine writes[outstanding];

  if epochs[slot_of(tag)].valid & epochs[slot_of(tag)].tag = tag then
    epochs[slot_of(tag)].unanswered := epochs[slot_of(tag)].unanswered - 1;
  end;
  responses := (responses + 1) % COUNT_MOD;
end;

-- Writes done, handed to the coalescer in epoch order
rule "writes done"
  !coalescing
  & epochs[slot_of(wdone_tag)].valid
  & epochs[slot_of(wdone_tag)].tag = wdone_tag
  & writes_done(slot_of(wdone_tag))
==>
begin
  coalescing := true;
  coalesce_tag := wdone_tag;
  coalesce_number := 0;
  wdone_tag := next_tag(wdone_tag);
end;

-- Broadcaster: copy one message into every enabled port queue
rule "broadcast"
  coalescing
  & forall c: client_t do
      !enabled[c] | (ports[c].queued < QUEUE & ports[c].window < WINDOW)
    end
==>
var s: slot_t;
var m: message_t;
begin
  s := slot_of(coalesce_tag);

  -- No invalidation before its own writes and every earlier write
  assert outstanding = 0 | age(writes[0].tag) > age(coalesce_tag)
    "invalidation sent before an earlier write was answered";
  assert epochs[s].unanswered = 0 "invalidation sent before its writes were answered";

  m.tag := coalesce_tag;
  m.number := coalesce_number;
  m.last := coalesce_number + 1 = epochs[s].messages;

  for c: client_t do
    if enabled[c] then
      ports[c].queue[ports[c].queued] := m;
      ports[c].queued := ports[c].queued + 1;
      ports[c].window := ports[c].window + 1;
    end;
  end;

  epochs[s].sent := epochs[s].sent + 1;
  if m.last then
    epochs[s].closed := true;
    coalescing := false;
    undefine coalesce_tag;
    undefine coalesce_number;
  else
    coalesce_number := coalesce_number + 1;
  end;
end;

ruleset c: client_t do

  -- Port queue: send the head message on a credit
  rule "send message"
    enabled[c] & ports[c].queued > 0 & ports[c].credit > 0
  ==>
  var m: message_t;
  begin
    m := ports[c].queue[0];
    for i := 0 to QUEUE - 1 do
      if i + 1 < ports[c].queued then
        ports[c].queue[i] := ports[c].queue[i + 1];
      end;
    end;
    ports[c].queued := ports[c].queued - 1;
    undefine ports[c].queue[ports[c].queued];
    ports[c].credit := ports[c].credit - 1;

    -- client receive checks
    if clients[c].in_reset then
      error "message sent to a client in reset";
    end;
    if clients[c].held = BUFFERS then
      error "message sent to a client without a free buffer";
    end;
    if clients[c].fresh then
      assert m.number = 0 "first message after reset is not the start of an epoch";
    elsif clients[c].previous.last then
      assert m.number = 0 & m.tag = next_tag(clients[c].previous.tag)
        "message out of epoch order";
    else
      assert m.number = clients[c].previous.number + 1 & m.tag = clients[c].previous.tag
        "message out of order within its epoch";
    end;
    clients[c].fresh := false;
    clients[c].previous := m;
    clients[c].buffer[clients[c].held] := m;
    clients[c].held := clients[c].held + 1;
  end;

  -- Client: grant an initial credit
  rule "grant credit"
    !clients[c].in_reset & clients[c].to_grant > 0
  ==>
  begin
    clients[c].to_grant := clients[c].to_grant - 1;
    clients[c].credits_returning := clients[c].credits_returning + 1;
  end;

  -- Client: consume a message, acknowledge it and return its buffer
  rule "acknowledge"
    !clients[c].in_reset & clients[c].held > 0 & clients[c].acks_queued < WINDOW
  ==>
  var m: message_t;
  var s: slot_t;
  begin
    m := clients[c].buffer[0];
    for i := 0 to BUFFERS - 1 do
      if i + 1 < clients[c].held then
        clients[c].buffer[i] := clients[c].buffer[i + 1];
      end;
    end;
    clients[c].held := clients[c].held - 1;
    undefine clients[c].buffer[clients[c].held];

    clients[c].acks[clients[c].acks_queued] := m.tag;
    clients[c].acks_queued := clients[c].acks_queued + 1;
    clients[c].credits_returning := clients[c].credits_returning + 1;

    s := slot_of(m.tag);
    epochs[s].acked[c] := epochs[s].acked[c] + 1;
  end;

  -- Engine: credit pulse
  rule "receive credit"
    clients[c].credits_returning > 0
  ==>
  begin
    clients[c].credits_returning := clients[c].credits_returning - 1;
    if enabled[c] then
      if ports[c].credit = BUFFERS then
        error "credit count exceeds the client's buffers";
      end;
      ports[c].credit := ports[c].credit + 1;
    end;
  end;

  -- Engine: acknowledgment into the client's bank
  rule "receive acknowledgment"
    clients[c].acks_queued > 0
  ==>
  var tag: tag_t;
  var s: slot_t;
  var b: bank_t;
  begin
    tag := clients[c].acks[0];
    for i := 0 to WINDOW - 1 do
      if i + 1 < clients[c].acks_queued then
        clients[c].acks[i] := clients[c].acks[i + 1];
      end;
    end;
    clients[c].acks_queued := clients[c].acks_queued - 1;
    undefine clients[c].acks[clients[c].acks_queued];

    if enabled[c] then
      s := slot_of(tag);
      b := bank_of(c);
      if !epochs[s].valid | epochs[s].tag != tag then
        error "acknowledgment for an epoch not in flight";
      end;
      if epochs[s].count[c] >= epochs[s].sent then
        error "acknowledgment of a message that was not sent";
      end;
      if epochs[s].done[b] then
        error "acknowledgment for a bank that is already done";
      end;
      if ports[c].window = 0 then
        error "acknowledgment outside the window";
      end;
      epochs[s].count[c] := epochs[s].count[c] + 1;
      ports[c].window := ports[c].window - 1;

      if epochs[s].closed
         & forall d: client_t do
             bank_of(d) != b | !enabled[d] | epochs[s].count[d] = epochs[s].sent
           end
      then
        epochs[s].done[b] := true;
        for d: client_t do
          if bank_of(d) = b then
            epochs[s].count[d] := 0;
          end;
        end;
      end;
    end;
  end;

  -- Software: hold a disabled client in reset while idle, once its pulses
-- have landed
  rule "assert client reset"
    in_flight = 0 & !enabled[c] & !clients[c].in_reset & clients[c].credits_returning = 0
  ==>
  begin
    clients[c].in_reset := true;
    clients[c].to_grant := BUFFERS;
    undefine clients[c].buffer;
    clients[c].held := 0;
    clients[c].fresh := true;
    undefine clients[c].previous;
  end;

  -- Software: release a client from reset
  rule "release client reset"
    clients[c].in_reset
  ==>
  begin
    clients[c].in_reset := false;
  end;

end;

-- Configuration: mask write, applied only with no epoch in flight.
-- Software enables a client only while it is held in reset, and after its
-- last credit and acknowledgment pulses have reached the engine.
ruleset mask: 0..MASKS-1 do
  rule "write client mask"
    in_flight = 0
    & forall c: client_t do
        !mask_bit(mask, c) | enabled[c]
        | (clients[c].in_reset
           & clients[c].credits_returning = 0
           & clients[c].acks_queued = 0)
      end
    & exists c: client_t do mask_bit(mask, c) != enabled[c] end
  ==>
  begin
    for c: client_t do
      if mask_bit(mask, c) then
        enabled[c] := true;
      else
        if enabled[c] then
          assert ports[c].queued = 0 "client disabled with messages queued";
          assert ports[c].window = 0 "client disabled with acknowledgments outstanding";
        end;
        enabled[c] := false;
        ports[c].credit := 0;
        ports[c].window := 0;
      end;
    end;
  end;
end;

-- Fence retirer: completion of the oldest epoch
rule "complete"
  in_flight > 0
  & epochs[slot_of(oldest)].closed
  & forall b: bank_t do epochs[slot_of(oldest)].done[b] end
==>
var s: slot_t;
begin
  s := slot_of(oldest);

  -- command processor checks
  assert oldest = expect_tag "completion out of fence order";
  assert epochs[s].unanswered = 0 "completion before the epoch's writes were answered";
  assert epochs[s].sent = epochs[s].messages "completion before every message was sent";
  assert forall c: client_t do
      !enabled[c] | epochs[s].acked[c] = epochs[s].sent
    end
    "completion before every enabled client acknowledged every message";
  assert epochs[s].partial = !all_enabled() "wrong partial status";
  expect_tag := next_tag(expect_tag);

  undefine epochs[s];
  epochs[s].valid := false;
  oldest := next_tag(oldest);
  in_flight := in_flight - 1;
end;

invariant "credits within the client's buffers"
  forall c: client_t do
    !enabled[c] | clients[c].in_reset
    | ports[c].credit + clients[c].held + clients[c].credits_returning
      + clients[c].to_grant = BUFFERS
  end;

invariant "window counts unacknowledged messages"
  forall c: client_t do
    !enabled[c]
    | ports[c].window = ports[c].queued + clients[c].held + clients[c].acks_queued
  end;

invariant "sent count within the epoch"
  forall s: slot_t do
    !epochs[s].valid | epochs[s].sent <= epochs[s].messages
  end;
