// CSI-2 ingress: checks each packet and stores it in its stream's bank.
// Words pass a two-word skid buffer behind the registered csi_ready, and the header is
// ECC-checked, corrected and mapped to a stream from the skid head. Every word is then
// admitted against the free space of its stream's bank and written on the bank bus.
// One cycle after the last word the packet is committed or its drop is counted, and a
// packet that is not committed simply leaves its stream's write pointer where it was.
module ingress
  import packetizer_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // CSI-2 stream
  input  logic [63:0]                   csi_data,
  input  logic [7:0]                    csi_keep,
  input  logic                          csi_last,
  input  logic                          csi_valid,
  output logic                          csi_ready,

  // configuration copy, lane and scheduler fields unused here
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                       core_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          config_valid,

  // bank write bus
  output logic [STREAMS-1:0]            bank_write,
  output logic [8:0]                    bank_write_address,
  output logic [63:0]                   bank_write_data,

  // descriptor commit
  output logic [STREAMS-1:0]            commit,
  output logic [POINTER_BITS-1:0]       commit_pointer,
  output descriptor_t                   commit_descriptor,

  // stream buffer state
  input  logic [STREAMS-1:0][POINTER_BITS-1:0] read_pointer,
  input  logic [STREAMS-1:0]            descriptor_room,

  // counter events
  output logic [MAX_STREAMS-1:0]        packet_committed,
  output logic                          drop_ecc,
  output logic                          drop_oversize,
  output logic                          drop_stream_off,
  output logic                          crc_error,
  output logic                          ecc_corrected,
  output logic                          length_mismatch
);

  // Header bit syndromes, D23 first
  localparam logic [23:0][5:0] SYNDROME = {
    6'h3B, 6'h37, 6'h2F, 6'h1F, 6'h38, 6'h34, 6'h32, 6'h31,
    6'h2C, 6'h2A, 6'h29, 6'h26, 6'h25, 6'h23, 6'h1C, 6'h1A,
    6'h19, 6'h16, 6'h15, 6'h13, 6'h0E, 6'h0D, 6'h0B, 6'h07
  };

  // The header word's four header bytes enter the CRC as zeros. Starting from this
  // value, those 32 zero bits bring the register to the 0xFFFF preset, so every word
  // uses the same eight-byte update.
  localparam logic [15:0] CRC_START = 16'hEC2A;

  localparam logic [12:0] LARGEST_WC = 13'd4088;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [3:0]  count;
  } word_t;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [3:0]  count;
    logic        first;
    logic        uncorrectable;
    logic        corrected;
    logic [2:0]  stream;
    logic        short_packet;
    logic        oversize;
    logic [12:0] wc;
    logic [15:0] crc_term;
  } stage_t;

  typedef enum logic [1:0] {
    MODE_RESYNC,
    MODE_DISCARD,
    MODE_LONG,
    MODE_SHORT
  } mode_t;

  typedef enum logic [1:0] {
    OUTCOME_STORE,
    OUTCOME_ECC,
    OUTCOME_STREAM_OFF,
    OUTCOME_OVERSIZE
  } outcome_t;

  // Reflected CRC-16 0x8408 over eight bytes, byte 0 and bit 0 first
  function automatic logic [15:0] crc_update(input logic [15:0] state, input logic [63:0] data);
    logic [15:0] value;
    value = state;
    for (int i = 0; i < 64; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 16'h8408 : 16'h0000);
    end
    return value;
  endfunction

  // The update is linear, so it is built as a matrix: bit i of the new register is the XOR
  // of the state bits (15:0) and data bits (79:16) marked in row i. Each bit is then one
  // balanced XOR tree, and the data part is worked out a stage ahead of the state part.
  function automatic logic [15:0][79:0] crc_matrix();
    logic [15:0][79:0] rows;
    logic [79:0]       unit;
    logic [15:0]       column;
    rows = '0;
    for (int j = 0; j < 80; j++) begin
      unit   = 80'd1 << j;
      column = crc_update(unit[15:0], unit[79:16]);
      for (int i = 0; i < 16; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [15:0][79:0] CRC_ROWS = crc_matrix();

  // Valid bytes of a last word
  function automatic logic [3:0] keep_count(input logic [7:0] keep);
    logic [3:0] count;
    count = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (keep[b]) count = 4'(b + 1);
    end
    return count;
  endfunction

  // Skid buffer
  word_t incoming;
  word_t skid0;
  word_t skid1;
  logic  skid0_valid;
  logic  skid1_valid;
  logic  push;
  logic  pop;
  logic  skid0_load;
  logic  skid1_load;
  logic  skid1_valid_next;
  logic  skid0_clk;
  logic  skid1_clk;

  // Decode
  logic [23:0] header_bits;
  logic [5:0]  header_ecc;
  logic [5:0]  parity;
  logic [5:0]  syndrome;
  logic [23:0] flip;
  logic        data_error;
  logic        syndrome_light;
  logic        ecc_error;
  logic        uncorrectable;
  logic [23:0] corrected_bits;
  logic [5:0]  stored_ecc;
  logic [15:0] header_wc;
  logic        header_next;
  logic [2:0]  current_stream;
  stage_t      decoded;

  // Stage register
  stage_t stage;
  logic   stage_valid;
  logic   stage_load;
  logic   stage_clk;

  // Admission
  logic [STREAMS-1:0]                   stream_enabled;
  logic                                 drop_corrected;
  logic [STREAMS-1:0][POINTER_BITS-1:0] committed_pointer;
  logic                                 enabled;
  logic [POINTER_BITS-1:0]              committed_selected;
  logic [STREAMS-1:0]                   committed_full;
  logic [STREAMS-1:0]                   running_full;
  logic                                 room_selected;
  logic [STREAMS-1:0]                   stream_select;
  mode_t                                mode;
  mode_t                                next_mode;
  outcome_t                             outcome;
  outcome_t                             next_outcome;
  logic                                 keeping;
  logic                                 write_word;
  logic                                 bypass;
  logic                                 from_committed;
  logic [8:0]                           address;
  logic [POINTER_BITS-1:0]              pointer_next;
  logic                                 full_committed;
  logic                                 full_running;
  logic                                 bank_full;
  logic                                 descriptor_free;
  logic                                 take;
  logic [POINTER_BITS-1:0]              write_pointer;

  // Packet tracking
  logic        corrected;
  logic        corrected_now;
  logic        short_now;
  logic [3:0]  header_count;
  logic [12:0] byte_count;
  logic [12:0] byte_total;
  logic [12:0] expected_bytes;
  logic [12:0] expected_total;
  logic        packet_full;
  logic        mismatch_now;
  logic        packet_clk;
  logic [15:0] crc;
  logic [15:0] crc_state;
  logic [15:0] crc_next;
  logic [63:0] crc_data;

  // Packet end record
  logic        end_valid;
  logic [2:0]  end_stream;
  outcome_t    end_outcome;
  logic        end_keep;
  logic        end_long;
  logic        end_corrected;
  logic        end_mismatch;
  logic [12:0] end_bytes;
  logic        crc_failed;
  logic        commit_now;

  // Input word
  assign incoming.data  = csi_data;
  assign incoming.last  = csi_last;
  assign incoming.count = csi_last ? keep_count(csi_keep) : 4'd8;

  assign push = csi_valid & csi_ready;
  assign pop  = skid0_valid & stage_load;

  // Skid buffer, head in skid0
  assign skid0_load       = (~skid0_valid | pop) & (skid1_valid | push);
  assign skid1_load       = push & skid0_valid & ~pop;
  assign skid1_valid_next = skid0_valid & ~pop & (skid1_valid | push);

  clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (skid0_load),
    .test_enable (scan_en),
    .gated_clk   (skid0_clk)
  );

  clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (skid1_load),
    .test_enable (scan_en),
    .gated_clk   (skid1_clk)
  );

  always_ff @(posedge skid0_clk) begin
    skid0 <= skid1_valid ? skid1 : incoming;
  end

  always_ff @(posedge skid1_clk) begin
    skid1 <= incoming;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
      csi_ready   <= 1'b0;
    end else begin
      skid0_valid <= skid1_valid | push | (skid0_valid & ~pop);
      skid1_valid <= skid1_valid_next;
      csi_ready   <= config_valid & ~skid1_valid_next;
    end
  end

  // Header ECC check on the skid head
  assign header_bits = skid0.data[23:0];
  assign header_ecc  = skid0.data[29:24];

  always_comb begin
    parity = '0;
    for (int i = 0; i < 24; i++) begin
      parity ^= SYNDROME[i] & {6{header_bits[i]}};
    end
  end

  assign syndrome = parity ^ header_ecc;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      flip[i] = (syndrome == SYNDROME[i]);
    end
  end

  always_comb begin
    ecc_error = 1'b0;
    for (int p = 0; p < 6; p++) begin
      if (syndrome == 6'(1 << p)) ecc_error = 1'b1;
    end
  end

  assign data_error     = |flip;
  assign uncorrectable  = (syndrome != 6'd0) & ~data_error & ~ecc_error;
  assign corrected_bits = header_bits ^ flip;
  assign header_wc      = corrected_bits[23:8];

  // After a data bit is corrected the received ECC fits the corrected bits, and otherwise the
  // computed parity does. A data bit's syndrome has three or five bits set, so a syndrome of at
  // most one bit tells the cases apart sooner than the table compare (an uncorrectable header
  // is dropped).
  always_comb begin
    syndrome_light = 1'b1;
    for (int i = 0; i < 6; i++) begin
      for (int j = i + 1; j < 6; j++) begin
        if (syndrome[i] & syndrome[j]) syndrome_light = 1'b0;
      end
    end
  end

  assign stored_ecc = syndrome_light ? parity : header_ecc;

  // CRC data term of the skid head: header bytes and bytes past csi_keep enter as zeros
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      crc_data[8*b +: 8] = ((4'(b) < skid0.count) & ~(header_next & (b < 4))) ? skid0.data[8*b +: 8] : 8'h00;
    end
  end

  // Stage word
  always_comb begin
    decoded.data          = skid0.data;
    decoded.last          = skid0.last;
    decoded.count         = skid0.count;
    decoded.first         = header_next;
    decoded.uncorrectable = uncorrectable;
    decoded.corrected     = data_error | ecc_error;
    decoded.stream        = current_stream;
    decoded.short_packet  = (corrected_bits[5:4] == 2'b00);
    decoded.oversize      = (header_wc > {3'b000, LARGEST_WC});
    decoded.wc            = header_wc[12:0];
    for (int i = 0; i < 16; i++) begin
      decoded.crc_term[i] = ^(crc_data & CRC_ROWS[i][79:16]);
    end
    if (header_next) begin
      decoded.data[31:0] = {2'b00, stored_ecc, corrected_bits};
      decoded.stream     = core_config.vc_map[corrected_bits[7:6]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_next    <= 1'b0;
      current_stream <= 3'd0;
    end else if (pop) begin
      header_next    <= skid0.last;
      current_stream <= decoded.stream;
    end
  end

  // Stage register
  assign stage_load = ~stage_valid | take;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= decoded;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= skid0_valid;
    end
  end

  // Full flags of every stream are compared in parallel, and only the flag is selected.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      committed_full[s] = (committed_pointer[s][8:0] == read_pointer[s][8:0])
                        & (committed_pointer[s][9] != read_pointer[s][9]);
      running_full[s]   = (write_pointer[8:0] == read_pointer[s][8:0]) & (write_pointer[9] != read_pointer[s][9]);
    end
  end

  // Settings of the drop decision
  // They are registered here, beside the stage gate whose enable they steer,
  // because the register file's copy sits far from the ingress. The ingress
  // therefore acts on a write to these fields one cycle after the rest of the core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enabled <= '0;
      drop_corrected <= 1'b0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_enabled[s] <= core_config.stream_on[s] & (core_config.weight[s] != 8'd0);
      end
      drop_corrected <= core_config.drop_corrected;
    end
  end

  // Stream selection
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_select[s] = (stage.stream == 3'(s));
    end
  end

  always_comb begin
    enabled            = 1'b0;
    committed_selected = '0;
    full_committed     = 1'b0;
    full_running       = 1'b0;
    room_selected      = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_select[s]) begin
        enabled            = stream_enabled[s];
        committed_selected = committed_pointer[s];
        full_committed     = committed_full[s];
        full_running       = running_full[s];
        room_selected      = descriptor_room[s];
      end
    end
  end

  // Outcome of the stage word
  always_comb begin
    next_mode    = mode;
    next_outcome = outcome;
    if (stage.first) begin
      if (stage.uncorrectable | (stage.corrected & drop_corrected)) begin
        next_mode    = MODE_DISCARD;
        next_outcome = OUTCOME_ECC;
      end else if (!enabled) begin
        next_mode    = MODE_DISCARD;
        next_outcome = OUTCOME_STREAM_OFF;
      end else if (!stage.short_packet && stage.oversize) begin
        next_mode    = MODE_DISCARD;
        next_outcome = OUTCOME_OVERSIZE;
      end else begin
        next_mode    = stage.short_packet ? MODE_SHORT : MODE_LONG;
        next_outcome = OUTCOME_STORE;
      end
    end else if (mode == MODE_LONG) begin
      if (packet_full & (stage.count != 4'd0)) begin
        next_mode    = MODE_DISCARD;
        next_outcome = OUTCOME_OVERSIZE;
      end else if (!enabled) begin
        next_mode    = MODE_DISCARD;
        next_outcome = OUTCOME_STREAM_OFF;
      end
    end
  end

  assign keeping    = (next_mode == MODE_LONG) | (next_mode == MODE_SHORT);
  assign write_word = stage.first ? keeping : ((next_mode == MODE_LONG) & (stage.count != 4'd0));

  // A packet of this stream committing now has not yet moved the stream's pointer, so its
  // successor starts from the running pointer. Both pointers and both full flags are ready
  // before the choice, which keeps the commit out of the long paths.
  assign bypass         = commit_now & (end_stream == stage.stream);
  assign from_committed = stage.first & ~bypass;
  assign address        = from_committed ? committed_selected[8:0] : write_pointer[8:0];
  assign pointer_next   = from_committed ? committed_selected + 10'd1 : write_pointer + 10'd1;
  assign bank_full      = from_committed ? full_committed : full_running;

  // The stream buffer's room flag keeps two entries spare for commits still in flight.
  assign descriptor_free = room_selected;

  assign take = stage_valid
              & ~(write_word & bank_full)
              & ~(stage.last & keeping & ~descriptor_free);

  // Bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write    <= '0;
      write_pointer <= '0;
    end else begin
      bank_write <= (take & write_word) ? stream_select : '0;
      if (take & write_word) write_pointer <= pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_address <= address;
    bank_write_data    <= stage.data;
  end

  // Length and CRC, the four header bytes counted whatever csi_keep says
  assign header_count   = (stage.count < 4'd4) ? 4'd4 : stage.count;
  assign byte_total     = stage.first ? 13'(header_count) : byte_count + 13'(stage.count);
  assign expected_total = stage.first ? stage.wc + 13'd6 : expected_bytes;
  assign corrected_now  = stage.first ? stage.corrected : corrected;

  // The flags matter only for a packet that is kept, so they do not wait for the drop decision.
  assign short_now      = stage.first ? stage.short_packet : (mode == MODE_SHORT);
  assign mismatch_now   = short_now ? (~stage.first | (stage.count != 4'd4)) : (byte_total != expected_total);

  assign crc_state = stage.first ? CRC_START : crc;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      crc_next[i] = ^(crc_state & CRC_ROWS[i][15:0]) ^ stage.crc_term[i];
    end
  end

  // Packet state loads with each word taken; the gate also opens in reset.
  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= MODE_RESYNC;
      outcome        <= OUTCOME_STORE;
      corrected      <= 1'b0;
      byte_count     <= '0;
      expected_bytes <= '0;
      packet_full    <= 1'b0;
      crc            <= '0;
    end else begin
      mode           <= next_mode;
      outcome        <= next_outcome;
      corrected      <= corrected_now;
      byte_count     <= byte_total;
      expected_bytes <= expected_total;
      packet_full    <= (byte_total >= expected_total);
      crc            <= crc_next;
    end
  end

  // Packet end record, valid for the cycle after the last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= take & stage.last & (next_mode != MODE_RESYNC);
    end
  end

  always_ff @(posedge clk) begin
    end_stream    <= stage.stream;
    end_outcome   <= next_outcome;
    end_keep      <= keeping;
    end_long      <= ~short_now;
    end_corrected <= corrected_now;
    end_mismatch  <= mismatch_now;
    end_bytes     <= short_now ? 13'd4 : byte_total;
  end

  // Commit
  assign crc_failed = end_long & (crc != 16'h0000);
  assign commit_now = end_valid & end_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit            <= '0;
      committed_pointer <= '0;
      drop_ecc          <= 1'b0;
      drop_oversize     <= 1'b0;
      drop_stream_off   <= 1'b0;
      crc_error         <= 1'b0;
      ecc_corrected     <= 1'b0;
      length_mismatch   <= 1'b0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        commit[s] <= commit_now & (end_stream == 3'(s));
        if (commit_now & (end_stream == 3'(s))) committed_pointer[s] <= write_pointer;
      end
      drop_ecc        <= end_valid & (end_outcome == OUTCOME_ECC);
      drop_oversize   <= end_valid & (end_outcome == OUTCOME_OVERSIZE);
      drop_stream_off <= end_valid & (end_outcome == OUTCOME_STREAM_OFF);
      crc_error       <= commit_now & crc_failed;
      ecc_corrected   <= end_valid & end_corrected;
      length_mismatch <= commit_now & end_mismatch;
    end
  end

  always_ff @(posedge clk) begin
    commit_pointer                  <= write_pointer;
    commit_descriptor.bytes         <= end_bytes;
    commit_descriptor.crc_error     <= crc_failed;
    commit_descriptor.ecc_corrected <= end_corrected;
    commit_descriptor.mismatch      <= end_mismatch;
  end

  assign packet_committed = MAX_STREAMS'(commit);

  // Invariants
  /* verilator lint_off SYNCASYNCNET */
  bank_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take & write_word & bank_full))
    else $error("ingress wrote into a full bank");

  skid_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push & skid1_valid))
    else $error("ingress skid buffer overrun");
  /* verilator lint_on SYNCASYNCNET */

endmodule
