-- Core pipeline of the engine, one rule firing per core cycle

-- Each firing is one clock edge. The host write, cm_ready, the net side's
-- pop and the ack event are the rule's parameters, and each register takes
-- its next value from the values before the edge.

-- Line pointers are kept relative to the oldest unacknowledged line and
-- packet numbers relative to the oldest unacknowledged packet. On each
-- retire they are renumbered and the slot and in-flight arrays rotated with
-- them, which is the same state up to renaming and saves the offsets.

const
  REGIONS: 2;
  SLOTS: 3;               -- line buffer and order table, 256 in the design
  LINE_MOD: 6;            -- line pointers count modulo twice the slots
  PACKET_LINES: 2;        -- 4 in the design
  PACKETS: 3;             -- in-flight table, 256 in the design
  PACKET_MOD: 6;
  SEQ_MOD: 7;             -- region sequence, 2^16 in the design
  COMMITS: 2;             -- 16 in the design
  CROSSING: 3;            -- TX crossing, 12 in the design
  REFILL_LEVEL: 2;        -- 8 in the design
  DRAIN_LIMIT: 60;
  STICKY: true;
  HOLD: true;

type
  Region: scalarset(REGIONS);
  LineIndex: 0..LINE_MOD-1;
  Slot: 0..SLOTS-1;
  PacketSeq: 0..PACKET_MOD-1;
  Lines: 0..SLOTS;
  Level: 0..CROSSING+2;
  Event: 0..PACKETS+1;    -- none, ACK(0..2), NAK(0) which also stands for a timeout

  Write: record
    line: boolean;
    commit: boolean;
    region: Region;
  end;

  PortUse: enum { IDLE, CAPTURE_WRITE, SCHEDULER_READ };

  Staging: record
    use: PortUse;
    index: LineIndex;
    region: Region;
    seq: PacketSeq;
    last: boolean;
  end;

  Fetch: record
    index: LineIndex;
    region: Region;
    seq: PacketSeq;
    last: boolean;
  end;

  InFlight: record
    first: LineIndex;
    count: 1..PACKET_LINES;
    region: array [0..PACKET_LINES-1] of Region;
  end;

  AckKind: enum { ACK, NAK };

  HeldCommit: record
    region: Region;
    need: 0..SEQ_MOD-1;      -- counted from the region's acknowledged count
    reached: boolean;
    waiting: Lines;          -- earlier lines not yet acknowledged, checker only
    due: boolean;            -- waiting was 0 at the last edge, checker only
  end;

var
  -- front end and capture
  ready: boolean;
  e0_valid: boolean;
  e0: Write;
  e1_valid: boolean;
  e1: Write;
  e2_line: boolean;
  e2_index: LineIndex;
  e2_region: Region;
  staging: Staging;
  claimed: LineIndex;
  written: LineIndex;
  outstanding: array [Region] of Lines;

  -- line buffer and order table
  slot_owner: array [Slot] of LineIndex;    -- line that claimed the slot at E2
  slot_line: array [Slot] of LineIndex;     -- line whose data the macros hold
  slot_region: array [Slot] of Region;

  -- scheduler
  alloc_end: LineIndex;
  next_packet: PacketSeq;
  active: boolean;
  replay_packet: boolean;
  packet_seq: PacketSeq;
  packet_count: 0..PACKET_LINES;
  cursor: LineIndex;
  to_read: 0..PACKET_LINES;
  returned: 0..PACKET_LINES;
  packet_region: array [0..PACKET_LINES-1] of Region;
  replay_pending: boolean;
  replay_next: PacketSeq;
  fetch_valid: boolean;
  fetch: Fetch;
  inflight_written: array [0..PACKETS-1] of boolean;
  inflight: array [0..PACKETS-1] of InFlight;

  -- TX crossing, the core side sees each pop two edges late
  crossing_count: 0..CROSSING;
  pop_sync: array [0..1] of boolean;
  was_low: boolean;

  -- retire
  event_valid: boolean;
  event_kind: AckKind;
  event_end: PacketSeq;         -- retire up to this packet, not including it

  -- commit gate
  held: 0..COMMITS;
  commit: array [0..COMMITS-1] of HeldCommit;
  cm_valid: boolean;

function line_diff(a: LineIndex; b: LineIndex): LineIndex;
begin
  return (a + LINE_MOD - b) % LINE_MOD;
end;

function packet_diff(a: PacketSeq; b: PacketSeq): PacketSeq;
begin
  return (a + PACKET_MOD - b) % PACKET_MOD;
end;

function crossing_level(): Level;
var total: Level;
begin
  total := crossing_count;
  for i: 0..1 do
    if pop_sync[i] then
      total := total + 1;
    end;
  end;
  return total;
end;

function reached_now(entry: HeldCommit): boolean;
begin
  return 2 * ((SEQ_MOD - entry.need) % SEQ_MOD) < SEQ_MOD;
end;

-- lines that the packet being read still needs

function still_read(index: LineIndex): boolean;
begin
  if staging.use = SCHEDULER_READ & staging.index = index then
    return true;
  end;
  return active & to_read > 0 & line_diff(index, cursor) < to_read;
end;

function held_lines(): Lines;
var first: LineIndex;
begin
  if !HOLD then
    return 0;
  end;
  if staging.use = SCHEDULER_READ then
    first := staging.index;
  elsif active & to_read > 0 then
    first := cursor;
  else
    return 0;
  end;
  if first >= SLOTS then
    return LINE_MOD - first;
  end;
  return 0;
end;

-- capture and retire

procedure retire_line(r: Region);
begin
  outstanding[r] := outstanding[r] - 1;
  for i: 0..COMMITS-1 do
    if i < held then
      if commit[i].region = r then
        if !isundefined(commit[i].need) then
          commit[i].need := (commit[i].need + SEQ_MOD - 1) % SEQ_MOD;
        end;
        if commit[i].waiting > 0 then
          commit[i].waiting := commit[i].waiting - 1;
        end;
      end;
    end;
  end;
end;

procedure push_commit(r: Region);
begin
  assert held < COMMITS "accepted commit dropped";
  commit[held].region := r;
  commit[held].need := outstanding[r];
  commit[held].reached := false;
  commit[held].waiting := outstanding[r];
  commit[held].due := false;
  held := held + 1;
end;

procedure claim_slot(r: Region);
var slot: Slot;
begin
  assert claimed + held_lines() < SLOTS "accepted line finds no free slot";
  slot := claimed % SLOTS;
  slot_owner[slot] := claimed;
  e2_line := true;
  e2_index := claimed;
  e2_region := r;
  claimed := (claimed + 1) % LINE_MOD;
  outstanding[r] := outstanding[r] + 1;
end;

-- renumber after retiring the oldest packet

procedure shift_lines(k: Lines);
var owner_old: array [Slot] of LineIndex;
    line_old: array [Slot] of LineIndex;
    region_old: array [Slot] of Region;
    from: Slot;
begin
  claimed := claimed - k;
  written := written - k;
  alloc_end := alloc_end - k;
  if !isundefined(cursor) then
    cursor := line_diff(cursor, k);
  end;
  if e2_line then
    e2_index := line_diff(e2_index, k);
  end;
  if staging.use != IDLE then
    staging.index := line_diff(staging.index, k);
  end;
  if fetch_valid then
    fetch.index := line_diff(fetch.index, k);
  end;
  for p: 0..PACKETS-1 do
    if inflight_written[p] then
      inflight[p].first := line_diff(inflight[p].first, k);
    end;
  end;

  owner_old := slot_owner;
  line_old := slot_line;
  region_old := slot_region;
  undefine slot_owner;
  undefine slot_line;
  undefine slot_region;
  for s: Slot do
    from := (s + k) % SLOTS;
    if !isundefined(owner_old[from]) then
      slot_owner[s] := line_diff(owner_old[from], k);
    end;
    if !isundefined(line_old[from]) then
      slot_line[s] := line_diff(line_old[from], k);
      slot_region[s] := region_old[from];
    end;
  end;

  -- A freed line is kept only while the scheduler may still read it, so
  -- that a read after reuse is caught.
  for s: Slot do
    if !isundefined(slot_owner[s]) then
      if slot_owner[s] >= claimed then
        undefine slot_owner[s];
      end;
    end;
    if !isundefined(slot_line[s]) then
      if slot_line[s] >= claimed & !still_read(slot_line[s]) then
        undefine slot_line[s];
        undefine slot_region[s];
      end;
    end;
  end;
end;

procedure shift_packets();
var inflight_old: array [0..PACKETS-1] of InFlight;
    written_old: array [0..PACKETS-1] of boolean;
begin
  next_packet := next_packet - 1;
  if active then
    packet_seq := packet_diff(packet_seq, 1);
  end;
  if replay_pending then
    replay_next := packet_diff(replay_next, 1);
  end;
  event_end := event_end - 1;
  if staging.use = SCHEDULER_READ then
    staging.seq := packet_diff(staging.seq, 1);
  end;
  if fetch_valid then
    fetch.seq := packet_diff(fetch.seq, 1);
  end;

  inflight_old := inflight;
  written_old := inflight_written;
  undefine inflight;
  for p: 0..PACKETS-1 do
    inflight_written[p] := written_old[(p + 1) % PACKETS];
    if inflight_written[p] then
      inflight[p] := inflight_old[(p + 1) % PACKETS];
    end;
  end;
end;

-- initial state

startstate "reset"
begin
  undefine e0;
  undefine e1;
  undefine e2_index;
  undefine e2_region;
  undefine staging;
  undefine slot_owner;
  undefine slot_line;
  undefine slot_region;
  undefine packet_seq;
  undefine cursor;
  undefine packet_region;
  undefine replay_next;
  undefine fetch;
  undefine inflight;
  undefine event_kind;
  undefine event_end;
  undefine commit;

  ready := true;
  e0_valid := false;
  e1_valid := false;
  e2_line := false;
  staging.use := IDLE;
  claimed := 0;
  written := 0;
  for r: Region do
    outstanding[r] := 0;
  end;
  alloc_end := 0;
  next_packet := 0;
  active := false;
  replay_packet := false;
  packet_count := 0;
  to_read := 0;
  returned := 0;
  replay_pending := false;
  fetch_valid := false;
  for p: 0..PACKETS-1 do
    inflight_written[p] := false;
  end;
  crossing_count := 0;
  pop_sync[0] := false;
  pop_sync[1] := false;
  was_low := true;
  event_valid := false;
  held := 0;
  cm_valid := false;
end;

-- one core cycle

procedure step(write_valid: boolean; write: Write; cm_ready: boolean;
               pop: boolean; event: Event);
var
  level_now: Level;
  port_free: boolean;
  reads_pending: 0..2;
  staged_read: boolean;
  old_e2_line: boolean;
  old_e2_index: LineIndex;
  old_e2_region: Region;
  old_e0_valid: boolean;
  old_e0: Write;
  old_e1_valid: boolean;
  old_e1: Write;
  freed_now: Lines;
  old_active: boolean;
  old_event_valid: boolean;
  inflight_busy: boolean;
  unsent: LineIndex;
  count: 0..PACKET_LINES;
  slot: Slot;
  index: 0..PACKETS-1;
  room: boolean;
  owned: boolean;
  low: boolean;
  claims: 0..SLOTS+3;
  holds: 0..COMMITS+3;
begin
  -- values before the edge
  level_now := crossing_level();
  port_free := !e2_line;
  reads_pending := 0;
  if staging.use = SCHEDULER_READ then
    reads_pending := reads_pending + 1;
  end;
  if fetch_valid then
    reads_pending := reads_pending + 1;
  end;
  old_e2_line := e2_line;
  undefine old_e2_index;
  undefine old_e2_region;
  if e2_line then
    old_e2_index := e2_index;
    old_e2_region := e2_region;
  end;
  old_e0_valid := e0_valid;
  undefine old_e0;
  if e0_valid then
    old_e0 := e0;
  end;
  old_e1_valid := e1_valid;
  undefine old_e1;
  if e1_valid then
    old_e1 := e1;
  end;
  freed_now := 0;
  old_active := active;
  old_event_valid := event_valid;
  inflight_busy := false;

  -- net side pop
  if pop then
    crossing_count := crossing_count - 1;
  end;
  pop_sync[1] := pop_sync[0];
  pop_sync[0] := pop;

  -- commit channel
  if cm_valid & cm_ready then
    assert commit[0].waiting = 0 "commit released before its lines were acknowledged";
    for i: 0..COMMITS-2 do
      if i + 1 < held then
        commit[i] := commit[i + 1];
      end;
    end;
    held := held - 1;
    undefine commit[held];
    cm_valid := false;
  elsif !cm_valid & held > 0 then
    cm_valid := commit[0].reached;
  end;

  -- commit compare on the acknowledged counts before the edge
  for i: 0..COMMITS-1 do
    if i < held then
      if STICKY then
        if !commit[i].reached then
          commit[i].reached := reached_now(commit[i]);
        end;
        if commit[i].reached then
          undefine commit[i].need;
        end;
      else
        commit[i].reached := reached_now(commit[i]);
      end;
    end;
  end;

  for i: 0..COMMITS-1 do
    if i < held then
      if commit[i].due then
        assert commit[i].reached "reached bit not set one cycle after the lines were acknowledged";
      end;
    end;
  end;

  -- read data into the crossing, in-flight entry after a new packet's last line
  if fetch_valid then
    assert level_now < CROSSING "TX crossing written while full";
    crossing_count := crossing_count + 1;
    if !replay_packet then
      packet_region[returned] := fetch.region;
    end;
    returned := returned + 1;
    if fetch.last then
      if !replay_packet then
        index := fetch.seq % PACKETS;
        inflight_written[index] := true;
        inflight[index].first := line_diff(fetch.index, packet_count - 1);
        inflight[index].count := packet_count;
        for k: 0..PACKET_LINES-1 do
          if k < packet_count then
            inflight[index].region[k] := packet_region[k];
          end;
        end;
        inflight_busy := true;
      end;
      active := false;
      replay_packet := false;
      undefine packet_seq;
      undefine packet_region;
      undefine cursor;
      packet_count := 0;
      returned := 0;
    end;
    fetch_valid := false;
    undefine fetch;
  end;

  -- port sample of the staged write or read
  switch staging.use
  case CAPTURE_WRITE:
    slot := staging.index % SLOTS;
    assert slot_owner[slot] = staging.index "capture write to a slot it does not own";
    slot_line[slot] := staging.index;
    slot_region[slot] := staging.region;
    written := (written + 1) % LINE_MOD;
  case SCHEDULER_READ:
    slot := staging.index % SLOTS;
    owned := false;
    if !isundefined(slot_owner[slot]) then
      owned := slot_owner[slot] = staging.index;
    end;
    if owned then
      assert !isundefined(slot_line[slot]) "order-table entry read before it is written";
      assert slot_line[slot] = staging.index "order-table entry read before it is written";
    else
      assert !isundefined(slot_line[slot]) "slot overwritten before the scheduler read it";
      assert slot_line[slot] = staging.index "slot overwritten before the scheduler read it";
    end;
    fetch_valid := true;
    fetch.index := staging.index;
    fetch.region := slot_region[slot];
    fetch.seq := staging.seq;
    fetch.last := staging.last;
  else
  end;

  -- scheduler: read the next line of the packet in a free port cycle
  staged_read := false;
  if old_active & to_read > 0 & port_free & level_now + reads_pending < CROSSING then
    staged_read := true;
    staging.use := SCHEDULER_READ;
    staging.index := cursor;
    undefine staging.region;
    staging.seq := packet_seq;
    staging.last := to_read = 1;
    cursor := (cursor + 1) % LINE_MOD;
    to_read := to_read - 1;
  end;

  -- scheduler: start a replayed or a new packet
  if !old_active & replay_pending then
    if replay_next > next_packet then
      replay_next := 0;
    end;
    if replay_next = next_packet then
      replay_pending := false;
      undefine replay_next;
    elsif !inflight_busy then
      index := replay_next % PACKETS;
      assert inflight_written[index] "replay of a packet without its in-flight entry";
      inflight_busy := true;
      active := true;
      replay_packet := true;
      packet_seq := replay_next;
      packet_count := inflight[index].count;
      to_read := inflight[index].count;
      cursor := inflight[index].first;
      replay_next := (replay_next + 1) % PACKET_MOD;
    end;
  elsif !old_active then
    unsent := line_diff(written, alloc_end);
    if unsent > 0 then
      assert next_packet < PACKETS "in-flight table overrun";
      count := PACKET_LINES;
      if unsent < PACKET_LINES then
        count := unsent;
      end;
      active := true;
      packet_seq := next_packet;
      packet_count := count;
      to_read := count;
      cursor := alloc_end;
      alloc_end := (alloc_end + count) % LINE_MOD;
      next_packet := (next_packet + 1) % PACKET_MOD;
    end;
  end;

  -- retire: one packet per cycle when the scheduler leaves the in-flight port
  if old_event_valid & !inflight_busy then
    if event_end != 0 then
      assert inflight_written[0] "retire reads an in-flight entry before it is written";
      freed_now := inflight[0].count;
      for k: 0..PACKET_LINES-1 do
        if k < freed_now then
          retire_line(inflight[0].region[k]);
        end;
      end;
      inflight_written[0] := false;
      undefine inflight[0];
      shift_lines(freed_now);
      shift_packets();
    end;
    if event_end = 0 then
      if event_kind != ACK then
        replay_pending := true;
        replay_next := 0;
      end;
      event_valid := false;
      undefine event_kind;
      undefine event_end;
    end;
  end;

  -- ack event from the ack crossing
  if event > 0 then
    event_valid := true;
    if event > PACKETS then
      event_kind := NAK;
      event_end := 0;
    else
      event_kind := ACK;
      event_end := event;
    end;
  end;

  -- capture pipeline
  if old_e2_line then
    staging.use := CAPTURE_WRITE;
    staging.index := line_diff(old_e2_index, freed_now);
    staging.region := old_e2_region;
    undefine staging.seq;
    undefine staging.last;
  elsif !staged_read then
    undefine staging;
    staging.use := IDLE;
  end;

  e2_line := false;
  undefine e2_index;
  undefine e2_region;
  if old_e1_valid then
    if old_e1.commit then
      push_commit(old_e1.region);
    end;
    if old_e1.line then
      claim_slot(old_e1.region);
    end;
  end;

  e1_valid := old_e0_valid;
  undefine e1;
  if old_e0_valid then
    e1 := old_e0;
  end;

  e0_valid := ready & write_valid;
  undefine e0;
  if e0_valid then
    e0 := write;
  end;

  -- sn_ready for the next cycle: room for every write that may still claim
  claims := claimed + 1;
  if held_lines() > freed_now then
    claims := claims + held_lines();
  else
    claims := claims + freed_now;
  end;
  holds := held + 1;
  if e1_valid then
    claims := claims + 1;
    holds := holds + 1;
  end;
  if e0_valid then
    claims := claims + 1;
    holds := holds + 1;
  end;
  room := claims <= SLOTS & holds <= COMMITS;

  -- drop sn_ready for one cycle when the crossing falls below the refill level
  low := level_now < REFILL_LEVEL;
  ready := room & !(low & !was_low);
  was_low := low;

  -- checker state for the next edge
  for i: 0..COMMITS-1 do
    if i < held then
      commit[i].due := commit[i].waiting = 0;
    end;
  end;
end;

function drained(): boolean;
begin
  return held = 0 & !cm_valid & claimed = 0 & !e0_valid & !e1_valid &
         staging.use = IDLE & !fetch_valid & !active & !replay_pending &
         !event_valid & crossing_level() = 0;
end;

ruleset write_line: boolean; write_commit: boolean; region: Region;
        cm_ready: boolean; pop: boolean; event: Event do
  rule "cycle"
    -- input combinations that act alike are taken once
    (cm_valid | !cm_ready) &
    (crossing_count > 0 | !pop) &
    (event = 0 | (!event_valid & inflight_written[(event + PACKETS - 1) % PACKETS]))
  ==>
  var write: Write;
  begin
    undefine write;
    if write_line | write_commit then
      write.line := write_line;
      write.commit := write_commit;
      write.region := region;
    end;
    step(write_line | write_commit, write, cm_ready, pop, event);
  end;
end;

-- With the host idle, cm_ready high, the net side reading and every sent
-- packet acknowledged at once, the pipeline must empty within the limit.
-- This runs the drain inside one rule, in place of a liveness property.
rule "drain"
  !drained()
==>
var
  write: Write;
  cycles: 0..DRAIN_LIMIT;
  event: Event;
begin
  undefine write;
  cycles := 0;
  while !drained() & cycles < DRAIN_LIMIT do
    event := 0;
    if !event_valid then
      for p: 0..PACKETS-1 do
        if inflight_written[p] & event = p then
          event := p + 1;
        end;
      end;
    end;
    step(false, write, cm_valid, crossing_count > 0, event);
    cycles := cycles + 1;
  end;
  assert drained() "pipeline does not drain";
end;

-- properties

invariant "written pointer passes the claimed pointer"
  written <= claimed & claimed <= SLOTS;

