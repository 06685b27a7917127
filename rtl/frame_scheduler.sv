// Segment scheduler: a deficit round robin over the streams and the tunnel.
// Each cycle lane 0 and then lane 1 may take a segment, lane 1 seeing the
// credits, pointer and segments that lane 0 left, and a lane asks while its
// booked bytes let a new header leave the lane within 11 cycles of the grant
// register. The signs that steer the arbitration come from the registered
// credits through comparisons of ten bits at most, and lane 1 is arbitrated
// for every outcome of lane 0 at once. Every credit and booking outcome is
// summed beside the arbitration and merely picked by the winners.
module frame_scheduler
  import packetizer_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  config_t                       core_config,
  input  logic                          config_valid,

  // head segment [0] and next segment [1] of each stream
  input  logic [STREAMS-1:0][1:0]       stream_valid,
  input  logic [STREAMS-1:0][1:0]       stream_ready,
  input  logic [STREAMS-1:0][1:0][31:0] stream_header,
  input  logic [STREAMS-1:0][1:0][3:0]  stream_slot,
  output logic [STREAMS-1:0][1:0]       stream_grant,

  // control tunnel segment, ready per lane
  input  logic                          tunnel_valid,
  input  logic [1:0]                    tunnel_ready,
  input  logic [31:0]                   tunnel_header,
  input  logic [3:0]                    tunnel_slot,
  output logic [1:0]                    tunnel_grant,

  // framers with room for another segment
  input  logic [1:0]                    lane_room,

  // frame timing shared by both framers
  output logic [5:0]                    frame_cycle,

  // grant registers towards the framers and the status counters
  output logic [1:0]                    segment_granted,
  output logic [1:0][31:0]              granted_header,
  output logic [1:0][3:0]               granted_slot
);

  localparam int SOURCES = STREAMS + 1;
  localparam int TUNNEL = STREAMS;
  localparam int CREDIT_BITS = 13;
  localparam int SUM_BITS = 15;
  localparam logic signed [SUM_BITS-1:0] CREDIT_LIMIT = 15'sd4095;
  localparam int FRAME_CYCLES = 51;
  localparam int TABLE_ENTRIES = 64;

  // payload bytes leaving the framer queue in each frame cycle
  function automatic int payload_bytes(input int cycle);
    if (cycle == 0) begin
      return 1;
    end else if (cycle <= 46) begin
      return 5;
    end else if (cycle == 47) begin
      return 4;
    end else begin
      return 0;
    end
  endfunction

  function automatic int payload_sum(input int cycle, input int count);
    int total;
    total = 0;
    for (int step = 0; step < count; step++) begin
      total = total + payload_bytes((cycle + step) % FRAME_CYCLES);
    end
    return total;
  endfunction

  // Per frame cycle: bytes drained, the booking limit of a request (a new
  // header must leave the queue within ten cycles of the decision) and the
  // bytes that drain before a newly granted segment can reach the queue. A
  // request is compared before the cycle's drain, so the limit of the
  // following cycle is stored with this cycle's drain added. The tables
  // have 64 entries, so a read by the six-bit cycle stays inside them.
  function automatic logic [TABLE_ENTRIES-1:0][7:0] drain_table();
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      drain_table[entry] = 8'(payload_bytes(entry % FRAME_CYCLES));
    end
  endfunction

  function automatic int limit_of(input int cycle);
    return payload_sum((cycle + 1) % FRAME_CYCLES, 10) - 1 + payload_bytes(cycle);
  endfunction

  function automatic logic [TABLE_ENTRIES-1:0][7:0] limit_table();
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      limit_table[entry] = 8'(limit_of(entry % FRAME_CYCLES));
    end
  endfunction

  function automatic logic [TABLE_ENTRIES-1:0][7:0] earliest_table();
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      earliest_table[entry] = 8'(payload_sum(entry % FRAME_CYCLES, 4));
    end
  endfunction

  // A segment costs its data count plus five bytes, so the tables below hold
  // the five and the drain, and a booking takes one adder per segment.
  function automatic logic [TABLE_ENTRIES-1:0][7:0] early_booking_table();
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      early_booking_table[entry] = 8'(payload_sum(entry % FRAME_CYCLES, 4) + 5 - payload_bytes(entry % FRAME_CYCLES));
    end
  endfunction

  function automatic logic [TABLE_ENTRIES-1:0][5:0] early_room_table();
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      early_room_table[entry] = 6'(limit_of(entry % FRAME_CYCLES) - 5 - payload_sum(entry % FRAME_CYCLES, 4));
    end
  endfunction

  localparam logic [TABLE_ENTRIES-1:0][7:0] DRAIN = drain_table();
  localparam logic [TABLE_ENTRIES-1:0][7:0] LIMIT = limit_table();
  localparam logic [TABLE_ENTRIES-1:0][7:0] EARLIEST = earliest_table();
  localparam logic [TABLE_ENTRIES-1:0][7:0] EARLY_BOOKING = early_booking_table();
  localparam logic [TABLE_ENTRIES-1:0][5:0] EARLY_ROOM = early_room_table();

  function automatic logic overflow(input logic signed [SUM_BITS-1:0] value);
    return (value > CREDIT_LIMIT);
  endfunction

  // lowest set bit at or after the pointer, else the lowest set bit
  function automatic logic [SOURCES-1:0] round_robin(input logic [SOURCES-1:0] candidates,
                                                     input logic [SOURCES-1:0] from_pointer);
    logic [SOURCES-1:0] upper;
    logic [SOURCES-1:0] pool;
    upper = candidates & from_pointer;
    pool = (upper != '0) ? upper : candidates;
    return pool & (~pool + 1'b1);
  endfunction

  // sources above a one-hot winner, where the pointer moves
  function automatic logic [SOURCES-1:0] above(input logic [SOURCES-1:0] winner);
    logic [SOURCES-1:0] mask;
    mask[0] = 1'b0;
    for (int source = 1; source < SOURCES; source++) begin
      mask[source] = mask[source-1] | winner[source-1];
    end
    return mask;
  endfunction

  // state
  logic [5:0]                                 cycle;
  logic [5:0]                                 next_cycle;
  logic [SOURCES-1:0]                         pointer;
  logic signed [SOURCES-1:0][CREDIT_BITS-1:0] credit;
  logic [SOURCES-1:0]                         credit_positive;
  logic [1:0][7:0]                            booked;
  logic [1:0]                                 request;

  // frame cycle constants, registered with the cycle
  logic [7:0]                                 drain;
  logic [7:0]                                 limit;
  logic [7:0]                                 earliest;
  logic [7:0]                                 lead;
  logic [7:0]                                 limit_less_five;
  logic [7:0]                                 early_booking;
  logic [5:0]                                 early_room;

  // per-source views of the segments
  logic [SOURCES-1:0]                         head_valid;
  logic [SOURCES-1:0]                         next_valid;
  logic [SOURCES-1:0]                         head_ready;
  logic [SOURCES-1:0]                         next_ready;
  logic [SOURCES-1:0]                         lane1_head_ready;
  logic [SOURCES-1:0][31:0]                   head_header;
  logic [SOURCES-1:0][31:0]                   next_header;
  logic [SOURCES-1:0][3:0]                    head_slot;
  logic [SOURCES-1:0][3:0]                    next_slot;
  logic [SOURCES-1:0][5:0]                    head_data;
  logic [SOURCES-1:0][5:0]                    next_data;
  logic [SOURCES-1:0]                         weight_set;
  logic [SOURCES-1:0][7:0]                    weight;

  // signs of the credit outcomes
  logic [SOURCES-1:0]                         refill_positive;
  logic [SOURCES-1:0]                         double_refill_positive;
  logic [SOURCES-1:0]                         after_win_positive;
  logic [SOURCES-1:0]                         after_refill_win_positive;
  logic [SOURCES-1:0]                         win_second_refill_positive;
  logic [SOURCES-1:0]                         refill_win_second_refill_positive;

  // arbitration
  logic [1:0]                                 lane_asks;
  logic [SOURCES-1:0]                         eligible0;
  logic [SOURCES-1:0]                         eligible1;
  logic                                       any_positive0;
  logic                                       refill0;
  logic                                       refill1;
  logic [SOURCES-1:0]                         winner0;
  logic [SOURCES-1:0]                         winner1;
  logic                                       grant0;
  logic                                       grant1;

  // lane 1 for each outcome of lane 0
  logic [SOURCES-1:0]                         lane1_eligible;
  logic [SOURCES-1:0]                         lane1_positive;
  logic [SOURCES-1:0]                         lane1_refilled;
  logic [SOURCES-1:0]                         second_eligible;
  logic [SOURCES-1:0]                         second_positive;
  logic [SOURCES-1:0]                         second_refilled;
  logic                                       lane1_any_positive;
  logic [SOURCES:0][SOURCES-1:0]              option_eligible;
  logic [SOURCES:0]                           option_refill;
  logic [SOURCES:0][SOURCES-1:0]              option_winner;

  // next credits and bookings
  logic signed [SOURCES-1:0][CREDIT_BITS-1:0] next_credit;
  logic [SOURCES-1:0]                         next_credit_positive;
  logic [1:0][7:0]                            next_booked;
  logic [1:0]                                 next_request;
  logic [1:0][7:0]                            booked_idle;
  logic [1:0]                                 booked_late;
  logic [1:0]                                 request_idle;
  logic [SOURCES-1:0][7:0]                    booked0_head;
  logic [SOURCES-1:0][7:0]                    booked1_head;
  logic [SOURCES-1:0][7:0]                    booked1_next;
  logic [SOURCES-1:0]                         request0_head;
  logic [SOURCES-1:0]                         request1_head;
  logic [SOURCES-1:0]                         request1_next;
  logic [SOURCES-1:0][7:0]                    booked1_offer;
  logic [SOURCES-1:0]                         request1_offer;

  // frame cycle of the framers' queues
  assign next_cycle = (cycle == 6'(FRAME_CYCLES - 1)) ? 6'd0 : cycle + 6'd1;
  assign frame_cycle = cycle;

  // sources in grant order: the streams, then the tunnel
  for (genvar source = 0; source < STREAMS; source++) begin : g_stream_view
    assign head_valid[source] = stream_valid[source][0];
    assign next_valid[source] = stream_valid[source][1];
    assign head_ready[source] = stream_ready[source][0];
    assign next_ready[source] = stream_ready[source][1];
    assign lane1_head_ready[source] = stream_ready[source][0];
    assign head_header[source] = {stream_header[source][0][31:3], 3'(source)};
    assign next_header[source] = {stream_header[source][1][31:3], 3'(source)};
    assign head_slot[source] = stream_slot[source][0];
    assign next_slot[source] = stream_slot[source][1];
    assign weight_set[source] = core_config.stream_on[source] && (core_config.weight[source] != 8'd0);
    assign weight[source] = core_config.weight[source];
  end

  // The tunnel never takes both lanes in one cycle, so it has no next segment.
  assign head_valid[TUNNEL] = tunnel_valid;
  assign next_valid[TUNNEL] = 1'b0;
  assign head_ready[TUNNEL] = tunnel_ready[0];
  assign next_ready[TUNNEL] = 1'b0;
  assign lane1_head_ready[TUNNEL] = tunnel_ready[1];
  assign head_header[TUNNEL] = {tunnel_header[31:3], TUNNEL_SOURCE};
  assign next_header[TUNNEL] = '0;
  assign head_slot[TUNNEL] = tunnel_slot;
  assign next_slot[TUNNEL] = '0;
  assign weight_set[TUNNEL] = (core_config.tunnel_weight != 8'd0);
  assign weight[TUNNEL] = core_config.tunnel_weight;

  // Credits, one source at a time. A quantum is 16 times the weight, and a
  // segment costs its data count plus five.
  for (genvar source = 0; source < SOURCES; source++) begin : g_credit
    logic [7:0]                    quanta;
    logic                          quanta_2;
    logic                          quanta_3;
    logic                          quanta_4;
    logic                          quanta_5;
    logic signed [SUM_BITS-1:0]    base;
    logic signed [SUM_BITS-1:0]    share;
    logic signed [SUM_BITS-1:0]    head_count;
    logic signed [SUM_BITS-1:0]    next_count;
    logic [4:1]                    above_step;
    logic                          credit_huge;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [9:0]             after_head;
    logic signed [9:0]             after_both;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                          share_positive;
    logic                          shares_positive;
    logic                          head_positive;
    logic                          share_head_positive;
    logic                          shares_head_positive;
    logic                          both_positive;
    logic                          share_both_positive;
    logic                          shares_both_positive;
    logic                          share_above_head;

    logic signed [SUM_BITS-1:0]    minus_head;
    logic signed [SUM_BITS-1:0]    minus_both;
    logic signed [SUM_BITS-1:0]    plus_share;
    logic signed [SUM_BITS-1:0]    plus_share_minus_head;
    logic signed [SUM_BITS-1:0]    plus_share_minus_both;
    logic signed [SUM_BITS-1:0]    plus_two_shares;
    logic signed [SUM_BITS-1:0]    plus_two_shares_minus_head;
    logic signed [SUM_BITS-1:0]    plus_two_shares_minus_both;
    logic signed [SUM_BITS-1:0]    limit_minus_head;
    logic signed [SUM_BITS-1:0]    limit_minus_next;
    logic signed [SUM_BITS-1:0]    limit_minus_both;
    logic signed [SUM_BITS-1:0]    limit_share_minus_head;
    logic signed [SUM_BITS-1:0]    limit_share_minus_both;
    logic                          refill_overflow;
    logic                          double_overflow;
    logic                          win_refill_overflow;
    logic                          second_refill_overflow;

    logic signed [SUM_BITS-1:0]    refilled;
    logic signed [SUM_BITS-1:0]    refilled_win;
    logic signed [SUM_BITS-1:0]    refilled_two_wins;
    logic signed [SUM_BITS-1:0]    double_refilled;
    logic signed [SUM_BITS-1:0]    double_refilled_win;
    logic signed [SUM_BITS-1:0]    win_refilled;
    logic signed [SUM_BITS-1:0]    win_refilled_win;
    logic signed [SUM_BITS-1:0]    refilled_win_refilled;
    logic signed [SUM_BITS-1:0]    refilled_win_refilled_win;
    // outcomes of lane 0, by lane 1 keeping, taking or refilling
    logic signed [SUM_BITS-1:0]    kept;
    logic signed [SUM_BITS-1:0]    taken;
    logic signed [SUM_BITS-1:0]    refreshed;
    logic signed [SUM_BITS-1:0]    refreshed_taken;
    logic                          kept_positive;
    logic                          taken_positive;
    logic                          refreshed_positive;
    logic                          refreshed_taken_positive;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [SUM_BITS-1:0]    chosen;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                          chosen_positive;
    logic                          won0;
    logic                          won1;
    logic                          waiting0;
    logic                          waiting_after_win;

    // weight in quanta of 16 bytes
    assign quanta = weight_set[source] ? weight[source] : 8'd1;
    assign quanta_2 = weight_set[source] && (weight[source] >= 8'd2);
    assign quanta_3 = weight_set[source] && (weight[source] >= 8'd3);
    assign quanta_4 = weight_set[source] && (weight[source] >= 8'd4);
    assign quanta_5 = weight_set[source] && (weight[source] >= 8'd5);

    assign head_data[source] = head_header[source][21:16];
    assign next_data[source] = next_header[source][21:16];
    assign base = SUM_BITS'(signed'(credit[source]));
    assign share = SUM_BITS'(signed'({1'b0, quanta, 4'd0}));
    assign head_count = SUM_BITS'(signed'({1'b0, head_data[source]}));
    assign next_count = SUM_BITS'(signed'({1'b0, next_data[source]}));
    assign waiting0 = head_valid[source];
    assign waiting_after_win = next_valid[source];

    // Signs of the outcomes, kept apart from the sums so that the grant
    // loop never waits for a carry across the whole credit. A credit never
    // falls below -67, so a negative one is told apart from -16, -32, -48
    // and -64 by its low seven bits, and five quanta always make it positive.
    for (genvar step = 1; step <= 4; step++) begin : g_step
      assign above_step[step] = !credit[source][CREDIT_BITS-1] || (credit[source][6:0] > 7'(128 - 16 * step));
    end

    assign share_positive = above_step[1]
                         || (quanta_2 && above_step[2])
                         || (quanta_3 && above_step[3])
                         || (quanta_4 && above_step[4])
                         || quanta_5;
    assign shares_positive = above_step[2] || (quanta_2 && above_step[4]) || quanta_3;

    // After a win, a credit of 256 or more stays positive, and below that
    // its low bits less the segment costs, counted in steps of 16 bytes, are
    // held against the weight.
    assign credit_huge = !credit[source][CREDIT_BITS-1] && (credit[source][CREDIT_BITS-2:8] != '0);
    assign after_head = 10'(signed'(credit[source][8:0])) - 10'(head_data[source]) - 10'sd6;
    assign after_both = 10'(signed'(credit[source][8:0])) - 10'(head_data[source]) - 10'(next_data[source]) - 10'sd11;
    assign head_positive = credit_huge || !after_head[9];
    assign share_head_positive = head_positive || (quanta > {4'd0, ~after_head[7:4]});
    assign shares_head_positive = head_positive || (quanta > {5'd0, ~after_head[7:5]});
    assign both_positive = credit_huge || !after_both[9];
    assign share_both_positive = both_positive || (quanta > {3'd0, ~after_both[8:4]});
    assign shares_both_positive = both_positive || (quanta > {4'd0, ~after_both[8:5]});

    assign refill_positive[source] = !waiting0 || share_positive;
    assign double_refill_positive[source] = !waiting0 || shares_positive;
    assign after_win_positive[source] = head_positive;
    assign after_refill_win_positive[source] = share_head_positive;
    assign win_second_refill_positive[source] = !waiting_after_win || share_head_positive;
    assign refill_win_second_refill_positive[source] = !waiting_after_win || shares_head_positive;

    // sums of the credit, one carry network each
    assign minus_head = base - head_count - 15'sd5;
    assign minus_both = base - head_count - next_count - 15'sd10;
    assign plus_share = base + share;
    assign plus_share_minus_head = base + share - head_count - 15'sd5;
    assign plus_share_minus_both = base + share - head_count - next_count - 15'sd10;
    assign plus_two_shares = base + share + share;
    assign plus_two_shares_minus_head = base + share + share - head_count - 15'sd5;
    assign plus_two_shares_minus_both = base + share + share - head_count - next_count - 15'sd10;

    // outcomes after a saturated refill
    assign limit_minus_head = CREDIT_LIMIT - head_count - 15'sd5;
    assign limit_minus_next = CREDIT_LIMIT - next_count - 15'sd5;
    assign limit_minus_both = CREDIT_LIMIT - head_count - next_count - 15'sd10;
    assign limit_share_minus_head = CREDIT_LIMIT + share - head_count - 15'sd5;
    assign limit_share_minus_both = CREDIT_LIMIT + share - head_count - next_count - 15'sd10;
    assign share_above_head = (share > head_count + 15'sd5);

    assign refill_overflow = overflow(plus_share);
    assign double_overflow = overflow(plus_two_shares);
    assign win_refill_overflow = overflow(plus_share_minus_head);
    assign second_refill_overflow = overflow(plus_two_shares_minus_head);

    // every value the credit can take by the end of the cycle
    assign refilled = refill_overflow ? CREDIT_LIMIT : plus_share;
    assign refilled_win = refill_overflow ? limit_minus_head : plus_share_minus_head;
    assign refilled_two_wins = refill_overflow ? limit_minus_both : plus_share_minus_both;
    assign double_refilled = double_overflow ? CREDIT_LIMIT : plus_two_shares;
    assign double_refilled_win = double_overflow ? limit_minus_head : plus_two_shares_minus_head;
    assign win_refilled = win_refill_overflow ? CREDIT_LIMIT : plus_share_minus_head;
    assign win_refilled_win = win_refill_overflow ? limit_minus_next : plus_share_minus_both;

    always_comb begin
      if (refill_overflow) begin
        refilled_win_refilled = share_above_head ? CREDIT_LIMIT : limit_share_minus_head;
        refilled_win_refilled_win = share_above_head ? limit_minus_next : limit_share_minus_both;
      end else begin
        refilled_win_refilled = second_refill_overflow ? CREDIT_LIMIT : plus_two_shares_minus_head;
        refilled_win_refilled_win = second_refill_overflow ? limit_minus_next : plus_two_shares_minus_both;
      end
    end

    assign won0 = winner0[source];
    assign won1 = winner1[source];

    // Selection by lane 0's outcome, then by lane 1's, which settles last.
    // A saturated outcome stays above 3,900, so each has the sign of its
    // unsaturated sum.
    always_comb begin
      case ({refill0, won0})
        2'b00: begin
          kept = base;
          taken = minus_head;
          refreshed = waiting0 ? refilled : share;
          refreshed_taken = refilled_win;
          kept_positive = credit_positive[source];
          taken_positive = head_positive;
          refreshed_positive = refill_positive[source];
          refreshed_taken_positive = share_head_positive;
        end
        2'b01: begin
          kept = minus_head;
          taken = minus_both;
          refreshed = waiting_after_win ? win_refilled : share;
          refreshed_taken = win_refilled_win;
          kept_positive = head_positive;
          taken_positive = both_positive;
          refreshed_positive = win_second_refill_positive[source];
          refreshed_taken_positive = share_both_positive;
        end
        2'b10: begin
          kept = waiting0 ? refilled : share;
          taken = refilled_win;
          refreshed = waiting0 ? double_refilled : share;
          refreshed_taken = double_refilled_win;
          kept_positive = refill_positive[source];
          taken_positive = share_head_positive;
          refreshed_positive = double_refill_positive[source];
          refreshed_taken_positive = shares_head_positive;
        end
        default: begin
          kept = refilled_win;
          taken = refilled_two_wins;
          refreshed = waiting_after_win ? refilled_win_refilled : share;
          refreshed_taken = refilled_win_refilled_win;
          kept_positive = share_head_positive;
          taken_positive = share_both_positive;
          refreshed_positive = refill_win_second_refill_positive[source];
          refreshed_taken_positive = shares_both_positive;
        end
      endcase

      case ({refill1, won1})
        2'b00: begin
          chosen = kept;
          chosen_positive = kept_positive;
        end
        2'b01: begin
          chosen = taken;
          chosen_positive = taken_positive;
        end
        2'b10: begin
          chosen = refreshed;
          chosen_positive = refreshed_positive;
        end
        default: begin
          chosen = refreshed_taken;
          chosen_positive = refreshed_taken_positive;
        end
      endcase
    end

    assign next_credit[source] = chosen[CREDIT_BITS-1:0];
    assign next_credit_positive[source] = chosen_positive;
  end

  // lane 0
  assign lane_asks[0] = request[0] && lane_room[0] && core_config.lane_enable[0] && config_valid;
  assign lane_asks[1] = request[1] && lane_room[1] && core_config.lane_enable[1] && config_valid;

  assign eligible0 = lane_asks[0] ? head_ready : '0;
  assign any_positive0 = |(eligible0 & credit_positive);
  assign refill0 = !any_positive0 && (eligible0 != '0);
  assign winner0 = any_positive0 ? round_robin(eligible0 & credit_positive, pointer)
                                 : round_robin(eligible0 & refill_positive, pointer);
  assign grant0 = (winner0 != '0);

  // Lane 1 offers, apart for the source that lane 0 took
  for (genvar source = 0; source < SOURCES; source++) begin : g_lane1_offer
    assign lane1_eligible[source] = lane_asks[1] && lane1_head_ready[source];
    assign lane1_positive[source] = refill0 ? refill_positive[source] : credit_positive[source];
    assign lane1_refilled[source] = refill0 ? double_refill_positive[source] : refill_positive[source];
    assign second_eligible[source] = lane_asks[1] && next_ready[source];
    assign second_positive[source] = refill0 ? after_refill_win_positive[source] : after_win_positive[source];
    assign second_refilled[source] = refill0 ? refill_win_second_refill_positive[source]
                                             : win_second_refill_positive[source];
  end

  // Lane 1 is arbitrated for each outcome of lane 0 at once, a grant to
  // each source or none (the last), and lane 0's winner picks the result.
  for (genvar source = 0; source < SOURCES; source++) begin : g_lane1_after
    logic [SOURCES-1:0] eligible;
    logic [SOURCES-1:0] positive;
    logic [SOURCES-1:0] refilled;
    logic               any_positive;

    always_comb begin
      eligible = lane1_eligible;
      positive = lane1_eligible & lane1_positive;
      refilled = lane1_eligible & lane1_refilled;
      eligible[source] = second_eligible[source];
      positive[source] = second_eligible[source] && second_positive[source];
      refilled[source] = second_eligible[source] && second_refilled[source];
    end

    assign any_positive = |positive;
    assign option_eligible[source] = eligible;
    assign option_refill[source] = !any_positive && (eligible != '0);
    assign option_winner[source] = any_positive ? round_robin(positive, above(SOURCES'(1) << source))
                                               : round_robin(refilled, above(SOURCES'(1) << source));
  end

  assign lane1_any_positive = |(lane1_eligible & lane1_positive);
  assign option_eligible[SOURCES] = lane1_eligible;
  assign option_refill[SOURCES] = !lane1_any_positive && (lane1_eligible != '0);
  assign option_winner[SOURCES] = lane1_any_positive ? round_robin(lane1_eligible & lane1_positive, pointer)
                                                     : round_robin(lane1_eligible & lane1_refilled, pointer);

  always_comb begin
    eligible1 = grant0 ? '0 : option_eligible[SOURCES];
    refill1 = !grant0 && option_refill[SOURCES];
    winner1 = grant0 ? '0 : option_winner[SOURCES];
    for (int source = 0; source < SOURCES; source++) begin
      eligible1 = eligible1 | (winner0[source] ? option_eligible[source] : '0);
      refill1 = refill1 || (winner0[source] && option_refill[source]);
      winner1 = winner1 | (winner0[source] ? option_winner[source] : '0);
    end
  end

  assign grant1 = (winner1 != '0);

  // grants back to the sources
  for (genvar source = 0; source < STREAMS; source++) begin : g_stream_grant
    assign stream_grant[source] = {winner1[source], winner0[source]};
  end
  assign tunnel_grant = {winner1[TUNNEL], winner0[TUNNEL]};

  // Bookings: bytes queued ahead of a new header in each lane. A new header
  // is booked behind the larger of the booking and the earliest byte it can
  // reach. Both sums are formed for every segment and the comparison picks
  // one, so a single adder stands between the registers and the winners.
  for (genvar lane = 0; lane < 2; lane++) begin : g_booking
    assign booked_late[lane] = (booked[lane] > earliest);
    assign booked_idle[lane] = (booked[lane] > drain) ? booked[lane] - drain : 8'd0;
    assign request_idle[lane] = (booked[lane] <= limit);
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_booking_source
    logic [7:0] early_head;
    logic [7:0] early_next;
    logic       early_head_asks;
    logic       early_next_asks;

    assign early_head = early_booking + 8'(head_data[source]);
    assign early_next = early_booking + 8'(next_data[source]);
    assign early_head_asks = (head_data[source] <= early_room);
    assign early_next_asks = (next_data[source] <= early_room);

    assign booked0_head[source] = booked_late[0] ? booked[0] + 8'(head_data[source]) + lead : early_head;
    assign booked1_head[source] = booked_late[1] ? booked[1] + 8'(head_data[source]) + lead : early_head;
    assign booked1_next[source] = booked_late[1] ? booked[1] + 8'(next_data[source]) + lead : early_next;
    assign request0_head[source] = booked_late[0] ? ({1'b0, booked[0]} + 9'(head_data[source]) <= {1'b0, limit_less_five})
                                                  : early_head_asks;
    assign request1_head[source] = booked_late[1] ? ({1'b0, booked[1]} + 9'(head_data[source]) <= {1'b0, limit_less_five})
                                                  : early_head_asks;
    assign request1_next[source] = booked_late[1] ? ({1'b0, booked[1]} + 9'(next_data[source]) <= {1'b0, limit_less_five})
                                                  : early_next_asks;
  end

  // lane 1 books the source's next segment where lane 0 took its head
  for (genvar source = 0; source < SOURCES; source++) begin : g_booking_lane1
    assign booked1_offer[source] = winner0[source] ? booked1_next[source] : booked1_head[source];
    assign request1_offer[source] = winner0[source] ? request1_next[source] : request1_head[source];
  end

  // picked by the one-hot winners
  always_comb begin
    next_booked[0] = grant0 ? 8'd0 : booked_idle[0];
    next_request[0] = !grant0 && request_idle[0];
    next_booked[1] = grant1 ? 8'd0 : booked_idle[1];
    next_request[1] = !grant1 && request_idle[1];
    for (int source = 0; source < SOURCES; source++) begin
      next_booked[0] = next_booked[0] | (winner0[source] ? booked0_head[source] : 8'd0);
      next_request[0] = next_request[0] || (winner0[source] && request0_head[source]);
      next_booked[1] = next_booked[1] | (winner1[source] ? booked1_offer[source] : 8'd0);
      next_request[1] = next_request[1] || (winner1[source] && request1_offer[source]);
    end
  end

  // scheduler state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      drain <= DRAIN[0];
      limit <= LIMIT[0];
      earliest <= EARLIEST[0];
      lead <= 8'd5 - DRAIN[0];
      limit_less_five <= LIMIT[0] - 8'd5;
      early_booking <= EARLY_BOOKING[0];
      early_room <= EARLY_ROOM[0];
      pointer <= '1;
      credit <= '0;
      credit_positive <= '0;
      booked <= '0;
      request <= 2'b11;
    end else begin
      cycle <= next_cycle;
      drain <= DRAIN[next_cycle];
      limit <= LIMIT[next_cycle];
      earliest <= EARLIEST[next_cycle];
      lead <= 8'd5 - DRAIN[next_cycle];
      limit_less_five <= LIMIT[next_cycle] - 8'd5;
      early_booking <= EARLY_BOOKING[next_cycle];
      early_room <= EARLY_ROOM[next_cycle];
      if (grant1) begin
        pointer <= above(winner1);
      end else if (grant0) begin
        pointer <= above(winner0);
      end
      credit <= next_credit;
      credit_positive <= next_credit_positive;
      booked <= next_booked;
      request <= next_request;
    end
  end

  // grant registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_granted <= '0;
      granted_header <= '0;
      granted_slot <= '0;
    end else begin
      segment_granted <= {grant1, grant0};
      for (int source = 0; source < SOURCES; source++) begin
        if (winner0[source]) begin
          granted_header[0] <= head_header[source];
          granted_slot[0] <= head_slot[source];
        end
        if (winner1[source] && winner0[source]) begin
          granted_header[1] <= next_header[source];
          granted_slot[1] <= next_slot[source];
        end else if (winner1[source]) begin
          granted_header[1] <= head_header[source];
          granted_slot[1] <= head_slot[source];
        end
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_bits = ^{core_config, tunnel_header[2:0], stream_header};

`ifndef SYNTHESIS
  // one winner a lane, and a lane 1 double grant only on a next segment
  one_winner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(winner0) && $onehot0(winner1));
  winner_eligible: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((winner0 & ~eligible0) == '0) && ((winner1 & ~eligible1) == '0));
  for (genvar source = 0; source < SOURCES; source++) begin : g_check
    credit_sign: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_positive[source] == (signed'(credit[source]) > 0));
    credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (signed'(credit[source]) >= -67) && (signed'(credit[source]) <= 4095));
  end
`endif

endmodule
