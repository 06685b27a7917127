-- Grant pipeline: scheduler, read-ahead buffers and lane gearboxes, cycle by cycle

const
  -- selects one deliberately broken rule, 0 for the design as specified
  FAULT: 0;

  STREAMS: 2;
  WORD_BYTES: 8;
  LANE_BYTES: 5;
  HEADER_BYTES: 4;
  PARITY_BYTES: 16;

  -- scaled from 8 words a segment and 16 in the read-ahead buffer
  SEGMENT_WORDS: 2;
  BUFFER_WORDS: 2 * SEGMENT_WORDS;
  SHORT_PACKET: 2;
  LONG_PACKET: 2;
  DESCRIPTORS: 3;
  BANK_WORDS: 2;

  -- read address, SRAM, capture and channel registers
  BANK_STAGES: 4;

  -- grant register and stream mux register ahead of the gearbox, then
  -- scrambler, encoder data and lane output registers after it
  GRANT_TO_GEARBOX: 2;
  GEARBOX_TO_OUTPUT: 3;
  HEADER_BOUND: 11;
  DUE_LIMIT: HEADER_BOUND - GEARBOX_TO_OUTPUT;

  -- scaled from 51 cycles, same header and parity
  FRAME_CYCLES: 8;
  PAYLOAD_BYTES: FRAME_CYCLES * LANE_BYTES - HEADER_BYTES - PARITY_BYTES;

  QUEUE: 5;
  SEGMENT_BYTES: HEADER_BYTES + SEGMENT_WORDS * WORD_BYTES;

  -- credits in units of 4 bytes, quantum 16 times the weight in bytes
  CREDIT_UNIT: 4;
  WEIGHT_0: 1;
  WEIGHT_1: 1;
  CREDIT_MAX: 4;
  CREDIT_MIN: 1 - SEGMENT_BYTES / CREDIT_UNIT;

type
  stream_t: 0..STREAMS - 1;
  lane_t: 0..1;
  choice_t: 0..STREAMS;
  position_t: 0..BUFFER_WORDS;
  words_t: 1..SEGMENT_WORDS;
  packet_t: 0..LONG_PACKET;
  credit_t: CREDIT_MIN..CREDIT_MAX;
  frame_t: 0..FRAME_CYCLES - 1;
  age_t: 0..DUE_LIMIT;

  segment_t: record
    stream: stream_t;
    next: position_t;
    words: words_t;
    read: 0..SEGMENT_WORDS;
    emitted: 0..SEGMENT_BYTES;
    age: age_t;
  end;

  lane_state_t: record
    queue: array [0..QUEUE - 1] of segment_t;
    count: 0..QUEUE;
  end;

  -- word positions count from the oldest word not yet taken by a lane
  stream_state_t: record
    descriptors: array [0..DESCRIPTORS - 1] of packet_t;
    committed: 0..DESCRIPTORS;
    packet_left: packet_t;
    bank: 0..BANK_WORDS;
    pipeline: array [1..BANK_STAGES] of boolean;
    filled: position_t;
    issued: 0..BUFFER_WORDS + BANK_STAGES;
    granted: position_t;
    taken: array [0..BUFFER_WORDS - 1] of boolean;
    credit: credit_t;
  end;

var
  frame: frame_t;
  pointer: stream_t;
  lanes: array [lane_t] of lane_state_t;
  streams: array [stream_t] of stream_state_t;
  committed_now: boolean;


-- frame and lane timing

function capacity(cycle: frame_t): 0..LANE_BYTES;
var
  low: 0..FRAME_CYCLES * LANE_BYTES;
  high: 0..FRAME_CYCLES * LANE_BYTES;
begin
  low := cycle * LANE_BYTES;
  high := low + LANE_BYTES;
  if low < HEADER_BYTES then
    low := HEADER_BYTES;
  end;
  if high > HEADER_BYTES + PAYLOAD_BYTES then
    high := HEADER_BYTES + PAYLOAD_BYTES;
  end;
  if high <= low then
    return 0;
  end;
  return high - low;
end;

function queued_bytes(lane: lane_t): 0..QUEUE * SEGMENT_BYTES;
var
  total: 0..QUEUE * SEGMENT_BYTES;
begin
  total := 0;
  for i: 0..QUEUE - 1 do
    if i < lanes[lane].count then
      total := total + HEADER_BYTES + lanes[lane].queue[i].words * WORD_BYTES
             - lanes[lane].queue[i].emitted;
    end;
  end;
  return total;
end;

-- cycles from now until the gearbox emits byte `extra` of a segment granted
-- now; every segment, queued or new, reaches the gearbox only
-- GRANT_TO_GEARBOX cycles after its own grant
function reach(lane: lane_t; extra: 0..SEGMENT_BYTES): 0..DUE_LIMIT + FRAME_CYCLES;
var
  left: array [0..QUEUE - 1] of 0..SEGMENT_BYTES;
  front: 0..QUEUE;
  room: 0..LANE_BYTES;
  own: 0..SEGMENT_BYTES;
  used: 0..SEGMENT_BYTES;
  ready: boolean;
begin
  for i: 0..QUEUE - 1 do
    if i < lanes[lane].count then
      left[i] := HEADER_BYTES + lanes[lane].queue[i].words * WORD_BYTES - lanes[lane].queue[i].emitted;
    else
      left[i] := 0;
    end;
  end;
  front := 0;
  own := 0;
  for cycle: 0..DUE_LIMIT + FRAME_CYCLES do
    room := capacity((frame + cycle) % FRAME_CYCLES);
    if FAULT = 3 & room = 0 then
      room := LANE_BYTES;
    end;
    ready := true;
    while room > 0 & front < lanes[lane].count & ready do
      if lanes[lane].queue[front].emitted = 0
       & lanes[lane].queue[front].age + cycle < GRANT_TO_GEARBOX & FAULT != 4 then
        ready := false;
      else
        used := room;
        if left[front] < used then
          used := left[front];
        end;
        left[front] := left[front] - used;
        room := room - used;
        if left[front] = 0 then
          front := front + 1;
        end;
      end;
    end;
    if ready & front = lanes[lane].count & cycle >= GRANT_TO_GEARBOX & room > 0 then
      if extra < own + room then
        return cycle;
      end;
      own := own + room;
    end;
  end;
  return DUE_LIMIT + FRAME_CYCLES;
end;

function lane_asks(lane: lane_t): boolean;
begin
  return reach(lane, 0) <= DUE_LIMIT;
end;


-- read side

function inflight(stream: stream_t): position_t;
var
  total: position_t;
begin
  total := 0;
  for stage: 1..BANK_STAGES do
    if streams[stream].pipeline[stage] then
      total := total + 1;
    end;
  end;
  return total;
end;

-- first cycle from now in which a lane can read the word at this position
function arrival(stream: stream_t; position: position_t): 0..BUFFER_WORDS + BANK_STAGES + 1;
var
  order: position_t;
begin
  if position < streams[stream].filled then
    return 0;
  end;
  if position < streams[stream].issued then
    order := streams[stream].filled;
    for stage := BANK_STAGES to 1 by -1 do
      if streams[stream].pipeline[stage] then
        if order = position then
          return BANK_STAGES - stage + 1;
        end;
        order := order + 1;
      end;
    end;
  end;
  return position - streams[stream].issued + BANK_STAGES + 1;
end;


-- scheduler

function has_data(stream: stream_t): boolean;
begin
  return streams[stream].packet_left > 0 | streams[stream].committed > 0;
end;

function segment_words(stream: stream_t): words_t;
var
  left: packet_t;
begin
  left := streams[stream].packet_left;
  if left = 0 then
    left := streams[stream].descriptors[0];
  end;
  if left > SEGMENT_WORDS then
    return SEGMENT_WORDS;
  end;
  return left;
end;

-- the segment's first word must reach the read-ahead buffer before the
-- lane's stream mux reads it for the gearbox, and the rest follow at one
-- word a cycle because the buffer has room for the whole segment
function eligible(stream: stream_t; lane: lane_t; need: 0..DUE_LIMIT + FRAME_CYCLES): boolean;
var
  words: words_t;
  first: position_t;
begin
  if !has_data(stream) then
    return false;
  end;
  words := segment_words(stream);
  first := streams[stream].granted;
  if first + words > BUFFER_WORDS then
    return false;
  end;
  if FAULT = 1 & lane = 1 then
    return true;
  end;
  return arrival(stream, first) + 1 <= need;
end;

function quantum(stream: stream_t): credit_t;
begin
  if stream = 0 then
    return WEIGHT_0 * 16 / CREDIT_UNIT;
  end;
  return WEIGHT_1 * 16 / CREDIT_UNIT;
end;

function pick(lane: lane_t; need: 0..DUE_LIMIT + FRAME_CYCLES): choice_t;
var
  stream: stream_t;
begin
  for step: 0..STREAMS - 1 do
    stream := (pointer + step) % STREAMS;
    if eligible(stream, lane, need) & streams[stream].credit > 0 then
      return stream;
    end;
  end;
  return STREAMS;
end;

procedure grant(lane: lane_t; var granted_now: choice_t);
var
  winner: choice_t;
  any: boolean;
  segment: segment_t;
  left: packet_t;
  need: 0..DUE_LIMIT + FRAME_CYCLES;
begin
  need := reach(lane, HEADER_BYTES);
  any := false;
  for stream: stream_t do
    if eligible(stream, lane, need) then
      any := true;
    end;
  end;
  if !any then
    return;
  end;

  winner := pick(lane, need);
  if winner = STREAMS then
    for stream: stream_t do
      if has_data(stream) then
        if streams[stream].credit + quantum(stream) > CREDIT_MAX then
          streams[stream].credit := CREDIT_MAX;
        else
          streams[stream].credit := streams[stream].credit + quantum(stream);
        end;
      else
        streams[stream].credit := quantum(stream);
      end;
    end;
    winner := pick(lane, need);
    cover "eligible data left waiting after a refill" winner = STREAMS;
    if winner = STREAMS then
      return;
    end;
  end;

  if lanes[lane].count = QUEUE then
    error "lane queue too short for this model";
  end;
  cover "segment granted with its first word still in the bank pipeline"
        streams[winner].granted >= streams[winner].filled;
  segment.stream := winner;
  segment.words := segment_words(winner);
  segment.next := streams[winner].granted;
  segment.read := 0;
  segment.emitted := 0;
  segment.age := 0;
  lanes[lane].queue[lanes[lane].count] := segment;
  lanes[lane].count := lanes[lane].count + 1;

  streams[winner].granted := streams[winner].granted + segment.words;
  left := streams[winner].packet_left;
  if left = 0 then
    left := streams[winner].descriptors[0];
    for i: 0..DESCRIPTORS - 1 do
      if i + 1 < DESCRIPTORS then
        streams[winner].descriptors[i] := streams[winner].descriptors[(i + 1) % DESCRIPTORS];
      end;
    end;
    streams[winner].descriptors[DESCRIPTORS - 1] := 0;
    streams[winner].committed := streams[winner].committed - 1;
  end;
  streams[winner].packet_left := left - segment.words;
  streams[winner].credit := streams[winner].credit
                          - (HEADER_BYTES + segment.words * WORD_BYTES) / CREDIT_UNIT;
  pointer := (winner + 1) % STREAMS;
  cover "both lanes granted one stream in a cycle" lane = 1 & granted_now = winner;
  if lane = 0 then
    granted_now := winner;
  end;
end;


-- gearbox: emits this cycle's payload bytes from words read in earlier cycles

procedure emit(lane: lane_t);
var
  room: 0..LANE_BYTES;
  index: 0..QUEUE;
  take: 0..LANE_BYTES;
  have: 0..SEGMENT_BYTES;
  left: 0..SEGMENT_BYTES;
begin
  room := capacity(frame);
  index := 0;
  while room > 0 & index < lanes[lane].count do
    alias segment: lanes[lane].queue[index] do
      if segment.emitted = 0 then
        if segment.age < GRANT_TO_GEARBOX then
          return;
        end;
        if segment.age + GEARBOX_TO_OUTPUT > HEADER_BOUND then
          error "segment header leaves more than 11 cycles after its grant";
        end;
        cover "header leaves exactly 11 cycles after its grant" segment.age + GEARBOX_TO_OUTPUT = HEADER_BOUND;
        undefine segment.age;
      end;
      left := HEADER_BYTES + segment.words * WORD_BYTES - segment.emitted;
      have := HEADER_BYTES + segment.read * WORD_BYTES - segment.emitted;
      take := room;
      if left < take then
        take := left;
      end;
      if have < take then
        error "segment data not there, an idle byte would fall inside the segment";
      end;
      cover "segment runs on across the parity cycles" segment.emitted > 0 & capacity((frame + FRAME_CYCLES - 1) % FRAME_CYCLES) = 0;
      segment.emitted := segment.emitted + take;
      room := room - take;
    end;
    index := index + 1;
  end;
end;

-- stage 1: each lane reads at most one word a cycle for its segments, in order
procedure read_word(lane: lane_t; var read_from: choice_t);
var
  stream: stream_t;
  position: position_t;
begin
  for i: 0..QUEUE - 1 do
    if i < lanes[lane].count then
      alias segment: lanes[lane].queue[i] do
        if segment.read < segment.words then
          if segment.emitted = 0 then
            if segment.age < 1 then
              return;
            end;
          end;
          stream := segment.stream;
          position := segment.next;
          if position >= streams[stream].filled then
            return;
          end;
          if streams[stream].taken[position] then
            error "read-ahead word taken twice";
          end;
          streams[stream].taken[position] := true;
          cover "both lanes read one stream in a cycle" lane = 1 & read_from = stream;
          if lane = 0 then
            read_from := stream;
          end;
          segment.read := segment.read + 1;
          if segment.read = segment.words then
            undefine segment.next;
          else
            segment.next := position + 1;
          end;
          return;
        end;
      end;
    end;
  end;
end;

procedure retire(lane: lane_t);
begin
  while lanes[lane].count > 0
      & lanes[lane].queue[0].emitted = HEADER_BYTES + lanes[lane].queue[0].words * WORD_BYTES do
    for i: 0..QUEUE - 2 do
      lanes[lane].queue[i] := lanes[lane].queue[i + 1];
    end;
    undefine lanes[lane].queue[QUEUE - 1];
    lanes[lane].count := lanes[lane].count - 1;
  end;
end;

procedure read_side(stream: stream_t);
var
  occupied: 0..BUFFER_WORDS + BANK_STAGES;
begin
  alias state: streams[stream] do
    -- channel register into the read-ahead buffer
    if state.pipeline[BANK_STAGES] then
      if state.filled = BUFFER_WORDS then
        error "read-ahead buffer overflow";
      end;
      state.filled := state.filled + 1;
    end;
    for stage := BANK_STAGES to 2 by -1 do
      state.pipeline[stage] := state.pipeline[stage - 1];
    end;
    state.pipeline[1] := false;

    -- next read address, counting words still in the bank pipeline
    occupied := state.issued;
    if FAULT = 2 then
      occupied := 0;
    end;
    if state.bank > 0 & occupied < BUFFER_WORDS then
      state.pipeline[1] := true;
      state.issued := state.issued + 1;
      state.bank := state.bank - 1;
    end;

    -- a word is freed once every older word has been taken
    while state.filled > 0 & state.taken[0] do
      for position: 0..BUFFER_WORDS - 2 do
        state.taken[position] := state.taken[position + 1];
      end;
      state.taken[BUFFER_WORDS - 1] := false;
      state.filled := state.filled - 1;
      state.issued := state.issued - 1;
      if state.granted = 0 then
        error "word taken that no lane was granted";
      end;
      state.granted := state.granted - 1;
      for lane: lane_t do
        for i: 0..QUEUE - 1 do
          if i < lanes[lane].count then
            if lanes[lane].queue[i].stream = stream
             & lanes[lane].queue[i].read < lanes[lane].queue[i].words then
              if lanes[lane].queue[i].next = 0 then
                error "word freed before its lane read it";
              end;
              lanes[lane].queue[i].next := lanes[lane].queue[i].next - 1;
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure commit(stream: stream_t; words: packet_t);
begin
  alias state: streams[stream] do
    state.descriptors[state.committed] := words;
    state.committed := state.committed + 1;
    state.bank := state.bank + words;
  end;
end;

function can_commit(stream: stream_t; words: packet_t): boolean;
begin
  return words = 0
       | ((words = SHORT_PACKET | words = LONG_PACKET)
          & streams[stream].committed < DESCRIPTORS
          & streams[stream].bank + inflight(stream) + words <= BANK_WORDS);
end;


-- one core_clk cycle

rule "core_clk cycle"
  true
==>
var
  granted_now: choice_t;
  read_from: choice_t;
begin
  -- lane 0 is decided first, lane 1 on the state it left
  granted_now := STREAMS;
  for lane: lane_t do
    if lane_asks(lane) then
      grant(lane, granted_now);
    end;
  end;

  read_from := STREAMS;
  for lane: lane_t do
    emit(lane);
    read_word(lane, read_from);
  end;

  for stream: stream_t do
    read_side(stream);
  end;

  for lane: lane_t do
    retire(lane);
    for i: 0..QUEUE - 1 do
      if i < lanes[lane].count then
        if lanes[lane].queue[i].emitted = 0 then
          if lanes[lane].queue[i].age = DUE_LIMIT then
            error "segment header leaves more than 11 cycles after its grant";
          end;
          lanes[lane].queue[i].age := lanes[lane].queue[i].age + 1;
        end;
      end;
    end;
  end;

  frame := (frame + 1) % FRAME_CYCLES;
  committed_now := false;
end;

-- the ingress ends at most one packet a cycle, seen by the scheduler in the
-- next cycle
ruleset stream: stream_t; words: SHORT_PACKET..LONG_PACKET do
  rule "packet committed"
    !committed_now & can_commit(stream, words)
  ==>
  begin
    commit(stream, words);
    committed_now := true;
  end;
endruleset;


startstate
begin
  frame := 0;
  pointer := 0;
  committed_now := false;
  for lane: lane_t do
    lanes[lane].count := 0;
  end;
  for stream: stream_t do
    alias state: streams[stream] do
      for i: 0..DESCRIPTORS - 1 do
        state.descriptors[i] := 0;
      end;
      state.committed := 0;
      state.packet_left := 0;
      state.bank := 0;
      for stage: 1..BANK_STAGES do
        state.pipeline[stage] := false;
      end;
      state.filled := 0;
      state.issued := 0;
      state.granted := 0;
      for position: 0..BUFFER_WORDS - 1 do
        state.taken[position] := false;
      end;
      state.credit := quantum(stream);
    end;
  end;
end;


invariant "a segment's words stay within the read-ahead buffer"
  forall stream: stream_t do streams[stream].granted <= BUFFER_WORDS end;

liveness "every committed packet is granted and sent"
  forall stream: stream_t do !has_data(stream) end
  & lanes[0].count = 0 & lanes[1].count = 0;
