`timescale 1ns/1ps

// Top-level self-checking testbench of the video link packetizer
module packetizer_tb;

  localparam int STREAMS = 3;
  localparam int TUNNEL = STREAMS;
  localparam int RING = 1 << 20;
  localparam int SEGMENT_LOG = 2048;

  // clocks
  real core_period = 12.5;
  real bc_period = 21.333;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic bc_clk = 1'b0;

  // ports
  logic        test_mode = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        bc_rst_n = 1'b1;

  // The resets fall just after time 0 and stay low for several cycles, so that every reset
  // synchronizer has sampled them before the bench looks at an output.
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    bc_rst_n = 1'b0;
  end
  logic [7:0]  scan_out;
  logic [63:0] csi_data = '0;
  logic [7:0]  csi_keep = '0;
  logic        csi_last = 1'b0;
  logic        csi_valid = 1'b0;
  logic        csi_ready;
  logic [39:0] lane0_data;
  logic [39:0] lane1_data;
  logic [3:0]  bc_rx_data = '0;
  logic        bc_rx_valid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic        tun_cmd_valid;
  logic [31:0] tun_cmd_data;
  logic        tun_cmd_ready = 1'b0;
  logic        tun_rsp_valid = 1'b0;
  logic [31:0] tun_rsp_data = '0;
  logic        tun_rsp_ready;

  packetizer dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .bc_clk        (bc_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .bc_rst_n      (bc_rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .csi_data      (csi_data),
    .csi_keep      (csi_keep),
    .csi_last      (csi_last),
    .csi_valid     (csi_valid),
    .csi_ready     (csi_ready),
    .lane0_data    (lane0_data),
    .lane1_data    (lane1_data),
    .bc_rx_data    (bc_rx_data),
    .bc_rx_valid   (bc_rx_valid),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .tun_cmd_valid (tun_cmd_valid),
    .tun_cmd_data  (tun_cmd_data),
    .tun_cmd_ready (tun_cmd_ready),
    .tun_rsp_valid (tun_rsp_valid),
    .tun_rsp_data  (tun_rsp_data),
    .tun_rsp_ready (tun_rsp_ready)
  );

  // results
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    rng_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test=%s", errors, test_name);
      $error("packetizer bench: %0d mismatches", errors);
    end
    $finish;
  endtask

  // Random numbers of the bench's own, one generator for each process that
  // draws. A process picks its generator through rng_use while it runs, so
  // the order in which a simulator resumes processes woken together moves
  // no draw, and a run repeats in any simulator. An expression draws at
  // most once, because a simulator may evaluate the operands of a
  // concatenation or the arguments of a call in any order.
  localparam int RNG_SEQUENCE = 0;
  localparam int RNG_SOURCE = 1;
  localparam int RNG_BRIDGE = 2;
  localparam int RNG_FEEDERS = 3;
  localparam int RNG_BACK_CHANNEL = 4;
  localparam int RNG_AXI_WRITE = 5;
  localparam int RNG_AXI_READ = 6;
  localparam int RNG_COUNT = 7;

  logic [31:0]     rng_state [0:RNG_COUNT-1];
  longint unsigned rng_draws [0:RNG_COUNT-1];
  int              rng_use = RNG_SEQUENCE;

  function automatic void rng_seed(input int seed);
    for (int g = 0; g < RNG_COUNT; g++) begin
      rng_state[g] = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9) ^ (32'(g) * 32'h85EB_CA6B);
      if (rng_state[g] == 32'd0) rng_state[g] = 32'h1;
      rng_draws[g] = 0;
    end
  endfunction

  function automatic logic [31:0] rnd_of(input int generator);
    logic [31:0] x;
    x = rng_state[generator];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[generator] = x;
    rng_draws[generator]++;
    return x;
  endfunction

  function automatic logic [31:0] rnd();
    return rnd_of(rng_use);
  endfunction

  function automatic int range(input int low, input int high, input int generator = -1);
    return low + int'(rnd_of((generator < 0) ? rng_use : generator) % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent, input int generator = -1);
    return int'(rnd_of((generator < 0) ? rng_use : generator) % 100) < percent;
  endfunction

  // draw counts and final states, for comparing the runs of two simulators
  function automatic void rng_summary();
    string text;
    text = "";
    for (int g = 0; g < RNG_COUNT; g++) text = {text, $sformatf(" %0d/%08h", rng_draws[g], rng_state[g])};
    $display("random draws by generator (count/state):%s", text);
  endfunction

  // ------------------------------------------------------------------
  // Checker functions
  // ------------------------------------------------------------------

  // header ECC
  localparam logic [5:0] ECC_SYNDROME [0:23] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B};

  // parity of each header byte, and what each syndrome points at
  // (a data bit, 24 for the ECC byte alone, -1 uncorrectable)
  logic [5:0]  ecc_table [0:2][0:255];
  int          syndrome_position [0:63];
  logic [15:0] crc_table [0:255];

  function automatic void code_tables_init();
    logic [5:0] p;
    logic [15:0] c;
    for (int k = 0; k < 3; k++) begin
      for (int v = 0; v < 256; v++) begin
        p = '0;
        for (int i = 0; i < 8; i++) if (v[i]) p = p ^ ECC_SYNDROME[8 * k + i];
        ecc_table[k][v] = p;
      end
    end
    for (int v = 0; v < 64; v++) syndrome_position[v] = ($countones(v) == 1) ? 24 : -1;
    for (int i = 0; i < 24; i++) syndrome_position[ECC_SYNDROME[i]] = i;
    for (int v = 0; v < 256; v++) begin
      c = 16'(v);
      for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 16'h8408 : c >> 1;
      crc_table[v] = c;
    end
  endfunction

  function automatic logic [5:0] ecc_parity(input logic [23:0] d);
    return ecc_table[0][d[7:0]] ^ ecc_table[1][d[15:8]] ^ ecc_table[2][d[23:16]];
  endfunction

  // class 0 clean, 1 corrected, 2 uncorrectable
  function automatic logic [1:0] ecc_decode(input logic [23:0] d, input logic [7:0] e,
                                            output logic [23:0] fixed);
    logic [5:0] s;
    int position;
    s = ecc_parity(d) ^ e[5:0];
    fixed = d;
    if (s == 6'd0) return 2'd0;
    position = syndrome_position[s];
    if (position < 0) return 2'd2;
    if (position < 24) fixed[position] = ~fixed[position];
    return 2'd1;
  endfunction

  // CSI-2 payload CRC, least significant bit first
  function automatic logic [15:0] crc16_step(input logic [15:0] c, input logic [7:0] b);
    return (c >> 8) ^ crc_table[c[7:0] ^ b];
  endfunction

  // back-channel CRC-8, most significant bit first
  function automatic logic [7:0] crc8_step(input logic [7:0] c, input logic [7:0] b);
    c = c ^ b;
    for (int i = 0; i < 8; i++) begin
      if (c[7]) c = (c << 1) ^ 8'h07;
      else c = c << 1;
    end
    return c;
  endfunction

  function automatic logic [7:0] crc8_word(input logic [31:0] w);
    logic [7:0] c;
    c = 8'h00;
    for (int k = 0; k < 4; k++) c = crc8_step(c, w[8*k +: 8]);
    return c;
  endfunction

  // GF(2^8) and RS(255,239)
  logic [7:0] gf_exp [0:509];
  int         gf_log [0:255];
  logic [7:0] rs_generator [0:16];
  logic [7:0] codeword [0:254];

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'd0 || b == 8'd0) return 8'd0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void gf_init();
    logic [8:0] x;
    x = 9'd1;
    gf_log[0] = 0;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      gf_exp[i + 255] = x[7:0];
      gf_log[x[7:0]] = i;
      x = x << 1;
      if (x[8]) x = x ^ 9'h11D;
    end
    for (int j = 0; j <= 16; j++) rs_generator[j] = 8'd0;
    rs_generator[0] = 8'd1;
    for (int i = 0; i < 16; i++) begin
      for (int j = 16; j > 0; j--)
        rs_generator[j] = rs_generator[j - 1] ^ gf_mul(rs_generator[j], gf_exp[i]);
      rs_generator[0] = gf_mul(rs_generator[0], gf_exp[i]);
    end
  endfunction

  // every syndrome of the codeword buffer is zero
  function automatic bit rs_syndromes_zero();
    logic [7:0] s;
    for (int i = 0; i < 16; i++) begin
      s = 8'd0;
      for (int j = 0; j < 255; j++)
        s = ((s == 8'd0) ? 8'd0 : gf_exp[gf_log[s] + i]) ^ codeword[j];
      if (s != 8'd0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // parity of codeword bytes 0 to 238 into bytes 239 to 254
  function automatic void rs_encode();
    logic [7:0] remainder [0:15];
    logic [7:0] feedback;
    for (int j = 0; j < 16; j++) remainder[j] = 8'd0;
    for (int k = 0; k < 239; k++) begin
      feedback = codeword[k] ^ remainder[15];
      for (int j = 15; j > 0; j--) remainder[j] = remainder[j - 1] ^ gf_mul(feedback, rs_generator[j]);
      remainder[0] = gf_mul(feedback, rs_generator[0]);
    end
    for (int j = 0; j < 16; j++) codeword[239 + j] = remainder[15 - j];
  endfunction

  // scrambler keystream, the same for every frame of a lane
  logic [7:0] scramble_key [0:1][0:238];

  function automatic void scrambler_init();
    logic [15:0] state;
    for (int lane = 0; lane < 2; lane++) begin
      state = (lane == 0) ? 16'hACE1 : 16'h1D0F;
      for (int j = 0; j < 239; j++) begin
        for (int i = 0; i < 8; i++) begin
          scramble_key[lane][j][i] = state[0];
          state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Self-test of the checker functions against the reference vectors
  // ------------------------------------------------------------------

  logic [63:0] vector64 [0:8191];
  logic [39:0] vector40 [0:16383];
  localparam logic [63:0] UNLOADED64 = 64'hDEAD_BEEF_0BAD_F00D;
  localparam logic [39:0] UNLOADED40 = 40'hDE_0BAD_F00D;

  // header vectors kept for the header_errors run
  logic [63:0] ecc_vectors [$];

  function automatic bit file_present(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("reference file %s is missing", name));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic self_test();
    logic [7:0] bytes [0:63];
    logic [15:0] crc;
    logic [23:0] fixed;
    logic [1:0] class_found;
    int index, length, cases;
    int class_count [0:2];
    string name;
    logic [7:0] example [0:23];

    gf_init();
    scrambler_init();
    code_tables_init();

    // built-in checks
    example = '{8'hFF, 8'h00, 8'h00, 8'h02, 8'hB9, 8'hDC, 8'hF3, 8'h72, 8'hBB, 8'hD4, 8'hB8, 8'h5A,
                8'hC8, 8'h75, 8'hC2, 8'h7C, 8'h81, 8'hF8, 8'h05, 8'hDF, 8'hFF, 8'h00, 8'h00, 8'h01};
    crc = 16'hFFFF;
    for (int k = 0; k < 24; k++) crc = crc16_step(crc, example[k]);
    if (crc != 16'h00F0) fail($sformatf("self-test: CRC-16 of the CSI-2 example is %04h", crc));
    crc = 16'hFFFF;
    for (int k = 0; k < 9; k++) crc = crc16_step(crc, 8'h31 + 8'(k));
    if (crc != 16'h6F91) fail($sformatf("self-test: CRC-16 check value %04h", crc));
    if (crc8_word(32'h34333231) != crc8_step(crc8_step(crc8_step(crc8_step(8'h00, 8'h31), 8'h32), 8'h33), 8'h34))
      fail("self-test: CRC-8 byte order");
    begin
      logic [7:0] c8;
      c8 = 8'h00;
      for (int k = 0; k < 9; k++) c8 = crc8_step(c8, 8'h31 + 8'(k));
      if (c8 != 8'hF4) fail($sformatf("self-test: CRC-8 check value %02h", c8));
    end
    for (int k = 0; k < 239; k++) codeword[k] = rnd();
    rs_encode();
    if (!rs_syndromes_zero()) fail("self-test: own RS encoding has nonzero syndromes");
    codeword[100] = codeword[100] ^ 8'h40;
    if (rs_syndromes_zero()) fail("self-test: RS syndromes miss a corrupted byte");
    if (scramble_key[0][0] != 8'hE1 || scramble_key[0][1] != 8'hAC || scramble_key[1][0] != 8'h0F)
      fail("self-test: scrambler seed bytes");

    // header ECC cases
    name = "tests/cases/ecc_headers.hex";
    if (file_present(name)) begin
      for (int i = 0; i < 8192; i++) vector64[i] = UNLOADED64;
      $readmemh(name, vector64);
      class_count = '{0, 0, 0};
      index = 0;
      while (index < 8192 && vector64[index] != '1 && vector64[index] != UNLOADED64) begin
        class_found = ecc_decode(vector64[index][63:40], vector64[index][39:32], fixed);
        if (vector64[index][31:24] > 8'd2)
          fail($sformatf("self-test: %s word %0d has class %0d", name, index, vector64[index][31:24]));
        else class_count[vector64[index][25:24]]++;
        if (class_found != vector64[index][25:24] || fixed != vector64[index][23:0])
          fail($sformatf("self-test: ECC of %06h/%02h gives class %0d %06h, file says %0d %06h",
                         vector64[index][63:40], vector64[index][39:32], class_found, fixed,
                         vector64[index][31:24], vector64[index][23:0]));
        ecc_vectors.push_back(vector64[index]);
        index++;
      end
      if (index >= 8192 || vector64[index] != '1) fail($sformatf("self-test: %s has no end marker", name));
      if (class_count[0] == 0 || class_count[1] == 0 || class_count[2] == 0)
        fail($sformatf("self-test: %s lacks a class (%0d clean, %0d corrected, %0d uncorrectable)",
                       name, class_count[0], class_count[1], class_count[2]));
    end

    // CRC-16 cases
    name = "tests/cases/crc_cases.hex";
    if (file_present(name)) begin
      for (int i = 0; i < 8192; i++) vector64[i] = UNLOADED64;
      $readmemh(name, vector64);
      index = 0;
      cases = 0;
      while (index < 8192 && vector64[index] != 64'd0 && vector64[index] != UNLOADED64) begin
        length = int'(vector64[index][63:48]);
        if (length < 1 || length > 64) begin
          fail($sformatf("self-test: %s word %0d has length %0d", name, index, length));
          break;
        end
        for (int k = 0; k < length; k++) bytes[k] = vector64[index + 1 + k / 8][8 * (k % 8) +: 8];
        crc = 16'hFFFF;
        for (int k = 0; k < length; k++) crc = crc16_step(crc, bytes[k]);
        if (crc != vector64[index][15:0])
          fail($sformatf("self-test: CRC-16 case at word %0d gives %04h, file says %04h", index, crc,
                         vector64[index][15:0]));
        index += 1 + (length + 7) / 8;
        cases++;
      end
      if (index >= 8192 || vector64[index] != 64'd0) fail($sformatf("self-test: %s has no end marker", name));
      if (cases < 2) fail($sformatf("self-test: %s holds only %0d cases", name, cases));
    end

    // RS codewords
    name = "tests/cases/rs_frames.hex";
    if (file_present(name)) begin
      for (int i = 0; i < 16384; i++) vector40[i] = UNLOADED40;
      $readmemh(name, vector40);
      index = 0;
      cases = 0;
      while (index + 51 <= 16384 && vector40[index] != '1 && vector40[index] != UNLOADED40) begin
        for (int k = 0; k < 255; k++) codeword[k] = vector40[index + k / 5][8 * (k % 5) +: 8];
        if (!rs_syndromes_zero()) fail($sformatf("self-test: RS codeword %0d has nonzero syndromes", cases));
        for (int k = 0; k < 255; k++) bytes[k % 64] = codeword[k];
        begin
          logic [7:0] parity [0:15];
          for (int k = 0; k < 16; k++) parity[k] = codeword[239 + k];
          rs_encode();
          for (int k = 0; k < 16; k++)
            if (codeword[239 + k] != parity[k])
              fail($sformatf("self-test: RS parity byte %0d of codeword %0d differs", 239 + k, cases));
          codeword[17] = codeword[17] ^ 8'h01;
          if (rs_syndromes_zero()) fail("self-test: RS syndromes miss a corrupted byte");
        end
        index += 51;
        cases++;
      end
      if (index + 51 > 16384 || vector40[index] != '1) fail($sformatf("self-test: %s has no end marker", name));
      if (cases < 1) fail($sformatf("self-test: %s holds no codeword", name));
    end

    // scrambler keystream
    for (int lane = 0; lane < 2; lane++) begin
      name = $sformatf("tests/cases/scrambler_lane%0d.hex", lane);
      if (file_present(name)) begin
        for (int i = 0; i < 64; i++) vector40[i] = UNLOADED40;
        $readmemh(name, vector40);
        for (int k = 0; k < 240; k++) begin
          logic [7:0] expected;
          expected = (k < 239) ? scramble_key[lane][k] : 8'h00;
          if (vector40[k / 5][8 * (k % 5) +: 8] != expected) begin
            fail($sformatf("self-test: lane %0d keystream byte %0d is %02h, file says %02h", lane, k,
                           expected, vector40[k / 5][8 * (k % 5) +: 8]));
            break;
          end
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Cycle counting and output sampling
  // ------------------------------------------------------------------

  // cyc counts core_clk rising edges. The steps of an edge read the count
  // before it, and everything that runs after them (the sequences and the
  // falling edge) the count after it.
  int unsigned cyc = 0;

  // The bench's own steps of every clock edge run in one process, in a
  // fixed order, and the sequences wait for its event after the steps
  // rather than for the edge. A simulator may resume the processes woken
  // by one edge in any order, and may resume a waiting sequence before or
  // after the edge's nonblocking updates, so the steps keep their counts
  // with blocking assignments and a sequence only ever sees the state
  // after the steps.
  event core_stepped;
  event bc_stepped;

  task automatic next_core_edge();
    @(core_stepped);
  endtask

  task automatic cfg_edge_wait();
    do next_core_edge(); while (!cfg_clk);
  endtask

  task automatic next_bc_edge();
    @(bc_stepped);
  endtask

  // Outputs are sampled at the falling edge, so zero-delay netlists, whose
  // flops may update before the bench wakes at the rising edge, give the
  // same values as the RTL.
  logic        s_csi_ready;
  logic [39:0] s_lane [0:1];
  logic        s_awready, s_wready, s_bvalid, s_arready, s_rvalid;
  logic [1:0]  s_bresp, s_rresp;
  logic [31:0] s_rdata;
  logic        s_tun_cmd_valid, s_tun_rsp_ready;
  logic [31:0] s_tun_cmd_data;

  // ------------------------------------------------------------------
  // Bench-wide state used by several models
  // ------------------------------------------------------------------

  // reset bookkeeping
  bit          booted = 1'b0;
  bit          core_in_reset = 1'b1;
  bit          cfg_in_reset = 1'b1;
  bit          bc_in_reset = 1'b1;
  int unsigned core_release_edge = 0;
  bit          core_reload_seen = 1'b0;

  // The block's outputs are undefined until its core reset has acted, on
  // the second core_clk edge with core_rst_n low. The flag is set after
  // the steps of that edge, so the first samples it admits are those of
  // the falling edge that follows.
  int unsigned core_low_edges = 0;
  bit          core_reset_acted = 1'b0;

  // edges of the last AXI accesses
  int unsigned last_write_cfg_edge = 0;
  int unsigned last_write_core_edge = 0;
  int unsigned last_read_cfg_edge = 0;

  // scrambler and lane-enable expectations of the far end
  int unsigned scramble_flexible_until = 0;
  int unsigned lane_disable_after [0:1] = '{0, 0};

  // background sources
  bit traffic_on = 1'b0;
  bit command_traffic = 1'b0;
  bit fill_on = 1'b0;
  bit random_traffic = 1'b0;

  // data that has left the ingress but not yet reached the far end
  longint committed_bytes [0:STREAMS-1];
  longint received_bytes [0:STREAMS-1];

  // words committed to each bank since the core reset, for its write pointer
  longint written_words [0:STREAMS-1];

  // committed packets as the grant model sees them, recorded from the core reset on
  bit          drr_track = 1'b0;
  int          drr_packet_length [0:7][$];
  logic [2:0]  drr_packet_flags [0:7][$];
  int unsigned drr_packet_commit [0:7][$];

  // ------------------------------------------------------------------
  // Register shadow and expected counters
  // ------------------------------------------------------------------

  // bits of streams that are not built read zero, and reset to zero
  localparam logic [31:0] STREAM_BITS = (32'd1 << STREAMS) - 1;
  localparam logic [31:0] CONTROL_ALL = 32'h0000_1300 | STREAM_BITS;
  localparam logic [31:0] WEIGHT_A_MASK = (STREAMS >= 4) ? 32'hFFFF_FFFF : (32'd1 << (8 * STREAMS)) - 1;
  localparam logic [31:0] WEIGHT_B_MASK = (STREAMS >= 5) ? 32'h0000_FFFF : 32'h0000_FF00;
  localparam logic [31:0] REGISTER_RESET [0:5] = '{32'h504B0001, CONTROL_ALL, 32'h00000688,
                                                   32'h04040404 & WEIGHT_A_MASK, 32'h04040404 & WEIGHT_B_MASK,
                                                   32'h00000000};
  localparam logic [31:0] REGISTER_MASK [0:5] = '{32'h00000000, CONTROL_ALL, 32'h00000FFF,
                                                  WEIGHT_A_MASK, WEIGHT_B_MASK, 32'h00000002};

  // channel v to stream v modulo STREAMS, so that every channel reaches a built stream
  localparam logic [31:0] VC_MAP_BUILT = {20'd0, 3'(3 % STREAMS), 3'(2 % STREAMS), 3'(1 % STREAMS), 3'd0};

  // channels 0 and 1 swapped, channel 2 on the last built stream
  localparam logic [31:0] VC_MAP_SWAP = {20'd0, 3'(2 % (STREAMS - 1)), 3'(STREAMS - 1), 3'd0, 3'd1};
  localparam logic [31:0] CONTROL_LAST_OFF = CONTROL_ALL & ~(32'd1 << (STREAMS - 1));
  localparam int ADDRESS_CONTROL = 'h004;
  localparam int ADDRESS_VC_MAP = 'h008;
  localparam int ADDRESS_WEIGHT_A = 'h00C;
  localparam int ADDRESS_WEIGHT_B = 'h010;
  localparam int ADDRESS_INGRESS = 'h014;

  // counters by (address - 0x100) / 4
  localparam int C_DROP_ECC = 8;
  localparam int C_DROP_OVERSIZE = 9;
  localparam int C_DROP_OFF = 10;
  localparam int C_CRC = 11;
  localparam int C_ECC_CORRECTED = 12;
  localparam int C_MISMATCH = 13;
  localparam int C_BC_CRC = 14;
  localparam int C_BC_DROPS = 15;
  localparam int C_RESERVED = 16;
  localparam int C_LANE0 = 17;
  localparam int C_LANE1 = 18;

  logic [31:0] register_value [0:5];
  logic [31:0] core_copy [0:5];
  int unsigned expected_count [0:18];
  int unsigned lane_segments [0:1];

  function automatic string counter_name(input int index);
    case (index)
      0, 1, 2, 3, 4: return $sformatf("STREAM%0d_PACKETS", index);
      8: return "DROP_ECC";
      9: return "DROP_OVERSIZE";
      10: return "DROP_STREAM_OFF";
      11: return "CRC_ERRORS";
      12: return "ECC_CORRECTED";
      13: return "LENGTH_MISMATCH";
      14: return "BC_CRC_ERRORS";
      15: return "BC_COMMAND_DROPS";
      16: return "TUNNEL_RESERVED_DROPS";
      17: return "LANE0_SEGMENTS";
      18: return "LANE1_SEGMENTS";
      default: return "unmapped";
    endcase
  endfunction

  function automatic bit address_mapped(input logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (word <= 5) return 1'b1;
    if (word >= 'h40 && word < 'h40 + STREAMS) return 1'b1;
    if (word >= 'h48 && word <= 'h52) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit stream_on(input int stream);
    logic [7:0] weight;
    if (stream >= STREAMS) return 1'b0;
    weight = (stream < 4) ? core_copy[3][8 * stream +: 8] : core_copy[4][7:0];
    return core_copy[1][stream] && weight != 8'd0;
  endfunction

  function automatic logic [31:0] vc_map_of(input int s0, input int s1, input int s2, input int s3);
    return {20'd0, 3'(s3), 3'(s2), 3'(s1), 3'(s0)};
  endfunction

  function automatic int vc_stream(input logic [1:0] vc);
    return int'(core_copy[2][3 * vc +: 3]);
  endfunction

  // far-end expectations after a CONTROL change
  function automatic void note_control_change(input logic [31:0] old_control);
    for (int l = 0; l < 2; l++) begin
      if (old_control[8 + l] && !core_copy[1][8 + l]) lane_disable_after[l] = last_write_core_edge + 16;
      if (core_copy[1][8 + l]) lane_disable_after[l] = 0;
    end
    if (old_control[12] != core_copy[1][12]) scramble_flexible_until = last_write_core_edge + 4;
  endfunction

  // apply an accepted write to the register shadow and the core copy
  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data,
                                       input logic [3:0] strobe, input bit core_takes);
    int word;
    logic [31:0] mask, old_control;
    word = int'(address[11:2]);
    if (word >= 1 && word <= 5) begin
      mask = REGISTER_MASK[word];
      for (int k = 0; k < 4; k++) if (!strobe[k]) mask[8 * k +: 8] = 8'd0;
      register_value[word] = (register_value[word] & ~mask) | (data & mask);
      if (core_takes) begin
        old_control = core_copy[1];
        core_copy[word] = register_value[word];
        if (word == 1) note_control_change(old_control);
      end
    end else if (word >= 'h40 && word <= 'h52 && address_mapped(address) && strobe != 4'd0) begin
      if (word != 'h4E && word != 'h4F) expected_count[word - 'h40] = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Packet store and CSI-2 source
  // ------------------------------------------------------------------

  typedef struct packed {
    int unsigned id;
    int unsigned start;
    int unsigned length;
    int unsigned gap;
  } transmit_t;

  typedef struct packed {
    int unsigned id;
    int unsigned start;
    int unsigned length;
    logic [31:0] header;
    logic [2:0]  flags;
  } expect_t;

  logic [7:0]  ring [0:RING-1];
  int unsigned ring_head = 0;
  int unsigned next_packet_id = 1;
  transmit_t   transmit_queue [$];
  // One queue for every 3-bit stream number: the simulator pushes into a
  // copy when an array of queues has a size that is not a power of two.
  expect_t     expect_queue [0:7][$];

  function automatic logic [7:0] ring_get(input int unsigned index);
    return ring[index & (RING - 1)];
  endfunction

  function automatic void ring_put(input int unsigned index, input logic [7:0] value);
    ring[index & (RING - 1)] = value;
  endfunction

  // Packets are queued as a description and built into the store in one
  // place, before the source runs at the next rising edge.
  typedef struct packed {
    int unsigned id;
    logic [23:0] header;
    logic [7:0]  ecc;
    bit          long_layout;
    int unsigned length;
    bit          bad_crc;
    int unsigned gap;
    bit          idle_free;
  } packet_spec_t;

  packet_spec_t spec_queue [$];

  // packets queued while this is set hold no 0xFF byte after their header
  bit          idle_free_packets = 1'b0;

  // Queue a packet with the given received header, ECC byte and wire
  // length. A long layout ends with the CRC over bytes 4 to length - 3.
  function automatic int unsigned queue_raw(input logic [23:0] header, input logic [7:0] ecc,
                                            input bit long_layout, input int unsigned length,
                                            input bit bad_crc, input int unsigned gap);
    packet_spec_t p;
    p.id = next_packet_id++;
    p.header = header;
    p.ecc = ecc;
    p.long_layout = long_layout;
    p.length = length;
    p.bad_crc = bad_crc;
    p.gap = gap;
    p.idle_free = idle_free_packets;
    spec_queue.push_back(p);
    return p.id;
  endfunction

  function automatic void build_packets();
    packet_spec_t p;
    transmit_t t;
    logic [15:0] crc;
    while (spec_queue.size() > 0) begin
      p = spec_queue.pop_front();
      t.id = p.id;
      t.start = ring_head;
      t.length = p.length;
      t.gap = p.gap;
      ring_put(t.start + 0, p.header[7:0]);
      ring_put(t.start + 1, p.header[15:8]);
      ring_put(t.start + 2, p.header[23:16]);
      ring_put(t.start + 3, p.ecc);
      for (int unsigned k = 4; k < p.length; k++) ring_put(t.start + k, 8'(rnd()));
      if (p.idle_free)
        for (int unsigned k = 4; k < p.length; k++) if (ring_get(t.start + k) == 8'hFF) ring_put(t.start + k, 8'h00);
      if (p.long_layout && p.length >= 6) begin
        crc = 16'hFFFF;
        for (int unsigned k = 4; k + 2 < p.length; k++) crc = crc16_step(crc, ring_get(t.start + k));
        // a CRC byte of 0xFF is avoided by stepping the first payload byte
        while (p.idle_free && (crc[7:0] == 8'hFF || crc[15:8] == 8'hFF)) begin
          ring_put(t.start + 4, (ring_get(t.start + 4) == 8'hFE) ? 8'h00 : ring_get(t.start + 4) + 8'd1);
          crc = 16'hFFFF;
          for (int unsigned k = 4; k + 2 < p.length; k++) crc = crc16_step(crc, ring_get(t.start + k));
        end
        if (p.bad_crc) crc = crc ^ (16'd1 << range(0, 15));
        ring_put(t.start + p.length - 2, crc[7:0]);
        ring_put(t.start + p.length - 1, crc[15:8]);
      end
      ring_head = (ring_head + p.length + 7) & ~32'd7;
      transmit_queue.push_back(t);
    end
  endfunction

  function automatic int queued_packets();
    return transmit_queue.size() + spec_queue.size();
  endfunction

  // long packet with flips in the header bits and the ECC bits
  function automatic int unsigned queue_long(input logic [1:0] vc, input logic [5:0] data_type,
                                             input logic [15:0] word_count, input int length = -1,
                                             input bit bad_crc = 0, input logic [23:0] header_flip = 0,
                                             input logic [7:0] ecc_flip = 0, input int unsigned gap = 0);
    logic [23:0] d;
    d = {word_count, vc, data_type};
    if (length < 0) length = int'(word_count) + 6;
    return queue_raw(d ^ header_flip, {2'b00, ecc_parity(d)} ^ ecc_flip, 1'b1, length, bad_crc, gap);
  endfunction

  function automatic int unsigned queue_short(input logic [1:0] vc, input logic [5:0] data_type,
                                              input logic [15:0] value, input int length = 4,
                                              input logic [23:0] header_flip = 0,
                                              input logic [7:0] ecc_flip = 0, input int unsigned gap = 0);
    logic [23:0] d;
    d = {value, vc, data_type};
    return queue_raw(d ^ header_flip, {2'b00, ecc_parity(d)} ^ ecc_flip, 1'b0, length, 1'b0, gap);
  endfunction

  // a random well-formed video packet of total length in [low, high]
  function automatic int unsigned queue_video(input logic [1:0] vc, input int low, input int high,
                                              input int unsigned gap = 0);
    int length;
    logic [5:0] data_type;
    logic [15:0] word_count;
    length = range(low, high);
    if (length < 8) begin
      data_type = 6'(range(0, 15));
      word_count = 16'(rnd());
      return queue_short(vc, data_type, word_count, 4, 0, 0, gap);
    end
    return queue_long(vc, 6'(range(16, 63)), 16'(length - 6), -1, 0, 0, 0, gap);
  endfunction

  // source state
  transmit_t   source_packet;
  bit          source_busy = 1'b0;
  int          source_word = 0;
  int          source_words = 0;
  int unsigned source_gap = 0;
  bit          source_offering = 1'b0;
  bit          hold_request = 1'b0;
  bit          hold_midpacket = 1'b0;
  bit          source_paused = 1'b0;
  int          source_valid_percent = 100;

  // ingress measurement
  bit          measure_ingress = 1'b0;
  longint      measured_offered = 0;
  longint      measured_accepted = 0;
  int unsigned ready_low_run = 0;

  // expected ingress decisions
  localparam int EM_IDLE = 0;
  localparam int EM_ACCEPT = 1;
  localparam int EM_DROP = 2;
  int          em_state = EM_IDLE;
  bit          em_discard = 1'b1;
  int          em_stream;
  bit          em_long;
  bit          em_corrected;
  logic [23:0] em_header;
  int unsigned em_need;
  int unsigned discarded_after_reset = 0;
  int unsigned accepted_packets = 0;

  function automatic void count_event(input int index);
    expected_count[index] = expected_count[index] + 1;
  endfunction

  function automatic void ingress_header();
    logic [23:0] received;
    logic [1:0]  ecc_class;
    int unsigned word_count;
    received = {ring_get(source_packet.start + 2), ring_get(source_packet.start + 1),
                ring_get(source_packet.start)};
    ecc_class = ecc_decode(received, ring_get(source_packet.start + 3), em_header);
    em_long = em_header[5:0] >= 6'h10;
    em_corrected = ecc_class == 2'd1;
    word_count = int'(em_header[23:8]);
    em_state = EM_DROP;
    if (em_corrected) count_event(C_ECC_CORRECTED);
    if (ecc_class == 2'd2) begin
      count_event(C_DROP_ECC);
    end else if (em_corrected && core_copy[5][1]) begin
      count_event(C_DROP_ECC);
    end else begin
      em_stream = vc_stream(em_header[7:6]);
      if (!stream_on(em_stream)) begin
        count_event(C_DROP_OFF);
      end else if (em_long && word_count > 4088) begin
        count_event(C_DROP_OVERSIZE);
      end else begin
        em_state = EM_ACCEPT;
        em_need = em_long ? (word_count + 6 + 7) / 8 : 1;
      end
    end
  endfunction

  function automatic void ingress_commit();
    expect_t e;
    int unsigned length, word_count;
    logic [15:0] crc;
    bit crc_bad, mismatch;
    length = source_packet.length;
    word_count = int'(em_header[23:8]);
    if (em_long) begin
      mismatch = length != word_count + 6;
      crc_bad = length < 6;
      if (!crc_bad) begin
        crc = 16'hFFFF;
        for (int unsigned k = 4; k + 2 < length; k++) crc = crc16_step(crc, ring_get(source_packet.start + k));
        crc_bad = crc != {ring_get(source_packet.start + length - 1), ring_get(source_packet.start + length - 2)};
      end
    end else begin
      mismatch = length != 4;
      crc_bad = 1'b0;
      length = 4;
    end
    e.id = source_packet.id;
    e.start = source_packet.start;
    e.length = length;
    e.header = {2'b00, ecc_parity(em_header), em_header};
    e.flags = {mismatch, em_corrected, crc_bad};
    expect_queue[em_stream].push_back(e);
    count_event(em_stream);
    if (crc_bad) count_event(C_CRC);
    if (mismatch) count_event(C_MISMATCH);
    committed_bytes[em_stream] += length;
    written_words[em_stream] += em_long ? (source_packet.length + 7) / 8 : 1;
    if (drr_track) begin
      drr_packet_length[em_stream].push_back(int'(length));
      drr_packet_flags[em_stream].push_back(e.flags);
      drr_packet_commit[em_stream].push_back(cyc);
    end
    accepted_packets++;
  endfunction

  // one transferred word of the current packet
  function automatic void ingress_word(input int word, input bit last);
    if (em_discard) begin
      if (last) begin
        em_discard = 1'b0;
        discarded_after_reset++;
      end
      return;
    end
    if (word == 0) begin
      ingress_header();
    end else if (em_state == EM_ACCEPT) begin
      if (em_long && word >= int'(em_need)) begin
        em_state = EM_DROP;
        count_event(C_DROP_OVERSIZE);
      end else if (!stream_on(em_stream)) begin
        em_state = EM_DROP;
        count_event(C_DROP_OFF);
      end
    end
    if (last) begin
      if (em_state == EM_ACCEPT) ingress_commit();
      em_state = EM_IDLE;
    end
  endfunction

  task automatic drive_word(input int word);
    logic [63:0] data;
    int base, count;
    bit last;
    base = word * 8;
    count = int'(source_packet.length) - base;
    if (count > 8) count = 8;
    last = word == source_words - 1;
    // bytes 0 to 3 of the first word are the header whatever csi_keep says
    for (int k = 0; k < 8; k++)
      data[8 * k +: 8] = (k < count || (word == 0 && k < 4)) ? ring_get(source_packet.start + base + k) : 8'(rnd());
    csi_data <= data;
    csi_valid <= 1'b1;
    csi_last <= last;
    csi_keep <= last ? 8'((16'd1 << count) - 1) : rnd();
  endtask

  task automatic drive_idle();
    logic [63:0] data;
    csi_valid <= 1'b0;
    data[31:0] = rnd();
    data[63:32] = rnd();
    csi_data <= data;
    csi_last <= rnd();
    csi_keep <= rnd();
  endtask

  task automatic source_step();
    bit transferred;
    transferred = source_offering && s_csi_ready;
    if (measure_ingress && source_offering) begin
      measured_offered++;
      if (transferred) measured_accepted++;
    end
    ready_low_run = s_csi_ready ? 0 : ready_low_run + 1;
    if (transferred) begin
      ingress_word(source_word, source_word == source_words - 1);
      source_word++;
      if (source_word == source_words) source_busy = 1'b0;
    end
    if (source_offering && !transferred) return;
    source_offering = 1'b0;
    source_paused = 1'b0;
    if (source_busy) begin
      if (hold_request && hold_midpacket) begin
        source_paused = 1'b1;
        drive_idle();
      end else if (!chance(source_valid_percent)) begin
        drive_idle();
      end else begin
        drive_word(source_word);
        source_offering = 1'b1;
      end
      return;
    end
    if (hold_request) begin
      source_paused = 1'b1;
      drive_idle();
      return;
    end
    if (source_gap > 0) begin
      source_gap--;
      drive_idle();
      return;
    end
    if (transmit_queue.size() == 0) begin
      drive_idle();
      return;
    end
    if (transmit_queue[0].gap > 0) begin
      source_gap = transmit_queue[0].gap - 1;
      transmit_queue[0].gap = 0;
      drive_idle();
      return;
    end
    source_packet = transmit_queue.pop_front();
    source_words = int'((source_packet.length + 7) / 8);
    source_word = 0;
    source_busy = 1'b1;
    drive_word(0);
    source_offering = 1'b1;
  endtask

  function automatic bit source_idle();
    return !source_busy && queued_packets() == 0;
  endfunction

  // ------------------------------------------------------------------
  // Merge, reassembly and scoreboards
  // ------------------------------------------------------------------

  // merge state by source, the tunnel after the streams
  bit          pending_valid [0:TUNNEL][0:255];
  logic [31:0] pending_header [0:TUNNEL][0:255];
  logic [7:0]  pending_data [0:TUNNEL][0:255][0:63];
  int          next_sequence [0:TUNNEL];
  bit          assembly_active [0:STREAMS-1];
  int          assembly_length [0:STREAMS-1];
  logic [2:0]  assembly_flags [0:STREAMS-1];
  logic [7:0]  assembly [0:STREAMS-1][0:4095];
  int unsigned packets_received = 0;
  int          widest_tunnel_segment = 0;
  int unsigned responses_received = 0;

  // Loss handling of the far end. A held segment records the cycle of its
  // header's first byte. The bench's own parser sees every codeword, so it
  // knows which segments a lost codeword took (hidden) and their headers.
  localparam int LOSS_WAIT = 11;
  int unsigned pending_start [0:TUNNEL][0:255];
  int          pending_lane [0:TUNNEL][0:255];
  int          held_count [0:TUNNEL];
  int          held_total = 0;
  bit          known_lost [0:TUNNEL][0:255];
  bit          hidden [0:TUNNEL][0:255];
  logic [31:0] truth_header [0:TUNNEL][0:255];
  int unsigned truth_start [0:TUNNEL][0:255];
  int          truth_lane [0:TUNNEL][0:255];
  bit          discarding [0:STREAMS-1];
  bit          assembly_reordered [0:STREAMS-1];
  int unsigned segments_cut = 0;
  int unsigned segments_declared_lost = 0;
  int unsigned packets_discarded = 0;
  int unsigned discarded_id [0:STREAMS-1];

  // an earlier segment of a packet delivered after a later one that had
  // arrived first on the other lane, its header at least HELD_LEAD cycles ahead
  localparam int HELD_LEAD = 3;
  int unsigned cover_held_ahead = 0;
  int unsigned cover_held_intact = 0;
  int          widest_held_lead = 0;

  // a command or response on its way; reserved commands are read out of
  // the FIFO and dropped, so they only mark the order
  typedef struct packed {
    logic [31:0] data;
    bit          must;
    bit          reserved;
  } word_expect_t;

  word_expect_t response_expect [$];
  word_expect_t command_expect [$];
  int unsigned  commands_received = 0;
  int unsigned  commands_lost = 0;

  function automatic void merge_clear();
    for (int s = 0; s <= TUNNEL; s++) begin
      next_sequence[s] = 0;
      held_count[s] = 0;
      for (int q = 0; q < 256; q++) begin
        pending_valid[s][q] = 1'b0;
        known_lost[s][q] = 1'b0;
        hidden[s][q] = 1'b0;
      end
    end
    held_total = 0;
    for (int s = 0; s < STREAMS; s++) begin
      assembly_active[s] = 1'b0;
      discarding[s] = 1'b0;
      assembly_reordered[s] = 1'b0;
    end
  endfunction

  function automatic void packet_complete(input int stream);
    expect_t e;
    int found;
    bit same;
    packets_received++;
    found = -1;
    for (int i = 0; i < expect_queue[stream].size() && found < 0; i++) begin
      e = expect_queue[stream][i];
      same = e.length == assembly_length[stream] && e.flags == assembly_flags[stream];
      for (int k = 0; k < int'(e.length) && same; k++)
        same = assembly[stream][k] == ((k < 4) ? e.header[8 * k +: 8] : ring_get(e.start + k));
      if (same) found = i;
    end
    if (found < 0) begin
      if (expect_queue[stream].size() == 0) begin
        fail($sformatf("stream %0d: packet of %0d bytes (header %02h%02h%02h%02h, flags %03b) arrived, none expected",
                       stream, assembly_length[stream], assembly[stream][3], assembly[stream][2],
                       assembly[stream][1], assembly[stream][0], assembly_flags[stream]));
      end else begin
        e = expect_queue[stream][0];
        fail($sformatf("stream %0d: packet of %0d bytes, flags %03b, header %02h%02h%02h%02h differs from expected packet %0d (%0d bytes, flags %03b, header %08h)",
                       stream, assembly_length[stream], assembly_flags[stream], assembly[stream][3],
                       assembly[stream][2], assembly[stream][1], assembly[stream][0], e.id, e.length,
                       e.flags, e.header));
      end
      return;
    end
    for (int i = 0; i < found; i++) begin
      fail($sformatf("stream %0d: packet %0d never arrived (packet %0d came after it)", stream,
                     expect_queue[stream][0].id, expect_queue[stream][found - i].id));
      void'(expect_queue[stream].pop_front());
    end
    void'(expect_queue[stream].pop_front());
    if (found == 0 && assembly_reordered[stream]) cover_held_intact++;
  endfunction

  // The packet that a lost segment belonged to ends with the segment whose
  // last flag is set, lost or not, and is then given up as a whole.
  function automatic void discard_end(input int stream);
    discarding[stream] = 1'b0;
    packets_discarded++;
    if (expect_queue[stream].size() == 0) begin
      fail($sformatf("stream %0d: far end gave up a packet that was never sent", stream));
      return;
    end
    discarded_id[stream] = expect_queue[stream][0].id;
    committed_bytes[stream] -= expect_queue[stream][0].length;
    void'(expect_queue[stream].pop_front());
  endfunction

  function automatic void response_arrived(input logic [31:0] data);
    responses_received++;
    while (response_expect.size() > 0 && response_expect[0].data != data) begin
      if (response_expect[0].must) fail($sformatf("bridge response %08h never reached the far end", response_expect[0].data));
      void'(response_expect.pop_front());
    end
    if (response_expect.size() == 0) fail($sformatf("far end received response %08h that the bridge never gave", data));
    else void'(response_expect.pop_front());
  endfunction

  function automatic void consume_segment(input int source, input int seq_number);
    logic [31:0] h;
    int length;
    bit first, last;
    h = pending_header[source][seq_number];
    length = int'(h[21:16]) + 1;
    first = h[3];
    last = h[4];
    if (source == TUNNEL) begin
      if (!first || !last || h[26:24] != 3'd0 || length % 4 != 0 || length > 32)
        fail($sformatf("tunnel segment %0d has header %08h", seq_number, h));
      if (length / 4 > widest_tunnel_segment) widest_tunnel_segment = length / 4;
      for (int k = 0; k + 3 < length; k += 4)
        response_arrived({pending_data[source][seq_number][k + 3], pending_data[source][seq_number][k + 2],
                          pending_data[source][seq_number][k + 1], pending_data[source][seq_number][k]});
      return;
    end
    if (discarding[source]) begin
      if (first) fail($sformatf("stream %0d: segment %0d starts a packet before the lost one ended", source, seq_number));
      if (last) discard_end(source);
      return;
    end
    if (first) begin
      if (assembly_active[source]) fail($sformatf("stream %0d: segment %0d starts a packet inside another", source, seq_number));
      assembly_active[source] = 1'b1;
      assembly_length[source] = 0;
      assembly_flags[source] = h[26:24];
      assembly_reordered[source] = 1'b0;
    end else if (!assembly_active[source]) begin
      fail($sformatf("stream %0d: segment %0d continues no packet", source, seq_number));
      return;
    end
    if (h[26:24] != assembly_flags[source])
      fail($sformatf("stream %0d: segment %0d flags %03b differ from its packet's %03b", source, seq_number,
                     h[26:24], assembly_flags[source]));
    if (!last && length != 64) fail($sformatf("stream %0d: segment %0d is not last but carries %0d bytes", source, seq_number, length));
    for (int k = 0; k < length; k++) begin
      if (assembly_length[source] < 4096) assembly[source][assembly_length[source]] = pending_data[source][seq_number][k];
      assembly_length[source]++;
    end
    received_bytes[source] += length;
    if (assembly_length[source] > 4096) fail($sformatf("stream %0d: packet grows past 4,096 bytes", source));
    if (last) begin
      assembly_active[source] = 1'b0;
      if (assembly_length[source] <= 4096) packet_complete(source);
    end
  endfunction

  // a segment given up: its packet is discarded up to the segment with the last flag
  function automatic void resolve_lost(input int source, input int seq_number);
    logic [31:0] h;
    h = truth_header[source][seq_number];
    known_lost[source][seq_number] = 1'b0;
    hidden[source][seq_number] = 1'b0;
    if (source == TUNNEL) return;
    if (h[3] && (assembly_active[source] || discarding[source]))
      fail($sformatf("stream %0d: lost segment %0d starts a packet inside another", source, seq_number));
    if (!h[3] && !assembly_active[source] && !discarding[source])
      fail($sformatf("stream %0d: lost segment %0d continues no packet", source, seq_number));
    if (assembly_active[source]) received_bytes[source] -= assembly_length[source];
    assembly_active[source] = 1'b0;
    discarding[source] = 1'b1;
    if (h[4]) discard_end(source);
  endfunction

  // deliver or give up segments in sequence order as far as they are resolved
  function automatic void merge_advance(input int source);
    int q, ahead;
    bit reordered;
    forever begin
      q = next_sequence[source];
      if (pending_valid[source][q]) begin
        pending_valid[source][q] = 1'b0;
        held_count[source]--;
        held_total--;
        ahead = (q + 1) & 255;
        reordered = source < STREAMS && pending_valid[source][ahead] && !pending_header[source][q][4]
                    && pending_lane[source][ahead] != pending_lane[source][q]
                    && pending_start[source][ahead] + HELD_LEAD <= pending_start[source][q];
        if (reordered) begin
          cover_held_ahead++;
          if (int'(pending_start[source][q] - pending_start[source][ahead]) > widest_held_lead)
            widest_held_lead = int'(pending_start[source][q] - pending_start[source][ahead]);
        end
        consume_segment(source, q);
        if (reordered && assembly_active[source]) assembly_reordered[source] = 1'b1;
      end else if (known_lost[source][q]) begin
        resolve_lost(source, q);
      end else begin
        return;
      end
      next_sequence[source] = (q + 1) & 255;
    end
  endfunction

  // a whole segment from a lane, merged by source and seq_number number
  function automatic void merge_segment(input logic [31:0] header, input logic [7:0] data [0:63], input int lane,
                                       input int unsigned start);
    int source, seq_number, distance;
    source = (header[2:0] == 3'd7) ? TUNNEL : int'(header[2:0]);
    seq_number = int'(header[15:8]);
    distance = (seq_number - next_sequence[source]) & 255;
    if (distance >= 128) begin
      fail($sformatf("lane %0d: source %0d sequence %0d arrived after %0d was due (repeat or late)", lane,
                     header[2:0], seq_number, next_sequence[source]));
      return;
    end
    if (pending_valid[source][seq_number]) begin
      fail($sformatf("lane %0d: source %0d sequence %0d arrived twice", lane, header[2:0], seq_number));
      return;
    end
    if (distance > 96) fail($sformatf("source %0d: sequence %0d is %0d ahead of the one awaited", header[2:0], seq_number, distance));
    pending_valid[source][seq_number] = 1'b1;
    pending_header[source][seq_number] = header;
    pending_start[source][seq_number] = start;
    pending_lane[source][seq_number] = lane;
    held_count[source]++;
    held_total++;
    for (int k = 0; k < 64; k++) pending_data[source][seq_number][k] = data[k];
    merge_advance(source);
  endfunction

  function automatic int merge_holes();
    int count;
    count = 0;
    for (int s = 0; s <= TUNNEL; s++) for (int q = 0; q < 256; q++) if (pending_valid[s][q]) count++;
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Grant order
  // ------------------------------------------------------------------

  // The deficit round robin is replayed from the far end's segments while
  // no bridge response is queued (so the tunnel is never eligible) and
  // every built stream has committed bytes that are not yet granted at
  // every decision, which is checked below from the commit cycles. Each
  // decision then has the same outcome whichever lane asks, and lane 1 in
  // the cycle of lane 0 simply decides next, so every decision must be the
  // next segment of one of the enabled lanes.
  //
  // A stream is also eligible only once the words of its segment are
  // issued to its bank or, for one or two words, have reached the 16-word
  // read-ahead buffer. With both lanes on, a stream may therefore be passed
  // over while its recent segments can still sit unfetched in that buffer.
  // A decision is matched with the stream taken as ready first, and with
  // such streams left out only when it fits no lane otherwise.
  localparam int CREDIT_LIMIT = 4095;

  typedef struct packed {
    logic [31:0] header;
    int unsigned start;
    int unsigned finish;
  } seen_t;

  bit          drr_check = 1'b0;
  int          drr_lanes = 0;
  bit          drr_both = 1'b0;
  int          drr_credit [0:TUNNEL];
  int          drr_pointer = 0;
  int          drr_done [0:STREAMS-1];
  int          drr_sequence [0:STREAMS-1];
  seen_t       drr_seen [0:1][$];
  int unsigned drr_granted = 0;
  int unsigned drr_refills = 0;
  int unsigned drr_lane_grants [0:1];
  int unsigned drr_not_ready = 0;
  int          drr_lowest_credit = 0;
  int          drr_highest_credit = 0;

  // per stream, the latest cycle by which each of its last 16 granted
  // words was fetched from the read-ahead buffer, and by which the last
  // of them was issued to the bank
  int          drr_fetched [0:7][$];
  int          drr_issued [0:STREAMS-1];

  // Two heads that leave within the slack of drr_later may come from
  // grants in either order, and a stream that was not ready can send the
  // scheduler to a refill first, so the outcome of a wrong order can show
  // several grants later (in the lanes run as a pointer one source apart).
  // Such a grant is taken the first way that fits and the state before it
  // is kept. When a later grant fits no lane, the model returns to the
  // latest kept grant and takes the other lane's head there. The check
  // fails only when no way is left.
  class drr_branch;
    int              credit [0:TUNNEL];
    int              pointer;
    int              done [0:STREAMS-1];
    int              sequence_number [0:STREAMS-1];
    int              issued [0:STREAMS-1];
    int              fetched [0:STREAMS-1][$];
    seen_t           seen [0:1][$];
    int              packet_length [0:STREAMS-1][$];
    logic [2:0]      packet_flags [0:STREAMS-1][$];
    int unsigned     packet_commit [0:STREAMS-1][$];
    longint unsigned seen_popped [0:1];
    longint unsigned packets_popped [0:STREAMS-1];
    int unsigned     granted;
    int unsigned     refills;
    int unsigned     not_ready;
    int unsigned     lane_grants [0:1];
    int              lowest_credit;
    int              highest_credit;
    int              lane_taken;
  endclass

  localparam int DRR_BRANCHES = 8;

  drr_branch       drr_branches [$];
  longint unsigned drr_seen_popped [0:1];
  longint unsigned drr_packets_popped [0:STREAMS-1];
  int              drr_avoid_lane = -1;
  int unsigned     drr_returns = 0;

  function automatic void drr_clear();
    for (int s = 0; s <= TUNNEL; s++) drr_credit[s] = 0;
    for (int s = 0; s < STREAMS; s++) begin
      drr_packet_length[s].delete();
      drr_packet_flags[s].delete();
      drr_packet_commit[s].delete();
      drr_done[s] = 0;
      drr_sequence[s] = 0;
      written_words[s] = 0;
    end
    drr_seen[0].delete();
    drr_seen[1].delete();
    for (int st = 0; st < STREAMS; st++) begin
      drr_fetched[st].delete();
      drr_issued[st] = 0;
    end
    drr_pointer = 0;
    drr_branches.delete();
    drr_avoid_lane = -1;
  endfunction

  function automatic int drr_quantum(input int source);
    logic [7:0] weight;
    if (source == TUNNEL) weight = core_copy[4][15:8];
    else if (stream_on(source)) weight = (source < 4) ? core_copy[3][8 * source +: 8] : core_copy[4][7:0];
    else weight = 8'd0;
    return (weight == 8'd0) ? 16 : 16 * int'(weight);
  endfunction

  // committed bytes of a stream that are not yet granted
  function automatic int drr_waiting(input int stream);
    int total;
    total = -drr_done[stream];
    foreach (drr_packet_length[stream][i]) total += drr_packet_length[stream][i];
    return total;
  endfunction

  // the same, counting only packets that the scheduler surely saw by the given cycle
  function automatic int drr_waiting_by(input int stream, input int unsigned when);
    int total;
    total = -drr_done[stream];
    foreach (drr_packet_length[stream][i])
      if (drr_packet_commit[stream][i] + 16 <= when) total += drr_packet_length[stream][i];
    return total;
  endfunction

  function automatic int drr_next_length(input int stream);
    int length;
    length = drr_packet_length[stream][0] - drr_done[stream];
    return (length > 64) ? 64 : length;
  endfunction

  // Latest cycle by which the next segment of a stream is ready. The
  // read side issues one word a cycle into a slot of the 16-word buffer,
  // which frees when the word 16 places earlier is fetched, and a word is
  // fetched at least five cycles before its last byte leaves the lane. A
  // word is also issued only after its packet's commit, taken here as at
  // most eight cycles after the last word was offered. Segments of one or
  // two words must have reached the buffer as well, four stages on.
  function automatic int drr_ready_by(input int stream);
    int words, issued, slot;
    words = (drr_next_length(stream) + 7) / 8;
    issued = drr_issued[stream];
    for (int k = 0; k < words; k++) begin
      issued = issued + 1;
      slot = drr_fetched[stream].size() - 16 + k;
      if (slot >= 0 && drr_fetched[stream][slot] + 2 > issued) issued = drr_fetched[stream][slot] + 2;
      if (int'(drr_packet_commit[stream][0]) + 8 > issued) issued = int'(drr_packet_commit[stream][0]) + 8;
    end
    return (words <= 2) ? issued + 4 : issued;
  endfunction

  // the granted segment's words, fetched by five cycles before its last byte left
  function automatic void drr_read_ahead(input int stream, input int unsigned finish);
    int words, issued, slot;
    words = (drr_next_length(stream) + 7) / 8;
    for (int k = 0; k < words; k++) begin
      issued = drr_issued[stream] + 1;
      slot = drr_fetched[stream].size() - 16;
      if (slot >= 0 && drr_fetched[stream][slot] + 2 > issued) issued = drr_fetched[stream][slot] + 2;
      if (int'(drr_packet_commit[stream][0]) + 8 > issued) issued = int'(drr_packet_commit[stream][0]) + 8;
      drr_issued[stream] = issued;
      drr_fetched[stream].push_back(int'(finish) - 3);
      if (drr_fetched[stream].size() > 16) void'(drr_fetched[stream].pop_front());
    end
  endfunction

  // trial decision on a copy of the credits, with some streams taken as not ready
  int drr_trial [0:TUNNEL];
  int drr_trial_refills;

  function automatic int drr_pick(input logic [7:0] excluded);
    int source;
    for (int i = 0; i <= TUNNEL; i++) begin
      source = (drr_pointer + i) % (TUNNEL + 1);
      if (source < STREAMS && !excluded[source] && drr_waiting(source) > 0 && drr_trial[source] > 0) return source;
    end
    return -1;
  endfunction

  function automatic void drr_refill();
    int credit;
    drr_trial_refills++;
    for (int s = 0; s <= TUNNEL; s++) begin
      if (s < STREAMS && drr_waiting(s) > 0) begin
        credit = drr_trial[s] + drr_quantum(s);
        drr_trial[s] = (credit > CREDIT_LIMIT) ? CREDIT_LIMIT : credit;
      end else begin
        drr_trial[s] = drr_quantum(s);
      end
    end
  endfunction

  // refills repeat on later cycles until an eligible source is positive
  function automatic int drr_try(input logic [7:0] excluded);
    int winner, rounds;
    for (int s = 0; s <= TUNNEL; s++) drr_trial[s] = drr_credit[s];
    drr_trial_refills = 0;
    winner = drr_pick(excluded);
    rounds = 0;
    while (winner < 0 && rounds < 400) begin
      drr_refill();
      winner = drr_pick(excluded);
      rounds++;
    end
    return winner;
  endfunction

  function automatic logic [31:0] drr_header(input int stream);
    int length;
    length = drr_next_length(stream);
    return {5'd0, drr_packet_flags[stream][0], 2'd0, 6'(length - 1), 8'(drr_sequence[stream]), 3'd0,
            drr_done[stream] + length == drr_packet_length[stream][0], drr_done[stream] == 0, 3'(stream)};
  endfunction

  function automatic void drr_stop(input string message);
    fail(message);
    for (int l = 0; l < 2; l++) begin
      string text;
      text = "";
      foreach (drr_seen[l][i]) if (i < 12) text = {text, $sformatf(" %08h@%0d", drr_seen[l][i].header, drr_seen[l][i].start)};
      $display("  lane %0d segments waiting:%s", l, text);
    end
    for (int s = 0; s < STREAMS; s++)
      $display("  stream %0d: next segment %0d bytes, %0d bytes waiting, ready by cycle %0d", s, drr_next_length(s),
               drr_waiting(s), drr_ready_by(s));
    drr_check = 1'b0;
  endfunction

  // A decision comes 8 to 12 cycles before its segment header leaves the
  // lane (grant register, pipeline to the lane output, and the 11-cycle
  // bound), so a head that leaves more than four cycles after the other
  // lane's head was decided after it. A cycle of slack is allowed.
  function automatic bit drr_later(input int lane);
    return drr_seen[1 - lane].size() > 0 && drr_seen[lane][0].start > drr_seen[1 - lane][0].start + 5;
  endfunction

  function automatic void drr_keep(input int lane);
    drr_branch b;
    b = new();
    for (int s = 0; s <= TUNNEL; s++) b.credit[s] = drr_credit[s];
    b.pointer = drr_pointer;
    for (int s = 0; s < STREAMS; s++) begin
      b.done[s] = drr_done[s];
      b.sequence_number[s] = drr_sequence[s];
      b.issued[s] = drr_issued[s];
      b.fetched[s] = drr_fetched[s];
      b.packet_length[s] = drr_packet_length[s];
      b.packet_flags[s] = drr_packet_flags[s];
      b.packet_commit[s] = drr_packet_commit[s];
      b.packets_popped[s] = drr_packets_popped[s];
    end
    for (int l = 0; l < 2; l++) begin
      b.seen[l] = drr_seen[l];
      b.seen_popped[l] = drr_seen_popped[l];
      b.lane_grants[l] = drr_lane_grants[l];
    end
    b.granted = drr_granted;
    b.refills = drr_refills;
    b.not_ready = drr_not_ready;
    b.lowest_credit = drr_lowest_credit;
    b.highest_credit = drr_highest_credit;
    b.lane_taken = lane;
    drr_branches.push_back(b);
    if (drr_branches.size() > DRR_BRANCHES) void'(drr_branches.pop_front());
  endfunction

  // Back to the latest kept grant. Entries popped since then are put back
  // in front of what arrived since.
  function automatic bit drr_return();
    drr_branch b;
    if (drr_branches.size() == 0) return 1'b0;
    b = drr_branches.pop_back();
    for (int s = 0; s <= TUNNEL; s++) drr_credit[s] = b.credit[s];
    drr_pointer = b.pointer;
    for (int s = 0; s < STREAMS; s++) begin
      drr_done[s] = b.done[s];
      drr_sequence[s] = b.sequence_number[s];
      drr_issued[s] = b.issued[s];
      drr_fetched[s] = b.fetched[s];
      for (int i = int'(drr_packets_popped[s] - b.packets_popped[s]) - 1; i >= 0; i--) begin
        drr_packet_length[s].push_front(b.packet_length[s][i]);
        drr_packet_flags[s].push_front(b.packet_flags[s][i]);
        drr_packet_commit[s].push_front(b.packet_commit[s][i]);
      end
      drr_packets_popped[s] = b.packets_popped[s];
    end
    for (int l = 0; l < 2; l++) begin
      for (int i = int'(drr_seen_popped[l] - b.seen_popped[l]) - 1; i >= 0; i--) drr_seen[l].push_front(b.seen[l][i]);
      drr_seen_popped[l] = b.seen_popped[l];
      drr_lane_grants[l] = b.lane_grants[l];
    end
    drr_granted = b.granted;
    drr_refills = b.refills;
    drr_not_ready = b.not_ready;
    drr_lowest_credit = b.lowest_credit;
    drr_highest_credit = b.highest_credit;
    drr_avoid_lane = b.lane_taken;
    drr_returns++;
    return 1'b1;
  endfunction

  // does the head of a lane fit this grant with some not-ready streams left out
  function automatic bit drr_fits(input int lane, input logic [7:0] risky);
    int winner;
    if (drr_seen[lane].size() == 0 || drr_later(lane)) return 1'b0;
    for (int excluded = 0; excluded < (1 << STREAMS); excluded++) begin
      if ((8'(excluded) & ~risky) != 8'd0) continue;
      winner = drr_try(8'(excluded));
      if (winner >= 0 && drr_header(winner) == drr_seen[lane][0].header) return 1'b1;
    end
    return 1'b0;
  endfunction

  // decide as many grants as the segments seen so far allow
  function automatic void drr_advance();
    int winner, length, cost, lane, chosen;
    int unsigned decision;
    logic [31:0] expected, strict;
    logic [7:0] risky;
    while (drr_check) begin
      // a lane that is enabled and has nothing queued may still hold the next grant
      for (int l = 0; l < 2; l++) if (drr_lanes[l] && drr_seen[l].size() == 0) return;
      if (drr_seen[0].size() == 0 && drr_seen[1].size() == 0) return;
      decision = 32'hFFFF_FFFF;
      for (int l = 0; l < 2; l++)
        if (drr_seen[l].size() > 0 && drr_seen[l][0].start - 13 < decision) decision = drr_seen[l][0].start - 13;
      for (int s = 0; s < STREAMS; s++) begin
        if (drr_waiting_by(s, decision) <= 0) begin
          drr_stop($sformatf("bench: stream %0d had no committed bytes left at grant %0d of the grant order check", s,
                             drr_granted));
          return;
        end
      end

      risky = 8'd0;
      if (drr_both) for (int s = 0; s < STREAMS; s++) if (drr_ready_by(s) > int'(decision)) risky[s] = 1'b1;
      lane = -1;
      chosen = 0;
      for (int excluded = 0; excluded < (1 << STREAMS) && lane < 0; excluded++) begin
        if ((8'(excluded) & ~risky) != 8'd0) continue;
        winner = drr_try(8'(excluded));
        if (winner < 0) continue;
        expected = drr_header(winner);
        if (excluded == 0) strict = expected;
        for (int l = 1; l >= 0; l--)
          if (l != drr_avoid_lane && drr_seen[l].size() > 0 && drr_seen[l][0].header == expected && !drr_later(l)) lane = l;
        chosen = excluded;
      end
      if (lane < 0) begin
        if (drr_return()) continue;
        drr_stop($sformatf("grant order: grant %0d is %08h by the round robin, but lane 0 has %08h next and lane 1 %08h (credits %0d %0d %0d, tunnel %0d, pointer %0d)",
                           drr_granted, strict, (drr_seen[0].size() > 0) ? drr_seen[0][0].header : 32'd0,
                           (drr_seen[1].size() > 0) ? drr_seen[1][0].header : 32'd0, drr_credit[0],
                           drr_credit[STREAMS > 1 ? 1 : 0], drr_credit[STREAMS > 2 ? 2 : 0], drr_credit[TUNNEL],
                           drr_pointer));
        return;
      end

      // the other lane's head may fit as well; the trial is then redone
      if (drr_avoid_lane < 0) begin
        if (drr_fits(1 - lane, risky)) drr_keep(lane);
        winner = drr_try(8'(chosen));
      end
      drr_avoid_lane = -1;
      if (chosen != 0) drr_not_ready++;

      // the grant
      drr_refills += drr_trial_refills;
      for (int s = 0; s <= TUNNEL; s++) drr_credit[s] = drr_trial[s];
      length = drr_next_length(winner);
      cost = 4 + length;
      if (drr_credit[winner] > drr_highest_credit) drr_highest_credit = drr_credit[winner];
      drr_credit[winner] -= cost;
      if (drr_credit[winner] < drr_lowest_credit) drr_lowest_credit = drr_credit[winner];
      drr_pointer = (winner + 1) % (TUNNEL + 1);
      drr_read_ahead(winner, drr_seen[lane][0].finish);
      drr_sequence[winner] = (drr_sequence[winner] + 1) & 255;
      drr_done[winner] += length;
      if (drr_done[winner] == drr_packet_length[winner][0]) begin
        void'(drr_packet_length[winner].pop_front());
        void'(drr_packet_flags[winner].pop_front());
        void'(drr_packet_commit[winner].pop_front());
        drr_packets_popped[winner]++;
        drr_done[winner] = 0;
      end
      void'(drr_seen[lane].pop_front());
      drr_seen_popped[lane]++;
      drr_lane_grants[lane]++;
      drr_granted++;
    end
  endfunction

  // one whole segment seen at the far end, with the cycles of its first and last byte
  function automatic void drr_segment_seen(input int lane, input logic [31:0] header, input int unsigned start,
                                           input int unsigned finish);
    seen_t entry;
    if (!drr_check) return;
    if (!drr_lanes[lane]) begin
      drr_stop($sformatf("grant order: segment %08h on lane %0d, which is not enabled", header, lane));
      return;
    end
    entry.header = header;
    entry.start = start;
    entry.finish = finish;
    drr_seen[lane].push_back(entry);
    drr_advance();
  endfunction

  // ------------------------------------------------------------------
  // Far end of both lanes
  // ------------------------------------------------------------------

  localparam int FE_OFF = 0;
  localparam int FE_WAIT = 1;
  localparam int FE_FRAMED = 2;

  int          fe_state = FE_OFF;
  int unsigned fe_wait = 0;
  int          fe_word = 0;
  int unsigned fe_frame_start = 0;
  int unsigned fe_frame_number = 0;
  int unsigned fe_frames = 0;
  logic [7:0]  fe_bytes [0:1][0:254];
  int          fe_read_count = 0;
  int          fe_write_count = 0;
  bit          fe_header_good [0:1];

  // frame headers whose command counts must read zero, while watched
  bit          zero_counts_watch = 1'b0;
  int          zero_counts_frames = 0;
  int          zero_counts_misses = 0;
  int unsigned zero_counts_first_cycle = 0;
  logic [7:0]  zero_counts_first = '0;

  // lane parsers
  int          ps_state [0:1];
  int          ps_count [0:1];
  logic [7:0]  ps_header [0:1][0:3];
  int          ps_length [0:1];
  logic [7:0]  ps_data [0:1][0:63];
  int unsigned ps_position [0:1];
  int unsigned ps_start [0:1];
  int unsigned ps_when [0:1];
  int unsigned payload_count [0:1];
  bit          offset_pending [0:1];
  int          offset_value [0:1];
  int          offset_bytes [0:1];
  int          nonidle [0:1];
  bit          fe_mode [0:1];
  // loop bounds kept variable, so that the simulator does not unroll the loops
  int          fe_lanes = 2;
  int          fe_cycles = 51;

  // What the receiver takes of each lane: the codeword it lost, the hunt
  // for the next header in the frames after it, and whether a byte of the
  // segment in progress lay in a lost codeword.
  bit          rx_lost [0:1];
  bit          rx_lost_before [0:1];
  bit          rx_hunting [0:1];
  int          rx_skip [0:1];
  bit          segment_touched [0:1];
  int unsigned rx_codewords_lost = 0;
  int unsigned rx_resyncs = 0;

  // The merge scenario of the resync run: while armed, lane 0's codeword is
  // lost when it holds the header of a packet's first segment (n) of
  // loss_stream whose next segment came ahead on lane 1.
  bit          loss_armed = 1'b0;
  bit          loss_waiting = 1'b0;
  int          loss_stream = 0;
  int          loss_sequence = 0;
  int unsigned loss_behind_start = 0;
  int unsigned loss_ahead_start = 0;
  int unsigned loss_declared_at = 0;
  int          scene_sequence = -1;

  // frame byte (0 to 254) of the byte being parsed, and of the first byte
  // of each lane's latest segment header
  int          fe_byte_index = 0;
  int          ps_first_byte [0:1];

  // segment headers in the order they completed, while the lanes run's
  // case of a lane asking after a short segment is armed
  typedef struct {
    int          lane;
    logic [31:0] header;
    int unsigned start;
    int          first_byte;
  } ask_seen_t;
  bit          ask_case_armed = 1'b0;
  ask_seen_t   ask_seen [$];

  // one lane alone with short segments, in the lanes run
  int          short_case_lane = -1;
  int unsigned short_case_segments = 0;
  int          short_run = 0;
  int          short_run_longest = 0;

  // both lanes on one stream, in the lanes run
  int          idle_check_stream = -1;
  int unsigned one_stream_segments [0:1] = '{0, 0};
  int unsigned one_stream_finish [0:1] = '{0, 0};
  int unsigned one_stream_overlaps = 0;

  // segment log of each lane, for the resync checker
  int unsigned log_position [0:1][0:SEGMENT_LOG-1];
  logic [31:0] log_header [0:1][0:SEGMENT_LOG-1];
  logic [7:0]  log_data [0:1][0:SEGMENT_LOG-1][0:63];
  int unsigned log_count [0:1];

  // link payload figure
  bit          figure_measure = 1'b0;
  bit          figure_frame_ok = 1'b0;
  longint      figure_bytes = 0;
  int unsigned figure_frames = 0;
  longint      waiting_threshold = 1536;

  function automatic void parser_clear();
    for (int l = 0; l < 2; l++) begin
      ps_state[l] = 0;
      offset_pending[l] = 1'b0;
      payload_count[l] = 0;
      log_count[l] = 0;
      lane_segments[l] = 0;
      rx_lost[l] = 1'b0;
      rx_lost_before[l] = 1'b0;
      rx_hunting[l] = 1'b0;
      segment_touched[l] = 1'b0;
    end
    loss_waiting = 1'b0;
  endfunction

  // The loss rule: the awaited segment of a source is lost once a later one
  // is held, no header of the awaited one is held or being received, and
  // both lanes have been received LOSS_WAIT cycles past that later header.
  function automatic bit being_received(input int source, input int seq_number);
    logic [31:0] h;
    for (int l = 0; l < 2; l++) begin
      if (rx_lost[l] || rx_hunting[l] || segment_touched[l] || ps_state[l] == 0) continue;
      h = {ps_header[l][3], ps_header[l][2], ps_header[l][1], ps_header[l][0]};
      if (((h[2:0] == 3'd7) ? TUNNEL : int'(h[2:0])) != source) continue;
      if (ps_state[l] == 1 && ps_count[l] < 2) return 1'b1;
      if (int'(h[15:8]) == seq_number) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void loss_rule(input int unsigned through);
    int q, later, seen;
    int unsigned earliest;
    bit found;
    if (held_total == 0) return;
    for (int s = 0; s <= TUNNEL; s++) begin
      while (held_count[s] > 0) begin
        q = next_sequence[s];
        if (being_received(s, q)) break;
        found = 1'b0;
        earliest = 0;
        seen = 0;
        for (int d = 1; d < 128 && seen < held_count[s]; d++) begin
          later = (q + d) & 255;
          if (pending_valid[s][later]) begin
            seen++;
            if (!found || pending_start[s][later] < earliest) earliest = pending_start[s][later];
            found = 1'b1;
          end
        end
        if (!found || through < earliest + LOSS_WAIT) break;
        segments_declared_lost++;
        if (s == loss_stream && q == loss_sequence && loss_waiting) begin
          loss_waiting = 1'b0;
          loss_declared_at = through;
        end
        if (!hidden[s][q])
          fail($sformatf("far end: source %0d segment %0d taken as lost at cycle %0d, %0d cycles after a later header, but no lost codeword held it",
                         (s == TUNNEL) ? 7 : s, q, through, through - earliest));
        resolve_lost(s, q);
        next_sequence[s] = (q + 1) & 255;
        merge_advance(s);
      end
    end
  endfunction

  function automatic bit header_fields_ok(input logic [7:0] h [0:3], input int lane);
    return h[3] == {lane[0], 7'h25};
  endfunction

  function automatic void segment_header_done(input int lane);
    logic [31:0] h;
    int slot, source;
    h = {ps_header[lane][3], ps_header[lane][2], ps_header[lane][1], ps_header[lane][0]};
    if (h[7:5] != 3'd0 || (h[2:0] >= 3'(STREAMS) && h[2:0] != 3'd7) || h[23:22] != 2'd0 || h[31:27] != 5'd0)
      fail($sformatf("lane %0d: malformed segment header %08h", lane, h));
    if (h[2:0] < 3'(STREAMS) || h[2:0] == 3'd7) begin
      source = (h[2:0] == 3'd7) ? TUNNEL : int'(h[2:0]);
      truth_header[source][h[15:8]] = h;
      truth_start[source][h[15:8]] = ps_start[lane];
      truth_lane[source][h[15:8]] = lane;
      hidden[source][h[15:8]] = segment_touched[lane];
      if (source == loss_stream && h[3] && !h[4]) scene_sequence = int'(h[15:8]);
    end
    if (ask_case_armed) begin
      ask_seen_t seen;
      seen.lane = lane;
      seen.header = h;
      seen.start = ps_start[lane];
      seen.first_byte = ps_first_byte[lane];
      ask_seen.push_back(seen);
    end
    ps_length[lane] = int'(h[21:16]) + 1;
    ps_count[lane] = 0;
    ps_state[lane] = 2;
    lane_segments[lane]++;
    if (lane == short_case_lane) begin
      short_case_segments++;
      short_run = (h[21:16] == 6'd3) ? short_run + 1 : 0;
      if (short_run > short_run_longest) short_run_longest = short_run;
    end
    slot = int'(log_count[lane] % SEGMENT_LOG);
    log_position[lane][slot] = ps_position[lane];
    log_header[lane][slot] = h;
  endfunction

  function automatic void segment_done(input int lane);
    logic [31:0] h;
    int slot;
    h = {ps_header[lane][3], ps_header[lane][2], ps_header[lane][1], ps_header[lane][0]};
    slot = int'(log_count[lane] % SEGMENT_LOG);
    for (int k = 0; k < 64; k++) log_data[lane][slot][k] = ps_data[lane][k];
    log_count[lane]++;
    if (offset_pending[lane]) begin
      if (offset_bytes[lane] != offset_value[lane])
        fail($sformatf("lane %0d frame %0d: offset field %0d, but the segment running in takes %0d bytes",
                       lane, fe_frame_number, offset_value[lane], offset_bytes[lane]));
      offset_pending[lane] = 1'b0;
    end
    ps_state[lane] = 0;
    if (idle_check_stream >= 0 && int'(h[2:0]) == idle_check_stream) one_stream_segment(lane, h);
    drr_segment_seen(lane, h, ps_start[lane], ps_when[lane]);
    if (h[2:0] < 3'(STREAMS) || h[2:0] == 3'd7) begin
      if (!segment_touched[lane]) merge_segment(h, ps_data[lane], lane, ps_start[lane]);
      else if (h[2:0] == 3'd7) tunnel_segment_lost(lane, int'(h[21:16]) + 1);
    end
  endfunction

  // Both lanes on one stream: with idle_check_stream set, every data byte
  // of that stream's segments is from an idle-free packet, so a 0xFF byte
  // is an idle byte inside a segment. A segment that starts while the other
  // lane's last segment of the stream has not ended counts as both lanes
  // carrying the stream at once.
  function automatic void one_stream_segment(input int lane, input logic [31:0] h);
    for (int k = 0; k < ps_length[lane]; k++)
      if (ps_data[lane][k] == 8'hFF)
        fail($sformatf("lane %0d: idle byte at data byte %0d of stream %0d segment %0d", lane, k, idle_check_stream, h[15:8]));
    one_stream_segments[lane]++;
    if (one_stream_finish[1 - lane] >= ps_start[lane] && one_stream_finish[1 - lane] != 0) one_stream_overlaps++;
    one_stream_finish[lane] = ps_when[lane];
  endfunction

  // responses of a tunnel segment that a lost codeword touched may never arrive
  function automatic void tunnel_segment_lost(input int lane, input int length);
    logic [31:0] word;
    bit done;
    for (int k = 0; k + 3 < length; k += 4) begin
      word = {ps_data[lane][k + 3], ps_data[lane][k + 2], ps_data[lane][k + 1], ps_data[lane][k]};
      done = 1'b0;
      for (int i = 0; i < response_expect.size() && !done; i++)
        if (response_expect[i].must && response_expect[i].data == word) begin
          response_expect[i].must = 1'b0;
          done = 1'b1;
        end
    end
  endfunction

  function automatic void parse_byte(input int lane, input logic [7:0] b, input int unsigned when);
    ps_when[lane] = when;
    if (ps_state[lane] == 0 && b != 8'hFF) ps_first_byte[lane] = fe_byte_index;
    if (offset_pending[lane]) offset_bytes[lane]++;
    if (rx_lost[lane]) segment_touched[lane] = 1'b1;
    case (ps_state[lane])
      0: begin
        if (b != 8'hFF) begin
          segment_touched[lane] = rx_lost[lane] || rx_hunting[lane];
          if (lane_disable_after[lane] != 0 && when > lane_disable_after[lane])
            fail($sformatf("lane %0d: segment starts at cycle %0d although the lane is disabled", lane, when));
          ps_header[lane][0] = b;
          ps_count[lane] = 1;
          ps_position[lane] = payload_count[lane];
          ps_start[lane] = when;
          ps_state[lane] = 1;
          nonidle[lane]++;
        end
      end
      1: begin
        ps_header[lane][ps_count[lane]] = b;
        ps_count[lane]++;
        nonidle[lane]++;
        if (ps_count[lane] == 4) segment_header_done(lane);
      end
      default: begin
        ps_data[lane][ps_count[lane]] = b;
        ps_count[lane]++;
        nonidle[lane]++;
        if (ps_count[lane] == ps_length[lane]) segment_done(lane);
      end
    endcase
    payload_count[lane]++;
  endfunction

  // the frame of one lane is complete in fe_bytes: codeword, header and offset
  function automatic void frame_open(input int lane);
    logic [7:0] h [0:3];
    bit flexible, mode;
    for (int k = 0; k < 255; k++) codeword[k] = fe_bytes[lane][k];
    if (!rs_syndromes_zero())
      fail($sformatf("lane %0d frame %0d: codeword syndromes are not zero", lane, fe_frame_number));
    flexible = fe_frame_start < scramble_flexible_until;
    mode = core_copy[1][12];
    for (int k = 0; k < 4; k++) h[k] = fe_bytes[lane][k] ^ (mode ? scramble_key[lane][k] : 8'h00);
    if (!header_fields_ok(h, lane) && flexible) begin
      mode = !mode;
      for (int k = 0; k < 4; k++) h[k] = fe_bytes[lane][k] ^ (mode ? scramble_key[lane][k] : 8'h00);
    end
    fe_mode[lane] = mode;
    fe_header_good[lane] = header_fields_ok(h, lane);
    if (!fe_header_good[lane])
      fail($sformatf("lane %0d frame %0d: header %02h %02h %02h %02h (scrambled %0d)", lane, fe_frame_number,
                     h[0], h[1], h[2], h[3], mode));
    if (h[0] != 8'(fe_frame_number))
      fail($sformatf("lane %0d: frame number %0d where %0d is due", lane, h[0], fe_frame_number & 255));
    if (lane == 0) begin
      fe_read_count = int'(h[2][3:0]);
      fe_write_count = int'(h[2][7:4]);
      if (zero_counts_watch) begin
        if (h[2] != 8'd0 && zero_counts_misses == 0) begin
          zero_counts_first_cycle = fe_frame_start;
          zero_counts_first = h[2];
        end
        if (h[2] != 8'd0) zero_counts_misses++;
        zero_counts_frames++;
      end
    end
    if (ps_state[lane] != 0) begin
      offset_pending[lane] = 1'b1;
      offset_value[lane] = int'(h[1]);
      offset_bytes[lane] = 0;
    end else if (h[1] != 8'd0) begin
      fail($sformatf("lane %0d frame %0d: offset %0d but no segment runs in", lane, fe_frame_number, h[1]));
    end
    nonidle[lane] = 0;
    rx_skip[lane] = int'(h[1]);
  endfunction

  // The receiver's side: a segment whose whole header came before a lost
  // codeword is known lost at once, and after a lost codeword the receiver
  // skips the offset and idle bytes to the next header.
  function automatic void receiver_open(input int lane);
    if (rx_lost[lane]) begin
      rx_codewords_lost++;
      rx_hunting[lane] = 1'b0;
      if (ps_state[lane] == 2 && !segment_touched[lane] && (ps_header[lane][0][2:0] < 3'(STREAMS) || ps_header[lane][0][2:0] == 3'd7)) begin
        segments_cut++;
        known_lost[(ps_header[lane][0][2:0] == 3'd7) ? TUNNEL : int'(ps_header[lane][0][2:0])][ps_header[lane][1]] = 1'b1;
        merge_advance((ps_header[lane][0][2:0] == 3'd7) ? TUNNEL : int'(ps_header[lane][0][2:0]));
      end
      if (ps_state[lane] != 0) segment_touched[lane] = 1'b1;
    end else if (rx_lost_before[lane] || rx_hunting[lane]) begin
      rx_hunting[lane] = 1'b1;
    end
  endfunction

  // one payload byte, frame byte j, as the receiver and the bench's parser take it
  function automatic void frame_byte(input int lane, input int j);
    logic [7:0] b;
    b = fe_bytes[lane][j] ^ (fe_mode[lane] ? scramble_key[lane][j] : 8'h00);
    if (rx_hunting[lane] && j - 4 >= rx_skip[lane] && b != 8'hFF) begin
      rx_hunting[lane] = 1'b0;
      rx_resyncs++;
      if (ps_state[lane] != 0)
        fail($sformatf("lane %0d frame %0d: after a lost codeword the offset %0d and idle bytes lead to payload byte %0d, inside a segment",
                       lane, fe_frame_number, rx_skip[lane], j - 4));
    end
    fe_byte_index = j;
    parse_byte(lane, b, fe_frame_start + unsigned'(j / 5));
  endfunction

  function automatic void frame_close(input int lane);
    if (offset_pending[lane]) begin
      fail($sformatf("lane %0d frame %0d: the segment running in does not end in this frame", lane, fe_frame_number));
      offset_pending[lane] = 1'b0;
    end
    rx_lost_before[lane] = rx_lost[lane];
    rx_lost[lane] = 1'b0;
  endfunction

  // Both lanes' payload in the order of the cycles it left the lanes, so
  // that the merge sees segments as a receiver would. The scrambler
  // setting holds for a whole frame.
  function automatic void frame_done();
    for (int l = 0; l < fe_lanes; l++) frame_open(l);
    if (loss_armed) rx_lost[0] = loss_target();
    for (int l = 0; l < fe_lanes; l++) receiver_open(l);
    for (int w = 0; w < fe_cycles; w++) begin
      for (int l = 0; l < fe_lanes; l++)
        for (int j = (w == 0) ? 4 : 5 * w; j < 5 * w + 5 && j < 239; j++) frame_byte(l, j);
      loss_rule(fe_frame_start + unsigned'(w));
    end
    for (int l = 0; l < fe_lanes; l++) frame_close(l);
  endfunction

  // Does lane 0's frame hold the header of a first segment n of loss_stream
  // whose segment n + 1 started at least HELD_LEAD cycles earlier on lane
  // 1? A dry parse of both lanes from the parsers' present state.
  function automatic bit loss_target();
    int state, count, length, seq_number, l;
    int unsigned start;
    logic [7:0] hb [0:3];
    logic [7:0] b;
    logic [31:0] h;
    bit ahead_seen [0:255];
    int unsigned ahead_start [0:255];
    int behind [$];
    int unsigned behind_start [$];
    for (int q = 0; q < 256; q++) begin
      ahead_seen[q] = pending_valid[loss_stream][q] && pending_lane[loss_stream][q] == 1;
      ahead_start[q] = pending_start[loss_stream][q];
    end
    for (int i = 0; i < fe_lanes; i++) begin
      l = 1 - i;
      state = ps_state[l];
      count = ps_count[l];
      length = ps_length[l];
      start = ps_start[l];
      for (int k = 0; k < 4; k++) hb[k] = ps_header[l][k];
      if (l == 1 && state == 2 && int'(hb[0][2:0]) == loss_stream) begin
        ahead_seen[hb[1]] = 1'b1;
        ahead_start[hb[1]] = start;
      end
      for (int j = 4; j < 239; j++) begin
        b = fe_bytes[l][j] ^ (fe_mode[l] ? scramble_key[l][j] : 8'h00);
        if (state == 0) begin
          if (b != 8'hFF) begin
            hb[0] = b;
            count = 1;
            state = 1;
            start = fe_frame_start + unsigned'(j / 5);
          end
        end else if (state == 1) begin
          hb[count] = b;
          count++;
          if (count == 4) begin
            h = {hb[3], hb[2], hb[1], hb[0]};
            length = int'(h[21:16]) + 1;
            count = 0;
            state = 2;
            if (int'(h[2:0]) == loss_stream) begin
              if (l == 1) begin
                ahead_seen[h[15:8]] = 1'b1;
                ahead_start[h[15:8]] = start;
              end else if (h[3] && !h[4]) begin
                behind.push_back(int'(h[15:8]));
                behind_start.push_back(start);
              end
            end
          end
        end else begin
          count++;
          if (count == length) state = 0;
        end
      end
    end
    foreach (behind[i]) begin
      seq_number = (behind[i] + 1) & 255;
      if (ahead_seen[seq_number] && ahead_start[seq_number] + HELD_LEAD <= behind_start[i]) begin
        loss_armed = 1'b0;
        loss_waiting = 1'b1;
        loss_sequence = behind[i];
        loss_behind_start = behind_start[i];
        loss_ahead_start = ahead_start[seq_number];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // resync checker: a second parser that joins a lane on its own
  localparam int SH_OFF = 0;
  localparam int SH_HUNT = 1;
  localparam int SH_FRAMED = 2;
  int          sh_lane = 0;
  int          sh_state = SH_OFF;
  logic [39:0] sh_history [0:50];
  int          sh_filled = 0;
  int          sh_word = 0;
  bit          sh_lose_next = 1'b0;
  bit          sh_resync = 1'b0;
  int          sh_parse = 0;
  int          sh_count = 0;
  int          sh_length = 0;
  logic [7:0]  sh_header [0:3];
  logic [7:0]  sh_data [0:63];
  int unsigned sh_position = 0;
  int unsigned sh_next_log = 0;
  bit          sh_anchored = 1'b0;
  int unsigned sh_frame_payload = 0;
  int unsigned sh_resync_point = 0;
  int unsigned sh_segments = 0;
  int unsigned sh_resyncs = 0;
  int unsigned cover_offset_nonzero = 0;
  int unsigned cover_idle_after_offset = 0;
  int unsigned cover_idle_at_start = 0;

  // With sh_short_run_in set, the shadow loses a codeword whenever the
  // segment in progress at its end runs 1 to 3 bytes into the next frame.
  bit          sh_short_run_in = 1'b0;
  int          sh_expected_offset = -1;
  int unsigned cover_run_in [1:3] = '{0, 0, 0};

  function automatic void shadow_segment_done();
    logic [31:0] h;
    int slot;
    bit same;
    h = {sh_header[3], sh_header[2], sh_header[1], sh_header[0]};
    sh_segments++;
    if (!sh_anchored) begin
      // the first segment after a resync: find the main parser's first
      // segment that starts at or after the resync point
      sh_next_log = log_count[sh_lane];
      for (int i = 1; i <= 64 && i <= int'(log_count[sh_lane]); i++) begin
        slot = int'((log_count[sh_lane] - i) % SEGMENT_LOG);
        if (log_position[sh_lane][slot] >= sh_resync_point) sh_next_log = log_count[sh_lane] - i;
      end
      sh_anchored = 1'b1;
    end
    if (sh_next_log >= log_count[sh_lane]) begin
      fail($sformatf("resync: lane %0d segment %08h at payload byte %0d is not in the main parser's log",
                     sh_lane, h, sh_position));
      return;
    end
    slot = int'(sh_next_log % SEGMENT_LOG);
    same = log_position[sh_lane][slot] == sh_position && log_header[sh_lane][slot] == h;
    for (int k = 0; k < sh_length && same; k++) same = log_data[sh_lane][slot][k] == sh_data[k];
    if (!same)
      fail($sformatf("resync: lane %0d found segment %08h at payload byte %0d, main parser has %08h at %0d",
                     sh_lane, h, sh_position, log_header[sh_lane][slot], log_position[sh_lane][slot]));
    sh_next_log++;
  endfunction

  function automatic void shadow_byte(input logic [7:0] b, input int unsigned position);
    case (sh_parse)
      0: if (b != 8'hFF) begin
        sh_header[0] = b;
        sh_count = 1;
        sh_position = position;
        sh_parse = 1;
      end
      1: begin
        sh_header[sh_count] = b;
        sh_count++;
        if (sh_count == 4) begin
          sh_length = int'(sh_header[2][5:0]) + 1;
          sh_count = 0;
          sh_parse = 2;
        end
      end
      default: begin
        sh_data[sh_count] = b;
        sh_count++;
        if (sh_count == sh_length) begin
          shadow_segment_done();
          sh_parse = 0;
        end
      end
    endcase
  endfunction

  // parse one whole frame held in codeword, main parser already done with it
  function automatic void shadow_frame();
    logic [7:0] h [0:3];
    logic [7:0] b;
    int skip, idles;
    bit mode;
    mode = core_copy[1][12];
    for (int k = 0; k < 4; k++) h[k] = codeword[k] ^ (mode ? scramble_key[sh_lane][k] : 8'h00);
    sh_frame_payload = payload_count[sh_lane] - 235;
    if (sh_short_run_in && !sh_resync && !sh_lose_next && ps_state[sh_lane] == 2
        && ps_length[sh_lane] - ps_count[sh_lane] <= 3) begin
      sh_lose_next = 1'b1;
      sh_expected_offset = ps_length[sh_lane] - ps_count[sh_lane];
    end
    if (sh_lose_next) begin
      sh_lose_next = 1'b0;
      sh_resync = 1'b1;
      sh_parse = 0;
      return;
    end
    skip = 0;
    if (sh_resync) begin
      sh_resync = 1'b0;
      sh_anchored = 1'b0;
      sh_parse = 0;
      skip = int'(h[1]);
      sh_resyncs++;
      idles = 0;
      for (int j = 4 + skip; j < 239; j++) begin
        if ((codeword[j] ^ (mode ? scramble_key[sh_lane][j] : 8'h00)) != 8'hFF) break;
        idles++;
      end
      if (sh_expected_offset >= 0) begin
        if (skip != sh_expected_offset)
          fail($sformatf("resync: lane %0d frame %0d has offset %0d, but the segment running in takes %0d bytes of it",
                         sh_lane, fe_frame_number, skip, sh_expected_offset));
        else if (skip >= 1 && skip <= 3) cover_run_in[skip]++;
        sh_expected_offset = -1;
      end
      if (skip != 0) cover_offset_nonzero++;
      if (skip != 0 && idles > 0) cover_idle_after_offset++;
      if (skip == 0 && idles > 0) cover_idle_at_start++;
      sh_resync_point = sh_frame_payload + unsigned'(skip);
    end
    for (int j = 4 + skip; j < 239; j++) begin
      b = codeword[j] ^ (mode ? scramble_key[sh_lane][j] : 8'h00);
      shadow_byte(b, payload_count[sh_lane] - 235 + unsigned'(j - 4));
    end
  endfunction

  function automatic void shadow_step();
    logic [7:0] h [0:3];
    bit mode;
    if (sh_state == SH_OFF) return;
    for (int k = 0; k < 50; k++) sh_history[k] = sh_history[k + 1];
    sh_history[50] = s_lane[sh_lane];
    if (sh_filled < 51) sh_filled++;
    if (sh_state == SH_HUNT) begin
      if (sh_filled < 51) return;
      mode = core_copy[1][12];
      for (int k = 0; k < 4; k++) h[k] = sh_history[0][8 * k +: 8] ^ (mode ? scramble_key[sh_lane][k] : 8'h00);
      if (!header_fields_ok(h, sh_lane)) return;
      for (int k = 0; k < 255; k++) codeword[k] = sh_history[k / 5][8 * (k % 5) +: 8];
      if (!rs_syndromes_zero()) return;
      if (fe_state != FE_FRAMED || fe_word != 0) begin
        fail($sformatf("resync: lane %0d locked to a frame that the main far end does not see", sh_lane));
        sh_state = SH_OFF;
        return;
      end
      sh_state = SH_FRAMED;
      sh_word = 0;
      sh_resync = 1'b1;
      shadow_frame();
      return;
    end
    sh_word++;
    if (sh_word == 51) begin
      sh_word = 0;
      for (int k = 0; k < 255; k++) codeword[k] = sh_history[k / 5][8 * (k % 5) +: 8];
      if (fe_word != 0) fail("resync: frame boundaries of the two parsers drifted apart");
      shadow_frame();
    end
  endfunction

  function automatic void shadow_join(input int lane);
    sh_lane = lane;
    sh_state = SH_HUNT;
    sh_filled = 0;
    sh_parse = 0;
    sh_lose_next = 1'b0;
  endfunction

  // far end, at every falling edge
  function automatic void far_end_step();
    int unsigned launch;
    bit all_waiting;
    launch = cyc - 1;
    if (fe_state == FE_OFF || !booted) return;
    if (fe_state == FE_WAIT) begin
      if (s_lane[0] == 40'd0 && s_lane[1] == 40'd0) begin
        if (!core_in_reset) begin
          fe_wait++;
          if (fe_wait == 22) fail("no lane frame within 20 cycles of the core reset release");
        end
        return;
      end
      if (core_in_reset) begin
        fail("lane data is not zero during core reset");
        return;
      end

      fe_state = FE_FRAMED;
      fe_word = 0;
      fe_frame_number = 0;
    end
    if (fe_word == 0) begin
      fe_frame_start = launch;
      figure_frame_ok = 1'b1;
    end
    for (int l = 0; l < 2; l++)
      for (int k = 0; k < 5; k++) fe_bytes[l][5 * fe_word + k] = s_lane[l][8 * k +: 8];
    all_waiting = 1'b1;
    for (int s = 0; s < STREAMS; s++)
      if (committed_bytes[s] - received_bytes[s] < waiting_threshold) all_waiting = 1'b0;
    if (!all_waiting) figure_frame_ok = 1'b0;
    fe_word++;
    if (fe_word == 51) begin
      frame_done();
      if (figure_measure && figure_frame_ok) begin
        figure_bytes += nonidle[0] + nonidle[1];
        figure_frames++;
      end
      fe_word = 0;
      fe_frames++;
      fe_frame_number = (fe_frame_number + 1) & 255;
    end
    shadow_step();
  endfunction

  // ------------------------------------------------------------------
  // Back-channel source
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] command;
    logic [7:0]  crc;
    bit          bad_crc;
    bit          may_lose;
    bit          may_drop;
    bit          idle_first;
  } bc_frame_t;

  bc_frame_t   bc_queue [$];
  bc_frame_t   bc_current;
  bit          bc_busy = 1'b0;
  int          bc_nibble = 0;
  logic [3:0]  bc_nibbles [0:11];
  int          bc_gap_percent = 0;
  int          bc_idle_percent = 30;
  bit          bc_ignore_credit = 1'b0;
  int unsigned bc_may_lose_until = 0;
  int unsigned bc_frames_sent = 0;
  int unsigned bc_edge = 0;
  int unsigned bc_frame_end_edge = 0;
  int unsigned bc_reset_edge = 0;
  int unsigned bc_sequence = 0;
  int          bc_edges_out_of_reset = 0;
  bit          bc_pause = 1'b0;
  bit          bc_frame_early = 1'b0;

  // command FIFO counts: frames sent with a good CRC (for the credit), and
  // the written count expected in the frame header, with frames that may
  // or may not have been taken
  int          bc_sent = 0;
  int          bc_written = 0;
  int          bc_written_uncertain = 0;

  // a failed window counts only right after a frame; tracked at the source
  bit          bc_good_seen = 1'b0;
  bit          bc_good_seen_uncertain = 1'b0;
  bit          bc_after_good = 1'b0;
  bit          bc_after_uncertain = 1'b0;
  bit          bc_start_after_good = 1'b0;
  bit          bc_start_uncertain = 1'b0;

  // counts that may be off by frames near a reset
  int          count_below [0:18];
  int          count_above [0:18];

  // nibbles 2 to 11 of a frame hold no 5 followed by D, so that no window
  // but the frame's own starts with the sync byte
  function automatic bit sync_free(input logic [31:0] command, input logic [7:0] crc);
    logic [3:0] n [0:9];
    for (int k = 0; k < 8; k++) n[k] = command[4 * k +: 4];
    n[8] = crc[3:0];
    n[9] = crc[7:4];
    for (int k = 0; k < 9; k++) if (n[k] == 4'h5 && n[k + 1] == 4'hD) return 1'b0;
    return 1'b1;
  endfunction

  // a command word with a unique low half
  function automatic bc_frame_t new_frame(input logic [1:0] kind, input bit bad_crc = 0);
    bc_frame_t f;
    do begin
      bc_sequence++;
      f.command = {kind, 24'(bc_sequence)};
      f.command[29:24] = 6'(rnd());
      f.command[23:16] = 8'(rnd());
      f.crc = crc8_word(f.command);
      if (bad_crc) f.crc = f.crc ^ (8'd1 << range(0, 7));
    end while (!sync_free(f.command, f.crc));
    f.bad_crc = bad_crc;
    f.may_lose = 1'b0;
    f.may_drop = 1'b0;
    f.idle_first = 1'b0;
    return f;
  endfunction

  function automatic logic [31:0] new_command(input logic [1:0] kind);
    bc_frame_t f;
    f = new_frame(kind);
    return f.command;
  endfunction

  function automatic void queue_command(input logic [1:0] kind, input bit bad_crc = 0);
    bc_queue.push_back(new_frame(kind, bad_crc));
  endfunction

  // the far end holds no more than eight commands unread by the header's count
  function automatic bit bc_credit();
    return ((bc_sent - fe_read_count) & 15) < 8;
  endfunction

  task automatic bc_step();
    word_expect_t w;
    bit uncertain;
    if (!bc_rst_n) begin
      bc_rx_valid <= 1'b0;
      bc_rx_data <= rnd();
      bc_busy = 1'b0;
      bc_edges_out_of_reset = 0;
      bc_good_seen = 1'b0;
      bc_after_good = 1'b0;
      return;
    end
    bc_edges_out_of_reset++;
    if (bc_busy) begin
      if (chance(bc_gap_percent)) begin
        bc_rx_valid <= 1'b0;
        bc_rx_data <= rnd();
        return;
      end
      bc_rx_valid <= 1'b1;
      bc_rx_data <= bc_nibbles[bc_nibble];
      bc_nibble++;
      if (bc_nibble == 12) begin
        bc_busy = 1'b0;
        bc_frames_sent++;
        bc_frame_end_edge = bc_edge + 1;
        uncertain = bc_current.may_lose || bc_frame_early || core_in_reset || cyc < bc_may_lose_until;
        if (bc_current.bad_crc) begin
          if (bc_start_after_good && bc_good_seen && !bc_start_uncertain && !bc_good_seen_uncertain)
            count_event(C_BC_CRC);
          else if (bc_start_after_good && bc_good_seen)
            count_above[C_BC_CRC]++;
          bc_after_good = 1'b0;
        end else begin
          // a frame that a full FIFO may drop is still a frame for the window
          bc_sent++;
          if (uncertain || bc_current.may_drop) bc_written_uncertain++;
          else bc_written++;
          bc_good_seen_uncertain = !bc_good_seen && uncertain;
          bc_good_seen = 1'b1;
          bc_after_good = 1'b1;
          bc_after_uncertain = uncertain;
          w.data = bc_current.command;
          w.must = !uncertain && !bc_current.may_drop && bc_current.command[31:30] != 2'b11;
          w.reserved = bc_current.command[31:30] == 2'b11;
          if (w.reserved) begin
            if (uncertain || bc_current.may_drop) count_above[C_RESERVED]++;
            else count_event(C_RESERVED);
          end
          command_expect.push_back(w);
        end
      end
      return;
    end
    if (bc_queue.size() > 0 && !bc_pause && (bc_ignore_credit || bc_credit())) begin
      if (bc_queue[0].idle_first) begin
        bc_queue[0].idle_first = 1'b0;
        bc_rx_valid <= 1'b1;
        bc_rx_data <= 4'h0;
        bc_after_good = 1'b0;
        return;
      end
      bc_current = bc_queue.pop_front();
      // the first nibble driven here is taken at the next edge, the second
      // after the release, while the receiver is still in reset unless
      // test_mode passes the reset port straight through
      bc_frame_early = !test_mode && bc_edges_out_of_reset <= 1;
      bc_start_after_good = bc_after_good;
      bc_start_uncertain = bc_after_uncertain;
      bc_nibbles[0] = 4'h5;
      bc_nibbles[1] = 4'hD;
      for (int k = 0; k < 8; k++) bc_nibbles[2 + k] = bc_current.command[4 * k +: 4];
      bc_nibbles[10] = bc_current.crc[3:0];
      bc_nibbles[11] = bc_current.crc[7:4];
      bc_busy = 1'b1;
      bc_rx_valid <= 1'b1;
      bc_rx_data <= bc_nibbles[0];
      bc_nibble = 1;
      return;
    end
    if (chance(bc_idle_percent)) begin
      bc_rx_valid <= 1'b1;
      bc_rx_data <= (rnd() % 2) ? 4'h0 : 4'hA;
      bc_after_good = 1'b0;
    end else begin
      bc_rx_valid <= 1'b0;
      bc_rx_data <= rnd();
    end
  endtask

  task automatic bc_edge_steps();
    bc_edge++;
    bc_step();
  endtask

  // ------------------------------------------------------------------
  // Bridge model
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] data;
    int unsigned due;
  } bridge_response_t;

  bridge_response_t bridge_queue [$];
  int          bridge_stall_percent = 0;
  bit          bridge_hold = 1'b0;
  int          bridge_delay_max = 12;
  int          bridge_spontaneous_percent = 0;
  bit          bridge_offering = 1'b0;
  logic [31:0] bridge_offered;
  int unsigned bridge_sequence = 0;
  int unsigned responses_accepted = 0;
  bit          command_waiting = 1'b0;
  logic [31:0] command_waiting_data;

  // offers on tun_cmd while no command has been sent, while watched
  bit          stray_offer_watch = 1'b0;
  int          stray_offers = 0;
  int unsigned stray_offer_cycle = 0;
  logic [31:0] stray_offer_data = '0;

  function automatic void command_arrived(input logic [31:0] data);
    commands_received++;
    while (command_expect.size() > 0 && command_expect[0].data != data) begin
      if (command_expect[0].must) fail($sformatf("bridge never received command %08h", command_expect[0].data));
      if (!command_expect[0].reserved) commands_lost++;
      void'(command_expect.pop_front());
    end
    if (command_expect.size() == 0) fail($sformatf("bridge received command %08h that was not sent or must be dropped", data));
    else void'(command_expect.pop_front());
  endfunction

  function automatic void bridge_respond(input logic [31:0] command);
    bridge_response_t r;
    bridge_sequence++;
    r.data = {8'hB0 | 8'(command[31:30]), 8'(bridge_sequence >> 8), 8'(bridge_sequence), command[7:0]};
    r.due = cyc + unsigned'(range(1, bridge_delay_max));
    bridge_queue.push_back(r);
  endfunction

  task automatic bridge_step();
    word_expect_t w;
    bit taken;
    // commands
    taken = core_reset_acted && s_tun_cmd_valid && tun_cmd_ready;
    if (booted && !core_in_reset && command_waiting && (!s_tun_cmd_valid || s_tun_cmd_data != command_waiting_data))
      fail($sformatf("tun_cmd %08h was withdrawn or changed before it was taken", command_waiting_data));
    if (core_in_reset && booted && s_tun_cmd_valid) fail("tun_cmd_valid is high during core reset");
    if (taken) begin
      command_arrived(s_tun_cmd_data);
      bridge_respond(s_tun_cmd_data);
    end
    if (stray_offer_watch && core_reset_acted && s_tun_cmd_valid) begin
      if (stray_offers == 0) begin
        stray_offer_cycle = cyc;
        stray_offer_data = s_tun_cmd_data;
      end
      stray_offers++;
    end
    command_waiting = core_reset_acted && s_tun_cmd_valid && !taken && !core_in_reset;
    command_waiting_data = s_tun_cmd_data;
    tun_cmd_ready <= !bridge_hold && !chance(bridge_stall_percent);

    // responses
    if (core_reset_acted && bridge_offering && s_tun_rsp_ready) begin
      w.data = bridge_offered;
      w.must = 1'b1;
      w.reserved = 1'b0;
      response_expect.push_back(w);
      responses_accepted++;
      void'(bridge_queue.pop_front());
      bridge_offering = 1'b0;
    end
    if (core_in_reset && booted && s_tun_rsp_ready) fail("tun_rsp_ready is high during core reset");
    if (chance(bridge_spontaneous_percent)) bridge_respond(32'h8000_0000 | rnd());
    if (!bridge_offering && bridge_queue.size() > 0 && bridge_queue[0].due <= cyc) begin
      bridge_offering = 1'b1;
      bridge_offered = bridge_queue[0].data;
    end
    tun_rsp_valid <= bridge_offering;
    tun_rsp_data <= bridge_offering ? bridge_offered : rnd();
  endtask

  // ------------------------------------------------------------------
  // Per-cycle processes
  // ------------------------------------------------------------------

  function automatic void falling_edge_step();
    s_csi_ready = csi_ready;
    s_lane[0] = lane0_data;
    s_lane[1] = lane1_data;
    s_awready = axi_awready;
    s_wready = axi_wready;
    s_bvalid = axi_bvalid;
    s_bresp = axi_bresp;
    s_arready = axi_arready;
    s_rvalid = axi_rvalid;
    s_rresp = axi_rresp;
    s_rdata = axi_rdata;
    s_tun_cmd_valid = tun_cmd_valid;
    s_tun_cmd_data = tun_cmd_data;
    s_tun_rsp_ready = tun_rsp_ready;
    if (booted) begin
      if (core_in_reset && s_csi_ready) fail("csi_ready is high during core reset");
      if (core_in_reset && (s_lane[0] != 40'd0 || s_lane[1] != 40'd0)) fail("lane data is not zero during core reset");
    end
    far_end_step();
  endfunction

  task automatic core_step();
    if (booted && !core_in_reset && !core_reload_seen && s_csi_ready) begin
      core_reload_seen = 1'b1;
      scramble_flexible_until = cyc + 4;
      for (int l = 0; l < 2; l++) if (!core_copy[1][8 + l]) lane_disable_after[l] = cyc + 16;
    end
    rng_use = RNG_SOURCE;
    build_packets();
    source_step();
    rng_use = RNG_BRIDGE;
    bridge_step();
    rng_use = RNG_SEQUENCE;
    if (errors > 200) begin
      $display("too many mismatches, stopping");
      finish_run();
    end
  endtask

  // AXI slave outputs in cfg reset, and held responses
  int unsigned cfg_edge = 0;
  bit          b_pending = 1'b0;
  bit          r_pending = 1'b0;
  logic [1:0]  b_held;
  logic [1:0]  r_held;
  logic [31:0] r_data_held;

  int unsigned cfg_reset_edges = 0;

  function automatic void cfg_slave_step();
    cfg_reset_edges = cfg_in_reset ? cfg_reset_edges + 1 : 0;
    if (booted && cfg_reset_edges > 2 && (s_awready || s_wready || s_arready || s_bvalid || s_rvalid))
      fail("an AXI ready or valid output is high during cfg reset");
    if (b_pending && !cfg_in_reset && (!s_bvalid || s_bresp != b_held)) fail("axi_bvalid or axi_bresp changed before it was taken");
    if (r_pending && !cfg_in_reset && (!s_rvalid || s_rresp != r_held || s_rdata != r_data_held))
      fail("axi_rvalid, axi_rresp or axi_rdata changed before it was taken");
    b_pending = s_bvalid && !axi_bready && !cfg_in_reset;
    b_held = s_bresp;
    r_pending = s_rvalid && !axi_rready && !cfg_in_reset;
    r_held = s_rresp;
    r_data_held = s_rdata;
  endfunction

  // AXI channels: one write and one read at a time, each response on the
  // edge after the transfer that completes its access, held until taken
  bit          axi_write_address = 1'b0;
  bit          axi_write_data = 1'b0;
  bit          axi_write_answer = 1'b0;
  int unsigned axi_write_edge = 0;
  bit          axi_read_answer = 1'b0;
  int unsigned axi_read_edge = 0;
  int unsigned axi_write_count = 0;
  int unsigned axi_read_count = 0;

  function automatic void cfg_channel_step();
    bit address_taken, data_taken, read_taken;
    address_taken = axi_awvalid && s_awready;
    data_taken = axi_wvalid && s_wready;
    read_taken = axi_arvalid && s_arready;
    if (!booted || cfg_in_reset) begin
      axi_write_address = 1'b0;
      axi_write_data = 1'b0;
      axi_write_answer = 1'b0;
      axi_read_answer = 1'b0;
    end else begin
      // write response
      if (axi_write_answer) begin
        if (cfg_edge == axi_write_edge + 1 && s_bvalid) fail("axi_bvalid rose on the edge of its write");
        if (cfg_edge >= axi_write_edge + 2 && !s_bvalid) fail("axi_bvalid did not rise on the edge after its write");
        if (s_bvalid && axi_bready) begin
          axi_write_address = 1'b0;
          axi_write_data = 1'b0;
          axi_write_answer = 1'b0;
        end
      end else if (s_bvalid) begin
        fail("axi_bvalid is high with no write to answer");
      end

      // a second write is taken only once the response of the first is
      if (address_taken && axi_write_address) fail("AXI took a write address while another write was in progress");
      if (data_taken && axi_write_data) fail("AXI took write data while another write was in progress");
      if (address_taken) axi_write_address = 1'b1;
      if (data_taken) axi_write_data = 1'b1;
      if (axi_write_address && axi_write_data && !axi_write_answer) begin
        axi_write_answer = 1'b1;
        axi_write_edge = cfg_edge;
        axi_write_count++;
      end

      // read response
      if (axi_read_answer) begin
        if (cfg_edge == axi_read_edge + 1 && s_rvalid) fail("axi_rvalid rose on the edge of its address");
        if (cfg_edge >= axi_read_edge + 2 && !s_rvalid) fail("axi_rvalid did not rise on the edge after its address");
        if (s_rvalid && axi_rready) axi_read_answer = 1'b0;
        else if (read_taken) fail("AXI took a read address while another read was in progress");
      end else if (s_rvalid) begin
        fail("axi_rvalid is high with no read to answer");
      end
      if (read_taken) begin
        axi_read_answer = 1'b1;
        axi_read_edge = cfg_edge;
        axi_read_count++;
      end
    end
  endfunction

  // All three clocks come from one process, so that edges of different
  // clocks in the same picosecond (a bc_clk edge on a core_clk edge every
  // few thousand cycles) are applied together. cfg_clk toggles on every
  // core_clk rising edge, so both rising edges land in one time step
  // before any flop updates. Times are kept in picoseconds, the bench's
  // precision.
  //
  // With bc_clock_run low, bc_clk stops after its next falling edge and
  // stays low. It starts again on its own grid, so a restarted clock keeps
  // its phase to core_clk and its edges still fall in this process.
  bit bc_clock_run = 1'b1;

  initial begin : clocks
    real requested;
    longint core_half, bc_half, now, next_core, next_bc, next_edge;
    if ($value$plusargs("period_ns=%f", requested)) begin
      core_period = requested;
      bc_period = 21.333 * requested / 12.5;
    end
    core_half = longint'($rtoi(core_period * 500.0 + 0.5));
    bc_half = longint'($rtoi(bc_period * 500.0 + 0.5));
    now = 0;
    next_core = core_half;
    next_bc = 7100;
    forever begin
      next_edge = (next_core < next_bc) ? next_core : next_bc;
      #(real'(next_edge - now) / 1000.0);
      now = next_edge;
      if (next_core == now) begin
        core_clk = ~core_clk;
        if (core_clk) cfg_clk = ~cfg_clk;
        next_core += core_half;
      end
      if (next_bc == now) begin
        if (bc_clk || bc_clock_run) bc_clk = ~bc_clk;
        next_bc += bc_half;
      end
    end
  end

  // The bench's steps, in a fixed order when edges meet: falling core_clk,
  // rising core_clk with cfg_clk, rising bc_clk.
  logic core_seen = 1'b0;
  logic bc_seen = 1'b0;

  always @(core_clk or bc_clk) begin
    bit core_rose, core_fell, bc_rose;
    core_rose = core_clk && !core_seen;
    core_fell = !core_clk && core_seen;
    bc_rose = bc_clk && !bc_seen;
    core_seen = core_clk;
    bc_seen = bc_clk;

    if (core_fell) falling_edge_step();
    if (core_rose) begin
      core_edge_steps();
      if (cfg_clk) cfg_edge_steps();
      cyc++;
      core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
      if (core_low_edges >= (test_mode ? 1 : 2)) core_reset_acted = 1'b1;
      -> core_stepped;
    end
    if (bc_rose) begin
      rng_use = RNG_BACK_CHANNEL;
      bc_edge_steps();
      rng_use = RNG_SEQUENCE;
      -> bc_stepped;
    end
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  bit          write_busy = 1'b0;
  bit          read_busy = 1'b0;

  // order 0 together, 1 address first, 2 data first; -1 random. With now
  // set the channels are driven at once instead of after the next edge.
  // Processes that wait on a clock edge run before the flops of that edge
  // in Verilator, so a value they drive at the edge would be taken at the
  // same edge. The master therefore drives a quarter period after the
  // edge, and judges the edge from the outputs sampled before it.
  task automatic cfg_step();
    cfg_edge_wait();
    #(core_period / 4.0);
  endtask

  task automatic axi_write_body(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response, input int order, input bit core_takes, input bit now,
                                input int delay);
    int address_delay, data_delay, step, response_delay;
    bit address_on, data_on, address_done, data_done, seen;
    if (order < 0) order = range(0, 2, RNG_AXI_WRITE);
    address_delay = delay + ((order == 2) ? range(1, 3, RNG_AXI_WRITE) : 0);
    data_delay = delay + ((order == 1) ? range(1, 3, RNG_AXI_WRITE) : 0);
    response_delay = chance(50, RNG_AXI_WRITE) ? 0 : range(1, 3, RNG_AXI_WRITE);
    address_on = 1'b0;
    data_on = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    step = 0;
    if (!now) cfg_step();
    forever begin
      if (address_on && s_awready) begin
        address_on = 1'b0;
        address_done = 1'b1;
      end
      if (data_on && s_wready) begin
        data_on = 1'b0;
        data_done = 1'b1;
      end
      if (address_done && data_done) break;
      if (!address_done && !address_on && step >= address_delay) address_on = 1'b1;
      if (!data_done && !data_on && step >= data_delay) data_on = 1'b1;
      axi_awvalid <= address_on;
      axi_awaddr <= address_on ? address : 12'(rnd_of(RNG_AXI_WRITE));
      axi_wvalid <= data_on;
      axi_wdata <= data_on ? data : rnd_of(RNG_AXI_WRITE);
      axi_wstrb <= data_on ? strobe : 4'(rnd_of(RNG_AXI_WRITE));
      cfg_step();
      step++;
      if (step > 400) begin
        fail($sformatf("AXI write to %03h was not taken", address));
        break;
      end
    end
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    last_write_cfg_edge = cfg_edge;
    last_write_core_edge = cyc;
    if (address_mapped(address)) shadow_write(address, data, strobe, core_takes && !cfg_in_reset);
    axi_bready <= response_delay == 0;
    step = 0;
    seen = 1'b0;
    forever begin
      cfg_step();
      step++;
      if (axi_bready && s_bvalid) break;
      if (s_bvalid) seen = 1'b1;
      if (!seen && step == 2) fail($sformatf("axi_bvalid did not follow the write to %03h on the next edge", address));
      if (step >= response_delay) axi_bready <= 1'b1;
      if (step > 400) begin
        fail($sformatf("AXI write to %03h got no response", address));
        break;
      end
    end
    response = s_bresp;
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read_body(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                               input int delay, input bit now);
    int step, response_delay;
    bit address_on, seen;
    response_delay = chance(50, RNG_AXI_READ) ? 0 : range(1, 3, RNG_AXI_READ);
    address_on = 1'b0;
    step = 0;
    if (!now) cfg_step();
    forever begin
      if (address_on && s_arready) break;
      if (step >= delay) address_on = 1'b1;
      axi_arvalid <= address_on;
      axi_araddr <= address_on ? address : 12'(rnd_of(RNG_AXI_READ));
      cfg_step();
      step++;
      if (step > 400) begin
        fail($sformatf("AXI read of %03h was not taken", address));
        break;
      end
    end
    axi_arvalid <= 1'b0;
    last_read_cfg_edge = cfg_edge;
    axi_rready <= response_delay == 0;
    step = 0;
    seen = 1'b0;
    forever begin
      cfg_step();
      step++;
      if (axi_rready && s_rvalid) break;
      if (s_rvalid) seen = 1'b1;
      if (!seen && step == 2) fail($sformatf("axi_rvalid did not follow the read of %03h on the next edge", address));
      if (step >= response_delay) axi_rready <= 1'b1;
      if (step > 400) begin
        fail($sformatf("AXI read of %03h got no data", address));
        break;
      end
    end
    data = s_rdata;
    response = s_rresp;
    axi_rready <= 1'b0;
  endtask

  // Each channel has one process that runs the handshakes, and callers
  // post a request to it. Verilator copies a task into every caller, so
  // this keeps the generated code small.
  bit          write_go = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_order;
  bit          write_core_takes;
  bit          write_now;
  int          write_delay;
  logic [1:0]  write_response;
  bit          read_go = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  int          read_delay;
  bit          read_now;
  logic [1:0]  read_response;

  initial begin : axi_write_service
    forever begin
      wait (write_go);
      axi_write_body(write_address, write_data, write_strobe, write_response, write_order, write_core_takes, write_now,
                     write_delay);
      write_go = 1'b0;
    end
  end

  initial begin : axi_read_service
    forever begin
      wait (read_go);
      axi_read_body(read_address, read_data, read_response, read_delay, read_now);
      read_go = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = -1, input bit core_takes = 1,
                           input bit now = 0, input int delay = 0);
    wait (!write_busy);
    write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_core_takes = core_takes;
    write_now = now;
    write_delay = delay;
    write_go = 1'b1;
    wait (!write_go);
    response = write_response;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int delay = 0, input bit now = 0);
    wait (!read_busy);
    read_busy = 1'b1;
    read_address = address;
    read_delay = delay;
    read_now = now;
    read_go = 1'b1;
    wait (!read_go);
    data = read_data;
    response = read_response;
    read_busy = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != (address_mapped(address) ? 2'b00 : 2'b10))
      fail($sformatf("write to %03h answered %02b", address, response));
  endtask

  function automatic logic [31:0] expected_register(input logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (word <= 5) return register_value[word];
    if (!address_mapped(address)) return 32'd0;
    return {16'd0, 16'(expected_count[word - 'h40])};
  endfunction

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != (address_mapped(address) ? 2'b00 : 2'b10))
      fail($sformatf("read of %03h answered %02b", address, response));
    if (data != expected) fail($sformatf("read of %03h %s gives %08h, expected %08h", address, what, data, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != (address_mapped(address) ? 2'b00 : 2'b10))
      fail($sformatf("read of %03h answered %02b", address, response));
  endtask

  // ------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------

  task automatic cycles(input int count);
    repeat (count) next_core_edge();
  endtask

  // a rising edge plus a quarter period, away from every core and cfg edge
  task automatic off_edge();
    next_core_edge();
    #(core_period / 4.0);
  endtask

  task automatic model_core_reset();
    core_in_reset = 1'b1;
    core_reload_seen = 1'b0;
    fe_state = FE_WAIT;
    fe_wait = 0;
    sh_state = SH_OFF;
    em_discard = 1'b1;
    em_state = EM_IDLE;
    for (int s = 0; s < STREAMS; s++) begin
      expect_queue[s].delete();
      committed_bytes[s] = 0;
      received_bytes[s] = 0;
    end
    merge_clear();
    parser_clear();
    drr_clear();
    for (int i = 0; i < 19; i++) begin
      expected_count[i] = 0;
      count_below[i] = 0;
      count_above[i] = 0;
    end
    for (int i = 0; i < response_expect.size(); i++) response_expect[i].must = 1'b0;
    for (int i = 0; i < command_expect.size(); i++) command_expect[i].must = 1'b0;
    bc_sent = 0;
    bc_written = 0;
    bc_written_uncertain = 0;
    bc_good_seen = 1'b0;
    bc_after_good = 1'b0;
    for (int w = 1; w <= 5; w++) core_copy[w] = register_value[w];
    scramble_flexible_until = 32'hFFFF_FFFF;
    lane_disable_after = '{0, 0};
  endtask

  // The core's reset synchronizer asserts on the second core_clk edge after
  // the port falls, so the block runs on for those two edges. In test_mode
  // the port acts at once.
  task automatic core_reset_acts();
    if (!test_mode) cycles(2);
  endtask

  // No back-channel frame ends near a core reset: whether the receiver
  // counts a frame that ends while its counters are cleared is not defined.
  task automatic core_reset_pulse(input int hold = 8);
    bc_pause = 1'b1;
    while (bc_busy) next_core_edge();
    off_edge();
    core_rst_n = 1'b0;
    core_reset_acts();
    model_core_reset();
    cycles(hold);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_edge = cyc;
    bc_may_lose_until = cyc + 40;
    for (int w = 1; w <= 5; w++) core_copy[w] = register_value[w];
    fork
      begin
        cycles(40);
        bc_pause = 1'b0;
      end
    join_none
  endtask

  task automatic cfg_reset_assert();
    cfg_edge_wait();
    #(core_period / 3.0);
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    for (int w = 0; w <= 5; w++) register_value[w] = REGISTER_RESET[w];
  endtask

  // when a cfg reset alone ends the registers take back the core copy, if
  // the core has loaded one
  task automatic cfg_reset_release();
    cfg_rst_n = 1'b1;
    if (!core_in_reset && core_reload_seen) for (int w = 1; w <= 5; w++) register_value[w] = core_copy[w];
    fork
      begin
        cfg_edge_wait();
        cfg_in_reset = 1'b0;
      end
    join_none
  endtask

  task automatic cfg_reset_pulse(input int hold = 6);
    cfg_reset_assert();
    repeat (hold) cfg_edge_wait();
    #(core_period / 3.0);
    cfg_reset_release();
  endtask

  task automatic boot();
    for (int w = 0; w <= 5; w++) begin
      register_value[w] = REGISTER_RESET[w];
      core_copy[w] = REGISTER_RESET[w];
    end
    model_core_reset();
    cycles(8);
    booted = 1'b1;
    off_edge();
    cfg_rst_n = 1'b1;
    // a bc_rst_n applied before bc_clk runs is held until the clock has run
    if (bc_clock_run) begin
      bc_rst_n = 1'b1;
      bc_in_reset = 1'b0;
    end
    cfg_edge_wait();
    cfg_in_reset = 1'b0;
    cycles(4);
    off_edge();
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_edge = cyc;
    for (int w = 1; w <= 5; w++) core_copy[w] = register_value[w];
    cycles(60);
    // the first packet after a core reset is always discarded
    void'(queue_video(2'd0, 8, 40));
    while (em_discard) next_core_edge();
    cycles(20);

    // the reset map sends channel 3 to stream 3, dropped as off while not built
    if (STREAMS < 4) begin
      void'(queue_long(2'd3, 6'h2C, 16'd100));
      void'(queue_short(2'd3, 6'h01, rnd()));
      wait_source_idle();
      config_write(ADDRESS_VC_MAP, VC_MAP_BUILT);
    end
  endtask

  // configuration write with the source held at a packet boundary, or
  // between two words of a packet, so that no decision meets the change
  task automatic do_config_write(input logic [11:0] address, input logic [31:0] data, input bit midpacket,
                                 input logic [3:0] strobe);
    hold_midpacket = midpacket;
    hold_request = 1'b1;
    while (!(source_paused)) next_core_edge();
    cycles(4);
    write_ok(address, data, strobe);
    cycles(4);
    hold_request = 1'b0;
    hold_midpacket = 1'b0;
  endtask


  // everything sent has arrived
  function automatic bit all_delivered();
    for (int s = 0; s < STREAMS; s++) if (expect_queue[s].size() > 0) return 1'b0;
    if (!source_idle()) return 1'b0;
    if (bc_queue.size() > 0 || bc_busy) return 1'b0;
    for (int i = 0; i < command_expect.size(); i++) if (command_expect[i].must) return 1'b0;
    if (bridge_queue.size() > 0 || bridge_offering) return 1'b0;
    for (int i = 0; i < response_expect.size(); i++) if (response_expect[i].must) return 1'b0;
    return 1'b1;
  endfunction

  // background sources stop while the bench waits for everything to arrive
  typedef struct packed {
    bit traffic;
    bit commands;
    bit random;
    bit fill;
    int spontaneous;
  } sources_t;

  function automatic sources_t pause_sources();
    sources_t saved;
    saved.traffic = traffic_on;
    saved.commands = command_traffic;
    saved.random = random_traffic;
    saved.fill = fill_on;
    saved.spontaneous = bridge_spontaneous_percent;
    traffic_on = 1'b0;
    command_traffic = 1'b0;
    random_traffic = 1'b0;
    fill_on = 1'b0;
    bridge_spontaneous_percent = 0;
    return saved;
  endfunction

  function automatic void resume_sources(input sources_t saved);
    traffic_on = saved.traffic;
    command_traffic = saved.commands;
    random_traffic = saved.random;
    fill_on = saved.fill;
    bridge_spontaneous_percent = saved.spontaneous;
  endfunction

  task automatic do_drain(input int limit, input string where);
    int waited;
    sources_t saved;
    saved = pause_sources();
    waited = 0;
    while (!all_delivered() && waited < limit) begin
      cycles(10);
      waited += 10;
    end
    if (!all_delivered()) begin
      for (int s = 0; s < STREAMS; s++)
        if (expect_queue[s].size() > 0)
          fail($sformatf("%s: %0d packets of stream %0d never arrived, first id %0d", where,
                         expect_queue[s].size(), s, expect_queue[s][0].id));
      if (!source_idle()) fail($sformatf("%s: the source still has %0d packets (csi_ready low %0d cycles)", where,
                                         queued_packets() + source_busy, ready_low_run));
      for (int i = 0; i < command_expect.size(); i++)
        if (command_expect[i].must) fail($sformatf("%s: command %08h never reached the bridge", where, command_expect[i].data));
      for (int i = 0; i < response_expect.size(); i++)
        if (response_expect[i].must) fail($sformatf("%s: response %08h never reached the far end", where, response_expect[i].data));
      if (bridge_queue.size() > 0) fail($sformatf("%s: %0d responses never taken by tun_rsp", where, bridge_queue.size()));
      if (bc_queue.size() > 0 || bc_busy) fail($sformatf("%s: back-channel frames not sent", where));
    end
    cycles(160);
    if (merge_holes() != 0) fail($sformatf("%s: %0d segments wait for a lost sequence number", where, merge_holes()));
    for (int s = 0; s < STREAMS; s++) if (assembly_active[s]) fail($sformatf("%s: stream %0d packet left unfinished", where, s));
    // commands and responses that could be lost are forgotten once the rest has arrived
    for (int i = command_expect.size() - 1; i >= 0; i--) if (!command_expect[i].must) command_expect.delete(i);
    for (int i = response_expect.size() - 1; i >= 0; i--) if (!response_expect[i].must) response_expect.delete(i);
    resume_sources(saved);
  endtask

  // every counter against the expected count, and the command FIFO counts
  // of the frame header; a count that frames near a reset made uncertain is
  // taken as read once it lies in its range
  task automatic do_check_counters(input string where);
    logic [31:0] data;
    int low, span;
    sources_t saved;
    saved = pause_sources();
    do_drain(30000, where);
    for (int i = 0; i < 19; i++) begin
      if (!address_mapped(12'('h100 + 4 * i))) continue;
      read_register(12'('h100 + 4 * i), data);
      if (data[31:16] != 16'd0) fail($sformatf("%s: %s reads %08h, bits 31:16 set", where, counter_name(i), data));
      if (i == C_LANE0 || i == C_LANE1) begin
        if (data[15:0] != 16'(lane_segments[i - C_LANE0]))
          fail($sformatf("%s: %s reads %0d, the far end saw %0d segments", where, counter_name(i), data[15:0],
                         16'(lane_segments[i - C_LANE0])));
        continue;
      end
      low = int'(expected_count[i]) - count_below[i];
      span = count_below[i] + count_above[i];
      if (((int'(data[15:0]) - low) & 16'hFFFF) > span) begin
        if (span == 0) fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_name(i), data[15:0], 16'(expected_count[i])));
        else fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, counter_name(i), data[15:0], 16'(low), 16'(low + span)));
      end
      expected_count[i] = int'(data[15:0]);
      count_below[i] = 0;
      count_above[i] = 0;
    end
    if (((fe_write_count - bc_written) & 15) > bc_written_uncertain)
      fail($sformatf("%s: frame header counts %0d commands written, %0d expected%s", where, fe_write_count, bc_written & 15,
                     (bc_written_uncertain > 0) ? $sformatf(" and up to %0d more", bc_written_uncertain) : ""));
    if (fe_read_count != fe_write_count)
      fail($sformatf("%s: at rest the frame header counts %0d commands read and %0d written", where, fe_read_count, fe_write_count));
    bc_written = fe_write_count;
    bc_written_uncertain = 0;
    bc_sent = fe_write_count;
    resume_sources(saved);
  endtask

  task automatic do_clear_counters();
    sources_t saved;
    saved = pause_sources();
    do_drain(30000, "counter clear");
    for (int i = 0; i < 19; i++) begin
      if (!address_mapped(12'('h100 + 4 * i)) || i == C_BC_CRC || i == C_BC_DROPS) continue;
      write_ok(12'('h100 + 4 * i), 32'hFFFF_FFFF, 4'(range(1, 15)));
      if (i == C_LANE0 || i == C_LANE1) lane_segments[i - C_LANE0] = 0;
    end
    resume_sources(saved);
  endtask

  task automatic do_check_registers(input string where);
    for (int w = 0; w <= 5; w++) read_check(12'(4 * w), register_value[w], where);
  endtask

  // heavy procedures run in one process, for the same reason as the AXI channels
  localparam int P_DRAIN = 1;
  localparam int P_COUNTERS = 2;
  localparam int P_REGISTERS = 3;
  localparam int P_CLEAR = 4;
  localparam int P_CONFIG = 5;
  localparam int P_QUIET = 6;
  bit          procedure_go = 1'b0;
  int          procedure_code;
  int          procedure_limit;
  string       procedure_where;
  logic [11:0] procedure_address;
  logic [31:0] procedure_data;
  bit          procedure_midpacket;
  logic [3:0]  procedure_strobe;

  initial begin : procedure_service
    forever begin
      wait (procedure_go);
      case (procedure_code)
        P_DRAIN: do_drain(procedure_limit, procedure_where);
        P_COUNTERS: do_check_counters(procedure_where);
        P_REGISTERS: do_check_registers(procedure_where);
        P_CLEAR: do_clear_counters();
        P_CONFIG: do_config_write(procedure_address, procedure_data, procedure_midpacket, procedure_strobe);
        default: do_quiet_write(procedure_address, procedure_data, procedure_where);
      endcase
      procedure_go = 1'b0;
    end
  end

  task automatic run_procedure(input int code);
    procedure_code = code;
    procedure_go = 1'b1;
    wait (!procedure_go);
  endtask

  task automatic drain(input int limit = 20000, input string where = "");
    procedure_limit = limit;
    procedure_where = where;
    run_procedure(P_DRAIN);
  endtask

  task automatic check_counters(input string where);
    procedure_where = where;
    run_procedure(P_COUNTERS);
  endtask

  task automatic check_registers(input string where);
    procedure_where = where;
    run_procedure(P_REGISTERS);
  endtask

  task automatic clear_counters();
    run_procedure(P_CLEAR);
  endtask

  task automatic config_write(input logic [11:0] address, input logic [31:0] data, input bit midpacket = 0,
                              input logic [3:0] strobe = 4'hF);
    procedure_address = address;
    procedure_data = data;
    procedure_midpacket = midpacket;
    procedure_strobe = strobe;
    run_procedure(P_CONFIG);
  endtask

  task automatic quiet_write(input logic [11:0] address, input logic [31:0] data, input string where);
    procedure_address = address;
    procedure_data = data;
    procedure_where = where;
    run_procedure(P_QUIET);
  endtask

  // background video traffic
  int traffic_low = 8;
  int traffic_high = 700;
  int traffic_gap = 3;
  int traffic_depth = 3;

  function automatic void traffic_step();
    int channel, gap;
    if (traffic_on && queued_packets() < traffic_depth) begin
      channel = range(0, 3);
      gap = range(0, traffic_gap);
      void'(queue_video(2'(channel), traffic_low, traffic_high, unsigned'(gap)));
    end
  endfunction

  // background commands
  int command_percent = 2;

  function automatic void command_step();
    if (command_traffic && bc_queue.size() < 2 && chance(command_percent))
      queue_command(2'(range(0, 2)));
  endfunction

  // Loops in the sequences below end at a bound plus spin, which stays 0.
  // A loop with a constant bound is unrolled by the simulator into one copy
  // of its body for every pass, which made the C++ too large to compile.
  int spin = 0;

  // ------------------------------------------------------------------
  // Traffic helpers
  // ------------------------------------------------------------------

  // bank fill with both lanes off, then both lanes on
  int fill_vc = 0;

  // one channel for each stream that is on, so that every bank fills at the same rate
  function automatic bit fill_channel(input int vc);
    if (!stream_on(vc_stream(2'(vc)))) return 1'b0;
    for (int lower = 0; lower < vc; lower++) if (vc_stream(2'(lower)) == vc_stream(2'(vc))) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void fill_step();
    if (fill_on && queued_packets() < 2) begin
      for (int i = 0; i < 3 + spin && !fill_channel(fill_vc); i++) fill_vc = (fill_vc + 1) % 4;
      void'(queue_long(2'(fill_vc), 6'h2C, 16'd506));
      fill_vc = (fill_vc + 1) % 4;
    end
  endfunction

  task automatic fill_banks_then_enable();
    int waited;
    config_write(ADDRESS_CONTROL, core_copy[1] & ~32'h300);
    fill_vc = 0;
    fill_on = 1'b1;
    waited = 0;
    while (ready_low_run < 100 && waited < 9000) begin
      cycles(10);
      waited += 10;
    end
    if (ready_low_run < 100) fail("banks did not fill while both lanes were off");
    // the source is stalled on a full bank, so no ingress decision meets this write
    write_ok(ADDRESS_CONTROL, core_copy[1] | 32'h300);
  endtask

  // Backlog for the grant order check. The stream with the least data
  // outstanding gets the next packet, and no stream is offered more than
  // its bank and descriptor queue are known to hold, so a full bank never
  // stalls the source for the others. Packets take an odd number of words.
  bit backlog_feed = 1'b0;
  int backlog_streams = 0;
  int backlog_words = 400;
  int backlog_small = 0;

  function automatic int channel_of(input int stream);
    for (int vc = 0; vc < 4; vc++) if (vc_stream(2'(vc)) == stream) return vc;
    return -1;
  endfunction

  // words and packets committed or on their way that the far end has not yet received
  function automatic bit source_on_stream(input int stream);
    logic [7:0] identifier;
    identifier = ring_get(source_packet.start);
    return source_busy && vc_stream(identifier[7:6]) == stream;
  endfunction

  function automatic int outstanding_words(input int stream);
    int words;
    words = source_on_stream(stream) ? source_words : 0;
    foreach (expect_queue[stream][i]) words += int'((expect_queue[stream][i].length + 7) / 8);
    if (assembly_active[stream]) words -= assembly_length[stream] / 8;
    return words;
  endfunction

  function automatic int outstanding_packets(input int stream);
    return expect_queue[stream].size() + int'(source_on_stream(stream));
  endfunction

  function automatic int backlog_choice();
    int best, best_words, words;
    best = -1;
    best_words = 0;
    for (int s = 0; s < STREAMS; s++) begin
      words = outstanding_words(s);
      if (backlog_streams[s] && stream_on(s) && channel_of(s) >= 0 && words < backlog_words
          && outstanding_packets(s) < 12 && (best < 0 || words < best_words)) begin
        best = s;
        best_words = words;
      end
    end
    return best;
  endfunction

  function automatic void backlog_step();
    int best, words, length, data_type;
    logic [15:0] word_count;
    if (backlog_feed && queued_packets() == 0) begin
      best = backlog_choice();
      if (best >= 0) begin
        words = chance(backlog_small) ? 2 * range(1, 2) + 1 : 2 * range(6, 43) + 1;
        length = 8 * (words - 1) + range(1, 8);
        if (chance(8) || length < 8) begin
          data_type = range(0, 15);
          word_count = 16'(rnd());
          void'(queue_short(2'(channel_of(best)), 6'(data_type), word_count));
        end else begin
          data_type = range(16, 63);
          void'(queue_long(2'(channel_of(best)), 6'(data_type), 16'(length - 6), -1, chance(5)));
        end
      end
    end
  endfunction

  task automatic wait_backlog(input int words, input string what);
    int waited;
    bit short;
    waited = 0;
    do begin
      cycles(20);
      waited += 20;
      short = 1'b0;
      for (int s = 0; s < STREAMS; s++)
        if (backlog_streams[s] && outstanding_words(s) < words && outstanding_packets(s) < 12) short = 1'b1;
    end while (short && waited < 8000);
    if (short) begin
      fail($sformatf("%s: the banks did not fill to %0d words", what, words));
      for (int s = 0; s < STREAMS; s++)
        $display("  stream %0d: %0d words, %0d packets outstanding", s, outstanding_words(s), outstanding_packets(s));
    end
  endtask

  // a packet with a random fault, or none
  function automatic void queue_random_packet(input logic [1:0] vc, input int error_percent,
                                              input int unsigned gap);
    int kind, wc, first, second, third;
    logic [15:0] word_count;
    wc = range(0, 700);
    kind = chance(error_percent) ? range(1, 9) : 0;
    // draws in the order of the arguments, which a simulator may evaluate in any order
    case (kind)
      3: begin
        first = range(0, 11);
        second = range(12, 23);
      end
      5, 6: begin
        first = (kind == 5) ? range(6, wc + 45) : range(4089, 65535);
        second = (kind == 5) ? int'(chance(50)) : range(4, 120);
      end
      8, 9: begin
        first = range(0, 15);
        word_count = 16'(rnd());
        second = (kind == 8) ? range(1, 20) : range(0, 23);
      end
      default: ;
    endcase
    case (kind)
      0: void'(queue_video(vc, 4, 706, gap));
      1: void'(queue_long(vc, 6'h2C, 16'(wc), -1, 0, 24'd1 << range(0, 23), 0, gap));
      2: void'(queue_long(vc, 6'h2C, 16'(wc), -1, 0, 24'd0, 8'd1 << range(0, 5), gap));
      3: void'(queue_long(vc, 6'h2C, 16'(wc), -1, 0, (24'd1 << first) | (24'd1 << second), 0, gap));
      4: void'(queue_long(vc, 6'h24, 16'(wc), -1, 1, 0, 0, gap));
      5: void'(queue_long(vc, 6'h2C, 16'(wc + 40), first, second[0], 0, 0, gap));
      6: void'(queue_long(vc, 6'h2C, 16'(first), second, 0, 0, 0, gap));
      7: void'(queue_long(vc, 6'h2C, 16'(wc), wc + 6 + 8 * range(1, 20), 0, 0, 0, gap));
      8: void'(queue_short(vc, 6'(first), word_count, second, 0, 0, gap));
      default: void'(queue_short(vc, 6'(first), word_count, 4, 24'd1 << second, 0, gap));
    endcase
  endfunction

  task automatic wait_source_idle(input int limit = 40000);
    int waited;
    waited = 0;
    while (!source_idle() && waited < limit) begin
      cycles(10);
      waited += 10;
    end
    if (!source_idle()) fail($sformatf("source still busy after %0d cycles (csi_ready low for %0d)", limit, ready_low_run));
  endtask

  // configuration change with the link idle, for the scrambler
  task automatic do_quiet_write(input logic [11:0] address, input logic [31:0] data, input string where);
    bit traffic;
    traffic = traffic_on;
    traffic_on = 1'b0;
    do_drain(30000, where);
    write_ok(address, data);
    cycles(120);
    traffic_on = traffic;
  endtask

  // ------------------------------------------------------------------
  // workload
  // ------------------------------------------------------------------

  // steps of one edge, in a fixed order
  task automatic core_edge_steps();
    core_step();
    rng_use = RNG_FEEDERS;
    traffic_step();
    command_step();
    fill_step();
    backlog_step();
    random_step();
    rng_use = RNG_SEQUENCE;
  endtask

  function automatic void cfg_edge_steps();
    cfg_slave_step();
    cfg_channel_step();
    cfg_edge++;
  endfunction

  task automatic test_workload();
    longint link_mbps, one_mbps, four_mbps, short_mbps;
    int unsigned start_edge;
    int stale;
    command_traffic = 1'b1;
    command_percent = 1;
    bridge_stall_percent = 10;
    bridge_spontaneous_percent = 0;

    // link payload while every built stream has data waiting
    fill_banks_then_enable();
    start_edge = cyc;
    while (!(fe_state == FE_FRAMED && fe_frame_start > start_edge + 30)) next_core_edge();
    while (!(fe_word == 1)) next_core_edge();
    figure_bytes = 0;
    figure_frames = 0;
    figure_measure = 1'b1;
    stale = 0;
    repeat (80) begin
      int unsigned prior;
      prior = figure_frames;
      cycles(51);
      if (figure_frames == prior) stale++;
      if (figure_frames >= 60 || stale >= 3) break;
    end
    figure_measure = 1'b0;
    fill_on = 1'b0;
    if (figure_frames < 20) fail($sformatf("only %0d frames had data waiting in every stream", figure_frames));
    link_mbps = (figure_frames == 0) ? 0 : (figure_bytes * 640) / (longint'(figure_frames) * 51);
    $display("link payload: %0d non-idle bytes in %0d frames of both lanes", figure_bytes, figure_frames);
    drain(40000, "workload link phase");

    // ingress, one virtual channel of back-to-back RAW12 lines
    measured_offered = 0;
    measured_accepted = 0;
    for (int i = 0; i < 40 + spin; i++) void'(queue_long(2'd0, 6'h2C, 16'd2880));
    measure_ingress = 1'b1;
    wait_source_idle(40000);
    measure_ingress = 1'b0;
    one_mbps = (measured_offered == 0) ? 0 : (measured_accepted * 5120) / measured_offered;
    $display("ingress, one channel: %0d words in %0d offered cycles", measured_accepted, measured_offered);
    drain(40000, "workload one-channel phase");

    // ingress, four virtual channels on the built streams, one stream taking two
    config_write(ADDRESS_VC_MAP, VC_MAP_BUILT);
    for (int v = 0; v < 4 + spin; v++)
      if (!stream_on(vc_stream(2'(v)))) fail($sformatf("bench: channel %0d reaches no stream that is on", v));
    measured_offered = 0;
    measured_accepted = 0;
    for (int i = 0; i < 40 + spin; i++) void'(queue_long(2'(i % 4), 6'h2C, 16'd2880));
    measure_ingress = 1'b1;
    wait_source_idle(40000);
    measure_ingress = 1'b0;
    four_mbps = (measured_offered == 0) ? 0 : (measured_accepted * 5120) / measured_offered;
    $display("ingress, four channels on %0d streams: %0d words in %0d offered cycles", STREAMS, measured_accepted,
             measured_offered);
    drain(40000, "workload four-channel phase");

    // ingress, short packets back to back on one stream, one word each
    measured_offered = 0;
    measured_accepted = 0;
    for (int i = 0; i < 1500 + spin; i++) void'(queue_short(2'd1, 6'(i % 16), rnd()));
    measure_ingress = 1'b1;
    wait_source_idle(20000);
    measure_ingress = 1'b0;
    short_mbps = (measured_offered == 0) ? 0 : (measured_accepted * 5120) / measured_offered;
    $display("ingress, short packets on stream %0d: %0d words in %0d offered cycles, %0d Mb/s", vc_stream(2'd1),
             measured_accepted, measured_offered, short_mbps);
    if (measured_offered < 1500 || measured_accepted != measured_offered)
      fail($sformatf("back-to-back short packets: %0d words taken in %0d offered cycles, one a cycle expected",
                     measured_accepted, measured_offered));
    command_traffic = 1'b0;
    drain(40000, "workload short-packet phase");
    check_counters("workload");

    $display("FIGURE link_payload_mbps %0d", link_mbps);
    $display("FIGURE ingress_mbps %0d", (one_mbps < four_mbps) ? one_mbps : four_mbps);
  endtask

  // ------------------------------------------------------------------
  // core_reset
  // ------------------------------------------------------------------

  task automatic test_core_reset();
    logic [31:0] data;
    int unsigned discarded;
    traffic_on = 1'b1;
    command_traffic = 1'b1;
    command_percent = 3;
    bridge_stall_percent = 20;
    bridge_spontaneous_percent = 2;
    queue_command(2'b01, 1'b1);
    cycles(1500);

    // reset in the middle of a packet, with segments and commands in flight
    bc_pause = 1'b1;
    while (bc_busy) next_core_edge();
    while (!(source_busy && source_words > 20 && source_word > 3 && source_word < source_words - 10)) next_core_edge();
    discarded = discarded_after_reset;
    fork
      core_reset_pulse(10);
      begin
        cycles(3);
        read_check(ADDRESS_CONTROL, register_value[1], "during core reset");
        read_check(12'h100, 32'd0, "during core reset");
      end
    join
    // the bridge offers a response in the first cycle after the release
    bridge_respond(32'h4000_0000);
    bridge_queue[bridge_queue.size() - 1].due = cyc;
    cycles(1500);
    if (discarded_after_reset != discarded + 1) fail("the packet cut by the core reset was not discarded to its csi_last");
    traffic_on = 1'b0;
    drain(30000, "after the first core reset");
    check_counters("after the first core reset");
    check_registers("after the first core reset");

    // programmed settings survive, and the first packet after the release is lost
    config_write(ADDRESS_VC_MAP, VC_MAP_SWAP);
    config_write(ADDRESS_WEIGHT_A, 32'h0306_0205);
    config_write(ADDRESS_CONTROL, CONTROL_LAST_OFF);
    traffic_on = 1'b1;
    cycles(1200);
    traffic_on = 1'b0;
    wait_source_idle();
    cycles(range(0, 30));
    discarded = discarded_after_reset;
    core_reset_pulse(6);
    void'(queue_video(2'd1, 8, 200));
    traffic_on = 1'b1;
    cycles(2000);
    if (discarded_after_reset != discarded + 1) fail("the first packet after the core reset was not discarded");
    traffic_on = 1'b0;
    command_traffic = 1'b0;
    drain(30000, "after the second core reset");
    check_counters("after the second core reset");
    check_registers("after the second core reset");
  endtask

  // ------------------------------------------------------------------
  // cfg_reset
  // ------------------------------------------------------------------

  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [1:0] response;
    // settings that differ from the reset values
    quiet_write(ADDRESS_CONTROL, CONTROL_ALL & ~32'h1004, "cfg_reset setup");
    config_write(ADDRESS_VC_MAP, VC_MAP_SWAP);
    config_write(ADDRESS_WEIGHT_A, 32'h0203_0405);
    config_write(ADDRESS_WEIGHT_B, 32'h0000_0300);
    config_write(ADDRESS_INGRESS, 32'h0000_0002);
    traffic_on = 1'b1;
    command_traffic = 1'b1;
    cycles(1200);

    // reset in mid-traffic: the core keeps its copy, and the registers take it back
    cfg_reset_pulse(6);
    cycles(800);
    check_registers("after cfg reset");

    // a second pulse, with a read and a write presented in the first cycle after it ends
    hold_request = 1'b1;
    while (!source_paused) next_core_edge();
    cycles(4);
    cfg_reset_assert();
    repeat (5) cfg_edge_wait();
    #(core_period / 3.0);
    cfg_reset_release();
    fork
      axi_read(ADDRESS_CONTROL, data, response, 0, 1);
      axi_write(ADDRESS_VC_MAP, 32'h0000_0A2C, 4'hF, response, 0, 1, 1);
    join
    if (response != 2'b00) fail($sformatf("write right after cfg reset answered %02b", response));
    if (data != register_value[1]) fail($sformatf("read right after cfg reset gives %08h, the setting in use is %08h", data, register_value[1]));
    cycles(4);
    hold_request = 1'b0;
    check_registers("after the second cfg reset");
    cycles(2500);
    traffic_on = 1'b0;
    drain(30000, "after cfg reset");
    check_counters("after cfg reset");

    quiet_write(ADDRESS_CONTROL, CONTROL_ALL, "cfg_reset CONTROL");
    config_write(ADDRESS_INGRESS, 32'h0000_0000);
    traffic_on = 1'b1;
    cycles(1500);
    traffic_on = 1'b0;
    command_traffic = 1'b0;
    drain(30000, "cfg_reset end");
    check_counters("cfg_reset end");
    check_registers("cfg_reset end");
    test_mode_resets();
  endtask

  // core reset released a quarter cycle after a cfg edge, with the core
  // cycles from the release to the first lane frame and to csi_ready
  task automatic timed_core_reset(output int frame_cycles, output int ready_cycles);
    int unsigned release_edge;
    bc_pause = 1'b1;
    while (bc_busy) next_core_edge();
    cfg_edge_wait();
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    core_reset_acts();
    model_core_reset();
    cycles(8);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_edge = cyc;
    release_edge = cyc;
    for (int w = 1; w <= 5; w++) core_copy[w] = register_value[w];
    frame_cycles = -1;
    ready_cycles = -1;
    for (int i = 0; i < 200 + spin && (frame_cycles < 0 || ready_cycles < 0); i++) begin
      @(negedge core_clk);
      #(core_period / 8.0);
      if (frame_cycles < 0 && (s_lane[0] != 40'd0 || s_lane[1] != 40'd0)) frame_cycles = int'(cyc - release_edge);
      if (ready_cycles < 0 && s_csi_ready) ready_cycles = int'(cyc - release_edge);
    end
    bc_pause = 1'b0;
    // the first packet after a core reset is lost
    void'(queue_video(2'd0, 8, 40));
    while (em_discard) next_core_edge();
  endtask

  // cfg reset released a third of a cycle after a cfg edge, with the cfg
  // edges from the release to a read offered at once being taken
  task automatic timed_cfg_reset(output int read_edges);
    logic [31:0] data;
    logic [1:0] response;
    int unsigned release_edge;
    cfg_reset_assert();
    repeat (6) cfg_edge_wait();
    #(core_period / 3.0);
    cfg_reset_release();
    release_edge = cfg_edge;
    axi_read(ADDRESS_CONTROL, data, response, 0, 1);
    read_edges = int'(last_read_cfg_edge - release_edge);
    if (response != 2'b00 || data != register_value[1])
      fail($sformatf("read of CONTROL right after a cfg reset gives %08h/%02b, the setting in use is %08h", data, response,
                     register_value[1]));
  endtask

  // With test_mode high and scan_en low, each reset port acts on its
  // domain without the synchronizer: held while low, running from the first
  // edge after it rises, two edges before the same release in func mode.
  task automatic test_mode_resets();
    int frame_cycles [0:1];
    int ready_cycles [0:1];
    int read_edges [0:1];
    for (int mode = 0; mode < 2 + spin; mode++) begin
      test_mode = mode[0];
      cycles(10);
      timed_core_reset(frame_cycles[mode], ready_cycles[mode]);
      timed_cfg_reset(read_edges[mode]);
    end
    $display("test_mode: first frame %0d and %0d cycles, csi_ready %0d and %0d cycles, read %0d and %0d cfg edges after the release (func, test)",
             frame_cycles[0], frame_cycles[1], ready_cycles[0], ready_cycles[1], read_edges[0], read_edges[1]);
    if (frame_cycles[1] < 0 || frame_cycles[1] != frame_cycles[0] - 2)
      fail($sformatf("test_mode: first lane frame %0d cycles after the core reset port rose, %0d in func mode", frame_cycles[1],
                     frame_cycles[0]));
    if (ready_cycles[1] < 0 || ready_cycles[1] != ready_cycles[0] - 2)
      fail($sformatf("test_mode: csi_ready rose %0d cycles after the core reset port, %0d in func mode", ready_cycles[1],
                     ready_cycles[0]));
    if (read_edges[1] != read_edges[0] - 2)
      fail($sformatf("test_mode: a read was taken %0d cfg edges after the cfg reset port rose, %0d in func mode", read_edges[1],
                     read_edges[0]));

    // back channel: a frame whose first nibble comes on the first edge after the release arrives
    bc_idle_percent = 0;
    bc_gap_percent = 0;
    bc_pause = 1'b1;
    while (bc_busy) next_core_edge();
    next_bc_edge();
    #(3.0);
    bc_rst_n = 1'b0;
    bc_in_reset = 1'b1;
    queue_command(2'b01);
    bc_pause = 1'b0;
    repeat (5) next_bc_edge();
    #(3.0);
    bc_rst_n = 1'b1;
    bc_in_reset = 1'b0;
    for (int i = 0; i < 6 + spin; i++) queue_command(2'(i % 3));
    traffic_on = 1'b1;
    command_traffic = 1'b1;
    cycles(1500);
    traffic_on = 1'b0;
    command_traffic = 1'b0;
    drain(30000, "test_mode");
    check_counters("test_mode");
    test_mode = 1'b0;
    cycles(20);
    traffic_on = 1'b1;
    cycles(500);
    traffic_on = 1'b0;
    drain(30000, "func after test_mode");
    check_counters("func after test_mode");
  endtask

  // ------------------------------------------------------------------
  // bc_reset
  // ------------------------------------------------------------------

  task automatic bc_reset_pulse(input int hold = 6);
    next_bc_edge();
    #(3.0);
    bc_rst_n = 1'b0;
    bc_in_reset = 1'b1;
    // commands still in the FIFO may be flushed, and reserved ones with
    // them before the tunnel counts them; an offered command must stay
    for (int i = 0; i < command_expect.size(); i++) begin
      if (i == 0 && s_tun_cmd_valid && s_tun_cmd_data == command_expect[0].data) continue;
      command_expect[i].must = 1'b0;
      if (command_expect[i].reserved) begin
        count_below[C_RESERVED]++;
        command_expect[i].reserved = 1'b0;
      end
    end
    bc_reset_edge = bc_edge;
    repeat (hold) next_bc_edge();
    #(3.0);
    bc_rst_n = 1'b1;
    bc_in_reset = 1'b0;
  endtask

  task automatic test_bc_reset();
    logic [31:0] offered;
    bc_frame_t f;
    bc_clock_late_start();
    traffic_on = 1'b1;
    bridge_stall_percent = 10;
    bc_gap_percent = 10;

    // one bad frame, so that the back-channel counters hold a value
    queue_command(2'b00, 1'b1);
    for (int i = 0; i < 4 + spin; i++) queue_command(2'(range(0, 2)));
    while (!(bc_queue.size() == 0 && !bc_busy)) next_core_edge();
    drain(20000, "bc_reset warm-up");

    // stalled bridge: one command offered, others in the FIFO, one frame cut
    bridge_hold = 1'b1;
    bc_ignore_credit = 1'b1;
    for (int i = 0; i < 5 + spin; i++) queue_command(2'(range(0, 2)));
    while (!(bc_queue.size() == 0 && !bc_busy)) next_core_edge();
    cycles(150);
    if (!s_tun_cmd_valid) fail("no command offered on tun_cmd while the bridge stalls");
    offered = s_tun_cmd_data;
    queue_command(2'b10);
    while (!(bc_busy && bc_nibble >= 6)) next_core_edge();
    bc_reset_pulse(6);
    // frames start in the first bc_clk cycle after the release; the first
    // may fall in the synchronizer's cycles, those after it must arrive
    f = new_frame(2'b00);
    f.may_lose = 1'b1;
    bc_queue.push_back(f);
    for (int i = 0; i < 5 + spin; i++) queue_command(2'(range(0, 2)));
    cycles(200);
    if (!s_tun_cmd_valid || s_tun_cmd_data != offered) fail("the offered command did not stay through bc reset");
    bridge_hold = 1'b0;
    bc_ignore_credit = 1'b0;
    cycles(400);
    drain(20000, "after bc reset");
    check_counters("after bc reset");

    // a reset with the receiver idle, then commands under random stalls
    bc_reset_pulse(8);
    command_traffic = 1'b1;
    command_percent = 4;
    bridge_stall_percent = 40;
    cycles(2000);
    // reset while commands flow, at a random point
    bc_reset_pulse(range(4, 12));
    cycles(2000);
    command_traffic = 1'b0;
    traffic_on = 1'b0;
    drain(30000, "bc_reset end");
    check_counters("bc_reset end");

    lone_command_resets();
    check_counters("bc_reset of a lone command");

    core_reset_bc_clock_stopped(1'b0);
    core_reset_bc_clock_stopped(1'b1);
  endtask

  // A command alone in the FIFO, offered with tun_cmd_ready low, and
  // bc_rst_n asserted one or two bc_clk edges after the offer is seen and
  // held four cycles. The bridge takes it during the reset or after it.
  // Exactly that command must arrive, nothing after it until a new command
  // is sent, and the new one must arrive too. In two tries the bridge waits
  // well past the release, and the offer must stay unchanged. In the last
  // two the reset comes one or two edges after the write, before the
  // offer, when the flush may drop the command, so at most one arrives.
  task automatic lone_command_resets();
    int lone, kept, raced, after, received, arrived;
    int unsigned written, offer_edge, asserted, sent;
    logic [31:0] command;
    bit taken_in_reset, late_take, before_offer;
    string note;
    lone = 0;
    kept = 0;
    raced = 0;
    bridge_stall_percent = 0;
    bc_gap_percent = 0;
    for (int trial = 0; trial < 8 + spin; trial++) begin
      taken_in_reset = trial < 2 || trial == 6;
      late_take = trial == 4 || trial == 5;
      before_offer = trial >= 6;
      bridge_hold = 1'b1;
      received = commands_received;
      sent = bc_frames_sent;
      queue_command(2'(trial % 3));
      while (bc_frames_sent == sent) next_core_edge();
      written = bc_frame_end_edge;
      command = bc_current.command;
      if (before_offer) begin
        while (bc_edge < written + unsigned'(trial % 2)) begin
          next_bc_edge();
          #(1.0);
        end
      end else begin
        while (!s_tun_cmd_valid) next_core_edge();
        if (s_tun_cmd_data != command) fail($sformatf("tun_cmd offers %08h where %08h was sent", s_tun_cmd_data, command));
        offer_edge = bc_edge;
        if (trial % 2 == 1) next_bc_edge();
      end

      // the pulse asserts bc_rst_n just after the next bc_clk edge
      fork
        bc_reset_pulse(4);
        begin
          wait (bc_in_reset);
          if (taken_in_reset) begin
            repeat (2) next_bc_edge();
            bridge_hold = 1'b0;
          end
        end
      join
      asserted = bc_reset_edge;
      if (late_take) begin
        cycles(100);
        if (!s_tun_cmd_valid || s_tun_cmd_data != command)
          fail($sformatf("tun_cmd %08h did not stay offered through a bc_rst_n held four cycles", command));
        else kept++;
      end
      bridge_hold = 1'b0;
      cycles(200);
      arrived = commands_received - received;
      if (before_offer && arrived > 1)
        fail($sformatf("bc_rst_n %0d bc_clk edges after the write of a lone command: %0d commands reached the bridge, at most 1 expected",
                       asserted - written, arrived));
      if (!before_offer && arrived != 1)
        fail($sformatf("bc_rst_n %0d bc_clk edges after the write of a lone command: %0d commands reached the bridge, 1 expected",
                       asserted - written, arrived));

      // a new command, after the receiver's twelve cycles out of reset
      repeat (20) next_bc_edge();
      queue_command(2'b10);
      after = 0;
      while (commands_received < received + arrived + 1 && after < 400) begin
        cycles(10);
        after += 10;
      end
      if (commands_received != received + arrived + 1)
        fail($sformatf("after a bc_rst_n on a lone command: %0d commands reached the bridge, %0d expected",
                       commands_received - received, arrived + 1));
      else if (before_offer) raced++;
      else if (asserted - offer_edge <= 2) lone++;
      if (before_offer) note = "before the offer";
      else note = $sformatf("offered at edge %0d", offer_edge);
      if (taken_in_reset) note = {note, ", taken in reset"};
      if (late_take) note = {note, ", taken 100 cycles after the release"};
      $display("bc_reset: lone command %08h written at bc_clk edge %0d, bc_rst_n after edge %0d %s, %0d arrived", command,
               written, asserted, note, arrived);
      drain(4000, "lone command");
    end
    $display("bc_reset: %0d offered lone commands arrived once through a bc_rst_n within two bc_clk edges of the offer, %0d offers kept through a four-cycle reset, %0d resets before the offer",
             lone, kept, raced);
    if (lone == 0 || kept == 0 || raced == 0) fail("bc_reset: a lone command under bc_rst_n was not reached");
  endtask

  // bc_clk stops low
  task automatic bc_clock_stop();
    bc_clock_run = 1'b0;
    while (bc_clk) next_core_edge();
    cycles(2);
  endtask

  task automatic bc_clock_start();
    bc_clock_run = 1'b1;
    next_bc_edge();
  endtask

  function automatic void quiet_watch_start();
    zero_counts_watch = 1'b1;
    zero_counts_frames = 0;
    zero_counts_misses = 0;
    stray_offer_watch = 1'b1;
    stray_offers = 0;
  endfunction

  // No command sent since the core reset: every frame header counts none
  // and tun_cmd offers none.
  function automatic void quiet_watch_judge(input string where);
    if (zero_counts_frames == 0) fail($sformatf("%s: no frame header to judge", where));
    if (zero_counts_misses > 0)
      fail($sformatf("%s: %0d of %0d frame headers count commands, the first at cycle %0d with %0d written and %0d read, 0 expected",
                     where, zero_counts_misses, zero_counts_frames, zero_counts_first_cycle, zero_counts_first[7:4],
                     zero_counts_first[3:0]));
    if (stray_offers > 0)
      fail($sformatf("%s: tun_cmd offers %08h at cycle %0d, %0d cycles after the core reset release, with no command sent since",
                     where, stray_offer_data, stray_offer_cycle, stray_offer_cycle - core_release_edge));
    zero_counts_watch = 1'b0;
    stray_offer_watch = 1'b0;
  endfunction

  task automatic back_channel_counters_zero(input string where);
    logic [31:0] data;
    read_register(12'('h100 + 4 * C_BC_CRC), data);
    if (data != 32'd0) fail($sformatf("%s: BC_CRC_ERRORS reads %0d, 0 expected", where, data));
    read_register(12'('h100 + 4 * C_BC_DROPS), data);
    if (data != 32'd0) fail($sformatf("%s: BC_COMMAND_DROPS reads %0d, 0 expected", where, data));
  endtask

  // A few commands well after the receiver and the FIFO's write side have
  // left reset. The credit is ignored because a wrong read count in the
  // frame header would otherwise hold them back, and they fit the FIFO.
  task automatic commands_arrive_once(input int count, input string where);
    int waited;
    int unsigned received;
    received = commands_received;
    bc_ignore_credit = 1'b1;
    for (int i = 0; i < count; i++) queue_command(2'(range(0, 2)));
    wait_bc_sent();
    waited = 0;
    while (commands_received < received + count && waited < 400) begin
      cycles(10);
      waited += 10;
    end
    cycles(100);
    if (commands_received != received + count)
      fail($sformatf("%s: %0d commands reached the bridge, %0d were sent", where, commands_received - received, count));
    bc_ignore_credit = 1'b0;
  endtask

  // Power-up with bc_clk idle. bc_rst_n stays low from time 0, boot
  // releases the other two resets, and video runs before bc_clk starts.
  task automatic bc_clock_late_start();
    string where;
    where = "bc_clk idle from power-up";
    quiet_watch_start();
    traffic_on = 1'b1;
    cycles(1500);
    back_channel_counters_zero(where);

    // bc_rst_n is held for six bc_clk cycles with the clock running
    bc_clock_start();
    repeat (5) next_bc_edge();
    #(3.0);
    bc_rst_n = 1'b1;
    bc_in_reset = 1'b0;
    repeat (20) next_bc_edge();
    cycles(50);
    quiet_watch_judge(where);
    where = "bc_clk started after power-up";
    back_channel_counters_zero(where);
    commands_arrive_once(range(3, 6), where);
    traffic_on = 1'b0;
    drain(20000, where);
    check_counters(where);
  endtask

  // A core reset while bc_clk is stopped, after a few commands and one bad
  // frame have left the FIFO and its counters at values other than zero.
  // With bc_reset set, bc_rst_n also falls before the stop and is released
  // four bc_clk cycles after the restart.
  task automatic core_reset_bc_clock_stopped(input bit bc_reset);
    int good, hold, waited;
    int unsigned received;
    string where;
    where = bc_reset ? "core and bc resets with bc_clk stopped" : "core reset with bc_clk stopped";
    bridge_hold = 1'b0;
    bridge_stall_percent = 0;
    bc_gap_percent = 0;
    core_reset_pulse(6);
    cycles(100);

    good = range(3, 7);
    received = commands_received;
    for (int i = 0; i < good; i++) queue_command(2'(range(0, 2)));
    queue_command(2'b00, 1'b1);
    queue_command(2'(range(0, 2)));
    wait_bc_sent();
    waited = 0;
    while (commands_received < received + good + 1 && waited < 400) begin
      cycles(10);
      waited += 10;
    end
    if (commands_received != received + good + 1)
      fail($sformatf("%s: %0d commands reached the bridge before the stop, %0d were sent", where,
                     commands_received - received, good + 1));
    read_check(12'('h100 + 4 * C_BC_CRC), 32'd1, "(BC_CRC_ERRORS) before the stop");

    if (bc_reset) begin
      next_bc_edge();
      #(3.0);
      bc_rst_n = 1'b0;
      bc_in_reset = 1'b1;
      bc_reset_edge = bc_edge;
      repeat (6) next_bc_edge();
    end
    bc_clock_stop();
    hold = range(4, 12);
    core_reset_pulse(hold - 2);
    quiet_watch_start();
    cycles(300);
    back_channel_counters_zero({where, ", before the restart"});

    bc_clock_start();
    if (bc_reset) begin
      repeat (3) next_bc_edge();
      #(3.0);
      bc_rst_n = 1'b1;
      bc_in_reset = 1'b0;
    end
    repeat (20) next_bc_edge();
    cycles(50);
    quiet_watch_judge(where);
    $display("%s: %0d commands and a bad frame before the stop, core_rst_n low %0d cycles, %0d frame headers judged",
             where, good + 1, hold, zero_counts_frames);
    back_channel_counters_zero({where, ", after the restart"});
    commands_arrive_once(range(3, 6), {where, ", after the restart"});
    drain(20000, where);
    check_counters(where);
  endtask

  // ------------------------------------------------------------------
  // header_errors
  // ------------------------------------------------------------------

  task automatic test_header_errors();
    logic [23:0] d, fixed;
    logic [7:0] e;
    logic [1:0] klass;
    int unsigned word_count;

    // the reference headers, one packet each, in adjacent cycles
    foreach (ecc_vectors[i]) begin
      d = ecc_vectors[i][63:40];
      e = ecc_vectors[i][39:32];
      klass = ecc_decode(d, e, fixed);
      word_count = int'(fixed[23:8]);
      if (klass == 2'd2) void'(queue_raw(d, e, 1'b0, 8, 1'b0, 0));
      else if (fixed[5:0] < 6'h10) void'(queue_raw(d, e, 1'b0, 4, 1'b0, 0));
      else if (word_count > 4088) void'(queue_raw(d, e, 1'b1, 16, 1'b0, 0));
      else if (word_count + 6 <= 64) void'(queue_raw(d, e, 1'b1, word_count + 6, 1'b0, 0));
      else void'(queue_raw(d, e, 1'b1, 64, 1'b0, 0));
    end
    wait_source_idle();
    drain(30000, "reference headers");
    check_counters("reference headers");

    // single-bit errors in every header bit and ECC bit, and ECC bits 7:6
    for (int i = 0; i < 24 + spin; i++) void'(queue_long(2'(i % 4), 6'h2C, 16'(40 + i), -1, 0, 24'd1 << i, 0));
    for (int i = 0; i < 8 + spin; i++) void'(queue_long(2'(i % 4), 6'h2B, 16'(20 + i), -1, 0, 0, 8'd1 << i));
    // two-bit errors, among them WC 0x0B40 read as 0xCB40
    void'(queue_long(2'd1, 6'h2C, 16'd2880, -1, 0, 24'hC0_0000, 0));
    void'(queue_long(2'd2, 6'h2B, 16'd100, -1, 0, 24'h02_0008, 0));
    void'(queue_long(2'd3, 6'h2C, 16'd60, -1, 0, 24'h00_0020, 8'h04));
    void'(queue_long(2'd0, 6'h2C, 16'd33, -1, 0, 24'h00_0300, 0));
    // CRC-16 failures are forwarded with the flag
    void'(queue_long(2'd0, 6'h2C, 16'd200, -1, 1));
    void'(queue_long(2'd1, 6'h24, 16'd3, -1, 1));
    // oversized word counts; 4,088 fills a bank exactly
    void'(queue_long(2'd2, 6'h2C, 16'd4089, 24));
    void'(queue_long(2'd3, 6'h2C, 16'hFFFF, 40));
    void'(queue_short(2'd0, 6'h01, 16'hFFFF));
    void'(queue_long(2'd1, 6'h2C, 16'd4088));
    // more words than the word count needs
    void'(queue_long(2'd2, 6'h2C, 16'd10, 40));
    void'(queue_long(2'd3, 6'h2C, 16'd300, 700));
    // length differs without needing more words, and shorter packets
    void'(queue_long(2'd0, 6'h2C, 16'd9, 16));
    void'(queue_long(2'd1, 6'h2C, 16'd200, 100));
    void'(queue_long(2'd2, 6'h2C, 16'd200, 100, 1));
    void'(queue_long(2'd3, 6'h2C, 16'd20, 5));
    // short packets in adjacent cycles, and short packets of other lengths
    for (int i = 0; i < 48 + spin; i++) void'(queue_short(2'(i % 4), 6'(i % 16), rnd()));
    void'(queue_short(2'd0, 6'h02, rnd(), 8));
    void'(queue_short(2'd1, 6'h03, rnd(), 13));
    void'(queue_short(2'd2, 6'h00, rnd(), 2));
    for (int i = 0; i < 16 + spin; i++) void'(queue_short(2'd3, 6'h01, rnd(), 4, 24'd1 << (i + 8)));
    wait_source_idle();
    drain(30000, "header cases");
    check_counters("header cases");

    // corrected headers dropped on request, counted twice
    config_write(ADDRESS_INGRESS, 32'h0000_0003);
    read_check(ADDRESS_INGRESS, 32'h0000_0002, "DROP_CRC is reserved");
    for (int i = 0; i < 12 + spin; i++) void'(queue_long(2'(i % 4), 6'h2C, 16'(30 + i), -1, 0, (i % 2) ? 24'd1 << (2 * i) : 24'd0, 0));
    void'(queue_long(2'd0, 6'h2C, 16'd90, -1, 1));
    void'(queue_short(2'd1, 6'h05, rnd(), 4, 24'd1 << 20));
    wait_source_idle();
    config_write(ADDRESS_INGRESS, 32'h0000_0000);
    drain(30000, "DROP_CORRECTED");
    check_counters("DROP_CORRECTED");
  endtask

  // ------------------------------------------------------------------
  // stream_control
  // ------------------------------------------------------------------

  // the rest of a line whose stream went off is taken at the input rate
  task automatic line_consumed(input int unsigned line, input string what);
    int unsigned start, words_left;
    start = cyc;
    words_left = source_words - source_word;
    while (source_busy && source_packet.id == line && cyc - start < 2000) next_core_edge();
    if (cyc - start > words_left + 40)
      fail($sformatf("%s: the last %0d words of the line took %0d cycles", what, words_left, cyc - start));
  endtask

  localparam int SHARE_WEIGHT [0:4] = '{2, 3, 4, 6, 5};

  task automatic test_stream_control();
    int unsigned line;
    longint start_bytes [0:STREAMS-1];
    longint share [0:STREAMS-1];
    longint total;
    int weight [0:STREAMS-1];
    int weight_sum;
    logic [31:0] weights;
    string shares;
    traffic_on = 1'b1;
    traffic_high = 600;
    cycles(800);

    // weight 0 written while a line of stream 1 is being received
    traffic_on = 1'b0;
    wait_source_idle();
    for (int i = 0; i < 6 + spin; i++) void'(queue_long(2'd1, 6'h2C, 16'd500));
    line = queue_long(2'd1, 6'h2C, 16'd2880);
    for (int i = 0; i < 30 + spin; i++) void'(queue_video(2'(i % 4), 8, 400));
    while (!(source_busy && source_packet.id == line && source_word >= 60)) next_core_edge();
    write_ok(ADDRESS_WEIGHT_A, 32'h0404_0004);
    if (!(source_busy && source_packet.id == line)) fail("bench: the line ended before the weight changed");
    line_consumed(line, "weight 0");
    wait_source_idle();
    traffic_on = 1'b1;
    cycles(1500);
    config_write(ADDRESS_WEIGHT_A, 32'h0404_0404);
    cycles(800);

    // enable bit cleared in the middle of a line of stream 2
    traffic_on = 1'b0;
    wait_source_idle();
    for (int i = 0; i < 3 + spin; i++) void'(queue_long(2'd2, 6'h2C, 16'd700));
    line = queue_long(2'd2, 6'h2C, 16'd2880);
    for (int i = 0; i < 20 + spin; i++) void'(queue_video(2'(i % 4), 8, 400));
    while (!(source_busy && source_packet.id == line && source_word >= 100)) next_core_edge();
    write_ok(ADDRESS_CONTROL, CONTROL_ALL & ~32'h4);
    line_consumed(line, "enable bit cleared");
    wait_source_idle();
    traffic_on = 1'b1;
    cycles(1200);
    // the last built stream off and on between packets, then the channels reversed
    config_write(ADDRESS_CONTROL, CONTROL_ALL & ~(32'd1 << (STREAMS - 1)));
    cycles(1000);
    config_write(ADDRESS_CONTROL, CONTROL_ALL);
    config_write(ADDRESS_VC_MAP, vc_map_of(STREAMS - 1, STREAMS - 2, STREAMS - 3, (2 * STREAMS - 4) % STREAMS));
    cycles(1500);
    // a virtual channel mapped to a stream that is not built
    config_write(ADDRESS_VC_MAP, 32'h0000_0A88);
    cycles(1000);

    // remap in the middle of a line: the line stays in its stream
    traffic_on = 1'b0;
    wait_source_idle();
    line = queue_long(2'd2, 6'h2C, 16'd2880);
    for (int i = 0; i < 20 + spin; i++) void'(queue_video(2'(i % 4), 8, 400));
    while (!(source_busy && source_packet.id == line && source_word >= 100)) next_core_edge();
    write_ok(ADDRESS_VC_MAP, vc_map_of(1, 2 % STREAMS, 3 % STREAMS, 4 % STREAMS));
    wait_source_idle();
    traffic_on = 1'b1;
    cycles(1000);
    traffic_on = 1'b0;
    drain(30000, "stream changes");
    check_counters("stream changes");

    // shares of the link with every bank full
    config_write(ADDRESS_VC_MAP, VC_MAP_BUILT);
    weight_sum = 0;
    weights = 32'd0;
    for (int s = 0; s < STREAMS + spin; s++) begin
      weight[s] = SHARE_WEIGHT[s];
      weight_sum += weight[s];
      if (s < 4) weights[8 * s +: 8] = 8'(weight[s]);
    end
    config_write(ADDRESS_WEIGHT_A, weights);
    if (STREAMS > 4) config_write(ADDRESS_WEIGHT_B, {register_value[4][31:8], 8'(weight[STREAMS - 1])});
    fill_banks_then_enable();
    cycles(60);
    for (int s = 0; s < STREAMS + spin; s++) start_bytes[s] = received_bytes[s];
    cycles(51 * 12);
    total = 0;
    for (int s = 0; s < STREAMS + spin; s++) begin
      share[s] = received_bytes[s] - start_bytes[s];
      total += share[s];
      if (committed_bytes[s] - received_bytes[s] < 1024) fail($sformatf("stream %0d ran dry during the share window", s));
    end
    fill_on = 1'b0;
    shares = "";
    for (int s = 0; s < STREAMS + spin; s++) begin
      // expected share weight / weight_sum, within a quarter of itself
      if (share[s] * weight_sum * 4 < total * weight[s] * 3 || share[s] * weight_sum * 4 > total * weight[s] * 5)
        fail($sformatf("stream %0d of weight %0d took %0d of %0d bytes", s, weight[s], share[s], total));
      shares = {shares, $sformatf(" %0d/%0d", share[s], weight[s])};
    end
    $display("link shares (bytes/weight):%s of %0d bytes", shares, total);
    drain(40000, "shares");
    config_write(ADDRESS_WEIGHT_A, 32'h0404_0404);
    check_counters("stream_control end");
  endtask

  // ------------------------------------------------------------------
  // back_channel
  // ------------------------------------------------------------------

  // Frames whose data hold the sync byte at some nibble offset. The
  // frames are sent back to back, so the windows that start at those sync
  // bytes are known, and none of them may carry a matching CRC.
  function automatic void queue_sync_in_data(input int count);
    bc_frame_t batch [$];
    bc_frame_t f;
    logic [3:0] stream [0:23];
    logic [31:0] window;
    int position;
    bit clean;
    // the last frame is free of sync patterns, so windows end inside it
    batch.push_front(new_frame(2'b01));
    for (int i = 0; i < count; i++) begin
      do begin
        f = new_frame(2'(i % 3));
        position = range(0, 6);
        f.command[4 * position +: 8] = 8'hD5;
        f.crc = crc8_word(f.command);
        for (int k = 0; k < 12; k++) begin
          stream[k] = (k < 2) ? ((k == 0) ? 4'h5 : 4'hD) : ((k < 10) ? f.command[4 * (k - 2) +: 4] : f.crc[4 * (k - 10) +: 4]);
          stream[12 + k] = (k < 2) ? ((k == 0) ? 4'h5 : 4'hD) : ((k < 10) ? batch[0].command[4 * (k - 2) +: 4] : batch[0].crc[4 * (k - 10) +: 4]);
        end
        clean = 1'b1;
        for (int k = 2; k < 12; k++) begin
          if (stream[k] == 4'h5 && stream[k + 1] == 4'hD) begin
            for (int n = 0; n < 8; n++) window[4 * n +: 4] = stream[k + 2 + n];
            if (crc8_word(window) == {stream[k + 11], stream[k + 10]}) clean = 1'b0;
          end
        end
      end while (!clean);
      batch.push_front(f);
    end
    while (batch.size() > 0) bc_queue.push_back(batch.pop_front());
  endfunction

  task automatic wait_bc_sent();
    while (bc_queue.size() > 0 || bc_busy) next_core_edge();
    cycles(100);
  endtask

  task automatic test_back_channel();
    int unsigned received_before, written_before, read_before;
    logic [31:0] drops_before, drops;
    int received, sent;
    int unsigned crc_counted;
    bc_frame_t f;
    traffic_on = 1'b1;
    bridge_stall_percent = 30;
    bridge_delay_max = 30;
    bc_gap_percent = 20;
    bc_idle_percent = 50;

    // commands of every type, reserved ones and bad CRC among them
    for (int i = 0; i < 36 + spin; i++) begin
      if (i % 9 == 4) queue_command(2'b11);
      else if (i % 9 == 7) queue_command(2'(range(0, 2)), 1'b1);
      else queue_command(2'(range(0, 2)));
    end
    wait_bc_sent();
    check_counters("commands");

    // which failed windows count: right after a frame only, once in a row,
    // and not before the first frame after a reset
    bc_idle_percent = 0;
    bc_reset_pulse(6);
    crc_counted = expected_count[C_BC_CRC];
    queue_command(2'b00, 1'b1);
    queue_command(2'b01);
    queue_command(2'b10, 1'b1);
    queue_command(2'b00, 1'b1);
    queue_command(2'b01);
    f = new_frame(2'b10, 1'b1);
    f.idle_first = 1'b1;
    bc_queue.push_back(f);
    queue_command(2'b11);
    queue_command(2'b00, 1'b1);
    wait_bc_sent();
    if (expected_count[C_BC_CRC] - crc_counted != 2 || count_above[C_BC_CRC] != 0)
      fail("bench: the failed-window sequence should count exactly two");
    check_counters("failed windows");


    // the sync byte inside command data hides no frame and invents none
    bc_gap_percent = 10;
    queue_sync_in_data(24);
    wait_bc_sent();
    check_counters("sync byte in command data");

    // overflow while the bridge stalls: whole commands dropped and counted,
    // and the frame header's counts show it
    bc_idle_percent = 30;
    bridge_hold = 1'b1;
    bc_ignore_credit = 1'b1;
    bc_gap_percent = 0;
    received_before = commands_received;
    written_before = fe_write_count;
    read_register(12'h13C, drops_before);
    sent = 20;
    for (int i = 0; i < sent + spin; i++) begin
      f = new_frame(2'(i % 3));
      f.may_lose = 1'b1;
      bc_queue.push_back(f);
    end
    wait_bc_sent();
    cycles(200);
    read_before = fe_read_count;
    if (((fe_write_count - fe_read_count) & 15) != 8)
      fail($sformatf("with the FIFO full the frame header counts %0d written and %0d read", fe_write_count, fe_read_count));
    read_register(12'h13C, drops);
    bridge_hold = 1'b0;
    bc_ignore_credit = 1'b0;
    cycles(600);
    received = int'(commands_received - received_before);
    if (received < 8) fail($sformatf("only %0d of %0d commands passed a full FIFO", received, sent));
    if (drops - drops_before != 32'(sent - received))
      fail($sformatf("BC_COMMAND_DROPS went from %0d to %0d, but %0d of %0d commands were lost", drops_before, drops, sent - received, sent));
    if (((fe_write_count - written_before) & 15) != (received & 15))
      fail($sformatf("frame header written count moved by %0d, %0d commands were written", (fe_write_count - written_before) & 15, received));
    expected_count[C_BC_DROPS] = int'(drops[15:0]);
    bc_written = fe_write_count;
    bc_written_uncertain = 0;
    check_counters("overflow");

    // Thousands of frames while the bridge stalls: every good command meets
    // a full FIFO and is dropped, and every failed frame comes right after
    // a good one and is counted, so that both counters pass 4,096 and go
    // through the upper bits of their Gray code
    traffic_on = 1'b0;
    bc_idle_percent = 0;
    bridge_hold = 1'b1;
    bc_ignore_credit = 1'b1;
    cycles(200);
    received_before = commands_received;
    read_register(12'h13C, drops_before);
    crc_counted = expected_count[C_BC_CRC];
    sent = 4100;
    for (int i = 0; i < sent + spin; i++) begin
      f = new_frame(2'(i % 3));
      f.may_drop = 1'b1;
      bc_queue.push_back(f);
      queue_command(2'(i % 3), 1'b1);
    end
    wait_bc_sent();
    read_register(12'h13C, drops);
    bridge_hold = 1'b0;
    bc_ignore_credit = 1'b0;
    cycles(600);
    received = int'(commands_received - received_before);
    $display("back channel: %0d failed frames counted, %0d of %0d commands dropped with the FIFO full",
             expected_count[C_BC_CRC] - crc_counted, 16'(drops - drops_before), sent);
    if (expected_count[C_BC_CRC] - crc_counted != sent || count_above[C_BC_CRC] != 0)
      fail($sformatf("bench: %0d of %0d failed frames counted", expected_count[C_BC_CRC] - crc_counted, sent));
    if (received > 9 || 16'(drops - drops_before) != 16'(sent - received))
      fail($sformatf("BC_COMMAND_DROPS went from %0d to %0d, but %0d of %0d commands were lost", drops_before, drops,
                     sent - received, sent));
    expected_count[C_BC_DROPS] = int'(drops[15:0]);
    bc_written = fe_write_count;
    bc_written_uncertain = 0;
    check_counters("thousands of frames");
    bc_idle_percent = 30;
    traffic_on = 1'b1;

    // a burst of bridge responses fills the response queue
    for (int i = 0; i < 40 + spin; i++) begin
      bridge_respond(32'h9000_0000 | i);
      bridge_queue[bridge_queue.size() - 1].due = cyc;
    end
    bridge_spontaneous_percent = 5;
    command_traffic = 1'b1;
    command_percent = 4;
    cycles(3000);
    bridge_spontaneous_percent = 0;
    command_traffic = 1'b0;
    traffic_on = 1'b0;
    drain(30000, "responses");
    if (widest_tunnel_segment < 2) fail("no tunnel segment carried more than one response");
    response_queue_full("after thousands of responses");
    check_counters("back_channel end");
  endtask

  // ------------------------------------------------------------------
  // resync
  // ------------------------------------------------------------------

  // Far-end merge. Stream 0's packet has segments n (64 bytes) and n + 1
  // (17 to 24 bytes), and streams 1 and 2 a packet of one 64-byte segment
  // each.
  // They wait in their banks with both lanes off. Lane 0 is switched on
  // and takes the segments of streams 1 and 2 and then n, which leaves
  // behind them, and lane 1 is switched on in the cycle that lane 0 takes
  // n, so that n + 1 leaves first on the idle lane. That cycle is found by
  // moving the second write until n + 1 leads. Short packets on every
  // stream follow, stream 0 last, so that the next try starts again with
  // stream 1, and so that the far end holds a later segment of each
  // stream after a loss.
  task automatic write_together(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response, 0);
    if (response != 2'b00) fail($sformatf("write to %03h answered %02b", address, response));
  endtask

  task automatic merge_scenario();
    int gap, latency, lossless, lost, tries, n, ahead, lead, held_before, intact_before;
    int unsigned first_edge, called, packet, lost_before;
    loss_stream = 0;
    gap = 22;
    latency = 6;
    lossless = 0;
    lost = 0;
    for (tries = 0; tries < 60 + spin && (lossless < 2 || lost < 1); tries++) begin
      write_together(ADDRESS_CONTROL, CONTROL_ALL & ~32'h300);
      cycles(20);
      packet = queue_long(2'(channel_of(0)), 6'h2C, 16'(range(75, 82)));
      void'(queue_long(2'(channel_of(1)), 6'h2C, 16'd58));
      void'(queue_long(2'(channel_of(2)), 6'h2C, 16'd58));
      wait_source_idle();
      cycles(30);
      held_before = cover_held_ahead;
      intact_before = cover_held_intact;
      loss_armed = lossless >= 2;
      lost_before = rx_codewords_lost;
      write_together(ADDRESS_CONTROL, CONTROL_ALL & ~32'h200);
      first_edge = last_write_core_edge;
      while (cyc + unsigned'(latency) < first_edge + unsigned'(gap)) next_core_edge();
      called = cyc;
      write_together(ADDRESS_CONTROL, CONTROL_ALL);
      latency = int'(last_write_core_edge - called);
      cycles(150);
      for (int s = 1; s <= STREAMS + spin; s++) begin
        void'(queue_short(2'(channel_of(s % STREAMS)), 6'h01, rnd()));
        cycles(60);
      end
      drain(4000, "far-end merge");
      loss_armed = 1'b0;

      // where n and n + 1 went
      n = scene_sequence;
      ahead = (n + 1) & 255;
      lead = int'(truth_start[0][n]) - int'(truth_start[0][ahead]);
      if (truth_lane[0][n] == 1) gap++;
      else if (truth_lane[0][ahead] == 0 || lead < HELD_LEAD + 1) gap--;
      if (gap < 2) gap = 2;
      if (truth_lane[0][n] != 0 || truth_lane[0][ahead] != 1 || lead < HELD_LEAD) continue;
      if (loss_waiting) fail($sformatf("far end: stream 0 segment %0d was lost with lane 0's codeword and never given up", n));
      if (loss_sequence == n && !loss_waiting && rx_codewords_lost > lost_before) begin
        // n's header went with lane 0's codeword
        lost++;
        if (loss_declared_at < loss_ahead_start + 11)
          fail($sformatf("far end: stream 0 segment %0d given up at cycle %0d, before lane 0 was received 11 cycles past the header of %0d at cycle %0d",
                         n, loss_declared_at, ahead, loss_ahead_start));
        if (discarded_id[0] != packet) fail($sformatf("far end: packet %0d of segments %0d and %0d was not the one discarded", packet, n, ahead));
        $display("far end: stream 0 segment %0d lost (header at cycle %0d), %0d cycles behind segment %0d on lane 1, given up %0d cycles after that header",
                 n, loss_behind_start, lead, ahead, loss_declared_at - loss_ahead_start);
      end else begin
        lossless++;
        if (cover_held_ahead == held_before) fail($sformatf("far end: stream 0 segment %0d was not held for segment %0d", ahead, n));
        if (cover_held_intact == intact_before) fail($sformatf("far end: packet %0d did not arrive whole after its segments were merged", packet));
      end
    end
    $display("far-end merge: %0d tries, %0d with n + 1 held (widest lead %0d cycles), %0d with n lost; %0d codewords lost, %0d segments cut, %0d lost by the rule, %0d packets discarded",
             tries, lossless, widest_held_lead, lost, rx_codewords_lost, segments_cut, segments_declared_lost, packets_discarded);
    if (lossless < 2 || lost < 1) fail("far-end merge: the case of a later segment leading on the other lane was not reached");
  endtask

  task automatic test_resync();
    int frames_seen;
    traffic_on = 1'b1;
    for (int round = 0; round < 12 + spin; round++) begin
      // alternate busy and sparse traffic, so frames start inside segments and in idle bytes
      traffic_gap = (round % 3 == 0) ? 0 : ((round % 3 == 1) ? 40 : 12);
      traffic_low = (round % 3 == 1) ? 4 : 8;
      traffic_high = (round % 3 == 1) ? 120 : 700;
      cycles(range(20, 140));
      shadow_join(round % 2);
      frames_seen = 0;
      while (sh_state != SH_FRAMED && frames_seen < 200) begin
        cycles(1);
        frames_seen++;
      end
      if (sh_state != SH_FRAMED) fail($sformatf("resync: lane %0d was not found within 200 cycles", round % 2));
      cycles(51 * 2);
      // lose every other codeword for a while
      for (int loss = 0; loss < 4 + spin; loss++) begin
        sh_lose_next = 1'b1;
        cycles(51 * 2);
      end
      cycles(51);
      sh_state = SH_OFF;
    end
    traffic_on = 1'b0;
    drain(30000, "resync");
    $display("resync: %0d joins and losses, %0d segments matched; offset > 0: %0d, idle after offset: %0d, idle at frame start: %0d",
             sh_resyncs, sh_segments, cover_offset_nonzero, cover_idle_after_offset, cover_idle_at_start);
    if (sh_resyncs < 60 || sh_segments < 100) fail("resync: too few resyncs or segments were checked");
    if (cover_offset_nonzero == 0 || cover_idle_after_offset == 0 || cover_idle_at_start == 0)
      fail("resync: a resync case was not reached");
    check_counters("resync");

    // segments that run 1 to 3 bytes into the next frame, with the
    // codeword of their header lost, under short packets back to back
    traffic_gap = 0;
    traffic_low = 8;
    traffic_high = 20;
    traffic_on = 1'b1;
    sh_short_run_in = 1'b1;
    for (int round = 0; round < 8 + spin && (cover_run_in[1] == 0 || cover_run_in[2] == 0 || cover_run_in[3] == 0); round++) begin
      shadow_join(round % 2);
      frames_seen = 0;
      while (sh_state != SH_FRAMED && frames_seen < 200) begin
        cycles(1);
        frames_seen++;
      end
      if (sh_state != SH_FRAMED) fail($sformatf("resync: lane %0d was not found within 200 cycles", round % 2));
      for (int frame = 0; frame < 40 + spin && (cover_run_in[1] == 0 || cover_run_in[2] == 0 || cover_run_in[3] == 0); frame++)
        cycles(51);
      cycles(51 * 2);
      sh_state = SH_OFF;
    end
    sh_short_run_in = 1'b0;
    traffic_on = 1'b0;
    drain(30000, "resync of short run-ins");
    $display("resync: offsets of 1, 2 and 3 bytes after a lost codeword: %0d, %0d, %0d; %0d joins and losses, %0d segments matched in all",
             cover_run_in[1], cover_run_in[2], cover_run_in[3], sh_resyncs, sh_segments);
    if (cover_run_in[1] == 0 || cover_run_in[2] == 0 || cover_run_in[3] == 0)
      fail("resync: a segment running 1, 2 or 3 bytes into the frame after a lost codeword was not reached");
    check_counters("resync of short run-ins");

    merge_scenario();
    check_counters("far-end merge");
  endtask

  // ------------------------------------------------------------------
  // registers
  // ------------------------------------------------------------------

  // a write and a read of one register presented on the same edge
  // The slave may take a read and a write presented together on different
  // edges, so a probe on harmless registers finds how far to hold back one
  // of them for both to be taken on one edge.
  int read_lag = 0;

  task automatic probe_alignment();
    logic [31:0] value;
    logic [1:0] write_response, read_response;
    fork
      axi_write(ADDRESS_INGRESS, register_value[5], 4'hF, write_response, 0);
      axi_read(12'h000, value, read_response, 0);
    join
    read_lag = int'(last_write_cfg_edge) - int'(last_read_cfg_edge);
  endtask

  task automatic same_edge(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_value,
                           output bit aligned);
    logic [1:0] write_response, read_response;
    fork
      axi_write(address, data, 4'hF, write_response, 0, 1, 0, (read_lag < 0) ? -read_lag : 0);
      axi_read(address, read_value, read_response, (read_lag > 0) ? read_lag : 0);
    join
    aligned = last_write_cfg_edge == last_read_cfg_edge;
    if (write_response != 2'b00 || read_response != 2'b00)
      fail($sformatf("same-edge access to %03h answered %02b/%02b", address, write_response, read_response));
    if (!aligned) fail($sformatf("a read and a write of %03h were not taken on the same edge (read %0d edges ahead)", address,
                                 int'(last_write_cfg_edge) - int'(last_read_cfg_edge)));
  endtask

  // Two writes offered back to back: each channel presents its second
  // item as soon as its first is taken, and the first response is held
  // for some edges. Order 0 offers address and data together, 1 the
  // address first, 2 the data first. The channel monitor fails any item
  // taken before the first response is.
  task automatic write_pair(input logic [11:0] address0, input logic [31:0] data0, input logic [11:0] address1,
                            input logic [31:0] data1, input int order, input int hold);
    int next_address, next_data, answers, held, address_lag, data_lag;
    bit address_on, data_on;
    logic [1:0] response [0:1];
    wait (!write_busy);
    write_busy = 1'b1;
    next_address = 0;
    next_data = 0;
    answers = 0;
    held = 0;
    address_on = 1'b0;
    data_on = 1'b0;
    address_lag = (order == 2) ? 3 : 0;
    data_lag = (order == 1) ? 3 : 0;
    axi_bready <= 1'b0;
    cfg_step();
    for (int step = 0; step < 80 + spin && answers < 2; step++) begin
      if (address_on && s_awready) next_address++;
      if (data_on && s_wready) next_data++;
      if (axi_bready && s_bvalid) begin
        response[answers] = s_bresp;
        answers++;
      end
      if (s_bvalid && answers == 0) held++;
      address_on = next_address < 2 && step >= address_lag;
      data_on = next_data < 2 && step >= data_lag;
      axi_awvalid <= address_on;
      axi_awaddr <= !address_on ? 12'(rnd_of(RNG_AXI_WRITE)) : (next_address == 0) ? address0 : address1;
      axi_wvalid <= data_on;
      axi_wdata <= !data_on ? rnd_of(RNG_AXI_WRITE) : (next_data == 0) ? data0 : data1;
      axi_wstrb <= data_on ? 4'hF : 4'(rnd_of(RNG_AXI_WRITE));
      axi_bready <= answers > 0 || held >= hold;
      cfg_step();
    end
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b0;
    write_busy = 1'b0;
    if (answers < 2) begin
      fail($sformatf("back-to-back writes to %03h and %03h (order %0d): %0d responses", address0, address1, order, answers));
      return;
    end
    if (response[0] != (address_mapped(address0) ? 2'b00 : 2'b10) || response[1] != (address_mapped(address1) ? 2'b00 : 2'b10))
      fail($sformatf("back-to-back writes to %03h and %03h (order %0d) answered %02b and %02b", address0, address1, order,
                     response[0], response[1]));
    if (address_mapped(address0)) shadow_write(address0, data0, 4'hF, 1'b1);
    if (address_mapped(address1)) shadow_write(address1, data1, 4'hF, 1'b1);
  endtask

  // two reads offered back to back, the first response held for some edges
  task automatic read_pair(input logic [11:0] address0, input logic [11:0] address1, input int hold);
    int next_address, answers, held;
    bit address_on;
    logic [31:0] data [0:1];
    logic [1:0] response [0:1];
    wait (!read_busy);
    read_busy = 1'b1;
    next_address = 0;
    answers = 0;
    held = 0;
    address_on = 1'b0;
    axi_rready <= 1'b0;
    cfg_step();
    for (int step = 0; step < 80 + spin && answers < 2; step++) begin
      if (address_on && s_arready) next_address++;
      if (axi_rready && s_rvalid) begin
        data[answers] = s_rdata;
        response[answers] = s_rresp;
        answers++;
      end
      if (s_rvalid && answers == 0) held++;
      address_on = next_address < 2;
      axi_arvalid <= address_on;
      axi_araddr <= !address_on ? 12'(rnd_of(RNG_AXI_READ)) : (next_address == 0) ? address0 : address1;
      axi_rready <= answers > 0 || held >= hold;
      cfg_step();
    end
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b0;
    read_busy = 1'b0;
    if (answers < 2) begin
      fail($sformatf("back-to-back reads of %03h and %03h: %0d responses", address0, address1, answers));
      return;
    end
    if (data[0] != expected_register(address0) || data[1] != expected_register(address1)
        || response[0] != (address_mapped(address0) ? 2'b00 : 2'b10) || response[1] != (address_mapped(address1) ? 2'b00 : 2'b10))
      fail($sformatf("back-to-back reads of %03h and %03h gave %08h/%02b and %08h/%02b", address0, address1, data[0],
                     response[0], data[1], response[1]));
  endtask

  task automatic test_registers();
    logic [31:0] data, old;
    logic [1:0] response;
    bit aligned;
    logic [11:0] unmapped [$];

    // boot order: cfg out of reset, registers written while core_rst_n is low
    for (int w = 0; w <= 5 + spin; w++) begin
      register_value[w] = REGISTER_RESET[w];
      core_copy[w] = REGISTER_RESET[w];
    end
    model_core_reset();
    cycles(8);
    booted = 1'b1;
    off_edge();
    cfg_rst_n = 1'b1;
    cfg_edge_wait();
    cfg_in_reset = 1'b0;
    cycles(4);
    for (int w = 0; w <= 5 + spin; w++) read_check(12'(4 * w), REGISTER_RESET[w], "reset value");
    for (int i = 0; i < 19 + spin; i++) if (address_mapped(12'('h100 + 4 * i))) read_check(12'('h100 + 4 * i), 0, "reset value");
    write_ok(ADDRESS_CONTROL, CONTROL_LAST_OFF & ~32'h1000);
    write_ok(ADDRESS_VC_MAP, VC_MAP_SWAP);
    write_ok(ADDRESS_WEIGHT_A, 32'h0204_0301);
    write_ok(ADDRESS_WEIGHT_B, 32'h0000_0600);
    write_ok(ADDRESS_INGRESS, 32'h0000_0002);
    check_registers("written in core reset");
    off_edge();
    bc_rst_n = 1'b1;
    bc_in_reset = 1'b0;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_edge = cyc;
    for (int w = 1; w <= 5 + spin; w++) core_copy[w] = register_value[w];
    cycles(60);
    void'(queue_video(2'd0, 8, 40));
    while (em_discard) next_core_edge();
    traffic_on = 1'b1;
    command_traffic = 1'b1;
    for (int i = 0; i < 20 + spin; i++) void'(queue_long(2'(i % 4), 6'h2C, 16'(50 + i), -1, 0, (i % 3 == 0) ? 24'd1 << i : 24'd0, 0));
    cycles(2000);
    traffic_on = 1'b0;
    command_traffic = 1'b0;
    drain(30000, "settings from core reset");
    check_counters("settings from core reset");

    // reserved bits, byte strobes and the write orders
    for (int w = 1; w <= 5 + spin; w++) begin
      old = register_value[w];
      quiet_write(12'(4 * w), 32'hFFFF_FFFF, "reserved bits");
      read_check(12'(4 * w), REGISTER_MASK[w], "all ones written");
      for (int k = 0; k < 4 + spin; k++) begin
        logic [1:0] resp;
        axi_write(12'(4 * w), 32'h0, 4'd1 << k, resp, k % 3);
        if (resp != 2'b00) fail("strobe write answered an error");
      end
      read_check(12'(4 * w), 32'd0, "bytes cleared one by one");
      axi_write(12'(4 * w), 32'hFFFF_FFFF, 4'h0, response, 2);
      read_check(12'(4 * w), 32'd0, "write with no strobe");
      quiet_write(12'(4 * w), old, "restore");
    end
    read_check(12'h005, register_value[1], "address bits 1:0");
    read_check(12'h00B, register_value[2], "address bits 1:0");

    // unmapped addresses and read-only registers
    unmapped = '{12'h018, 12'h01C, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h14C, 12'h200, 12'hFFC};
    for (int n = STREAMS; n < 5 + spin; n++) unmapped.push_back(12'('h100 + 4 * n));
    for (int i = 0; i < unmapped.size() + spin; i++) begin
      read_check(unmapped[i], 32'd0, "unmapped");
      write_ok(unmapped[i], 32'hFFFF_FFFF);
    end
    write_ok(12'h000, 32'h1234_5678);
    queue_command(2'b00, 1'b1);
    cycles(400);
    write_ok(12'h138, 32'hFFFF_FFFF);
    write_ok(12'h13C, 32'hFFFF_FFFF);
    check_registers("after unmapped and read-only writes");
    check_counters("after unmapped and read-only writes");

    // writes and reads offered back to back, responses held
    old = register_value[4];
    write_pair(12'h018, 32'hFFFF_FFFF, ADDRESS_WEIGHT_B, 32'h0000_0500, 0, 3);
    read_check(ADDRESS_WEIGHT_B, 32'h0000_0500, "second of two writes");
    write_pair(ADDRESS_WEIGHT_B, 32'h0000_0600, 12'h01C, 32'h0000_0700, 1, 2);
    read_check(ADDRESS_WEIGHT_B, 32'h0000_0600, "first of two writes, address first");
    write_pair(ADDRESS_WEIGHT_B, 32'h0000_0300, 12'h200, 32'h0000_0800, 2, 4);
    read_check(ADDRESS_WEIGHT_B, 32'h0000_0300, "first of two writes, data first");
    write_pair(ADDRESS_WEIGHT_B, 32'h0000_0900, ADDRESS_WEIGHT_B, old, 0, 0);
    read_pair(ADDRESS_WEIGHT_B, 12'h000, 3);
    read_pair(12'h0FC, ADDRESS_CONTROL, 0);
    check_registers("after back-to-back accesses");
    $display("registers: %0d writes and %0d reads seen on the channels", axi_write_count, axi_read_count);

    // a read and a write of one configuration register on the same edge
    probe_alignment();
    $display("registers: a read is held back %0d cycles to meet a write on one edge", read_lag);
    old = register_value[3];
    same_edge(ADDRESS_WEIGHT_A, 32'h0505_0505, data, aligned);
    if (aligned && data != old) fail($sformatf("same-edge read of WEIGHT_A gives %08h, the old value is %08h", data, old));
    read_check(ADDRESS_WEIGHT_A, 32'h0505_0505 & WEIGHT_A_MASK, "after the same-edge write");
    config_write(ADDRESS_WEIGHT_A, 32'h0404_0404);

    // A counter cleared while short packets commit in adjacent cycles, with
    // a read of it on the same edge. The read gives the count before the
    // edge and the clear acts at most two core cycles later, so at most the
    // events of those two cycles are neither read nor kept; none may be
    // counted twice.
    config_write(ADDRESS_VC_MAP, VC_MAP_BUILT);
    config_write(ADDRESS_INGRESS, 32'h0000_0000);
    quiet_write(ADDRESS_CONTROL, CONTROL_ALL, "all streams on");
    clear_counters();
    for (int i = 0; i < 64 + spin; i++) void'(queue_short(2'd1, 6'h02, rnd()));
    while (queued_packets() >= 40) next_core_edge();
    same_edge(12'h104, 32'hFFFF_FFFF, data, aligned);
    wait_source_idle();
    cycles(40);
    read_register(12'h104, old);
    $display("registers: STREAM1_PACKETS read %0d at the clear and %0d after, of 64 committed", data, old);
    if (aligned && (data + old > 32'd64 || data + old < 32'd62))
      fail($sformatf("STREAM1_PACKETS read %0d at the clear and %0d after; 64 packets committed", data, old));
    expected_count[1] = old;
    drain(20000, "clear meets increment");

    // the same for LANE0_SEGMENTS while video flows
    traffic_on = 1'b1;
    cycles(600);
    same_edge(12'h144, 32'hFFFF_FFFF, data, aligned);
    cycles(600);
    traffic_on = 1'b0;
    drain(20000, "segment counter clear");
    read_register(12'h144, old);
    $display("registers: LANE0_SEGMENTS read %0d at the clear and %0d after, of %0d sent", data, old, lane_segments[0]);
    if (aligned && (data + old > lane_segments[0] || data + old + 2 < lane_segments[0]))
      fail($sformatf("LANE0_SEGMENTS read %0d at the clear and %0d after; %0d segments were sent", data, old, lane_segments[0]));
    lane_segments[0] = old;
    check_counters("counter clears");

    // core_rst_n alone after programming: the core reloads the registers
    config_write(ADDRESS_VC_MAP, vc_map_of(STREAMS - 1, STREAMS - 2, STREAMS - 1, 0));
    quiet_write(ADDRESS_CONTROL, 32'h0000_0200 | (STREAM_BITS & ~32'h2), "before core reset");
    core_reset_pulse(8);
    void'(queue_video(2'd0, 8, 40));
    traffic_on = 1'b1;
    cycles(2000);
    traffic_on = 1'b0;
    drain(30000, "core reset after programming");
    check_registers("core reset after programming");
    check_counters("core reset after programming");
  endtask

  // ------------------------------------------------------------------
  // lanes
  // ------------------------------------------------------------------

  // With both lanes off and the tunnel drained, the response queue must
  // take exactly its 16 entries. A lane read that frees the wrong count, or
  // an end marker left behind by one, leaves entries that never free and
  // shows here as a smaller queue.
  task automatic response_queue_full(input string where);
    int unsigned accepted_before;
    config_write(ADDRESS_CONTROL, CONTROL_ALL & ~32'h300);
    cycles(100);
    accepted_before = responses_accepted;
    for (int i = 0; i < 20 + spin; i++) begin
      bridge_respond(32'h7000_0000 | i);
      bridge_queue[bridge_queue.size() - 1].due = cyc;
    end
    cycles(300);
    if (responses_accepted - accepted_before != 16)
      fail($sformatf("%s: %0d responses taken with both lanes off; the queue holds 16", where,
                     responses_accepted - accepted_before));
    if (s_tun_rsp_ready) fail($sformatf("%s: tun_rsp_ready is high with the response queue full", where));
    write_ok(ADDRESS_CONTROL, CONTROL_ALL);
    drain(30000, where);
  endtask

  task automatic test_lanes();
    int unsigned accepted_before;
    traffic_on = 1'b1;
    command_traffic = 1'b1;
    bridge_spontaneous_percent = 1;
    cycles(600);
    config_write(ADDRESS_CONTROL, CONTROL_ALL & ~32'h100);
    cycles(2000);
    config_write(ADDRESS_CONTROL, CONTROL_ALL & ~32'h200);
    cycles(2000);
    config_write(ADDRESS_CONTROL, CONTROL_ALL);
    cycles(500);

    // both lanes off: the response queue and the banks fill, nothing is lost
    traffic_on = 1'b0;
    command_traffic = 1'b0;
    bridge_spontaneous_percent = 0;
    drain(30000, "before both lanes off");
    config_write(ADDRESS_CONTROL, CONTROL_ALL & ~32'h300);
    cycles(100);
    accepted_before = responses_accepted;
    for (int i = 0; i < 20 + spin; i++) begin
      bridge_respond(32'h7000_0000 | i);
      bridge_queue[bridge_queue.size() - 1].due = cyc;
    end
    for (int i = 0; i < 60 + spin; i++) void'(queue_video(2'(i % 4), 200, 700));
    cycles(300);
    for (int i = 0; i < 80 + spin && ready_low_run < 100; i++) cycles(50);
    if (responses_accepted - accepted_before != 16)
      fail($sformatf("%0d responses taken with both lanes off; the queue holds 16", responses_accepted - accepted_before));
    if (s_tun_rsp_ready) fail("tun_rsp_ready is high with the response queue full");
    if (ready_low_run < 100) fail("csi_ready did not fall with every lane off and the banks full");
    write_ok(ADDRESS_CONTROL, CONTROL_ALL);
    drain(30000, "both lanes back on");
    check_counters("lane enables");

    // short packets for one stream with both lanes off: its descriptor
    // queue fills, and the source waits rather than losing a packet
    for (int s = 0; s < STREAMS + spin; s++) begin
      config_write(ADDRESS_CONTROL, CONTROL_ALL & ~32'h300);
      for (int i = 0; i < 40 + spin; i++) void'(queue_short(2'(channel_of(s)), 6'(i % 16), rnd()));
      for (int i = 0; i < 40 + spin && ready_low_run < 60; i++) cycles(10);
      if (ready_low_run < 60) fail($sformatf("csi_ready did not fall with 40 short packets for stream %0d and both lanes off", s));
      write_ok(ADDRESS_CONTROL, CONTROL_ALL);
      drain(30000, "descriptor queue full");
    end
    check_counters("descriptor queues");

    // scrambler off and on again
    quiet_write(ADDRESS_CONTROL, CONTROL_ALL & ~32'h1000, "scrambler off");
    traffic_on = 1'b1;
    cycles(2500);
    quiet_write(ADDRESS_CONTROL, CONTROL_ALL, "scrambler on");
    cycles(1500);
    traffic_on = 1'b0;
    drain(30000, "lanes end");
    check_counters("lanes end");
    lanes_grant_order();
    one_stream_after_quiet();
    lane_asks_after_short_segment();
    one_lane_short_segments();
  endtask

  // payload bytes of frame word w (0 to 50), from the frame format
  function automatic int frame_payload_bytes(input int w);
    if (w == 0) return 1;
    if (w <= 46) return 5;
    if (w == 47) return 4;
    return 0;
  endfunction

  // A lane asks again after a short segment from an empty queue. With both
  // lanes off, three streams commit one single-segment packet each (20, 8
  // and 20 data bytes), and then both lanes are enabled by one write. Lane 0
  // and lane 1 take a segment each in the same cycle, decided in frame cycle
  // c, and the third segment waits. By the Pipeline table a segment granted
  // to an empty lane reaches the byte queue in time for frame word c + 4,
  // where its header is the word's first payload byte, so c is read from
  // the far end. A grant decided in c + 1 may start its header within 10
  // cycles of that decision, by frame word c + 10, behind the first
  // segment's header and data. Where the words c + 4 to c + 10 drain those
  // bytes with a lane word and a byte to spare, lane 0 asks in c + 1 and is
  // decided first, so the third segment must follow on lane 0. Whether
  // lane 1 asks there too does not change that. The enable is written at a
  // frame word aimed at c = 34, from the delay seen in the trial before, as
  // the write's delay to the scheduler moves by a few cycles.
  task automatic lane_asks_after_short_segment();
    int offset, aim, judged, telling, c, room, data0, data1;
    int unsigned write_word;
    ask_seen_t first [0:1];
    bit found [0:1];
    config_write(ADDRESS_WEIGHT_A, 32'h0808_0808 & WEIGHT_A_MASK);
    config_write(ADDRESS_WEIGHT_B, 32'h0000_0800);
    offset = -1;
    judged = 0;
    telling = 0;
    for (int trial = 0; trial < 12 + spin; trial++) begin
      drain(30000, "before the lane asking case");
      write_ok(ADDRESS_CONTROL, CONTROL_ALL & ~32'h300);
      for (int s = 0; s < STREAMS + spin; s++)
        void'(queue_long(2'(channel_of(s)), 6'h2C, 16'(((s % 3 == 1) ? 8 : 20) - 6)));
      wait_source_idle();
      cycles(60);
      if (offset >= 0) begin
        aim = ((34 - offset) % 51 + 51) % 51;
        while (fe_word != aim) next_core_edge();
      end
      write_word = fe_word;
      ask_seen.delete();
      ask_case_armed = 1'b1;
      write_ok(ADDRESS_CONTROL, CONTROL_ALL);
      drain(30000, "lane asking case");
      ask_case_armed = 1'b0;

      // the first segment of each lane, both starting a frame word's payload together
      found = '{0, 0};
      foreach (ask_seen[i])
        if (i < 2 && !found[ask_seen[i].lane]) begin
          first[ask_seen[i].lane] = ask_seen[i];
          found[ask_seen[i].lane] = 1'b1;
        end
      if (ask_seen.size() != 3 || !found[0] || !found[1] || first[0].start != first[1].start
          || first[0].first_byte % 5 != 0 || first[1].first_byte % 5 != 0
          || first[0].first_byte / 5 < 1 || first[0].first_byte / 5 > 46) begin
        $display("lane asking case %0d: not judged, %0d segments, lane 0 first at frame byte %0d, lane 1 at %0d",
                 trial, ask_seen.size(), found[0] ? first[0].first_byte : -1, found[1] ? first[1].first_byte : -1);
        continue;
      end
      c = first[0].first_byte / 5 - 4;
      offset = ((c - int'(write_word)) % 51 + 51) % 51;
      room = 0;
      for (int k = 4; k <= 10; k++) room += frame_payload_bytes((c + k + 51) % 51);
      data0 = int'(first[0].header[21:16]) + 1;
      data1 = int'(first[1].header[21:16]) + 1;
      $display("lane asking case %0d: frame cycle %0d, lane 0 took %0d data bytes and lane 1 %0d, %0d bytes drain in words %0d to %0d, then segment %08h on lane %0d",
               trial, c, data0, data1, room, c + 4, c + 10, ask_seen[2].header, ask_seen[2].lane);
      if (data0 + 4 + 6 > room) continue;
      judged++;
      if (data1 < data0) telling++;
      if (ask_seen[2].lane != 0)
        fail($sformatf("lane asking: lane 0 took %0d data bytes from an empty queue in frame cycle %0d and asks in the next, but the waiting segment %08h went to lane 1",
                       data0, c, ask_seen[2].header));
    end
    // A case tells a lane 0 that does not ask only where lane 1's segment is the shorter one,
    // since lane 1 may then ask in c + 1 and take the waiting segment.
    $display("lane asking: %0d of 12 cases judged, %0d of them with the shorter segment on lane 1", judged, telling);
    if (telling == 0) fail("lane asking: no case with the shorter segment on lane 1 was judged");
  endtask

  // One lane alone with the smallest segments back to back. Stream 0 takes
  // a long packet of 66 bytes, which leaves a last segment of 2 data bytes,
  // and then eight one-word short packets, over and over with no gap. The
  // lane then books a segment in most cycles, and the grant to lane check
  // in the top module must keep every one of them. Lane 0 alone runs
  // first, then lane 1 alone.
  task automatic one_lane_short_segments();
    for (int lane = 0; lane < 2 + spin; lane++) begin
      drain(30000, "before one lane with short segments");
      write_ok(ADDRESS_CONTROL, CONTROL_ALL & ~((lane == 0) ? 32'h200 : 32'h100));
      short_case_lane = lane;
      short_case_segments = 0;
      short_run = 0;
      short_run_longest = 0;
      for (int group = 0; group < 10 + spin; group++) begin
        void'(queue_long(2'(channel_of(0)), 6'h2C, 16'd60));
        for (int i = 0; i < 8 + spin; i++) void'(queue_short(2'(channel_of(0)), 6'(8 + i), rnd()));
      end
      drain(30000, "one lane with short segments");
      short_case_lane = -1;
      $display("one lane with short segments: lane %0d alone, %0d segments, at most %0d short ones in a row",
               lane, short_case_segments, short_run_longest);
      if (short_case_segments != 100 || short_run_longest < 8)
        fail($sformatf("one lane with short segments: lane %0d carried %0d segments, at most %0d short ones in a row",
                       lane, short_case_segments, short_run_longest));
    end
    write_ok(ADDRESS_CONTROL, CONTROL_ALL);
    check_counters("one lane with short segments");
  endtask

  // Both lanes on one stream after a quiet period: two long idle-free
  // packets committed back to back on one stream with both lanes idle.
  // The far end checks for idle bytes inside segments and the packets
  // byte for byte, and counts segments that overlap on the two lanes.
  task automatic one_stream_after_quiet();
    int intact, earlier, lengths [0:1];
    intact = 0;
    for (int trial = 0; trial < 6 + spin; trial++) begin
      drain(30000, "before one stream on both lanes");
      cycles(range(60, 110));
      idle_check_stream = trial % STREAMS;
      one_stream_finish = '{0, 0};
      earlier = packets_received;
      idle_free_packets = 1'b1;
      for (int i = 0; i < 2 + spin; i++) begin
        // word counts whose bytes are not 0xFF
        do lengths[i] = range(600, 1800); while (lengths[i] % 256 == 255);
        void'(queue_long(2'(channel_of(idle_check_stream)), 6'h2C, 16'(lengths[i])));
      end
      idle_free_packets = 1'b0;
      drain(30000, "one stream on both lanes");
      if (packets_received == earlier + 2 && expect_queue[idle_check_stream].size() == 0) intact++;
      idle_check_stream = -1;
    end
    $display("lanes: %0d of 6 pairs of long packets on one stream arrived whole after a quiet period, %0d segments on lane 0 and %0d on lane 1, %0d overlapping the other lane",
             intact, one_stream_segments[0], one_stream_segments[1], one_stream_overlaps);
    if (intact == 0 || one_stream_segments[0] == 0 || one_stream_segments[1] == 0 || one_stream_overlaps == 0)
      fail("lanes: one stream on both lanes after a quiet period was not reached");
    check_counters("one stream on both lanes");
  endtask

  // lanes off, and every grant made so far matched once it has reached the far end
  task automatic grant_order_pause();
    write_ok(ADDRESS_CONTROL, CONTROL_ALL & ~32'h300);
    cycles(200);
    drr_lanes = 0;
    drr_advance();
    for (int l = 0; l < 2 + spin; l++)
      if (drr_check && drr_seen[l].size() > 0)
        drr_stop($sformatf("grant order: %0d segments of lane %0d fit no grant", drr_seen[l].size(), l));
  endtask

  // Every grant against the round robin, with the lanes of the mask
  // enabled. When the lanes outrun the source, they pause while the banks
  // fill again, which leaves the scheduler's state as it was.
  bit drr_failed = 1'b0;

  task automatic grant_order_phase(input int lanes, input int grants, input int low_bytes);
    int waited;
    bit low;
    waited = 0;
    drr_both = lanes == 3;
    while (!drr_failed && drr_granted < grants && waited < 40000) begin
      drr_lanes = lanes;
      drr_check = 1'b1;
      write_ok(ADDRESS_CONTROL, CONTROL_ALL & ~32'h300 | 32'(lanes << 8));
      do begin
        cycles(20);
        waited += 20;
        low = 1'b0;
        for (int s = 0; s < STREAMS; s++) if (backlog_streams[s] && drr_waiting(s) < low_bytes) low = 1'b1;
      end while (drr_check && drr_granted < grants && waited < 40000 && !low);
      grant_order_pause();
      if (!drr_check) drr_failed = 1'b1;
      if (low && !drr_failed && drr_granted < grants) wait_backlog(380, "grant order pause");
    end
    if (!drr_failed && drr_granted < grants)
      fail($sformatf("grant order: only %0d of %0d grants seen with lanes %0d", drr_granted, grants, lanes));
  endtask

  task automatic lanes_grant_order();
    bit moved;
    config_write(ADDRESS_VC_MAP, VC_MAP_BUILT);
    config_write(ADDRESS_CONTROL, CONTROL_ALL & ~32'h300);
    config_write(ADDRESS_WEIGHT_A, 32'h0011_01FF & WEIGHT_A_MASK);
    backlog_streams = (1 << STREAMS) - 1;
    backlog_feed = 1'b1;
    wait_backlog(380, "before the reset");

    // Core reset with a packet in flight and every write pointer on an odd
    // word, so that each stream starts again from word 0 only by the reset.
    backlog_feed = 1'b0;
    wait_source_idle();
    for (int s = 0; s < STREAMS + spin; s++)
      if (written_words[s] % 2 == 0) void'(queue_short(2'(channel_of(s)), 6'h02, rnd()));
    wait_source_idle();
    moved = 1'b1;
    for (int s = 0; s < STREAMS + spin; s++) if (written_words[s] % 2 == 0) moved = 1'b0;
    if (!moved) fail("bench: a write pointer is on an even word before the reset");
    void'(queue_long(2'(channel_of(0)), 6'h2C, 16'd500));
    while (!(source_busy && source_word >= 3)) next_core_edge();
    drr_track = 1'b1;
    core_reset_pulse(8);

    // every bank is empty again and takes a packet of its full 512 words
    for (int s = 0; s < STREAMS + spin; s++) void'(queue_long(2'(channel_of(s)), 6'h2C, 16'd4088));
    wait_source_idle(6000);

    // banks refilled with both lanes off, then each lane alone
    backlog_feed = 1'b1;
    wait_backlog(380, "after the reset");
    drr_granted = 0;
    drr_refills = 0;
    drr_lane_grants = '{0, 0};
    grant_order_phase(1, 320, 800);
    config_write(ADDRESS_WEIGHT_A, 32'h0025_FF00 & WEIGHT_A_MASK);
    config_write(ADDRESS_WEIGHT_B, 32'h0000_0000);
    backlog_streams = ((1 << STREAMS) - 1) & ~1;
    wait_backlog(380, "before lane 1");
    grant_order_phase(2, 640, 800);

    // both lanes, with small quanta and short segments, so that a stream
    // often takes both lanes in one cycle and is still ready for the next
    config_write(ADDRESS_WEIGHT_A, 32'h0007_0503 & WEIGHT_A_MASK);
    config_write(ADDRESS_WEIGHT_B, 32'h0000_0200);
    backlog_streams = (1 << STREAMS) - 1;
    backlog_small = 30;
    wait_backlog(380, "before both lanes");
    grant_order_phase(3, 1400, 600);

    // both lanes with one heavy stream, which outruns its bank's reads
    config_write(ADDRESS_WEIGHT_A, 32'h0001_FF01 & WEIGHT_A_MASK);
    backlog_small = 0;
    wait_backlog(380, "before the heavy stream");
    grant_order_phase(3, 1900, 1200);

    // The heavy stream's credit is still near 4,095 when its quantum drops
    // to 64 bytes, no more than a long segment costs, which takes the
    // saturated outcomes of a refill that cannot pay for the segment.
    config_write(ADDRESS_WEIGHT_A, 32'h0001_0401 & WEIGHT_A_MASK);
    grant_order_phase(3, 2100, 1200);
    $display("grant order: %0d grants (%0d on lane 0, %0d on lane 1), %0d refills, %0d with a stream not ready, credits from %0d to %0d, %0d returns to an earlier grant",
             drr_granted, drr_lane_grants[0], drr_lane_grants[1], drr_refills, drr_not_ready, drr_lowest_credit,
             drr_highest_credit, drr_returns);
    drr_check = 1'b0;
    drr_track = 1'b0;
    backlog_feed = 1'b0;

    // everything left in the banks, the slow stream included, must arrive
    config_write(ADDRESS_WEIGHT_A, 32'h0404_0404 & WEIGHT_A_MASK);
    config_write(ADDRESS_WEIGHT_B, 32'h0000_0400);
    write_ok(ADDRESS_CONTROL, CONTROL_ALL);
    drain(40000, "grant order");
    check_counters("grant order");
  endtask

  // ------------------------------------------------------------------
  // random
  // ------------------------------------------------------------------

  int random_error_percent = 10;

  function automatic void random_step();
    int channel, gap;
    if (random_traffic && queued_packets() < 3) begin
      channel = range(0, 3);
      gap = chance(50) ? 0 : range(0, traffic_gap);
      queue_random_packet(2'(channel), random_error_percent, unsigned'(gap));
    end
  endfunction

  task automatic test_random();
    logic [31:0] value;
    int reset_phase, command_kind;
    reset_phase = range(2, 8);
    for (int phase = 0; phase < 10 + spin; phase++) begin
      traffic_gap = range(0, 40);
      source_valid_percent = chance(50) ? 100 : range(60, 100);
      random_error_percent = range(0, 25);
      bridge_stall_percent = range(0, 60);
      bridge_spontaneous_percent = range(0, 3);
      bc_gap_percent = range(0, 30);
      command_traffic = chance(70);
      command_percent = range(1, 5);
      random_traffic = 1'b1;
      for (int change = 0; change < 3 + spin; change++) begin
        cycles(range(100, 500));
        // each field drawn in its own statement, lowest first
        case (range(0, 5))
          0: begin
            value = 32'd0;
            value[7:0] = 8'(range(1, 8));
            value[15:8] = 8'(range(1, 8));
            value[23:16] = 8'(range(0, 8));
            value[31:24] = 8'(range(0, 8));
            config_write(ADDRESS_WEIGHT_A, value);
          end
          1: begin
            value = {19'd0, core_copy[1][12], 12'd0};
            value[4:0] = 5'(rnd());
            value[9:8] = 2'(range(1, 3));
            config_write(ADDRESS_CONTROL, value);
          end
          2: begin
            value = 32'd0;
            value[2:0] = 3'(range(0, STREAMS - 1));
            value[5:3] = 3'(range(0, STREAMS - 1));
            value[8:6] = 3'(range(0, STREAMS - 1));
            value[11:9] = 3'(range(0, STREAMS));
            config_write(ADDRESS_VC_MAP, value);
          end
          3: config_write(ADDRESS_INGRESS, {30'd0, chance(30), 1'b0});
          4: begin
            value = 32'd0;
            value[7:0] = 8'((STREAMS > 4) ? range(0, 8) : 0);
            value[15:8] = 8'(range(1, 8));
            config_write(ADDRESS_WEIGHT_B, value);
          end
          default: begin
            for (int i = 0; i < 5 + spin; i++) begin
              command_kind = range(0, 3);
              queue_command(2'(command_kind), chance(20));
            end
          end
        endcase
      end
      if (phase == reset_phase) begin
        core_reset_pulse(range(4, 12));
        cycles(range(200, 800));
      end
      if (phase == reset_phase + 1) bc_reset_pulse(range(4, 10));
      cycles(range(300, 900));
      random_traffic = 1'b0;
      command_traffic = 1'b0;
      source_valid_percent = 100;
      drain(40000, $sformatf("random phase %0d", phase));
      check_counters($sformatf("random phase %0d", phase));
      if (chance(40)) quiet_write(ADDRESS_CONTROL, core_copy[1] ^ 32'h1000, "scrambler toggle");
      if (chance(30)) clear_counters();
      if (phase % 3 == 2) begin
        config_write(ADDRESS_CONTROL, CONTROL_ALL | (core_copy[1] & 32'h1000));
        config_write(ADDRESS_WEIGHT_A, 32'h0404_0404);
        config_write(ADDRESS_VC_MAP, VC_MAP_BUILT);
      end
    end
    check_registers("random end");
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin : main
    int seed;
    real limit_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);

    // test=bc_reset powers up with bc_clk idle, set here before its first edge at 7.1 ns
    if (test_name == "bc_reset") begin
      bc_clock_run = 1'b0;
      zero_counts_watch = 1'b1;
    end
    for (int s = 0; s < STREAMS + spin; s++) begin
      committed_bytes[s] = 0;
      received_bytes[s] = 0;
    end
    for (int i = 0; i < 19 + spin; i++) expected_count[i] = 0;
    merge_clear();
    parser_clear();
    for (int l = 0; l < 2 + spin; l++) fe_header_good[l] = 1'b1;

    self_test();

    limit_us = (test_name == "workload") ? 1500.0 : (test_name == "back_channel") ? 3500.0 : 800.0;
    fork
      begin
        #(limit_us * 1000.0 * core_period / 12.5);
        fail($sformatf("watchdog: test=%s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    if (test_name != "registers") boot();
    test_go = 1'b1;
    case (test_name)
      "workload", "core_reset", "cfg_reset", "bc_reset", "header_errors", "stream_control",
      "back_channel", "resync", "registers", "lanes", "random": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // one process a test, so that each becomes a function of its own in C++
  bit test_go = 1'b0;

  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_core_reset
    wait (test_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin : run_cfg_reset
    wait (test_go);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      finish_run();
    end
  end

  initial begin : run_bc_reset
    wait (test_go);
    if (test_name == "bc_reset") begin
      test_bc_reset();
      finish_run();
    end
  end

  initial begin : run_header_errors
    wait (test_go);
    if (test_name == "header_errors") begin
      test_header_errors();
      finish_run();
    end
  end

  initial begin : run_stream_control
    wait (test_go);
    if (test_name == "stream_control") begin
      test_stream_control();
      finish_run();
    end
  end

  initial begin : run_back_channel
    wait (test_go);
    if (test_name == "back_channel") begin
      test_back_channel();
      finish_run();
    end
  end

  initial begin : run_resync
    wait (test_go);
    if (test_name == "resync") begin
      test_resync();
      finish_run();
    end
  end

  initial begin : run_registers
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin : run_lanes
    wait (test_go);
    if (test_name == "lanes") begin
      test_lanes();
      finish_run();
    end
  end

  initial begin : run_random
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
