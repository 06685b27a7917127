// Segment scheduler: a deficit round robin over the streams and the tunnel.
// Each cycle lane 0 and then lane 1 may take a segment, lane 1 seeing the
// credits, pointer and segments that lane 0 left. A lane asks while its booked
// bytes let a new header leave the lane within 11 cycles of the grant register.
// Every credit, booking and request outcome is worked out beside the
// arbitration from registered values and only picked by the winners, which
// keeps the grant loop short.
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
  localparam int WIDE_BITS = 15;
  localparam logic signed [WIDE_BITS-1:0] CREDIT_LIMIT = 15'sd4095;
  localparam int FRAME_CYCLES = 51;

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
  // bytes that drain before a newly granted segment can reach the queue.
  function automatic logic [FRAME_CYCLES-1:0][7:0] drain_table();
    for (int cycle = 0; cycle < FRAME_CYCLES; cycle++) begin
      drain_table[cycle] = 8'(payload_bytes(cycle));
    end
  endfunction

  // A request is compared before the cycle's drain, so the limit of the
  // following cycle is stored with this cycle's drain added.
  function automatic logic [FRAME_CYCLES-1:0][7:0] limit_table();
    for (int cycle = 0; cycle < FRAME_CYCLES; cycle++) begin
      limit_table[cycle] = 8'(payload_sum((cycle + 1) % FRAME_CYCLES, 10) - 1 + payload_bytes(cycle));
    end
  endfunction

  function automatic logic [FRAME_CYCLES-1:0][7:0] earliest_table();
    for (int cycle = 0; cycle < FRAME_CYCLES; cycle++) begin
      earliest_table[cycle] = 8'(payload_sum(cycle, 4));
    end
  endfunction

  localparam logic [FRAME_CYCLES-1:0][7:0] DRAIN = drain_table();
  localparam logic [FRAME_CYCLES-1:0][7:0] LIMIT = limit_table();
  localparam logic [FRAME_CYCLES-1:0][7:0] EARLIEST = earliest_table();

  function automatic logic overflow(input logic signed [WIDE_BITS-1:0] value);
    return (value > CREDIT_LIMIT);
  endfunction

  function automatic logic positive(input logic signed [WIDE_BITS-1:0] value);
    return (value > 15'sd0);
  endfunction

  // A credit never falls below -67 and every threshold used in the grant loop
  // lies below 128, so the comparison needs only the low byte of the credit.
  function automatic logic credit_above(input logic [CREDIT_BITS-1:0] value,
                                        input logic signed [WIDE_BITS-1:0] threshold);
    logic far_below;
    logic value_large;
    far_below = (threshold < -15'sd128);
    value_large = !value[CREDIT_BITS-1] && (value[CREDIT_BITS-2:7] != '0);
    return far_below || value_large || (signed'(value[7:0]) > signed'(threshold[7:0]));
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
  logic [SOURCES-1:0][6:0]                    head_length;
  logic [SOURCES-1:0][6:0]                    next_length;
  logic [SOURCES-1:0][12:0]                   quantum;

  // outcomes computed beside the arbitration
  logic [SOURCES-1:0]                         refill_positive;
  logic [SOURCES-1:0]                         after_win_positive;
  logic [SOURCES-1:0]                         after_refill_win_positive;
  logic [SOURCES-1:0]                         win_second_refill_positive;
  logic [SOURCES-1:0]                         refill_win_second_refill_positive;
  logic [SOURCES-1:0]                         double_refill_positive;

  // arbitration
  logic [1:0]                                 lane_asks;
  logic [SOURCES-1:0]                         eligible0;
  logic [SOURCES-1:0]                         eligible1;
  logic [SOURCES-1:0]                         positive1;
  logic [SOURCES-1:0]                         refilled_positive1;
  logic                                       any_positive0;
  logic                                       any_positive1;
  logic                                       refill0;
  logic                                       refill1;
  logic [SOURCES-1:0]                         winner0;
  logic [SOURCES-1:0]                         winner1;
  logic                                       grant0;
  logic                                       grant1;
  logic [SOURCES-1:0]                         pointer1;

  // next credits and bookings
  logic signed [SOURCES-1:0][CREDIT_BITS-1:0] next_credit;
  logic [SOURCES-1:0]                         next_credit_positive;
  logic [1:0][7:0]                            next_booked;
  logic [1:0]                                 next_request;
  logic [SOURCES-1:0][7:0]                    booked0_total;
  logic [SOURCES-1:0][7:0]                    booked1_head_total;
  logic [SOURCES-1:0][7:0]                    booked1_next_total;
  logic [1:0][7:0]                            booked_idle;
  logic [7:0]                                 drain;
  logic [7:0]                                 earliest;
  logic [7:0]                                 limit;
  logic [1:0][7:0]                            booking_base;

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
    assign quantum[source] = (core_config.stream_on[source] && (core_config.weight[source] != 8'd0))
                           ? {1'b0, core_config.weight[source], 4'd0} : 13'd16;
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
  assign quantum[TUNNEL] = (core_config.tunnel_weight != 8'd0) ? {1'b0, core_config.tunnel_weight, 4'd0} : 13'd16;

  // Credit outcomes, one source at a time. Each value is the credit plus one
  // sum of the quantum and segment lengths, and a saturated refill is caught
  // from the same sum, so no adder follows another on the credit.
  for (genvar source = 0; source < SOURCES; source++) begin : g_credit
    logic signed [WIDE_BITS-1:0] base;
    logic signed [WIDE_BITS-1:0] share;
    logic signed [WIDE_BITS-1:0] head_cost;
    logic signed [WIDE_BITS-1:0] both_cost;
    logic signed [WIDE_BITS-1:0] plus_share;
    logic signed [WIDE_BITS-1:0] minus_head;
    logic signed [WIDE_BITS-1:0] minus_both;
    logic signed [WIDE_BITS-1:0] plus_share_minus_head;
    logic signed [WIDE_BITS-1:0] plus_share_minus_both;
    logic signed [WIDE_BITS-1:0] plus_two_shares;
    logic signed [WIDE_BITS-1:0] plus_two_shares_minus_head;
    logic signed [WIDE_BITS-1:0] plus_two_shares_minus_both;
    logic signed [WIDE_BITS-1:0] share_minus_head;
    logic signed [WIDE_BITS-1:0] next_cost;
    logic                        refill_overflow;
    logic                        double_overflow;
    logic                        win_refill_overflow;
    logic                        second_refill_overflow;
    logic signed [WIDE_BITS-1:0] after_win;
    logic signed [WIDE_BITS-1:0] after_two_wins;
    logic signed [WIDE_BITS-1:0] refilled;
    logic signed [WIDE_BITS-1:0] refilled_win;
    logic signed [WIDE_BITS-1:0] refilled_two_wins;
    logic signed [WIDE_BITS-1:0] double_refilled;
    logic signed [WIDE_BITS-1:0] double_refilled_win;
    logic signed [WIDE_BITS-1:0] win_refilled;
    logic signed [WIDE_BITS-1:0] win_refilled_win;
    logic signed [WIDE_BITS-1:0] refilled_win_refilled;
    logic signed [WIDE_BITS-1:0] refilled_win_refilled_win;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [WIDE_BITS-1:0] chosen;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                        chosen_positive;
    logic                        won0;
    logic                        won1;
    logic                        waiting0;
    logic                        waiting_after_win;

    assign head_length[source] = 7'(head_header[source][21:16]) + 7'd5;
    assign next_length[source] = 7'(next_header[source][21:16]) + 7'd5;
    assign base = WIDE_BITS'(signed'(credit[source]));
    assign share = WIDE_BITS'(signed'({1'b0, quantum[source]}));
    assign head_cost = WIDE_BITS'(signed'({1'b0, head_length[source]}));
    assign next_cost = WIDE_BITS'(signed'({1'b0, next_length[source]}));
    assign both_cost = head_cost + next_cost;
    assign share_minus_head = share - head_cost;
    assign waiting0 = head_valid[source];
    assign waiting_after_win = next_valid[source];

    // sums of the credit with one offset each
    assign plus_share = base + share;
    assign minus_head = base - head_cost;
    assign minus_both = base - both_cost;
    assign plus_share_minus_head = base + share_minus_head;
    assign plus_share_minus_both = base + (share - both_cost);
    assign plus_two_shares = base + (share + share);
    assign plus_two_shares_minus_head = base + (share + share_minus_head);
    assign plus_two_shares_minus_both = base + (share + share - both_cost);

    assign refill_overflow = overflow(plus_share);
    assign double_overflow = overflow(plus_two_shares);
    assign win_refill_overflow = overflow(plus_share_minus_head);
    assign second_refill_overflow = overflow(plus_two_shares_minus_head);

    // every value the credit can take by the end of the cycle
    assign after_win = minus_head;
    assign after_two_wins = minus_both;
    assign refilled = refill_overflow ? CREDIT_LIMIT : plus_share;
    assign refilled_win = refill_overflow ? CREDIT_LIMIT - head_cost : plus_share_minus_head;
    assign refilled_two_wins = refill_overflow ? CREDIT_LIMIT - both_cost : plus_share_minus_both;
    assign double_refilled = double_overflow ? CREDIT_LIMIT : plus_two_shares;
    assign double_refilled_win = double_overflow ? CREDIT_LIMIT - head_cost : plus_two_shares_minus_head;
    assign win_refilled = win_refill_overflow ? CREDIT_LIMIT : plus_share_minus_head;
    assign win_refilled_win = win_refill_overflow ? CREDIT_LIMIT - next_cost : plus_share_minus_both;

    always_comb begin
      if (refill_overflow) begin
        refilled_win_refilled = positive(share_minus_head) ? CREDIT_LIMIT : CREDIT_LIMIT + share_minus_head;
        refilled_win_refilled_win = positive(share_minus_head) ? CREDIT_LIMIT - next_cost
                                                               : CREDIT_LIMIT + share_minus_head - next_cost;
      end else begin
        refilled_win_refilled = second_refill_overflow ? CREDIT_LIMIT : plus_two_shares_minus_head;
        refilled_win_refilled_win = second_refill_overflow ? CREDIT_LIMIT - next_cost : plus_two_shares_minus_both;
      end
    end

    // their signs inside the grant loop, as comparisons of the credit
    assign refill_positive[source] = !waiting0 || credit_above(credit[source], -share);
    assign after_win_positive[source] = credit_above(credit[source], head_cost);
    assign after_refill_win_positive[source] = credit_above(credit[source], -share_minus_head);
    assign double_refill_positive[source] = !waiting0 || credit_above(credit[source], -(share + share));
    assign win_second_refill_positive[source] = !waiting_after_win || credit_above(credit[source], -share_minus_head);
    assign refill_win_second_refill_positive[source] = !waiting_after_win
                                                    || credit_above(credit[source], head_cost - share - share);

    assign won0 = winner0[source];
    assign won1 = winner1[source];

    // selection by the two lanes' outcomes
    always_comb begin
      chosen = base;
      case ({refill0, won0, refill1, won1})
        4'b0000: chosen = base;
        4'b0001: chosen = after_win;
        4'b0010: chosen = waiting0 ? refilled : share;
        4'b0011: chosen = refilled_win;
        4'b0100: chosen = after_win;
        4'b0101: chosen = after_two_wins;
        4'b0110: chosen = waiting_after_win ? win_refilled : share;
        4'b0111: chosen = win_refilled_win;
        4'b1000: chosen = waiting0 ? refilled : share;
        4'b1001: chosen = refilled_win;
        4'b1010: chosen = waiting0 ? double_refilled : share;
        4'b1011: chosen = double_refilled_win;
        4'b1100: chosen = refilled_win;
        4'b1101: chosen = refilled_two_wins;
        4'b1110: chosen = waiting_after_win ? refilled_win_refilled : share;
        4'b1111: chosen = refilled_win_refilled_win;
        default: chosen = base;
      endcase
    end

    always_comb begin
      chosen_positive = credit_positive[source];
      case ({refill0, won0, refill1, won1})
        4'b0000: chosen_positive = credit_positive[source];
        4'b0001: chosen_positive = positive(after_win);
        4'b0010: chosen_positive = refill_positive[source];
        4'b0011: chosen_positive = positive(refilled_win);
        4'b0100: chosen_positive = positive(after_win);
        4'b0101: chosen_positive = positive(after_two_wins);
        4'b0110: chosen_positive = win_second_refill_positive[source];
        4'b0111: chosen_positive = positive(win_refilled_win);
        4'b1000: chosen_positive = refill_positive[source];
        4'b1001: chosen_positive = positive(refilled_win);
        4'b1010: chosen_positive = double_refill_positive[source];
        4'b1011: chosen_positive = positive(double_refilled_win);
        4'b1100: chosen_positive = positive(refilled_win);
        4'b1101: chosen_positive = positive(refilled_two_wins);
        4'b1110: chosen_positive = refill_win_second_refill_positive[source];
        4'b1111: chosen_positive = positive(refilled_win_refilled_win);
        default: chosen_positive = credit_positive[source];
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
  assign pointer1 = grant0 ? above(winner0) : pointer;

  // lane 1 on what lane 0 left
  for (genvar source = 0; source < SOURCES; source++) begin : g_lane1
    always_comb begin
      if (!lane_asks[1]) begin
        eligible1[source] = 1'b0;
      end else if (winner0[source]) begin
        eligible1[source] = next_ready[source];
      end else begin
        eligible1[source] = lane1_head_ready[source];
      end
      case ({refill0, winner0[source]})
        2'b00: begin
          positive1[source] = credit_positive[source];
          refilled_positive1[source] = refill_positive[source];
        end
        2'b01: begin
          positive1[source] = after_win_positive[source];
          refilled_positive1[source] = win_second_refill_positive[source];
        end
        2'b10: begin
          positive1[source] = refill_positive[source];
          refilled_positive1[source] = double_refill_positive[source];
        end
        default: begin
          positive1[source] = after_refill_win_positive[source];
          refilled_positive1[source] = refill_win_second_refill_positive[source];
        end
      endcase
    end
  end

  assign any_positive1 = |(eligible1 & positive1);
  assign refill1 = !any_positive1 && (eligible1 != '0);
  assign winner1 = any_positive1 ? round_robin(eligible1 & positive1, pointer1)
                                 : round_robin(eligible1 & refilled_positive1, pointer1);
  assign grant1 = (winner1 != '0);

  // grants back to the sources
  for (genvar source = 0; source < STREAMS; source++) begin : g_stream_grant
    assign stream_grant[source] = {winner1[source], winner0[source]};
  end
  assign tunnel_grant = {winner1[TUNNEL], winner0[TUNNEL]};

  // Bookings: bytes queued ahead of a new header in each lane. A request
  // for the next cycle compares the booking before this cycle's drain.
  for (genvar lane = 0; lane < 2; lane++) begin : g_booking
    assign booking_base[lane] = (booked[lane] > earliest) ? booked[lane] : earliest;
    assign booked_idle[lane] = (booked[lane] > drain) ? booked[lane] - drain : 8'd0;
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_booking_source
    assign booked0_total[source] = booking_base[0] + 8'(head_length[source]);
    assign booked1_head_total[source] = booking_base[1] + 8'(head_length[source]);
    assign booked1_next_total[source] = booking_base[1] + 8'(next_length[source]);
  end

  always_comb begin
    next_booked[0] = booked_idle[0];
    next_request[0] = (booked[0] <= limit);
    for (int source = 0; source < SOURCES; source++) begin
      if (winner0[source]) begin
        next_booked[0] = booked0_total[source] - drain;
        next_request[0] = (booked0_total[source] <= limit);
      end
    end
    next_booked[1] = booked_idle[1];
    next_request[1] = (booked[1] <= limit);
    for (int source = 0; source < SOURCES; source++) begin
      if (winner1[source] && winner0[source]) begin
        next_booked[1] = booked1_next_total[source] - drain;
        next_request[1] = (booked1_next_total[source] <= limit);
      end else if (winner1[source]) begin
        next_booked[1] = booked1_head_total[source] - drain;
        next_request[1] = (booked1_head_total[source] <= limit);
      end
    end
  end

  // scheduler state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      drain <= DRAIN[0];
      earliest <= EARLIEST[0];
      limit <= LIMIT[0];
      pointer <= '1;
      credit <= '0;
      credit_positive <= '0;
      booked <= '0;
      request <= 2'b11;
    end else begin
      cycle <= next_cycle;
      drain <= DRAIN[next_cycle];
      earliest <= EARLIEST[next_cycle];
      limit <= LIMIT[next_cycle];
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
  one_winner: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(winner0) && $onehot0(winner1));
  winner_eligible: assert property (@(posedge clk) disable iff (!rst_n)
    ((winner0 & ~eligible0) == '0) && ((winner1 & ~eligible1) == '0));
  for (genvar source = 0; source < SOURCES; source++) begin : g_check
    credit_sign: assert property (@(posedge clk) disable iff (!rst_n) credit_positive[source] == (signed'(credit[source]) > 0));
  end
`endif

endmodule
