// One stream's bank and its read side.
// Committed words are read from the bank in order, one a cycle, into a
// 16-word read-ahead buffer whenever it has a free slot, with no regard to
// grants. Slot k holds the words whose address ends in k and is freed once a
// lane has read it. The descriptor queue is cut into 64-byte segments, and the
// head segment and the one after it are offered to the scheduler, each marked
// ready once its words are sure to reach the buffer before a lane reads them.
module stream_buffer
  import packetizer_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // bank writes and commits from the ingress
  input  logic                bank_write,
  input  logic [8:0]          bank_write_address,
  input  logic [63:0]         bank_write_data,
  input  logic                commit,
  input  logic [9:0]          commit_pointer,
  input  descriptor_t         commit_descriptor,
  output logic [9:0]          read_pointer,
  output logic                descriptor_room,

  // head segment [0] and the one after it [1]
  output logic [1:0]          segment_valid,
  output logic [1:0]          segment_ready,
  output logic [1:0][31:0]    segment_header,
  output logic [1:0][3:0]     segment_slot,
  input  logic [1:0]          segment_grant,

  // read-ahead ports of the two lanes
  input  logic [1:0]          lane_read,
  input  logic [1:0][3:0]     lane_slot,
  output logic [1:0][63:0]    lane_word
);

  localparam int SLOTS = READ_AHEAD_WORDS;
  localparam int ENTRIES = DESCRIPTOR_ENTRIES;

  // a segment of the descriptor queue
  typedef struct packed {
    logic        valid;
    logic [4:0]  entry;
    logic [12:0] remaining;
    logic        first;
    logic        last;
    logic [5:0]  length;
    logic [3:0]  words;
    logic [2:0]  flags;
    logic [9:0]  start;
    logic [7:0]  number;
  } segment_t;

  // segment of a packet, from the bytes left from its start
  function automatic segment_t cut(input logic [4:0] entry, input logic [12:0] remaining,
                                   input logic first, input logic [2:0] flags,
                                   input logic [9:0] start, input logic [7:0] number);
    segment_t segment;
    segment.valid = 1'b1;
    segment.entry = entry;
    segment.remaining = remaining;
    segment.first = first;
    segment.last = (remaining <= 13'd64);
    segment.length = segment.last ? 6'(remaining - 13'd1) : 6'd63;
    segment.words = {1'b0, segment.length[5:3]} + 4'd1;
    segment.flags = flags;
    segment.start = start;
    segment.number = number;
    return segment;
  endfunction


  // segment after the given one, in its packet or at the start of the next
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic segment_t successor(input segment_t from, input descriptor_t following,
                                         input logic [4:0] entry_end);
    segment_t segment;
    logic [4:0] entry;
    entry = from.entry + 5'd1;
    if (!from.last) begin
      segment = cut(from.entry, from.remaining - 13'd64, 1'b0, from.flags, from.start + 10'd8, from.number + 8'd1);
      segment.valid = from.valid;
    end else begin
      segment = cut(entry, following.bytes, 1'b1, {following.mismatch, following.ecc_corrected, following.crc_error},
                    from.start + 10'(from.words), from.number + 8'd1);
      segment.valid = from.valid && (entry != entry_end);
    end
    return segment;
  endfunction

  // A segment of three words or more may be granted once its words are
  // issued to the bank, because a lane reads them no faster than they land.
  // A shorter one waits until its words have landed.
  function automatic logic covered(input segment_t segment, input logic [9:0] issued, input logic [9:0] landed);
    logic [9:0] finish;
    logic [9:0] pointer;
    logic [9:0] beyond;
    finish = segment.start + 10'(segment.words);
    pointer = (segment.words >= 4'd3) ? issued : landed;
    beyond = pointer - finish;
    return segment.valid && !beyond[9];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // bank
  logic        read_enable;
  logic [8:0]  read_address;
  logic [63:0] bank_read_data;
  logic        macro_valid;
  logic [3:0]  macro_slot;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic        channel_valid;
  logic [63:0] channel_data;
  logic [3:0]  channel_slot;
  logic [3:0]  capture_slot;
  logic        capture_clock;
  logic        channel_clock;

  // read side pointers
  logic [9:0]  issue_pointer;
  logic [9:0]  landed_pointer;
  logic [9:0]  release_pointer;
  logic [9:0]  commit_address;
  logic        issue;
  logic [SLOTS-1:0] consumed;
  logic [SLOTS-1:0] next_consumed;
  logic [SLOTS-1:0] read_now;
  logic [SLOTS-1:0] read_done;
  logic [9:0]  next_release_pointer;
  logic        read_ahead_full;
  logic        release_first;
  logic        release_second;
  logic [9:0]  next_issue_pointer;
  logic [9:0]  next_landed_pointer;

  // read-ahead buffer
  logic [SLOTS-1:0][63:0] slot_word;
  logic [SLOTS-1:0]       slot_load;
  logic [SLOTS-1:0]       slot_clock;

  // descriptor queue, freed behind the head segment's packet
  descriptor_t [ENTRIES-1:0] entry_descriptor;
  logic [ENTRIES-1:0]        entry_load;
  logic [ENTRIES-1:0]        entry_clock;
  logic [4:0]                entry_write;
  logic [4:0]                next_entry_write;

  // segments
  segment_t head;
  segment_t next;
  segment_t head_refreshed;
  segment_t after_head;
  segment_t after_next;
  segment_t next_head;
  segment_t next_next;
  logic     head_ready;
  logic     next_ready;
  logic     covered_refreshed;
  logic     covered_head;
  logic     covered_after_head;
  logic     covered_after_next;
  logic [9:0] issued_after;
  descriptor_t refresh_descriptor;
  descriptor_t head_following;
  descriptor_t next_following;

  // bank: low word in the west macro
  sram_512x32 u_sram_low (
    .clk           (clk),
    .write_enable  (bank_write),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[31:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[31:0])
  );

  sram_512x32 u_sram_high (
    .clk           (clk),
    .write_enable  (bank_write),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[63:32]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data[63:32])
  );

  // Read one committed word a cycle while the read-ahead buffer has a slot.
  // A slot read by a lane in this cycle may take the next word at once,
  // because that word lands five cycles later. The buffer never holds more
  // than its slots, so a full buffer has room again exactly when its oldest
  // slot is released, and the release count stays out of this test.
  assign read_ahead_full = ((issue_pointer - release_pointer) == 10'(SLOTS));
  assign issue = (issue_pointer != commit_address) && (!read_ahead_full || release_first);
  assign next_issue_pointer = issue_pointer + {9'd0, issue};
  assign next_landed_pointer = landed_pointer + {9'd0, channel_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      issue_pointer <= '0;
      macro_valid <= 1'b0;
      macro_slot <= '0;
      capture_valid <= 1'b0;
      capture_slot <= '0;
      channel_valid <= 1'b0;
      channel_slot <= '0;
      landed_pointer <= '0;
      commit_address <= '0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        read_address <= issue_pointer[8:0];
      end
      issue_pointer <= next_issue_pointer;
      macro_valid <= read_enable;
      macro_slot <= read_address[3:0];
      capture_valid <= macro_valid;
      capture_slot <= macro_slot;
      channel_valid <= capture_valid;
      channel_slot <= capture_slot;
      landed_pointer <= next_landed_pointer;
      if (commit) begin
        commit_address <= commit_pointer;
      end
    end
  end

  assign read_pointer = landed_pointer;

  // The macro's data is valid after the falling edge of the cycle after the
  // address register, so it is captured beside the macro at the end of that
  // cycle and registered again at the east end of the channel.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (macro_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= bank_read_data;
  end

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (channel_clock)
  );

  always_ff @(posedge channel_clock) begin
    channel_data <= capture_data;
  end

  // read-ahead slots, one clock gate each
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [63:0] word_stored;

    assign slot_load[slot] = channel_valid && (channel_slot == 4'(slot));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      word_stored <= channel_data;
    end

    assign slot_word[slot] = word_stored;
  end

  assign lane_word[0] = slot_word[lane_slot[0]];
  assign lane_word[1] = slot_word[lane_slot[1]];

  // Slots read by a lane are freed in order, up to two a cycle and the
  // cycle they are read, so that two lanes drawing from one stream never
  // hold back the bank reads.
  always_comb begin
    read_now = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_read[lane]) begin
        read_now[lane_slot[lane]] = 1'b1;
      end
    end
  end

  // The oldest slot's release compares the lanes' slots with the pointer
  // directly, since the bank read waits for it.
  assign read_done = consumed | read_now;
  assign release_first = consumed[release_pointer[3:0]]
                      || (lane_read[0] && (lane_slot[0] == release_pointer[3:0]))
                      || (lane_read[1] && (lane_slot[1] == release_pointer[3:0]));
  assign release_second = release_first && read_done[release_pointer[3:0] + 4'd1];
  assign next_release_pointer = release_pointer + {8'd0, release_second, release_first && !release_second};

  always_comb begin
    next_consumed = read_done;
    if (release_first) begin
      next_consumed[release_pointer[3:0]] = 1'b0;
    end
    if (release_second) begin
      next_consumed[release_pointer[3:0] + 4'd1] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed <= '0;
      release_pointer <= '0;
    end else begin
      consumed <= next_consumed;
      release_pointer <= next_release_pointer;
    end
  end

  // descriptor queue entries, one clock gate each
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    descriptor_t descriptor_stored;

    assign entry_load[entry] = commit && (entry_write[3:0] == 4'(entry));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      descriptor_stored <= commit_descriptor;
    end

    assign entry_descriptor[entry] = descriptor_stored;
  end

  assign next_entry_write = entry_write + {4'd0, commit};

  // segments one and two places on, and the head once its descriptor arrives
  assign refresh_descriptor = entry_descriptor[head.entry[3:0]];
  assign head_following = entry_descriptor[head.entry[3:0] + 4'd1];
  assign next_following = entry_descriptor[next.entry[3:0] + 4'd1];

  always_comb begin
    head_refreshed = cut(head.entry, refresh_descriptor.bytes, 1'b1,
                         {refresh_descriptor.mismatch, refresh_descriptor.ecc_corrected, refresh_descriptor.crc_error},
                         head.start, head.number);
    head_refreshed.valid = (head.entry != entry_write);
  end

  assign after_head = successor(head, head_following, entry_write);
  assign after_next = successor(next, next_following, entry_write);

  // Readiness of each candidate on the pointers of the next cycle, worked
  // out for both outcomes of this cycle's bank read and picked by it.
  assign issued_after = issue_pointer + 10'd1;
  assign covered_refreshed = issue ? covered(head_refreshed, issued_after, next_landed_pointer)
                                   : covered(head_refreshed, issue_pointer, next_landed_pointer);
  assign covered_head = issue ? covered(head, issued_after, next_landed_pointer)
                              : covered(head, issue_pointer, next_landed_pointer);
  assign covered_after_head = issue ? covered(after_head, issued_after, next_landed_pointer)
                                    : covered(after_head, issue_pointer, next_landed_pointer);
  assign covered_after_next = issue ? covered(after_next, issued_after, next_landed_pointer)
                                    : covered(after_next, issue_pointer, next_landed_pointer);

  // Granted segments leave the head. After a double grant the one behind
  // is worked out again in the next cycle.
  always_comb begin
    case (segment_grant)
      2'b00: begin
        next_head = head.valid ? head : head_refreshed;
        next_next = after_head;
      end
      2'b11: begin
        next_head = after_next;
        next_next = after_next;
        next_next.valid = 1'b0;
      end
      default: begin
        next_head = after_head;
        next_next = next.valid ? after_next : after_head;
        next_next.valid = next.valid && after_next.valid;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      next <= '0;
      head_ready <= 1'b0;
      next_ready <= 1'b0;
      entry_write <= '0;
      descriptor_room <= 1'b0;
    end else begin
      head <= next_head;
      next <= next_next;
      case (segment_grant)
        2'b00: begin
          head_ready <= head.valid ? covered_head : covered_refreshed;
          next_ready <= covered_after_head;
        end
        2'b11: begin
          head_ready <= covered_after_next;
          next_ready <= 1'b0;
        end
        default: begin
          head_ready <= covered_after_head;
          next_ready <= next.valid && covered_after_next;
        end
      endcase
      entry_write <= next_entry_write;
      // Room for three more packets: the ingress can have two commits in flight that
      // this flag does not show yet, and short packets must not wait for it.
      descriptor_room <= (next_entry_write - head.entry) < 5'(ENTRIES - 2);
    end
  end

  // offers to the scheduler
  assign segment_valid = {next.valid, head.valid};
  assign segment_ready = {next_ready, head_ready};
  assign segment_header[0] = {5'd0, head.flags, 2'd0, head.length, head.number, 3'd0, head.last, head.first, 3'd0};
  assign segment_header[1] = {5'd0, next.flags, 2'd0, next.length, next.number, 3'd0, next.last, next.first, 3'd0};
  assign segment_slot[0] = head.start[3:0];
  assign segment_slot[1] = next.start[3:0];

`ifndef SYNTHESIS
  // buffer bounds, and grants and reads only of what is there
  read_ahead_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (issue_pointer - release_pointer) <= 10'(SLOTS));
  landed_behind_issue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (issue_pointer - landed_pointer) <= 10'd5);
  grant_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (segment_grant[0] || segment_grant[1]) |-> head_ready);
  double_grant_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (segment_grant == 2'b11) |-> next_ready);
  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    read_landed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      lane_read[lane] |-> {6'd0, 4'(lane_slot[lane] - release_pointer[3:0])} < (landed_pointer - release_pointer));
  end
  descriptor_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(commit && ((entry_write - head.entry) >= 5'(ENTRIES))));
`endif

endmodule
