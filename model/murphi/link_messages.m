-- Link messages: lane resynchronization, lane merge, and the command FIFO

const
  -- selects one deliberately broken rule, 0 for the design as specified
  FAULT: 0;

  -- segments and lanes
  SOURCES: 2;
  SEQUENCE_MOD: 4;
  WINDOW: 2;
  SHORT_PACKET: 1;
  LONG_PACKET: 4;
  MERGE_DATA: 1;
  MERGE_PACKET: 3;
  WIRE_DEPTH: 2;
  HOLD_DEPTH: 2;
  LOOKAHEAD: 1;
  HEADER_DELAY: LOOKAHEAD;
  LOSS_AGE: HEADER_DELAY + 1;

  -- frames on one lane
  MAX_DATA: 3;
  PAYLOAD_CHUNKS: 5;

  -- command FIFO
  DEPTH: 4;
  POINTER_MOD: 2 * DEPTH;
  POINTER_BITS: 3;
  ID_MOD: 2 * DEPTH + 2;
  RESET_HOLD: 4;
  SYNC_STAGES: 2;
  RECEIVER_GAP: 12;

type
  part_t: enum {LANE, MERGE, FIFO};

  source_t: 0..SOURCES - 1;
  lane_t: 0..1;
  sequence_t: 0..SEQUENCE_MOD - 1;
  data_count_t: 1..MAX_DATA;
  data_index_t: 0..MAX_DATA - 1;
  chunk_count_t: 0..MAX_DATA + 1;
  packet_left_t: 0..LONG_PACKET;
  slot_t: 0..PAYLOAD_CHUNKS;
  offset_t: 0..PAYLOAD_CHUNKS - 1;
  wire_count_t: 0..WIRE_DEPTH;
  hold_count_t: 0..HOLD_DEPTH;
  age_t: -WIRE_DEPTH..WIRE_DEPTH + LOSS_AGE;

  chunk_kind_t: enum {FRAME_HEADER, SEGMENT_HEADER, SEGMENT_DATA, IDLE};

  segment_t: record
    source: source_t;
    sequence: sequence_t;
    first: boolean;
    last: boolean;
    length: data_count_t;
  end;

  chunk_t: record
    kind: chunk_kind_t;
    segment: segment_t;
    index: data_index_t;
    offset: offset_t;
  end;

  sender_lane_t: record
    busy: boolean;
    current: segment_t;
    sent: chunk_count_t;
    queued: boolean;
    next: segment_t;
  end;

  receiver_mode_t: enum {SYNC, IN_SEGMENT, DROP, HUNT, SKIP};

  held_t: record
    segment: segment_t;
    lost: boolean;
    age: age_t;
  end;

  receiver_t: record
    mode: receiver_mode_t;
    segment: segment_t;
    received: 0..MAX_DATA;
    age: age_t;
    count: 0..PAYLOAD_CHUNKS;
    hold: array [0..HOLD_DEPTH - 1] of held_t;
    held: hold_count_t;
  end;

  packet_state_t: enum {BETWEEN, INSIDE, DISCARD};
  ghost_state_t: enum {UNUSED, SENT, LOST};

  pointer_t: 0..POINTER_MOD - 1;
  id_t: 0..ID_MOD - 1;
  command_state_t: enum {FREE, PENDING, DROPPABLE};

var
  part: part_t;

  -- sender
  slot: slot_t;
  next_sequence: array [source_t] of sequence_t;
  packet_left: array [source_t] of packet_left_t;
  sender: array [lane_t] of sender_lane_t;

  -- lanes on the wire
  wire: array [lane_t] of array [0..WIRE_DEPTH - 1] of chunk_t;
  wire_count: array [lane_t] of wire_count_t;

  -- far end
  receiver: array [lane_t] of receiver_t;
  expected: array [source_t] of sequence_t;
  packet_state: array [source_t] of packet_state_t;

  -- segment scoreboard
  ghost: array [source_t] of array [sequence_t] of ghost_state_t;
  oldest: array [source_t] of sequence_t;

  -- clock edges and resets
  core_edges: 0..2;
  bc_pin: boolean;
  bc_held: 0..RESET_HOLD;
  bc_release: 0..SYNC_STAGES;
  receiver_gap: 0..RECEIVER_GAP;
  core_pin: boolean;
  core_held: 0..RESET_HOLD;
  read_release: 0..SYNC_STAGES;
  write_release: 0..SYNC_STAGES;

  -- FIFO write side in bc_clk
  write_pointer: pointer_t;
  read_sync: array [1..SYNC_STAGES] of pointer_t;
  memory: array [0..DEPTH - 1] of id_t;

  -- FIFO read side and tunnel in core_clk
  read_pointer: pointer_t;
  write_sync: array [1..SYNC_STAGES] of pointer_t;
  bc_reset_sync: array [1..SYNC_STAGES] of boolean;
  offer_valid: boolean;
  offer_id: id_t;

  -- values before the latest change, for synchronizer sampling
  write_gray_before: pointer_t;
  write_fresh: boolean;
  read_gray_before: pointer_t;
  read_fresh: boolean;
  bc_pin_fresh: boolean;

  -- command scoreboard
  next_id: id_t;
  command_state: array [id_t] of command_state_t;


-- sequence arithmetic

function sequence_after(value: sequence_t): sequence_t;
begin
  return (value + 1) % SEQUENCE_MOD;
end;

function sequence_distance(later: sequence_t; earlier: sequence_t): sequence_t;
begin
  return (later - earlier + SEQUENCE_MOD) % SEQUENCE_MOD;
end;


-- every comparison of sequence numbers is modular, so each source's numbers
-- are kept relative to its oldest unresolved segment
function shifted(value: sequence_t; shift: sequence_t): sequence_t;
begin
  return (value - shift + SEQUENCE_MOD) % SEQUENCE_MOD;
end;

procedure renumber_segment(var segment: segment_t; source: source_t; shift: sequence_t);
begin
  if !isundefined(segment.source) then
    if segment.source = source then
      segment.sequence := shifted(segment.sequence, shift);
    end;
  end;
end;

procedure renumber_sequences();
var
  shift: sequence_t;
  states: array [sequence_t] of ghost_state_t;
begin
  for source: source_t do
    shift := oldest[source];
    if shift != 0 then
      states := ghost[source];
      for sequence: sequence_t do
        ghost[source][sequence] := states[(sequence + shift) % SEQUENCE_MOD];
      end;
      oldest[source] := 0;
      expected[source] := shifted(expected[source], shift);
      next_sequence[source] := shifted(next_sequence[source], shift);
      for lane: lane_t do
        if sender[lane].busy then
          renumber_segment(sender[lane].current, source, shift);
        end;
        if sender[lane].queued then
          renumber_segment(sender[lane].next, source, shift);
        end;
        for i: 0..WIRE_DEPTH - 1 do
          if i < wire_count[lane] then
            if wire[lane][i].kind = SEGMENT_HEADER | wire[lane][i].kind = SEGMENT_DATA then
              renumber_segment(wire[lane][i].segment, source, shift);
            end;
          end;
        end;
        if receiver[lane].mode = IN_SEGMENT then
          renumber_segment(receiver[lane].segment, source, shift);
        end;
        for i: 0..HOLD_DEPTH - 1 do
          if i < receiver[lane].held then
            renumber_segment(receiver[lane].hold[i].segment, source, shift);
          end;
        end;
      end;
    end;
  end;
end;


-- sender

function lane_remaining(lane: lane_t): chunk_count_t;
begin
  if !sender[lane].busy then
    return 0;
  end;
  return sender[lane].current.length + 1 - sender[lane].sent;
end;

function lane_can_take(lane: lane_t): boolean;
begin
  return !sender[lane].queued & lane_remaining(lane) <= LOOKAHEAD;
end;

function segment_limit(): data_count_t;
begin
  if part = MERGE then
    return MERGE_DATA;
  end;
  return MAX_DATA;
end;

-- on one lane every segment is in flight until its outcome is known, across
-- lanes the far end bounds how far a source may run ahead
function source_can_send(source: source_t; sequence: sequence_t): boolean;
begin
  if ghost[source][sequence] != UNUSED then
    return false;
  end;
  return part = LANE | sequence_distance(sequence, oldest[source]) < WINDOW;
end;

function packet_length(long: boolean): packet_left_t;
begin
  if long & part = MERGE then
    return MERGE_PACKET;
  elsif long then
    return LONG_PACKET;
  end;
  return SHORT_PACKET;
end;

procedure grant(lane: lane_t; source: source_t; new_packet: packet_left_t);
var
  left: packet_left_t;
  segment: segment_t;
begin
  if packet_left[source] = 0 then
    left := new_packet;
    segment.first := true;
  else
    left := packet_left[source];
    segment.first := false;
  end;
  if left > segment_limit() then
    segment.length := segment_limit();
  else
    segment.length := left;
  end;
  segment.last := left = segment.length;
  segment.source := source;
  segment.sequence := next_sequence[source];
  packet_left[source] := left - segment.length;

  sender[lane].queued := true;
  sender[lane].next := segment;
  ghost[source][segment.sequence] := SENT;
  next_sequence[source] := sequence_after(next_sequence[source]);
end;

procedure emit(lane: lane_t);
var
  chunk: chunk_t;
begin
  undefine chunk;
  if part = LANE & slot = 0 then
    chunk.kind := FRAME_HEADER;
    chunk.offset := lane_remaining(lane);
    if FAULT = 2 & chunk.offset > 0 then
      chunk.offset := chunk.offset - 1;
    end;
  else
    if !sender[lane].busy & sender[lane].queued then
      sender[lane].busy := true;
      sender[lane].current := sender[lane].next;
      sender[lane].sent := 0;
      sender[lane].queued := false;
      undefine sender[lane].next;
    end;
    if sender[lane].busy then
      chunk.segment.source := sender[lane].current.source;
      chunk.segment.sequence := sender[lane].current.sequence;
      if sender[lane].sent = 0 then
        chunk.kind := SEGMENT_HEADER;
        chunk.segment := sender[lane].current;
      else
        chunk.kind := SEGMENT_DATA;
        chunk.index := sender[lane].sent - 1;
      end;
      sender[lane].sent := sender[lane].sent + 1;
      if sender[lane].sent = sender[lane].current.length + 1 then
        sender[lane].busy := false;
        undefine sender[lane].current;
        undefine sender[lane].sent;
      end;
    else
      chunk.kind := IDLE;
    end;
  end;
  wire[lane][wire_count[lane]] := chunk;
  wire_count[lane] := wire_count[lane] + 1;
end;

-- lane 1 is decided on the state that lane 0's grant leaves
function choices_valid(first: 0..SOURCES; first_long: boolean;
                       second: 0..SOURCES; second_long: boolean): boolean;
var
  left: packet_left_t;
begin
  if first = SOURCES then
    if first_long then
      return false;
    end;
  else
    if !(lane_can_take(0) & source_can_send(first, next_sequence[first])) then
      return false;
    end;
    if first_long & packet_left[first] != 0 then
      return false;
    end;
  end;

  if second = SOURCES then
    return !second_long;
  end;
  if part = LANE | !lane_can_take(1) then
    return false;
  end;
  if second != first then
    return source_can_send(second, next_sequence[second])
         & !(second_long & packet_left[second] != 0);
  end;

  if !source_can_send(first, sequence_after(next_sequence[first])) then
    return false;
  end;
  if packet_left[first] = 0 then
    left := packet_length(first_long);
  else
    left := packet_left[first];
  end;
  if left > segment_limit() then
    left := left - segment_limit();
  else
    left := 0;
  end;
  return !(second_long & left != 0);
end;

ruleset first: 0..SOURCES; first_long: boolean; second: 0..SOURCES; second_long: boolean do
  rule "lanes send one chunk each"
    part != FIFO
    & wire_count[0] < WIRE_DEPTH & wire_count[1] < WIRE_DEPTH
    & choices_valid(first, first_long, second, second_long)
  ==>
  begin
    if first != SOURCES then
      grant(0, first, packet_length(first_long));
    end;
    if second != SOURCES then
      cover "both lanes granted one source in a cycle" first = second;
      grant(1, second, packet_length(second_long));
    end;

    emit(0);
    if part = LANE then
      slot := (slot + 1) % (PAYLOAD_CHUNKS + 1);
    else
      emit(1);
    end;
    renumber_sequences();
  end;
endruleset;


-- far end

procedure age_other_lane(lane: lane_t);
var
  other: lane_t;
begin
  other := 1 - lane;
  if receiver[other].mode = IN_SEGMENT & receiver[other].age < LOSS_AGE then
    receiver[other].age := receiver[other].age + 1;
  end;
  for i: 0..HOLD_DEPTH - 1 do
    if i < receiver[other].held then
      if receiver[other].hold[i].age < LOSS_AGE then
        receiver[other].hold[i].age := receiver[other].hold[i].age + 1;
      end;
    end;
  end;
end;

procedure leave_segment(lane: lane_t);
begin
  undefine receiver[lane].segment;
  undefine receiver[lane].received;
  undefine receiver[lane].age;
end;

procedure hold_push(lane: lane_t; lost: boolean);
var
  entry: held_t;
begin
  if receiver[lane].held = HOLD_DEPTH then
    error "far end merge buffer overflow";
  end;
  entry.segment := receiver[lane].segment;
  entry.lost := lost;
  entry.age := receiver[lane].age;
  if lost then
    undefine entry.segment.first;
    undefine entry.segment.last;
    undefine entry.segment.length;
  end;
  receiver[lane].hold[receiver[lane].held] := entry;
  receiver[lane].held := receiver[lane].held + 1;
end;

procedure hold_remove(lane: lane_t; position: 0..HOLD_DEPTH - 1);
begin
  for i: 0..HOLD_DEPTH - 2 do
    if i >= position & i + 1 < receiver[lane].held then
      receiver[lane].hold[i] := receiver[lane].hold[i + 1];
    end;
  end;
  receiver[lane].held := receiver[lane].held - 1;
  undefine receiver[lane].hold[receiver[lane].held];
end;

procedure mark_lost(source: source_t; sequence: sequence_t);
begin
  if ghost[source][sequence] = SENT then
    ghost[source][sequence] := LOST;
  end;
end;

-- on one lane the scoreboard skips lost segments at once
procedure lane_skip_lost();
begin
  for source: source_t do
    while oldest[source] != next_sequence[source] & ghost[source][oldest[source]] = LOST do
      ghost[source][oldest[source]] := UNUSED;
      oldest[source] := sequence_after(oldest[source]);
    end;
  end;
end;

procedure lane_delivered(segment: segment_t);
begin
  lane_skip_lost();
  if segment.sequence != oldest[segment.source] | ghost[segment.source][segment.sequence] != SENT then
    error "lane delivered a segment out of order or twice";
  end;
  ghost[segment.source][segment.sequence] := UNUSED;
  oldest[segment.source] := sequence_after(oldest[segment.source]);
  lane_skip_lost();
end;

procedure segment_complete(lane: lane_t);
begin
  if part = LANE then
    lane_delivered(receiver[lane].segment);
  else
    hold_push(lane, false);
  end;
  leave_segment(lane);
  receiver[lane].mode := SYNC;
end;

procedure segment_cut(lane: lane_t);
begin
  mark_lost(receiver[lane].segment.source, receiver[lane].segment.sequence);
  if part = LANE then
    lane_skip_lost();
  else
    hold_push(lane, true);
  end;
end;

procedure lose_codeword(lane: lane_t);
begin
  cover "codeword lost while hunting" receiver[lane].mode = HUNT;
  cover "codeword lost inside a segment" receiver[lane].mode = IN_SEGMENT;
  if receiver[lane].mode = IN_SEGMENT then
    segment_cut(lane);
    leave_segment(lane);
  end;
  receiver[lane].mode := DROP;
  receiver[lane].count := PAYLOAD_CHUNKS;
end;

-- the far end knows every segment whose header it has taken
function far_end_has(source: source_t; sequence: sequence_t): boolean;
begin
  for lane: lane_t do
    if receiver[lane].mode = IN_SEGMENT then
      if receiver[lane].segment.source = source & receiver[lane].segment.sequence = sequence then
        return true;
      end;
    end;
    for i: 0..HOLD_DEPTH - 1 do
      if i < receiver[lane].held then
        if receiver[lane].hold[i].segment.source = source
         & receiver[lane].hold[i].segment.sequence = sequence then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function first_of_source(lane: lane_t; position: 0..HOLD_DEPTH - 1): boolean;
begin
  if position >= receiver[lane].held then
    return false;
  end;
  for i: 0..HOLD_DEPTH - 1 do
    if i < position then
      if receiver[lane].hold[i].segment.source = receiver[lane].hold[position].segment.source then
        return false;
      end;
    end;
  end;
  return true;
end;

function merge_enabled(lane: lane_t; position: 0..HOLD_DEPTH - 1): boolean;
var
  source: source_t;
  distance: sequence_t;
begin
  if !first_of_source(lane, position) then
    return false;
  end;
  source := receiver[lane].hold[position].segment.source;
  distance := sequence_distance(receiver[lane].hold[position].segment.sequence, expected[source]);
  return distance = 0 | distance >= WINDOW
       | ((receiver[lane].hold[position].age >= LOSS_AGE | FAULT = 1
           | (FAULT = 5 & receiver[lane].hold[position].age = LOSS_AGE - 1))
          & !far_end_has(source, expected[source]));
end;

-- the merge runs ahead of the receivers
function merge_pending(): boolean;
begin
  return exists lane: lane_t do exists position: 0..HOLD_DEPTH - 1 do merge_enabled(lane, position) end end;
end;

-- a segment is lost only once the far end has recovered from the last loss
function merge_settled(): boolean;
begin
  for source: source_t do
    for sequence: sequence_t do
      if ghost[source][sequence] = LOST then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure resolve(source: source_t; sequence: sequence_t; expect: ghost_state_t);
begin
  if sequence != oldest[source] then
    error "segment resolved out of order";
  end;
  if ghost[source][sequence] != expect then
    if expect = SENT then
      error "segment delivered that is not in flight";
    else
      error "segment declared lost that is still in flight";
    end;
  end;
  ghost[source][sequence] := UNUSED;
  oldest[source] := sequence_after(oldest[source]);
  expected[source] := sequence_after(expected[source]);
end;

procedure accept(segment: segment_t);
begin
  resolve(segment.source, segment.sequence, SENT);

  switch packet_state[segment.source]
  case BETWEEN:
    if !segment.first then
      error "segment of a packet whose start was not delivered";
    end;
  case INSIDE:
    if segment.first then
      error "packet started before the previous one ended";
    end;
  case DISCARD:
    cover "packet after a discarded one delivered" segment.first;
  endswitch;

  if segment.first then
    packet_state[segment.source] := INSIDE;
  end;
  if segment.last then
    packet_state[segment.source] := BETWEEN;
  end;
end;

ruleset lane: lane_t; lose: boolean do
  rule "far end takes a chunk"
    part != FIFO & wire_count[lane] > 0 & !merge_pending()
    & (!lose
       | (part = LANE & wire[lane][0].kind = FRAME_HEADER)
       | (part = MERGE & receiver[lane].mode != DROP & wire[lane][0].kind != IDLE & merge_settled()))
  ==>
  var
    chunk: chunk_t;
    start_age: age_t;
  begin
    chunk := wire[lane][0];
    start_age := wire_count[lane] - wire_count[1 - lane];
    for i: 0..WIRE_DEPTH - 2 do
      wire[lane][i] := wire[lane][i + 1];
    end;
    undefine wire[lane][WIRE_DEPTH - 1];
    wire_count[lane] := wire_count[lane] - 1;
    if part = MERGE then
      age_other_lane(lane);
    end;

    switch receiver[lane].mode
    case SYNC:
      switch chunk.kind
      case FRAME_HEADER:
        if lose then
          lose_codeword(lane);
        elsif chunk.offset != 0 then
          error "frame header offset set while no segment runs in";
        end;
      case SEGMENT_HEADER:
        if lose then
          -- header lost, the rest of the segment goes unseen
          mark_lost(chunk.segment.source, chunk.segment.sequence);
          receiver[lane].mode := DROP;
          receiver[lane].count := chunk.segment.length;
        else
          receiver[lane].mode := IN_SEGMENT;
          receiver[lane].segment := chunk.segment;
          receiver[lane].received := 0;
          receiver[lane].age := start_age;
        end;
      case SEGMENT_DATA:
        error "segment data where a segment header or idle was expected";
      case IDLE:
      endswitch;

    case IN_SEGMENT:
      switch chunk.kind
      case FRAME_HEADER:
        if lose then
          lose_codeword(lane);
        elsif chunk.offset != receiver[lane].segment.length - receiver[lane].received then
          error "frame header offset differs from the segment that runs in";
        end;
      case SEGMENT_HEADER:
        error "segment header inside a segment";
      case SEGMENT_DATA:
        if chunk.segment.source != receiver[lane].segment.source
         | chunk.segment.sequence != receiver[lane].segment.sequence
         | chunk.index != receiver[lane].received then
          error "segment data of another segment";
        end;
        receiver[lane].received := receiver[lane].received + 1;
        if lose then
          receiver[lane].count := receiver[lane].segment.length - receiver[lane].received;
          segment_cut(lane);
          leave_segment(lane);
          if receiver[lane].count = 0 then
            receiver[lane].mode := SYNC;
            undefine receiver[lane].count;
          else
            receiver[lane].mode := DROP;
          end;
        elsif receiver[lane].received = receiver[lane].segment.length then
          segment_complete(lane);
        end;
      case IDLE:
        error "idle inside a segment";
      endswitch;

    case DROP:
      if part = LANE then
        switch chunk.kind
        case FRAME_HEADER:
          error "frame header inside a lost codeword";
        case SEGMENT_HEADER:
          mark_lost(chunk.segment.source, chunk.segment.sequence);
          lane_skip_lost();
        case SEGMENT_DATA, IDLE:
        endswitch;
        receiver[lane].count := receiver[lane].count - 1;
        if receiver[lane].count = 0 then
          receiver[lane].mode := HUNT;
          undefine receiver[lane].count;
        end;
      else
        if chunk.kind != SEGMENT_DATA then
          error "lost segment shorter than its header said";
        end;
        receiver[lane].count := receiver[lane].count - 1;
        if receiver[lane].count = 0 then
          receiver[lane].mode := SYNC;
          undefine receiver[lane].count;
        end;
      end;

    case HUNT:
      if chunk.kind != FRAME_HEADER then
        error "payload while hunting for a frame header";
      end;
      if lose then
        lose_codeword(lane);
      elsif chunk.offset = 0 then
        cover "resynchronized at a frame that nothing runs into" true;
        receiver[lane].mode := SYNC;
      else
        cover "resynchronized past a segment that runs in" true;
        receiver[lane].mode := SKIP;
        receiver[lane].count := chunk.offset;
      end;

    case SKIP:
      if chunk.kind != SEGMENT_DATA then
        error "skipped something other than the data that runs in";
      end;
      receiver[lane].count := receiver[lane].count - 1;
      if receiver[lane].count = 0 then
        receiver[lane].mode := SYNC;
        undefine receiver[lane].count;
      end;
    endswitch;
    renumber_sequences();
  end;
endruleset;

ruleset lane: lane_t; position: 0..HOLD_DEPTH - 1 do
  rule "far end merges a held segment"
    part = MERGE & merge_enabled(lane, position)
  ==>
  var
    entry: held_t;
    source: source_t;
    distance: sequence_t;
  begin
    entry := receiver[lane].hold[position];
    source := entry.segment.source;
    distance := sequence_distance(entry.segment.sequence, expected[source]);
    if distance >= WINDOW then
      error "held segment outside the window";
    end;

    if distance = 0 then
      cover "held segment merged after waiting for the other lane" entry.age > 0 & !entry.lost;
      if entry.lost then
        cover "loss known from a segment cut short" true;
        resolve(source, entry.segment.sequence, LOST);
        packet_state[source] := DISCARD;
      else
        accept(entry.segment);
      end;
      hold_remove(lane, position);
    else
      -- a later segment of this source has waited long enough
      cover "loss declared after the wait" true;
      resolve(source, expected[source], LOST);
      packet_state[source] := DISCARD;
    end;
    renumber_sequences();
  end;
endruleset;


-- command FIFO helpers

function bit_of(value: pointer_t; position: 0..POINTER_BITS - 1): 0..1;
begin
  return (value >> position) % 2;
end;

function gray_encode(value: pointer_t): pointer_t;
var
  result: pointer_t;
begin
  result := 0;
  for i: 0..POINTER_BITS - 1 do
    if i = POINTER_BITS - 1 then
      result := result + bit_of(value, i) * (1 << i);
    elsif bit_of(value, i) != bit_of(value, i + 1) then
      result := result + (1 << i);
    end;
  end;
  return result;
end;

function gray_decode(code: pointer_t): pointer_t;
var
  result: pointer_t;
  running: 0..1;
begin
  result := 0;
  running := 0;
  for i: 0..POINTER_BITS - 1 do
    running := (running + bit_of(code, POINTER_BITS - 1 - i)) % 2;
    result := result + running * (1 << (POINTER_BITS - 1 - i));
  end;
  return result;
end;

-- a synchronizer's first stage takes each bit that changed since the last
-- edge from either side, so a multi-bit jump can be caught half way
function mask_fits(now: pointer_t; before: pointer_t; fresh: boolean; mask: pointer_t): boolean;
begin
  for i: 0..POINTER_BITS - 1 do
    if bit_of(mask, i) = 1 & (!fresh | bit_of(now, i) = bit_of(before, i)) then
      return false;
    end;
  end;
  return true;
end;

function sample(now: pointer_t; before: pointer_t; mask: pointer_t): pointer_t;
var
  result: pointer_t;
begin
  result := 0;
  for i: 0..POINTER_BITS - 1 do
    if bit_of(mask, i) = 1 then
      result := result + bit_of(before, i) * (1 << i);
    else
      result := result + bit_of(now, i) * (1 << i);
    end;
  end;
  return result;
end;

function pointer_distance(later: pointer_t; earlier: pointer_t): pointer_t;
begin
  return (later - earlier + POINTER_MOD) % POINTER_MOD;
end;

function read_side_running(): boolean;
begin
  return !core_pin & read_release = 0;
end;

function write_side_running(): boolean;
begin
  return !core_pin & write_release = 0;
end;

function receiver_running(): boolean;
begin
  return !bc_pin & bc_release = 0;
end;


-- command scoreboard, identifiers kept relative to the oldest live one

procedure renumber();
var
  shift: id_t;
  states: array [id_t] of command_state_t;
begin
  shift := 0;
  while shift < next_id & command_state[shift] = FREE do
    shift := shift + 1;
  end;
  if shift = 0 then
    return;
  end;
  states := command_state;
  for id: id_t do
    if id + shift < ID_MOD then
      command_state[id] := states[id + shift];
    else
      command_state[id] := FREE;
    end;
  end;
  -- an entry older than every live command can only be read in error
  for slot: 0..DEPTH - 1 do
    if !isundefined(memory[slot]) then
      if memory[slot] >= shift then
        memory[slot] := memory[slot] - shift;
      else
        memory[slot] := ID_MOD - 1;
      end;
    end;
  end;
  next_id := next_id - shift;
end;

procedure command_written(slot: 0..DEPTH - 1);
begin
  if next_id = ID_MOD - 1 then
    error "command identifiers too few for this model";
  end;
  memory[slot] := next_id;
  command_state[next_id] := PENDING;
  next_id := next_id + 1;
end;

procedure command_read(slot: 0..DEPTH - 1);
var
  id: id_t;
begin
  if isundefined(memory[slot]) then
    error "stale FIFO entry read, a command replayed or invented";
  end;
  id := memory[slot];
  cover "command read before its reset was seen" command_state[id] = DROPPABLE;
  if command_state[id] = FREE then
    error "command read after it was dropped";
  end;
  for earlier: id_t do
    if earlier < id then
      if command_state[earlier] = PENDING then
        error "command lost without a reset";
      end;
      command_state[earlier] := FREE;
    end;
  end;
  command_state[id] := FREE;
  offer_valid := true;
  offer_id := id;
  undefine memory[slot];
end;

procedure command_flushed(slot: 0..DEPTH - 1);
begin
  if !isundefined(memory[slot]) then
    cover "flush dropped a command" true;
    if command_state[memory[slot]] = PENDING then
      error "command written after a reset was flushed";
    end;
    command_state[memory[slot]] := FREE;
    undefine memory[slot];
  end;
end;


-- FIFO rules

ruleset mask: pointer_t; meta: boolean; ready: boolean do
  rule "core_clk edge"
    part = FIFO & core_edges < 2
    & mask_fits(gray_encode(write_pointer), write_gray_before, write_fresh, mask)
    & (!meta | bc_pin_fresh)
    & (!ready | offer_valid)
  ==>
  var
    sampled: pointer_t;
    old_gray: pointer_t;
    target: pointer_t;
    was_flushing: boolean;
    was_offered: boolean;
    was_id: id_t;
  begin
    sampled := sample(gray_encode(write_pointer), write_gray_before, mask);
    cover "write pointer sampled while it changed" mask != 0;
    was_offered := offer_valid;
    if offer_valid then
      was_id := offer_id;
    end;

    if core_pin & core_held < RESET_HOLD then
      core_held := core_held + 1;
    end;

    if read_side_running() then
      old_gray := gray_encode(read_pointer);
      was_flushing := bc_reset_sync[SYNC_STAGES];

      -- bridge handshake
      if offer_valid & ready then
        offer_valid := false;
        undefine offer_id;
      end;

      target := gray_decode(write_sync[SYNC_STAGES]);
      if bc_reset_sync[SYNC_STAGES] & FAULT != 3 then
        cover "offered command kept through a bc_rst_n flush" offer_valid;
        while read_pointer != target do
          command_flushed(read_pointer % DEPTH);
          read_pointer := (read_pointer + 1) % POINTER_MOD;
        end;
        if FAULT = 4 then
          offer_valid := false;
          undefine offer_id;
        end;
      elsif !offer_valid & read_pointer != target then
        command_read(read_pointer % DEPTH);
        read_pointer := (read_pointer + 1) % POINTER_MOD;
      end;

      -- synchronizers
      write_sync[2] := write_sync[1];
      write_sync[1] := sampled;
      bc_reset_sync[2] := bc_reset_sync[1];
      if meta then
        bc_reset_sync[1] := !bc_pin;
      else
        bc_reset_sync[1] := bc_pin;
      end;

      if gray_encode(read_pointer) != old_gray then
        read_gray_before := old_gray;
        read_fresh := true;
      end;

      -- whatever the flush left behind must never be read, unless a new
      -- reset came before the old one was seen to end
      if was_flushing & !bc_reset_sync[SYNC_STAGES] & !bc_pin then
        for id: id_t do
          if command_state[id] = DROPPABLE then
            command_state[id] := FREE;
          end;
        end;
      end;
    elsif !core_pin then
      read_release := read_release - 1;
    end;

    if was_offered & !ready & !(offer_valid & offer_id = was_id) then
      error "offered command withdrawn before it was taken";
    end;

    write_fresh := false;
    bc_pin_fresh := false;
    core_edges := core_edges + 1;
    renumber();
  end;
endruleset;

ruleset mask: pointer_t; arrive: boolean do
  rule "bc_clk edge"
    part = FIFO & core_edges >= 1
    & mask_fits(gray_encode(read_pointer), read_gray_before, read_fresh, mask)
    & (!arrive | (receiver_running() & receiver_gap = 0 & write_side_running()))
  ==>
  var
    sampled: pointer_t;
    old_gray: pointer_t;
  begin
    sampled := sample(gray_encode(read_pointer), read_gray_before, mask);
    cover "read pointer caught half way through a multi-bit jump" mask != 0 & sampled != read_gray_before & sampled != gray_encode(read_pointer);

    if bc_pin & bc_held < RESET_HOLD then
      bc_held := bc_held + 1;
    end;

    if write_side_running() then
      -- a command that finds the FIFO full is dropped and counted
      cover "command dropped on a full FIFO" arrive & pointer_distance(write_pointer, gray_decode(read_sync[SYNC_STAGES])) = DEPTH;
      if arrive & pointer_distance(write_pointer, gray_decode(read_sync[SYNC_STAGES])) < DEPTH then
        command_written(write_pointer % DEPTH);
        old_gray := gray_encode(write_pointer);
        write_pointer := (write_pointer + 1) % POINTER_MOD;
        write_gray_before := old_gray;
        write_fresh := true;
      end;
      read_sync[2] := read_sync[1];
      read_sync[1] := sampled;
    elsif !core_pin then
      write_release := write_release - 1;
    end;

    if receiver_running() & receiver_gap > 0 then
      receiver_gap := receiver_gap - 1;
    elsif !bc_pin & bc_release > 0 then
      bc_release := bc_release - 1;
      if bc_release = 0 then
        receiver_gap := RECEIVER_GAP - 1;
      end;
    end;

    read_fresh := false;
    core_edges := 0;
  end;
endruleset;

rule "bc_rst_n asserted"
  part = FIFO & !bc_pin
==>
begin
  bc_pin := true;
  bc_held := 0;
  bc_release := 0;
  receiver_gap := 0;
  bc_pin_fresh := true;
  for id: id_t do
    if command_state[id] = PENDING then
      command_state[id] := DROPPABLE;
    end;
  end;
  if FAULT = 3 then
    -- textbook reset of the write side on its own reset
    write_pointer := 0;
    read_sync[1] := 0;
    read_sync[2] := 0;
  end;
end;

rule "bc_rst_n released"
  part = FIFO & bc_pin & bc_held = RESET_HOLD
==>
begin
  bc_pin := false;
  bc_release := SYNC_STAGES;
  bc_pin_fresh := true;
end;

rule "core_rst_n asserted"
  part = FIFO & !core_pin
==>
var
  old_gray: pointer_t;
begin
  cover "core_rst_n during bc_rst_n" bc_pin;
  cover "core_rst_n with a command offered" offer_valid;
  core_pin := true;
  core_held := 0;
  read_release := 0;
  write_release := 0;

  old_gray := gray_encode(write_pointer);
  if old_gray != 0 then
    write_gray_before := old_gray;
    write_fresh := true;
  end;
  write_pointer := 0;
  read_sync[1] := 0;
  read_sync[2] := 0;

  old_gray := gray_encode(read_pointer);
  if old_gray != 0 then
    read_gray_before := old_gray;
    read_fresh := true;
  end;
  read_pointer := 0;
  write_sync[1] := 0;
  write_sync[2] := 0;
  bc_reset_sync[1] := false;
  bc_reset_sync[2] := false;
  offer_valid := false;
  undefine offer_id;

  -- the FIFO's storage has no reset, but nothing in it may be read again
  for slot: 0..DEPTH - 1 do
    undefine memory[slot];
  end;
  for id: id_t do
    command_state[id] := FREE;
  end;
  next_id := 0;
end;

rule "core_rst_n released"
  part = FIFO & core_pin & core_held = RESET_HOLD
==>
begin
  core_pin := false;
  read_release := SYNC_STAGES;
  write_release := SYNC_STAGES;
end;


-- start states

procedure link_start();
begin
  slot := 0;
  for source: source_t do
    next_sequence[source] := 0;
    packet_left[source] := 0;
    expected[source] := 0;
    oldest[source] := 0;
    packet_state[source] := BETWEEN;
    for sequence: sequence_t do
      ghost[source][sequence] := UNUSED;
    end;
  end;
  for lane: lane_t do
    sender[lane].busy := false;
    sender[lane].queued := false;
    wire_count[lane] := 0;
    receiver[lane].mode := SYNC;
    receiver[lane].held := 0;
  end;
end;

startstate "one lane with frames"
begin
  undefine part;
  part := LANE;
  link_start();
end;

startstate "two lanes merged"
begin
  undefine part;
  part := MERGE;
  link_start();
end;

startstate "command FIFO"
begin
  undefine part;
  part := FIFO;
  core_edges := 1;
  bc_pin := false;
  bc_held := 0;
  bc_release := 0;
  receiver_gap := 0;
  core_pin := false;
  core_held := 0;
  read_release := 0;
  write_release := 0;
  write_pointer := 0;
  read_sync[1] := 0;
  read_sync[2] := 0;
  read_pointer := 0;
  write_sync[1] := 0;
  write_sync[2] := 0;
  bc_reset_sync[1] := false;
  bc_reset_sync[2] := false;
  offer_valid := false;
  write_gray_before := 0;
  write_fresh := false;
  read_gray_before := 0;
  read_fresh := false;
  bc_pin_fresh := false;
  next_id := 0;
  for id: id_t do
    command_state[id] := FREE;
  end;
end;

-- properties

liveness "every segment sent is resolved"
  part = FIFO | forall source: source_t do oldest[source] = next_sequence[source] end;

liveness "every command written is taken or dropped"
  part != FIFO | next_id = 0;
