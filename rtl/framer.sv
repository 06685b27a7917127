// Lane framer: turns granted segments into 51-cycle lane frames.
// Granted segments wait in a short list and are fetched one element a cycle
// (the segment header with the first word, then a word) into a byte queue
// while it holds few enough bytes. Each cycle the queue gives the frame's
// payload bytes, or idle bytes between segments, behind the frame header at
// frame cycle 0. The word is then scrambled and passed to the encoder, whose
// output register drives the lane.
module framer
  import packetizer_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  config_t     core_config,
  input  logic [3:0]  commands_read,
  input  logic [3:0]  commands_written,
  input  logic [5:0]  frame_cycle,

  // grant register of this lane
  input  logic        segment_granted,
  input  logic [31:0] granted_header,
  input  logic [3:0]  granted_slot,
  output logic        segment_room,

  // word fetch through the stream mux
  output logic        fetch_read,
  output logic [2:0]  fetch_source,
  output logic [3:0]  fetch_slot,
  input  logic [63:0] fetch_word,

  output logic [39:0] lane_data
);

  localparam int LIST_DEPTH = 4;
  localparam int QUEUE_BYTES = 56;
  localparam int FETCH_LIMIT = 44;
  localparam int LEVEL_BITS = 6;
  localparam int ELEMENT_BYTES = 12;
  localparam logic [15:0] SEED = (LANE == 0) ? 16'hace1 : 16'h1d0f;
  localparam logic LANE_BIT = 1'(LANE);

  // scrambler LFSR as matrices: keystream of one lane word, and 40 steps
  function automatic logic [39:0][15:0] keystream_matrix();
    logic [15:0] state;
    for (int column = 0; column < 16; column++) begin
      state = 16'd1 << column;
      for (int step = 0; step < 40; step++) begin
        keystream_matrix[step][column] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  function automatic logic [15:0][15:0] advance_matrix();
    logic [15:0] state;
    for (int column = 0; column < 16; column++) begin
      state = 16'd1 << column;
      for (int step = 0; step < 40; step++) begin
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
      for (int row = 0; row < 16; row++) begin
        advance_matrix[row][column] = state[row];
      end
    end
  endfunction

  localparam logic [39:0][15:0] KEYSTREAM = keystream_matrix();
  localparam logic [15:0][15:0] ADVANCE = advance_matrix();

  // payload bytes the queue gives in a frame cycle
  function automatic logic [2:0] payload_bytes(input logic [5:0] cycle);
    if (cycle == 6'd0) begin
      return 3'd1;
    end else if (cycle <= 6'd46) begin
      return 3'd5;
    end else if (cycle == 6'd47) begin
      return 3'd4;
    end else begin
      return 3'd0;
    end
  endfunction

  // segment list
  logic [LIST_DEPTH-1:0][31:0] entry_header;
  logic [LIST_DEPTH-1:0][3:0]  entry_slot;
  logic [1:0]                  list_read;
  logic [1:0]                  list_write;
  logic [2:0]                  list_count;
  logic [2:0]                  next_list_count;
  logic [2:0]                  head_fetched;
  logic [LIST_DEPTH-1:0]       entry_load;
  logic [LIST_DEPTH-1:0]       entry_clock;

  // head segment and its next element
  logic [31:0] head_header;
  logic [31:0] following_header;
  logic [3:0]  following_slot;
  logic [2:0]  head_source;
  logic [3:0]  head_slot;
  logic [3:0]  head_last_bytes;
  logic        head_tunnel;
  logic        head_final;
  logic        advance;
  logic        head_from_grant;
  logic [3:0]  element_data_bytes;
  logic [4:0]  element_bytes;
  logic        fetch;
  logic        fetch_room;
  logic        next_fetch_room;
  logic [2:0]  next_drain;
  logic [2:0]  next_take;

  // element in flight beside the stream mux register
  logic        element_valid;
  logic        element_has_header;
  logic [31:0] element_header;
  logic [4:0]  element_count;
  logic [ELEMENT_BYTES-1:0][7:0] element_byte;

  // byte queue
  logic [QUEUE_BYTES-1:0][7:0] queue_byte;
  logic [QUEUE_BYTES-1:0]      queue_start;
  logic [LEVEL_BITS-1:0]       queue_level;
  logic [2:0]                  drain;
  logic [2:0]                  take;
  logic [LEVEL_BITS-1:0]       kept;
  logic [QUEUE_BYTES-1:0][7:0] next_queue_byte;
  logic [QUEUE_BYTES-1:0]      next_queue_start;
  logic [LEVEL_BITS-1:0]       next_queue_level;
  logic [4:0][7:0]             payload;

  // open segment tracking for the frame header offset
  logic [6:0]  segment_left;
  logic [6:0]  next_segment_left;
  logic        start_seen;
  logic [2:0]  start_position;
  logic [6:0]  start_length;
  logic [7:0]  frame_offset;
  logic [7:0]  frame_number;

  // pipeline after the queue
  logic        payload_valid;
  logic [5:0]  payload_cycle;
  logic [39:0] payload_word;
  logic [39:0] assembled_word;
  logic [15:0] scrambler_state;
  logic        scramble_frame;
  logic [39:0] keystream;
  logic        encoder_valid;
  logic [5:0]  encoder_cycle;
  logic [39:0] encoder_word;

  // list entries, one clock gate each
  for (genvar entry = 0; entry < LIST_DEPTH; entry++) begin : g_entry
    assign entry_load[entry] = segment_granted && (list_write == entry[1:0]);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [31:0] header_stored;
    logic [3:0]  slot_stored;

    always_ff @(posedge entry_clock[entry]) begin
      header_stored <= granted_header;
      slot_stored <= granted_slot;
    end

    assign entry_header[entry] = header_stored;
    assign entry_slot[entry] = slot_stored;
  end

  // head element
  assign head_header = entry_header[list_read];
  assign head_tunnel = (head_source == TUNNEL_SOURCE);
  assign head_last_bytes = {1'b0, head_header[18:16]} + 4'd1;
  assign element_data_bytes = head_final ? head_last_bytes : 4'd8;
  assign element_bytes = {1'b0, element_data_bytes} + ((head_fetched == 3'd0) ? 5'd4 : 5'd0);

  // Fetch while the queue after this cycle's bytes and the element in flight
  // hold few enough bytes that one more element still fits when it lands.
  // The test is made a cycle ahead, on the next cycle's queue and drain, so
  // the fetch leaves a register and the bank read behind it stays short.
  assign fetch = (list_count != 3'd0) && fetch_room;

  assign next_drain = payload_bytes((frame_cycle == 6'd50) ? 6'd0 : frame_cycle + 6'd1);
  assign next_take = (LEVEL_BITS'(next_drain) < next_queue_level) ? next_drain : next_queue_level[2:0];
  assign next_fetch_room = (next_queue_level - LEVEL_BITS'(next_take) + (fetch ? LEVEL_BITS'(element_bytes) : '0))
                         <= LEVEL_BITS'(FETCH_LIMIT);

  assign fetch_read = fetch;
  assign fetch_source = head_source;
  assign fetch_slot = head_slot;

  // Source, slot and last-element flag of the next fetch are registered, so
  // the fetch select leaves flops and skips the list read mux. They come from
  // the grant register when the list is empty after this cycle's fetch, else
  // from the entry behind the head once the head is done.
  assign advance = fetch && head_final;
  assign head_from_grant = (list_count == {2'd0, advance});
  assign following_header = entry_header[list_read + 2'd1];
  assign following_slot = entry_slot[list_read + 2'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_source <= '0;
      head_slot <= '0;
      head_final <= 1'b0;
    end else if (head_from_grant) begin
      head_source <= granted_header[2:0];
      head_slot <= granted_slot;
      head_final <= (granted_header[21:19] == 3'd0);
    end else if (advance) begin
      head_source <= following_header[2:0];
      head_slot <= following_slot;
      head_final <= (following_header[21:19] == 3'd0);
    end else if (fetch) begin
      head_slot <= head_slot + (head_tunnel ? 4'd2 : 4'd1);
      head_final <= ((head_fetched + 3'd1) == head_header[21:19]);
    end
  end

  // list pointers
  assign next_list_count = list_count + {2'd0, segment_granted} - {2'd0, advance};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_read <= '0;
      list_write <= '0;
      list_count <= '0;
      head_fetched <= '0;
      segment_room <= 1'b0;
    end else begin
      if (segment_granted) begin
        list_write <= list_write + 2'd1;
      end
      if (advance) begin
        list_read <= list_read + 2'd1;
        head_fetched <= '0;
      end else if (fetch) begin
        head_fetched <= head_fetched + 3'd1;
      end
      list_count <= next_list_count;
      // one grant may already sit in the scheduler's grant register
      segment_room <= (next_list_count <= 3'(LIST_DEPTH - 2));
    end
  end

  // element beside the stream mux register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
      element_has_header <= 1'b0;
      element_count <= '0;
    end else begin
      element_valid <= fetch;
      element_has_header <= fetch && (head_fetched == 3'd0);
      element_count <= fetch ? element_bytes : 5'd0;
    end
  end

  // The header is used only after a fetch, so it loads every cycle and keeps
  // its load off the fetch strobe.
  always_ff @(posedge clk) begin
    element_header <= head_header;
  end

  always_comb begin
    for (int index = 0; index < ELEMENT_BYTES; index++) begin
      element_byte[index] = 8'hff;
    end
    if (element_has_header) begin
      for (int index = 0; index < 4; index++) begin
        element_byte[index] = element_header[8*index +: 8];
      end
      for (int index = 0; index < 8; index++) begin
        element_byte[index+4] = fetch_word[8*index +: 8];
      end
    end else begin
      for (int index = 0; index < 8; index++) begin
        element_byte[index] = fetch_word[8*index +: 8];
      end
    end
  end

  // bytes leaving the queue this cycle
  assign drain = payload_bytes(frame_cycle);
  assign take = (LEVEL_BITS'(drain) < queue_level) ? drain : queue_level[2:0];
  assign kept = queue_level - LEVEL_BITS'(take);

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      payload[index] = (index < queue_level) ? queue_byte[index] : 8'hff;
    end
  end

  // queue shift and append
  always_comb begin
    for (int index = 0; index < QUEUE_BYTES; index++) begin
      int shifted;
      int appended;
      shifted = index + int'(take);
      appended = index - int'(kept);
      if (appended < 0) begin
        next_queue_byte[index] = (shifted < QUEUE_BYTES) ? queue_byte[shifted] : 8'hff;
        next_queue_start[index] = (shifted < QUEUE_BYTES) ? queue_start[shifted] : 1'b0;
      end else if (appended < ELEMENT_BYTES) begin
        next_queue_byte[index] = element_byte[appended];
        next_queue_start[index] = element_has_header && (appended == 0);
      end else begin
        next_queue_byte[index] = 8'hff;
        next_queue_start[index] = 1'b0;
      end
    end
  end

  assign next_queue_level = kept + (element_valid ? LEVEL_BITS'(element_count) : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_level <= '0;
      queue_start <= '0;
      fetch_room <= 1'b1;
    end else begin
      queue_level <= next_queue_level;
      fetch_room <= next_fetch_room;
      queue_start <= next_queue_start;
    end
  end

  always_ff @(posedge clk) begin
    queue_byte <= next_queue_byte;
  end

  // A segment can start at most once among the five bytes taken, because a
  // segment is at least five bytes long.
  always_comb begin
    start_seen = 1'b0;
    start_position = '0;
    for (int index = 4; index >= 0; index--) begin
      if (queue_start[index] && (index < take)) begin
        start_seen = 1'b1;
        start_position = 3'(index);
      end
    end
  end

  assign start_length = {1'b0, queue_byte[start_position + 3'd2][5:0]} + 7'd5;

  always_comb begin
    if (start_seen) begin
      next_segment_left = start_length - ({4'd0, take} - {4'd0, start_position});
    end else if (segment_left > {4'd0, take}) begin
      next_segment_left = segment_left - {4'd0, take};
    end else begin
      next_segment_left = '0;
    end
  end

  assign frame_offset = (queue_start[0] && (queue_level != '0)) ? 8'd0 : {1'b0, segment_left};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_left <= '0;
      frame_number <= '0;
    end else begin
      segment_left <= next_segment_left;
      if (frame_cycle == 6'd0) begin
        frame_number <= frame_number + 8'd1;
      end
    end
  end

  // frame header at frame cycle 0, payload elsewhere
  always_comb begin
    if (frame_cycle == 6'd0) begin
      assembled_word = {payload[0], LANE_BIT, 7'h25, commands_written, commands_read, frame_offset, frame_number};
    end else if (frame_cycle <= 6'd47) begin
      assembled_word = {payload[4], payload[3], payload[2], payload[1], payload[0]};
    end else begin
      assembled_word = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_valid <= 1'b0;
      payload_cycle <= '0;
      payload_word <= '0;
    end else begin
      payload_valid <= 1'b1;
      payload_cycle <= frame_cycle;
      payload_word <= assembled_word;
    end
  end

  // scrambler: seed at frame byte 0, 40 steps a cycle, enable taken once a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler_state <= SEED;
      scramble_frame <= 1'b0;
    end else if (frame_cycle == 6'd0) begin
      scrambler_state <= SEED;
      scramble_frame <= core_config.scramble;
    end else begin
      for (int row = 0; row < 16; row++) begin
        scrambler_state[row] <= ^(scrambler_state & ADVANCE[row]);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 40; index++) begin
      keystream[index] = scramble_frame && (^(scrambler_state & KEYSTREAM[index]));
    end
  end

  // encoder data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encoder_valid <= 1'b0;
      encoder_cycle <= '0;
      encoder_word <= '0;
    end else begin
      encoder_valid <= payload_valid;
      encoder_cycle <= payload_cycle;
      encoder_word <= payload_word ^ keystream;
    end
  end

  rs_encoder u_encoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_valid  (encoder_valid),
    .frame_cycle (encoder_cycle),
    .word_in     (encoder_word),
    .lane_word   (lane_data)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_config;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_config = ^core_config;

`ifndef SYNTHESIS
  // queue bounds and no idle byte inside a segment
  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) next_queue_level <= LEVEL_BITS'(QUEUE_BYTES));
  segment_underrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (LEVEL_BITS'(drain) > queue_level) |-> (next_segment_left == 7'd0));
  list_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(segment_granted && (list_count == 3'(LIST_DEPTH))));
  element_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    element_has_header |-> (next_segment_left <= 7'(kept)));

  // registered fetch select against the head entry
  head_registers: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (list_count != 3'd0) |->
    (head_source == head_header[2:0]) && (head_final == (head_fetched == head_header[21:19]))
    && (head_slot == entry_slot[list_read] + ((head_header[2:0] == TUNNEL_SOURCE) ? {head_fetched, 1'b0}
                                                                               : {1'b0, head_fetched})));
`endif

endmodule
