--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -230,6 +230,8 @@
   logic [12:0] end_bytes;
   logic        crc_failed;
   logic        commit_now;
+  logic        store_now;
+  logic        end_crc_bad;
 
   // Input word
   assign incoming.data  = csi_data;
@@ -468,7 +470,7 @@
   // A packet of this stream committing now has not yet moved the stream's pointer, so its
   // successor starts from the running pointer. Both pointers and both full flags are ready
   // before the choice, which keeps the commit out of the long paths.
-  assign bypass         = commit_now & (end_stream == stage.stream);
+  assign bypass         = store_now & (end_stream == stage.stream);
   assign from_committed = stage.first & ~bypass;
   assign address        = from_committed ? committed_selected[8:0] : write_pointer[8:0];
   assign pointer_next   = from_committed ? committed_selected + 10'd1 : write_pointer + 10'd1;
@@ -559,6 +561,7 @@
     end_long      <= ~short_now;
     end_corrected <= corrected_now;
     end_mismatch  <= mismatch_now;
+    end_crc_bad   <= (crc_next != 16'h0000);
     end_bytes     <= short_now ? 13'd4 : byte_total;
   end
 
@@ -566,6 +569,12 @@
   assign crc_failed = end_long & (crc != 16'h0000);
   assign commit_now = end_valid & end_keep;
 
+  // Under DROP_CRC a failed packet is counted as if stored, but nothing is committed, so the
+  // stream's next packet starts again at the dropped packet's first word. The drop takes the
+  // CRC's zero test from the packet end record, made from the value that the CRC register loads
+  // with the last word, because the CRC stands at the west edge and the commit in the east.
+  assign store_now  = commit_now & ~(end_long & end_crc_bad & core_config.drop_crc);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       commit            <= '0;
@@ -578,8 +587,8 @@
       length_mismatch   <= 1'b0;
     end else begin
       for (int s = 0; s < STREAMS; s++) begin
-        commit[s] <= commit_now & (end_stream == 3'(s));
-        if (commit_now & (end_stream == 3'(s))) committed_pointer[s] <= write_pointer;
+        commit[s] <= store_now & (end_stream == 3'(s));
+        if (store_now & (end_stream == 3'(s))) committed_pointer[s] <= write_pointer;
       end
       drop_ecc        <= end_valid & (end_outcome == OUTCOME_ECC);
       drop_oversize   <= end_valid & (end_outcome == OUTCOME_OVERSIZE);
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -61,7 +61,7 @@
 
   localparam int WEIGHTS_A = (STREAMS < 4) ? STREAMS : 4;
 
-  localparam logic [31:0] ID_VALUE       = 32'h504B_0002;
+  localparam logic [31:0] ID_VALUE       = 32'h504B_0003;
   localparam logic [31:0] CONTROL_RESET  = 32'h0000_130F;
   localparam logic [31:0] VC_MAP_RESET   = 32'h0000_0688;
   localparam logic [31:0] WEIGHT_A_RESET = 32'h0404_0404;
@@ -131,6 +131,7 @@
   logic [WEIGHTS_A-1:0][7:0] weight;
   logic [7:0]                tunnel_weight;
   logic                      drop_corrected;
+  logic                      drop_crc;
   logic [31:0]               control_value;
   logic [31:0]               weight_a_value;
   logic [31:0]               weight_b_value;
@@ -162,6 +163,7 @@
   logic [WEIGHTS_A-1:0][7:0] copy_weight;
   logic [7:0]                copy_tunnel_weight;
   logic                      copy_drop_corrected;
+  logic                      copy_drop_crc;
   logic [7:0]                weight_b_last;
   logic [7:0]                core_last;
   /* verilator lint_off UNUSEDSIGNAL */
@@ -265,8 +267,7 @@
     end
     weight_b_value[7:0]          = weight_b_last;
     weight_b_value[15:8]         = tunnel_weight;
-    // Bit 0 is the reserved DROP_CRC and reads zero.
-    ingress_value                = {30'd0, drop_corrected, 1'b0};
+    ingress_value                = {30'd0, drop_corrected, drop_crc};
   end
 
   assign control_written  = merge(control_value, axi_wdata, axi_wstrb);
@@ -345,10 +346,13 @@
   always_ff @(posedge register_clk[UPDATE_INGRESS]) begin
     if (!cfg_rst_n) begin
       drop_corrected <= 1'b0;
+      drop_crc       <= 1'b0;
     end else if (restore) begin
       drop_corrected <= copy_drop_corrected;
+      drop_crc       <= copy_drop_crc;
     end else begin
       drop_corrected <= ingress_written[1];
+      drop_crc       <= ingress_written[0];
     end
   end
 
@@ -461,12 +465,14 @@
   always_ff @(posedge copy_clk[UPDATE_INGRESS] or negedge core_rst_n) begin
     if (!core_rst_n) begin
       copy_drop_corrected <= 1'b0;
+      copy_drop_crc       <= 1'b0;
     end else begin
       copy_drop_corrected <= drop_corrected;
+      copy_drop_crc       <= drop_crc;
     end
   end
 
-  // Streams not built read as off, and the reserved DROP_CRC stays clear.
+  // Streams not built read as off
   always_comb begin
     core_config                = '0;
     core_config.stream_on      = MAX_STREAMS'(copy_stream_on);
@@ -479,6 +485,7 @@
     core_config.lane_enable    = copy_lane_enable;
     core_config.scramble       = copy_scramble;
     core_config.drop_corrected = copy_drop_corrected;
+    core_config.drop_crc       = copy_drop_crc;
   end
 
   // Status counters, core_clk
--- a/tb/packetizer_tb.sv
+++ b/tb/packetizer_tb.sv
@@ -5,7 +5,7 @@
 
   localparam int STREAMS = 3;
   // 0 the base revision, 1 packetizer_eco1, 2 packetizer_eco2
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
   localparam int TUNNEL = STREAMS;
   localparam int RING = 1 << 20;
   localparam int SEGMENT_LOG = 2048;
@@ -597,7 +597,8 @@
                                                    32'h04040404 & WEIGHT_A_MASK, 32'h04040404 & WEIGHT_B_MASK,
                                                    32'h00000000};
   localparam logic [31:0] REGISTER_MASK [0:5] = '{32'h00000000, CONTROL_ALL, 32'h00000FFF,
-                                                  WEIGHT_A_MASK, WEIGHT_B_MASK, 32'h00000002};
+                                                  WEIGHT_A_MASK, WEIGHT_B_MASK,
+                                                  (REVISION >= 2) ? 32'h00000003 : 32'h00000002};
 
   // channel v to stream v modulo STREAMS, so that every channel reaches a built stream
   localparam logic [31:0] VC_MAP_BUILT = {20'd0, 3'(3 % STREAMS), 3'(2 % STREAMS), 3'(1 % STREAMS), 3'd0};
@@ -876,6 +877,7 @@
   int unsigned em_need;
   int unsigned discarded_after_reset = 0;
   int unsigned accepted_packets = 0;
+  int unsigned crc_drops = 0;
 
   function automatic void count_event(input int index);
     expected_count[index] = expected_count[index] + 1;
@@ -930,6 +932,13 @@
       crc_bad = 1'b0;
       length = 4;
     end
+    // DROP_CRC: counted as if stored, but never committed
+    if (crc_bad && REVISION >= 2 && core_copy[5][0]) begin
+      count_event(C_CRC);
+      if (mismatch) count_event(C_MISMATCH);
+      crc_drops++;
+      return;
+    end
     e.id = source_packet.id;
     e.start = source_packet.start;
     e.length = length;
@@ -3877,6 +3886,7 @@
     config_write(ADDRESS_VC_MAP, VC_MAP_SWAP);
     config_write(ADDRESS_WEIGHT_A, 32'h0306_0205);
     config_write(ADDRESS_CONTROL, CONTROL_LAST_OFF);
+    if (REVISION >= 2) config_write(ADDRESS_INGRESS, 32'h0000_0001);
     traffic_on = 1'b1;
     cycles(1200);
     traffic_on = 1'b0;
@@ -3885,6 +3895,7 @@
     discarded = discarded_after_reset;
     core_reset_pulse(6);
     void'(queue_video(2'd1, 8, 200));
+    if (REVISION >= 2) void'(queue_long(2'd1, 6'h2C, 16'd90, -1, 1));
     traffic_on = 1'b1;
     cycles(2000);
     if (discarded_after_reset != discarded + 1) fail("the first packet after the core reset was not discarded");
@@ -3902,12 +3913,13 @@
   task automatic test_cfg_reset();
     logic [31:0] data;
     logic [1:0] response;
+    int unsigned drops;
     // settings that differ from the reset values
     quiet_write(ADDRESS_CONTROL, CONTROL_ALL & ~32'h1004, "cfg_reset setup");
     config_write(ADDRESS_VC_MAP, VC_MAP_SWAP);
     config_write(ADDRESS_WEIGHT_A, 32'h0203_0405);
     config_write(ADDRESS_WEIGHT_B, 32'h0000_0300);
-    config_write(ADDRESS_INGRESS, 32'h0000_0002);
+    config_write(ADDRESS_INGRESS, (REVISION >= 2) ? 32'h0000_0003 : 32'h0000_0002);
     traffic_on = 1'b1;
     command_traffic = 1'b1;
     cycles(1200);
@@ -3916,6 +3928,15 @@
     cfg_reset_pulse(6);
     cycles(800);
     check_registers("after cfg reset");
+    if (REVISION >= 2) begin
+      drops = crc_drops;
+      traffic_on = 1'b0;
+      wait_source_idle();
+      void'(queue_long(2'd0, 6'h2C, 16'd150, -1, 1));
+      wait_source_idle();
+      if (crc_drops != drops + 1) fail("bench: the failed packet after the cfg reset was not taken as dropped");
+      traffic_on = 1'b1;
+    end
 
     // a second pulse, with a read and a write presented in the first cycle after it ends
     hold_request = 1'b1;
@@ -4457,7 +4478,7 @@
 
     // corrected headers dropped on request, counted twice
     config_write(ADDRESS_INGRESS, 32'h0000_0003);
-    read_check(ADDRESS_INGRESS, 32'h0000_0002, "DROP_CRC is reserved");
+    read_check(ADDRESS_INGRESS, (REVISION >= 2) ? 32'h0000_0003 : 32'h0000_0002, "DROP_CRC and DROP_CORRECTED");
     for (int i = 0; i < 12 + spin; i++) void'(queue_long(2'(i % 4), 6'h2C, 16'(30 + i), -1, 0, (i % 2) ? 24'd1 << (2 * i) : 24'd0, 0));
     void'(queue_long(2'd0, 6'h2C, 16'd90, -1, 1));
     void'(queue_short(2'd1, 6'h05, rnd(), 4, 24'd1 << 20));
@@ -4465,6 +4486,84 @@
     config_write(ADDRESS_INGRESS, 32'h0000_0000);
     drain(30000, "DROP_CORRECTED");
     check_counters("DROP_CORRECTED");
+    if (REVISION >= 2) drop_crc_cases();
+  endtask
+
+  // ------------------------------------------------------------------
+  // DROP_CRC (ECO 2 revision)
+  // ------------------------------------------------------------------
+
+  // The bench's ingress model drops a failed packet by the core copy at its
+  // last word, so the bit is changed with the source held between packets,
+  // or well inside a long packet.
+  task automatic drop_crc_cases();
+    int unsigned line, drops;
+    int waited;
+
+    // a failed packet stored flagged just before the bit is set, then dropped
+    // ones, each followed by a good packet of its stream
+    void'(queue_long(2'd0, 6'h2C, 16'd120, -1, 1));
+    wait_source_idle();
+    cycles(20);
+    config_write(ADDRESS_INGRESS, 32'h0000_0001);
+    read_check(ADDRESS_INGRESS, 32'h0000_0001, "DROP_CRC set");
+    drops = crc_drops;
+    for (int i = 0; i < 6 + spin; i++) begin
+      void'(queue_long(2'(i % 4), 6'h2C, 16'(60 + 37 * i), -1, 1));
+      void'(queue_long(2'(i % 4), 6'h2C, 16'(50 + i)));
+    end
+    // length mismatch (100 bytes of WC 100, 8 short) and a corrected header, each with a failed CRC
+    void'(queue_long(2'd1, 6'h2C, 16'd100, 98, 1));
+    void'(queue_long(2'd2, 6'h2C, 16'd70, -1, 1, 24'd1 << 9));
+    // long packets too short to hold a CRC, then short packets, which carry none
+    void'(queue_long(2'd0, 6'h2C, 16'd40, 4));
+    void'(queue_long(2'd1, 6'h2C, 16'd0, 5));
+    for (int i = 0; i < 6 + spin; i++) void'(queue_short(2'(i % 4), 6'(i % 16), rnd()));
+    void'(queue_short(2'd2, 6'h02, rnd(), 8));
+    wait_source_idle();
+    if (crc_drops - drops != 10) fail($sformatf("bench: %0d packets dropped for their CRC, 10 meant", crc_drops - drops));
+    drain(30000, "DROP_CRC");
+    check_counters("DROP_CRC");
+
+    // a corrected header with a failed CRC under DROP_CORRECTED counts as an ECC drop
+    config_write(ADDRESS_INGRESS, 32'h0000_0003);
+    void'(queue_long(2'd0, 6'h2C, 16'd80, -1, 1, 24'd1 << 14));
+    void'(queue_long(2'd0, 6'h2C, 16'd80));
+    wait_source_idle();
+    config_write(ADDRESS_INGRESS, 32'h0000_0000);
+    drain(30000, "DROP_CRC and DROP_CORRECTED");
+    check_counters("DROP_CRC and DROP_CORRECTED");
+
+    // the bit set while a failed packet is received drops it at its commit
+    line = queue_long(2'd1, 6'h2C, 16'd2000, -1, 1);
+    void'(queue_long(2'd1, 6'h2C, 16'd300));
+    while (!(source_busy && source_packet.id == line && source_word >= 40)) @(posedge core_clk);
+    write_ok(ADDRESS_INGRESS, 32'h0000_0001);
+    if (!(source_busy && source_packet.id == line)) fail("bench: the failed packet ended before DROP_CRC was set");
+    wait_source_idle();
+    drain(30000, "DROP_CRC set in a packet");
+    check_counters("DROP_CRC set in a packet");
+
+    // A dropped packet of 512 words behind a full bank and full descriptor
+    // queue, with both lanes off: it must stall like a stored one and finish
+    // once the lanes drain the stream.
+    config_write(ADDRESS_CONTROL, core_copy[1] & ~32'h300);
+    for (int i = 0; i < 3 + spin; i++) void'(queue_long(2'd0, 6'h2C, 16'd1000));
+    for (int i = 0; i < 14 + spin; i++) void'(queue_short(2'd0, 6'(i % 16), rnd()));
+    line = queue_long(2'd0, 6'h2C, 16'd4088, -1, 1);
+    void'(queue_long(2'd0, 6'h2C, 16'd200));
+    waited = 0;
+    while (ready_low_run < 200 && waited < 6000) begin
+      cycles(10);
+      waited += 10;
+    end
+    if (ready_low_run < 200) fail("DROP_CRC: the source never stalled on the full stream");
+    write_ok(ADDRESS_CONTROL, core_copy[1] | 32'h300);
+    wait_source_idle();
+    drain(30000, "DROP_CRC full bank");
+    config_write(ADDRESS_INGRESS, 32'h0000_0000);
+    check_counters("DROP_CRC full bank");
+    $display("DROP_CRC: %0d packets dropped for their CRC", crc_drops);
   endtask
 
   // ------------------------------------------------------------------
@@ -5856,7 +5955,7 @@
             value[11:9] = 3'(range(0, STREAMS));
             config_write(ADDRESS_VC_MAP, value);
           end
-          3: config_write(ADDRESS_INGRESS, {30'd0, chance(30), 1'b0});
+          3: config_write(ADDRESS_INGRESS, {30'd0, chance(30), REVISION >= 2 && chance(30)});
           4: begin
             value = 32'd0;
             value[7:0] = 8'((STREAMS > 4) ? range(0, 8) : 0);
