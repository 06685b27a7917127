--- a/rtl/frame_scheduler.sv
+++ b/rtl/frame_scheduler.sv
@@ -153,6 +153,7 @@
   logic [SOURCES-1:0]                         credit_positive;
   logic [1:0][7:0]                            booked;
   logic [1:0]                                 request;
+  logic [2:0]                                 tunnel_wait;
 
   // frame cycle constants, registered with the cycle
   logic [7:0]                                 drain;
@@ -189,6 +190,8 @@
   // arbitration
   logic [1:0]                                 lane_asks;
   logic [SOURCES-1:0]                         eligible0;
+  logic [SOURCES-1:0]                         positive0;
+  logic                                       tunnel_forced;
   logic [SOURCES-1:0]                         eligible1;
   logic                                       any_positive0;
   logic                                       refill0;
@@ -425,7 +428,12 @@
       end
     end
 
-    assign won0 = winner0[source];
+    // a forced tunnel grant leaves the tunnel's credit as it was
+    if (source == TUNNEL) begin : g_forced
+      assign won0 = winner0[source] && !tunnel_forced;
+    end else begin : g_credit_win
+      assign won0 = winner0[source];
+    end
     assign won1 = winner1[source];
 
     // Selection by lane 0's outcome, then by lane 1's, which settles last.
@@ -503,10 +511,15 @@
   assign lane_asks[0] = request[0] && lane_room[0] && core_config.lane_enable[0] && config_valid;
   assign lane_asks[1] = request[1] && lane_room[1] && core_config.lane_enable[1] && config_valid;
 
-  assign eligible0 = lane_asks[0] ? head_ready : '0;
-  assign any_positive0 = |(eligible0 & credit_positive);
+  // A tunnel due after four frame ends is the only source lane 0 can take, and it counts as
+  // positive there, so lane 0 makes no refill. The term comes from registers alone.
+  assign tunnel_forced = tunnel_wait[2] && lane_asks[0] && head_ready[TUNNEL];
+  assign positive0 = credit_positive | (SOURCES'(tunnel_forced) << TUNNEL);
+
+  assign eligible0 = lane_asks[0] ? (head_ready & {1'b1, {STREAMS{!tunnel_forced}}}) : '0;
+  assign any_positive0 = |(eligible0 & positive0);
   assign refill0 = !any_positive0 && (eligible0 != '0);
-  assign winner0 = any_positive0 ? round_robin(eligible0 & credit_positive, pointer)
+  assign winner0 = any_positive0 ? round_robin(eligible0 & positive0, pointer)
                                  : round_robin(eligible0 & refill_positive, pointer);
   assign grant0 = (winner0 != '0);
 
@@ -638,6 +651,7 @@
       credit_positive <= '0;
       booked <= '0;
       request <= 2'b11;
+      tunnel_wait <= '0;
     end else begin
       cycle <= next_cycle;
       drain <= DRAIN[next_cycle];
@@ -656,6 +670,11 @@
       credit_positive <= next_credit_positive;
       booked <= next_booked;
       request <= next_request;
+      if (winner0[TUNNEL] || winner1[TUNNEL]) begin
+        tunnel_wait <= '0;
+      end else if (tunnel_valid && (cycle == 6'(FRAME_CYCLES - 1)) && !tunnel_wait[2]) begin
+        tunnel_wait <= tunnel_wait + 3'd1;
+      end
     end
   end
 
@@ -699,6 +718,7 @@
     credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
       (signed'(credit[source]) >= -67) && (signed'(credit[source]) <= 4095));
   end
+  tunnel_wait_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tunnel_wait <= 3'd4);
 `endif
 
 endmodule
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -61,7 +61,7 @@
 
   localparam int WEIGHTS_A = (STREAMS < 4) ? STREAMS : 4;
 
-  localparam logic [31:0] ID_VALUE       = 32'h504B_0001;
+  localparam logic [31:0] ID_VALUE       = 32'h504B_0002;
   localparam logic [31:0] CONTROL_RESET  = 32'h0000_130F;
   localparam logic [31:0] VC_MAP_RESET   = 32'h0000_0688;
   localparam logic [31:0] WEIGHT_A_RESET = 32'h0404_0404;
--- a/tb/packetizer_tb.sv
+++ b/tb/packetizer_tb.sv
@@ -4,6 +4,8 @@
 module packetizer_tb;
 
   localparam int STREAMS = 3;
+  // 0 the base revision, 1 packetizer_eco1, 2 packetizer_eco2
+  localparam int REVISION = 1;
   localparam int TUNNEL = STREAMS;
   localparam int RING = 1 << 20;
   localparam int SEGMENT_LOG = 2048;
@@ -591,7 +593,7 @@
   localparam logic [31:0] CONTROL_ALL = 32'h0000_1300 | STREAM_BITS;
   localparam logic [31:0] WEIGHT_A_MASK = (STREAMS >= 4) ? 32'hFFFF_FFFF : (32'd1 << (8 * STREAMS)) - 1;
   localparam logic [31:0] WEIGHT_B_MASK = (STREAMS >= 5) ? 32'h0000_FFFF : 32'h0000_FF00;
-  localparam logic [31:0] REGISTER_RESET [0:5] = '{32'h504B0001, CONTROL_ALL, 32'h00000688,
+  localparam logic [31:0] REGISTER_RESET [0:5] = '{32'h504B0001 + REVISION, CONTROL_ALL, 32'h00000688,
                                                    32'h04040404 & WEIGHT_A_MASK, 32'h04040404 & WEIGHT_B_MASK,
                                                    32'h00000000};
   localparam logic [31:0] REGISTER_MASK [0:5] = '{32'h00000000, CONTROL_ALL, 32'h00000FFF,
@@ -1738,6 +1740,13 @@
     drr_advance();
   endfunction
 
+  // segment headers and taken responses, for the tunnel wait cases
+  bit          wait_log_on = 1'b0;
+  int          wait_log_lane [$];
+  logic [31:0] wait_log_header [$];
+  int unsigned wait_log_start [$];
+  int unsigned wait_log_taken [$];
+
   // ------------------------------------------------------------------
   // Far end of both lanes
   // ------------------------------------------------------------------
@@ -1939,6 +1948,11 @@
       seen.first_byte = ps_first_byte[lane];
       ask_seen.push_back(seen);
     end
+    if (wait_log_on) begin
+      wait_log_lane.push_back(lane);
+      wait_log_header.push_back(h);
+      wait_log_start.push_back(ps_start[lane]);
+    end
     ps_length[lane] = int'(h[21:16]) + 1;
     ps_count[lane] = 0;
     ps_state[lane] = 2;
@@ -2710,6 +2724,7 @@
       w.reserved = 1'b0;
       response_expect.push_back(w);
       responses_accepted++;
+      if (wait_log_on) wait_log_taken.push_back(cyc);
       void'(bridge_queue.pop_front());
       bridge_offering = 1'b0;
     end
@@ -4453,6 +4468,257 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Tunnel wait limit (ECO revisions)
+  // ------------------------------------------------------------------
+
+  // The scheduler counts a frame end on the edge that ends its frame cycle
+  // 50, three edges before the edge that puts the next frame's first word on
+  // lane0_data. This gives the first such edge at or after the given one.
+  function automatic int unsigned counted_edge_from(input int unsigned from);
+    int unsigned phase;
+    phase = (from + 51 * 8 - fe_frame_start - 48) % 51;
+    return (phase == 0) ? from : from + 51 - phase;
+  endfunction
+
+  // Response taken into an empty queue at edge P: the tunnel is due from
+  // edge D, the fourth counted edge after P.
+  function automatic int unsigned due_edge(input int unsigned taken);
+    return counted_edge_from(taken + 1) + 3 * 51;
+  endfunction
+
+  task automatic inject_responses(input int count, input int unsigned due);
+    bridge_response_t r;
+    for (int i = 0; i < count + spin; i++) begin
+      bridge_sequence++;
+      r.data = {8'hB1, 8'(bridge_sequence >> 8), 8'(bridge_sequence), 8'h5A};
+      r.due = due;
+      bridge_queue.push_back(r);
+    end
+  endtask
+
+  function automatic void wait_log_clear();
+    wait_log_lane.delete();
+    wait_log_header.delete();
+    wait_log_start.delete();
+    wait_log_taken.delete();
+  endfunction
+
+  // index of the n-th tunnel header in the log that starts after the given edge, or -1
+  function automatic int tunnel_header_after(input int unsigned after, input int n);
+    foreach (wait_log_header[i])
+      if (wait_log_header[i][2:0] == 3'd7 && wait_log_start[i] > after) begin
+        if (n == 0) return i;
+        n--;
+      end
+    return -1;
+  endfunction
+
+  // Lane 0 headers that start at D + 12 or later may not come before the
+  // tunnel's forced header. A header before D + 8 is counted as granted on
+  // credit, although a forced grant at D with nothing booked on lane 0
+  // starts at D + 7; the ports cannot tell it from a grant on credit at
+  // D - 1, so such a try is retried.
+  function automatic bit tunnel_header_check(input int index, input int unsigned due, input string what);
+    int unsigned start;
+    start = wait_log_start[index];
+    if (wait_log_lane[index] != 0) return 1'b0;
+    foreach (wait_log_header[i])
+      if (wait_log_lane[i] == 0 && wait_log_start[i] >= due + 12 && wait_log_start[i] < start)
+        fail($sformatf("%s: lane 0 header %08h at D + %0d came before the tunnel's header at D + %0d", what,
+                       wait_log_header[i], int'(wait_log_start[i] - due), int'(start - due)));
+    return start >= due + 8;
+  endfunction
+
+  // the tunnel's credit is left at or below zero by a segment of eight responses
+  task automatic prime_tunnel(input string what);
+    int waited;
+    inject_responses(8, cyc);
+    waited = 0;
+    while ((bridge_queue.size() > 0 || bridge_offering || response_expect.size() > 0) && waited < 3000) begin
+      cycles(10);
+      waited += 10;
+    end
+    if (response_expect.size() > 0) fail($sformatf("%s: the eight priming responses did not arrive", what));
+  endtask
+
+  // One response taken so that the next cycle is frame cycle 50 (offset 1)
+  // or frame cycle 0 (offset 0). Tries again while the tunnel is granted on
+  // credit, which a refill of an idle tunnel allows.
+  // With early set, a try counts only when the forced header starts before
+  // D + 12, and no such try is reported but not failed (see the tries below).
+  task automatic tunnel_wait_case(input int unsigned offset, input int responses, input bit early, input int tries,
+                                  input bit prime, input string what);
+    int unsigned taken, due, latency, target;
+    int first, second, waited;
+    bit forced;
+    string how;
+    forced = 1'b0;
+    for (int attempt = 0; attempt < tries + spin && !forced; attempt++) begin
+      if (prime) prime_tunnel(what);
+      wait_log_clear();
+      wait_log_on = 1'b1;
+      // the bridge offers from the due edge on, and the response is taken on the next one
+      target = counted_edge_from(cyc + 20) - offset;
+      inject_responses(responses, target - 1);
+      waited = 0;
+      while ((wait_log_taken.size() < responses || tunnel_header_after(target - 1, responses > 8) < 0) && waited < 2000) begin
+        cycles(10);
+        waited += 10;
+      end
+      wait_log_on = 1'b0;
+      if (wait_log_taken.size() < responses || tunnel_header_after(target - 1, responses > 8) < 0) begin
+        fail($sformatf("%s: the tunnel's responses did not arrive", what));
+        return;
+      end
+      taken = wait_log_taken[0];
+      if (taken != target)
+        fail($sformatf("%s: bench: the response was taken at edge %0d, aimed at %0d", what, taken, target));
+      due = due_edge(taken);
+      first = tunnel_header_after(taken, 0);
+      latency = wait_log_start[first] - taken;
+      forced = tunnel_header_check(first, due, what);
+      how = forced ? "forced" : "on credit";
+      $display("%s: response taken at edge %0d, due after %0d cycles, tunnel header on lane %0d at D %0d, %0d cycles after it was taken, %s",
+               what, taken, due - taken, wait_log_lane[first], int'(wait_log_start[first]) - int'(due), latency, how);
+      if (forced && latency > 235) fail($sformatf("%s: response latency %0d cycles, above 235", what, latency));
+      if (forced && responses > 8) begin
+        if (wait_log_header[first][21:16] != 6'd31)
+          fail($sformatf("%s: the forced segment %08h does not carry eight responses", what, wait_log_header[first]));
+        second = tunnel_header_after(taken, 1);
+        latency = wait_log_start[second] - wait_log_taken[8];
+        $display("%s: ninth response taken at edge %0d, its segment on lane %0d %0d cycles later", what,
+                 wait_log_taken[8], wait_log_lane[second], latency);
+        if (latency > 459) fail($sformatf("%s: ninth response latency %0d cycles, above 459", what, latency));
+      end
+      if (early && wait_log_start[first] >= due + 12) forced = 1'b0;
+      cycles(20);
+    end
+    if (!forced && early) $display("%s: not reached, no forced header started before D + 12 in %0d tries", what, tries);
+    else if (!forced) fail($sformatf("%s: no forced grant in %0d tries", what, tries));
+  endtask
+
+  // Lane 0 off across the due edge and on again from D + 1, so that it asks
+  // with nothing booked and the forced header starts before D + 12. The
+  // CONTROL write reaches the scheduler five or six edges after the call.
+  // Behind the eight responses the next lane 0 header starts at D + 12 or
+  // later.
+  task automatic tunnel_empty_lane_case(input string what);
+    logic [1:0] response;
+    int unsigned taken, due, target;
+    int first, next, waited;
+    prime_tunnel(what);
+    wait_log_clear();
+    wait_log_on = 1'b1;
+    target = counted_edge_from(cyc + 20) - 1;
+    inject_responses(8, target - 1);
+    while (wait_log_taken.size() < 8 && cyc < target + 100) next_core_edge();
+    if (wait_log_taken.size() < 8) begin
+      wait_log_on = 1'b0;
+      fail($sformatf("%s: the eight responses were not taken", what));
+      return;
+    end
+    taken = wait_log_taken[0];
+    due = due_edge(taken);
+    config_write(ADDRESS_CONTROL, core_copy[1] & ~32'h100);
+    while (cyc < due - 4) next_core_edge();
+    // address and data together, no delay drawn
+    axi_write(ADDRESS_CONTROL, register_value[1] | 32'h100, 4'hF, response, 0);
+    if (response != 2'b00) fail($sformatf("%s: write to %03h answered %02b", what, ADDRESS_CONTROL, response));
+    waited = 0;
+    while (tunnel_header_after(taken, 0) < 0 && waited < 2000) begin
+      cycles(10);
+      waited += 10;
+    end
+    cycles(20);
+    wait_log_on = 1'b0;
+    first = tunnel_header_after(taken, 0);
+    if (first < 0) begin
+      fail($sformatf("%s: the tunnel's responses did not arrive", what));
+      return;
+    end
+    next = -1;
+    foreach (wait_log_header[i])
+      if (next < 0 && wait_log_lane[i] == 0 && wait_log_start[i] > wait_log_start[first]) next = i;
+    $display("%s: response taken at edge %0d, due after %0d cycles, tunnel header on lane %0d at D %0d, %0d cycles after it was taken, next lane 0 header at D %0d",
+             what, taken, due - taken, wait_log_lane[first], int'(wait_log_start[first]) - int'(due),
+             wait_log_start[first] - taken, (next < 0) ? -1 : int'(wait_log_start[next]) - int'(due));
+    if (!tunnel_header_check(first, due, what) || wait_log_start[first] >= due + 12)
+      fail($sformatf("%s: the tunnel's header did not start from D + 8 to D + 11", what));
+    if (wait_log_header[first][21:16] != 6'd31)
+      fail($sformatf("%s: the forced segment %08h does not carry eight responses", what, wait_log_header[first]));
+  endtask
+
+  task automatic test_tunnel_wait();
+    int unsigned taken, waited;
+    int first;
+    bit due_passed;
+    // three streams far ahead on credit, so that refills are rare, and the tunnel at weight 1
+    config_write(ADDRESS_WEIGHT_A, 32'h00FF_FFFF & WEIGHT_A_MASK);
+    config_write(ADDRESS_WEIGHT_B, (register_value[4] & ~32'hFF00) | 32'h0100);
+    fill_banks_then_enable();
+    cycles(100);
+
+    tunnel_wait_case(1, 1, 0, 4, 1, "tunnel wait, frame cycle 50");
+    tunnel_wait_case(0, 1, 0, 4, 1, "tunnel wait, frame cycle 0");
+    tunnel_wait_case(10, 9, 0, 4, 1, "tunnel wait, nine responses");
+
+    // A lane with 64-byte segments booked asks when a new header can just
+    // leave within 11 cycles, so a forced header starts at D + 12 or later.
+    // An earlier one needs lane 0 asking with little booked while the video
+    // sources stay positive, which these tries look for but seldom find.
+    tunnel_wait_case(1, 1, 1, 6, 1, "tunnel wait, header before D + 12");
+    tunnel_empty_lane_case("tunnel wait, lane 0 empty at D");
+
+    // stream 0 at weight 0 still draining its bank while the tunnel is forced
+    config_write(ADDRESS_WEIGHT_A, 32'h00FF_FF00 & WEIGHT_A_MASK);
+    tunnel_wait_case(0, 1, 0, 4, 1, "tunnel wait, stream 0 at weight 0");
+    config_write(ADDRESS_WEIGHT_A, 32'h00FF_FFFF & WEIGHT_A_MASK);
+
+    // Lane 0 off: nothing is forced, and lane 1 carries the tunnel on credit
+    // once a refill lifts it, which takes the tunnel past its due edge. The
+    // eight responses of that segment leave the tunnel's credit at or below
+    // zero, so a response taken next can only leave when it is due again.
+    // Each try primes the tunnel with lane 0 still on, because with it off
+    // the priming segment would also wait for a refill, which can take
+    // longer than the priming allows.
+    due_passed = 1'b0;
+    for (int attempt = 0; attempt < 4 + spin && !due_passed; attempt++) begin
+      prime_tunnel("tunnel wait, lane 0 off");
+      config_write(ADDRESS_CONTROL, core_copy[1] & ~32'h100);
+      wait_log_clear();
+      wait_log_on = 1'b1;
+      inject_responses(8, cyc);
+      waited = 0;
+      while (tunnel_header_after(0, 0) < 0 && waited < 12000) begin
+        cycles(10);
+        waited += 10;
+      end
+      wait_log_on = 1'b0;
+      config_write(ADDRESS_CONTROL, core_copy[1] | 32'h100);
+      first = tunnel_header_after(0, 0);
+      if (first < 0) begin
+        fail("tunnel wait, lane 0 off: the response never left");
+        break;
+      end
+      taken = wait_log_taken[0];
+      due_passed = wait_log_start[first] >= due_edge(taken);
+      $display("tunnel wait, lane 0 off: tunnel header on lane %0d %0d cycles after the response was taken, due after %0d",
+               wait_log_lane[first], wait_log_start[first] - taken, due_edge(taken) - taken);
+      if (wait_log_lane[first] != 1) fail("tunnel wait, lane 0 off: the tunnel segment left on lane 0");
+    end
+    if (!due_passed) fail("tunnel wait, lane 0 off: the tunnel was never due in four tries");
+
+    // lane 1's grant of a due tunnel ends its wait
+    tunnel_wait_case(1, 1, 0, 1, 0, "tunnel wait, after the lane 1 grant");
+
+    fill_on = 1'b0;
+    drain(40000, "tunnel wait");
+    config_write(ADDRESS_WEIGHT_A, 32'h0404_0404 & WEIGHT_A_MASK);
+    config_write(ADDRESS_WEIGHT_B, REGISTER_RESET[4]);
+    check_counters("tunnel wait");
+  endtask
+
+  // ------------------------------------------------------------------
   // stream_control
   // ------------------------------------------------------------------
 
@@ -4566,6 +4832,7 @@
     drain(40000, "shares");
     config_write(ADDRESS_WEIGHT_A, 32'h0404_0404);
     check_counters("stream_control end");
+    if (REVISION >= 1) test_tunnel_wait();
   endtask
 
   // ------------------------------------------------------------------
