-- Replication protocol between the engine and one replica, message level

-- Packet numbers are stored relative to the oldest unacknowledged packet and
-- line counts relative to each region's acknowledged count. Every rule
-- compares them only by difference, so this drops the absolute offsets from
-- the state and keeps every wrap case of the packet sequence.

const
  REGIONS: 2;
  LINES: 3;            -- line buffer, also the most packets in flight
  PACKET_LINES: 2;
  SEQ_MOD: 8;          -- packet sequence, 2^16 in the design
  LIFETIME: 4;         -- packet allocations a message can outlive
  COMMITS: 2;
  RETRY_LIMIT: 1;
  SESSIONS: 2;         -- two sessions, so one core reset
  FORWARD_SLOTS: 3;
  REVERSE_SLOTS: 2;
  NAK_RULE: true;

type
  Region: scalarset(REGIONS);
  SeqNum: 0..SEQ_MOD-1;
  Session: 0..SESSIONS;
  LineCount: 0..LINES;

  Packet: record
    session: Session;
    seq: SeqNum;
  end;

  AckKind: enum { ACK, NAK };

  Ack: record
    kind: AckKind;
    session: Session;
    seq: SeqNum;
  end;

  InFlight: record
    count: 1..PACKET_LINES;
    retries: 0..RETRY_LIMIT;
  end;

  HeldCommit: record
    region: Region;
    need: LineCount;      -- earlier lines not yet acknowledged
    reached: boolean;
    missing: LineCount;   -- earlier lines the replica lacks, checker only
  end;

  ReplicaKind: enum { NAK_PER_GAP, NAK_PER_PACKET };

var
  -- engine
  session: Session;
  last_session: Session;
  buffered: LineCount;
  buffer: array [0..LINES-1] of Region;
  in_flight: LineCount;
  packet: array [0..LINES-1] of InFlight;
  send_index: LineCount;
  nak_hold: boolean;
  stopped: boolean;
  held: 0..COMMITS;
  commit: array [0..COMMITS-1] of HeldCommit;

  -- channels, oldest message first
  forward_count: 0..FORWARD_SLOTS;
  forward: array [0..FORWARD_SLOTS-1] of Packet;
  reverse_count: 0..REVERSE_SLOTS;
  reverse: array [0..REVERSE_SLOTS-1] of Ack;

  -- replica
  kind: ReplicaKind;
  replica_session: Session;
  expect: SeqNum;
  applied: array [Region] of LineCount;
  nak_sent: boolean;

  -- checker state
  faults: 0..RETRY_LIMIT+1;

function seq_diff(a: SeqNum; b: SeqNum): SeqNum;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

procedure add_fault();
begin
  if faults < RETRY_LIMIT + 1 then
    faults := faults + 1;
  end;
end;

function first_line(index: LineCount): LineCount;
var total: LineCount;
begin
  total := 0;
  for i: 0..LINES-1 do
    if i < index then
      total := total + packet[i].count;
    end;
  end;
  return total;
end;

function unsent_lines(): LineCount;
begin
  return buffered - first_line(in_flight);
end;

function outstanding(r: Region): LineCount;
var total: LineCount;
begin
  total := 0;
  for i: 0..LINES-1 do
    if i < buffered then
      if buffer[i] = r then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- channels

procedure send_packet(message: Packet);
begin
  if forward_count < FORWARD_SLOTS then
    forward[forward_count] := message;
    forward_count := forward_count + 1;
  else
    add_fault();
  end;
end;

procedure send_ack(message: Ack);
begin
  if reverse_count < REVERSE_SLOTS then
    reverse[reverse_count] := message;
    reverse_count := reverse_count + 1;
  else
    add_fault();
  end;
end;

procedure remove_packet(index: 0..FORWARD_SLOTS-1);
begin
  for i: 0..FORWARD_SLOTS-2 do
    if i >= index & i + 1 < forward_count then
      forward[i] := forward[i + 1];
    end;
  end;
  forward_count := forward_count - 1;
  undefine forward[forward_count];
end;

procedure remove_ack(index: 0..REVERSE_SLOTS-1);
begin
  for i: 0..REVERSE_SLOTS-2 do
    if i >= index & i + 1 < reverse_count then
      reverse[i] := reverse[i + 1];
    end;
  end;
  reverse_count := reverse_count - 1;
  undefine reverse[reverse_count];
end;

function packet_overtakes(index: 0..FORWARD_SLOTS-1): boolean;
begin
  for i: 0..FORWARD_SLOTS-1 do
    if i < index then
      if forward[i].session = forward[index].session then
        return true;
      end;
    end;
  end;
  return false;
end;

function ack_overtakes(index: 0..REVERSE_SLOTS-1): boolean;
begin
  for i: 0..REVERSE_SLOTS-1 do
    if i < index then
      if reverse[i].session = reverse[index].session then
        return true;
      end;
    end;
  end;
  return false;
end;

function channel_quiet(): boolean;
begin
  for i: 0..FORWARD_SLOTS-1 do
    if i < forward_count then
      if forward[i].session = session then
        return false;
      end;
    end;
  end;
  for i: 0..REVERSE_SLOTS-1 do
    if i < reverse_count then
      if reverse[i].session = session then
        return false;
      end;
    end;
  end;
  return true;
end;

-- A message of this session whose number is about to be reused is dropped.
-- This stands for the network's bounded message lifetime, without which no
-- sequence modulus is safe.
procedure expire(seq: SeqNum);
var index: 0..FORWARD_SLOTS;
begin
  index := 0;
  while index < forward_count do
    if forward[index].session = session & forward[index].seq = seq then
      remove_packet(index);
      add_fault();
    else
      index := index + 1;
    end;
  end;
  index := 0;
  while index < reverse_count do
    if reverse[index].session = session & reverse[index].seq = seq then
      remove_ack(index);
      add_fault();
    else
      index := index + 1;
    end;
  end;
end;

-- engine

procedure transmit(index: LineCount);
var message: Packet;
begin
  message.session := session;
  message.seq := index;
  send_packet(message);
end;

-- Retire the oldest packets: free their lines, advance the acknowledged
-- counts of their regions and renumber everything that is counted from them.
procedure retire(count: LineCount);
var lines: LineCount;
    region_lines: LineCount;
    index: 0..REVERSE_SLOTS;
begin
  assert replica_session = session & expect >= count
    "acknowledged packet not held by the replica";

  lines := first_line(count);
  for r: Region do
    region_lines := 0;
    for i: 0..LINES-1 do
      if i < lines then
        if buffer[i] = r then
          region_lines := region_lines + 1;
        end;
      end;
    end;
    applied[r] := applied[r] - region_lines;
    for i: 0..COMMITS-1 do
      if i < held then
        if commit[i].region = r & !commit[i].reached then
          if commit[i].need <= region_lines then
            assert commit[i].missing = 0 "commit reached before the replica holds its lines";
            commit[i].reached := true;
            undefine commit[i].need;
          else
            commit[i].need := commit[i].need - region_lines;
          end;
        end;
      end;
    end;
  end;

  for i: 0..LINES-1 do
    if i + lines < buffered then
      buffer[i] := buffer[i + lines];
    end;
    if i + count < in_flight then
      packet[i] := packet[i + count];
    end;
  end;
  buffered := buffered - lines;
  in_flight := in_flight - count;
  for i: 0..LINES-1 do
    if i >= buffered then
      undefine buffer[i];
    end;
    if i >= in_flight then
      undefine packet[i];
    end;
  end;

  expect := expect - count;
  for i: 0..FORWARD_SLOTS-1 do
    if i < forward_count then
      if forward[i].session = session then
        forward[i].seq := seq_diff(forward[i].seq, count);
      end;
    end;
  end;
  for i: 0..REVERSE_SLOTS-1 do
    if i < reverse_count then
      if reverse[i].session = session then
        reverse[i].seq := seq_diff(reverse[i].seq, count);
      end;
    end;
  end;

  -- An acknowledgement that has fallen behind the window can never be taken
  -- again, so it is dropped here to keep the state small.
  index := 0;
  while index < reverse_count do
    if reverse[index].session = session & reverse[index].seq >= SEQ_MOD - LIFETIME then
      remove_ack(index);
    else
      index := index + 1;
    end;
  end;

  if send_index > count then
    send_index := send_index - count;
  else
    send_index := 0;
  end;
  if count > 0 then
    nak_hold := false;
  end;
end;

-- Count one retry of the oldest packet and replay from it, or stop when the
-- limit is passed.
procedure retry_oldest();
begin
  if packet[0].retries = RETRY_LIMIT then
    stopped := true;
  else
    packet[0].retries := packet[0].retries + 1;
    send_index := 0;
  end;
end;

procedure receive_ack(message: Ack);
begin
  if session != 0 & message.session = session & message.seq < in_flight then
    switch message.kind
    case ACK:
      retire(message.seq + 1);
    case NAK:
      retire(message.seq);
      if !stopped & !(NAK_RULE & nak_hold) then
        retry_oldest();
        nak_hold := true;
      end;
    end;
  end;
end;

-- replica

procedure reply(kind: AckKind; seq: SeqNum);
var message: Ack;
begin
  message.kind := kind;
  message.session := replica_session;
  message.seq := seq;
  send_ack(message);
end;

-- Apply the lines of the expected packet. The lines are read from the
-- engine's buffer, where they stay unchanged until the packet is retired.
procedure apply_lines();
var first: LineCount;
    r: Region;
    position: LineCount;
begin
  assert expect < in_flight "replica accepts a packet the engine does not hold";
  first := first_line(expect);
  for k: 0..LINES-1 do
    if k >= first & k < first + packet[expect].count then
      r := buffer[k];
      position := 0;
      for i: 0..LINES-1 do
        if i < k then
          if buffer[i] = r then
            position := position + 1;
          end;
        end;
      end;
      assert applied[r] = position "line applied out of order";
      applied[r] := applied[r] + 1;
      for i: 0..COMMITS-1 do
        if i < held then
          if commit[i].region = r & commit[i].missing > 0 then
            commit[i].missing := commit[i].missing - 1;
          end;
        end;
      end;
    end;
  end;
end;

procedure receive_packet(message: Packet);
var distance: SeqNum;
begin
  if message.session > replica_session then
    replica_session := message.session;
    expect := 0;
    for r: Region do
      applied[r] := 0;
    end;
    nak_sent := false;
  end;

  if message.session = replica_session & replica_session != session then
    reply(ACK, 0);
  elsif message.session = replica_session then
    distance := seq_diff(message.seq, expect);
    if distance = 0 then
      if replica_session = session then
        apply_lines();
      end;
      expect := (expect + 1) % SEQ_MOD;
      nak_sent := false;
      reply(ACK, message.seq);
    elsif distance < SEQ_MOD / 2 then
      assert distance < LINES "packet from beyond the send window";
      if kind = NAK_PER_PACKET then
        reply(NAK, expect);
      elsif !nak_sent then
        reply(NAK, expect);
        nak_sent := true;
      end;
    else
      assert SEQ_MOD - distance <= LIFETIME "packet older than its lifetime";
      reply(ACK, (expect + SEQ_MOD - 1) % SEQ_MOD);
    end;
  end;
end;

-- initial state

ruleset replica_kind: ReplicaKind do
  startstate "replica kind"
  begin
    undefine buffer;
    undefine packet;
    undefine commit;
    undefine forward;
    undefine reverse;
    session := 0;
    last_session := 0;
    buffered := 0;
    in_flight := 0;
    send_index := 0;
    nak_hold := false;
    stopped := false;
    held := 0;
    forward_count := 0;
    reverse_count := 0;
    kind := replica_kind;
    replica_session := 0;
    expect := 0;
    for r: Region do
      applied[r] := 0;
    end;
    nak_sent := false;
    faults := 0;
  end;
end;

-- software

rule "enable with a new session"
  session = 0 & last_session < SESSIONS
==>
begin
  last_session := last_session + 1;
  session := last_session;
end;

-- Nothing compares a number of the old session with one of the new, so the
-- old session's messages keep their places in the channel with number 0,
-- and the replica, until it sees the new session, answers them all with
-- ACK(0). This keeps the state small and leaves every stale message that can
-- reach the engine.
rule "core reset"
  session != 0 & last_session < SESSIONS
==>
begin
  for i: 0..FORWARD_SLOTS-1 do
    if i < forward_count then
      forward[i].seq := 0;
    end;
  end;
  for i: 0..REVERSE_SLOTS-1 do
    if i < reverse_count then
      reverse[i].kind := ACK;
      reverse[i].seq := 0;
    end;
  end;
  expect := 0;
  nak_sent := false;

  session := 0;
  buffered := 0;
  in_flight := 0;
  send_index := 0;
  nak_hold := false;
  stopped := false;
  held := 0;
  undefine buffer;
  undefine packet;
  undefine commit;
  for r: Region do
    applied[r] := 0;
  end;
  faults := 0;
end;

-- host writes

ruleset r: Region do
  rule "capture line"
    session != 0 & buffered < LINES
  ==>
  begin
    buffer[buffered] := r;
    buffered := buffered + 1;
  end;

  rule "hold commit"
    session != 0 & held < COMMITS
  ==>
  begin
    commit[held].region := r;
    commit[held].reached := outstanding(r) = 0;
    if outstanding(r) > 0 then
      commit[held].need := outstanding(r);
    end;
    if replica_session = session then
      commit[held].missing := outstanding(r) - applied[r];
    else
      commit[held].missing := outstanding(r);
    end;
    held := held + 1;
  end;
end;

rule "release commit"
  held > 0 & commit[0].reached
==>
begin
  assert commit[0].missing = 0 "commit released before the replica holds its lines";
  for i: 0..COMMITS-2 do
    if i + 1 < held then
      commit[i] := commit[i + 1];
    end;
  end;
  held := held - 1;
  undefine commit[held];
end;

-- scheduler

rule "send new packet"
  session != 0 & !stopped & send_index = in_flight & unsent_lines() > 0
==>
var lines: LineCount;
begin
  lines := unsent_lines();
  if lines > PACKET_LINES then
    lines := PACKET_LINES;
  end;
  expire((in_flight + SEQ_MOD - LIFETIME) % SEQ_MOD);
  packet[in_flight].count := lines;
  packet[in_flight].retries := 0;
  in_flight := in_flight + 1;
  transmit(in_flight - 1);
  send_index := in_flight;
end;

rule "replay packet"
  session != 0 & !stopped & send_index < in_flight
==>
begin
  transmit(send_index);
  send_index := send_index + 1;
end;

-- The timeout is far longer than a round trip, so it only fires once the
-- channel holds nothing of this session.
rule "timeout"
  session != 0 & !stopped & in_flight > 0 & send_index = in_flight & channel_quiet()
==>
begin
  nak_hold := false;
  retry_oldest();
end;

-- channels

ruleset i: 0..FORWARD_SLOTS-1 do
  rule "deliver packet"
    i < forward_count
  ==>
  var message: Packet;
  begin
    message := forward[i];
    if message.session = session & packet_overtakes(i) then
      add_fault();
    end;
    remove_packet(i);
    receive_packet(message);
  end;

  rule "lose packet"
    i < forward_count
  ==>
  begin
    if forward[i].session = session then
      add_fault();
    end;
    remove_packet(i);
  end;
end;

ruleset i: 0..REVERSE_SLOTS-1 do
  rule "deliver ack"
    i < reverse_count
  ==>
  var message: Ack;
  begin
    message := reverse[i];
    if message.session = session & ack_overtakes(i) then
      add_fault();
    end;
    remove_ack(i);
    receive_ack(message);
  end;

  rule "lose ack"
    i < reverse_count
  ==>
  begin
    if reverse[i].session = session then
      add_fault();
    end;
    remove_ack(i);
  end;
end;

-- properties

invariant "retry limit passed after a single channel fault"
  stopped -> faults > RETRY_LIMIT;

invariant "replica ahead of the engine"
  (session != 0 & replica_session = session) -> expect <= in_flight;

-- Checked in the last session only, where no core reset can empty the
-- queues. Its states cover those of the first session, renumbered.
liveness "held commits drain"
  last_session < SESSIONS | held = 0 | stopped;

liveness "buffered lines drain"
  last_session < SESSIONS | buffered = 0 | stopped;
