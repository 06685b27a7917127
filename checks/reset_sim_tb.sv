`timescale 1ns/1ps

// Reset check bench: no control output is unknown once a reset is applied and released
module reset_sim_tb;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic bc_clk = 1'b0;

  // cfg_clk toggles on each core_clk rising edge in the same process, so both
  // rising edges fall in one time step.
  initial begin : core_and_cfg_clocks
    forever begin
      #6.25;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #6.25;
      core_clk = 1'b0;
    end
  end

  initial begin : back_channel_clock
    #3.1;
    forever begin
      bc_clk = 1'b1;
      #10.6665;
      bc_clk = 1'b0;
      #10.6665;
    end
  end

  // ports
  // The resets start unknown and fall after time zero. The synchronizers
  // sample them, so the block's resets are unknown until the second edge of
  // each clock, and the checks start well after that.
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        bc_rst_n;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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
  logic        axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic        tun_cmd_valid;
  logic [31:0] tun_cmd_data;
  logic        tun_cmd_ready = 1'b1;
  logic        tun_rsp_valid = 1'b0;
  logic [31:0] tun_rsp_data = '0;
  logic        tun_rsp_ready;

  packetizer dut (.*);

  // checks, mid-cycle
  bit check_controls = 1'b0;
  bit check_lanes = 1'b0;
  int checks = 0;
  int unknowns = 0;
  int lane_words = 0;
  string phase = "power-on";

  task automatic report_unknown(string name, logic [39:0] value);
    unknowns++;
    if (unknowns <= 20)
      $error("reset_sim: %s unknown at %t during %s (%h)", name, $realtime, phase, value);
  endtask

  always @(negedge core_clk) begin
    if (check_controls) begin
      checks++;
      if ($isunknown(csi_ready)) report_unknown("csi_ready", csi_ready);
      if ($isunknown(tun_cmd_valid)) report_unknown("tun_cmd_valid", tun_cmd_valid);
      if ($isunknown(tun_rsp_ready)) report_unknown("tun_rsp_ready", tun_rsp_ready);
    end
    if (check_lanes) begin
      checks++;
      if ($isunknown(lane0_data)) report_unknown("lane0_data", lane0_data);
      if ($isunknown(lane1_data)) report_unknown("lane1_data", lane1_data);
      if (lane0_data !== '0 && lane1_data !== '0) lane_words++;
    end
  end

  always @(negedge cfg_clk) begin
    if (check_controls) begin
      checks++;
      if ($isunknown(axi_awready)) report_unknown("axi_awready", axi_awready);
      if ($isunknown(axi_wready)) report_unknown("axi_wready", axi_wready);
      if ($isunknown(axi_bvalid)) report_unknown("axi_bvalid", axi_bvalid);
      if ($isunknown(axi_arready)) report_unknown("axi_arready", axi_arready);
      if ($isunknown(axi_rvalid)) report_unknown("axi_rvalid", axi_rvalid);
    end
  end

  // One frame after the first, which starts within 20 cycles of the core reset's release
  localparam int FIRST_FRAME_DONE = 20 + 51;

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #2;
  endtask

  task automatic lanes_after_first_frame();
    fork
      begin
        core_cycles(FIRST_FRAME_DONE);
        check_lanes = 1'b1;
      end
    join_none
  endtask

  // AXI traffic, bounded so that a dead port ends the run
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge cfg_clk);
    #1;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    while ((axi_awvalid || axi_wvalid) && waited < 32) begin
      @(posedge cfg_clk);
      if (axi_awready === 1'b1) axi_awvalid <= 1'b0;
      if (axi_wready === 1'b1) axi_wvalid <= 1'b0;
      waited++;
      #1;
    end
    while (axi_bvalid !== 1'b1 && waited < 32) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited >= 32) $error("reset_sim: no AXI write response for 0x%h", address);
    @(posedge cfg_clk);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited = 0;
    @(posedge cfg_clk);
    #1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (axi_arvalid && waited < 32) begin
      @(posedge cfg_clk);
      if (axi_arready === 1'b1) axi_arvalid <= 1'b0;
      waited++;
      #1;
    end
    while (axi_rvalid !== 1'b1 && waited < 32) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited >= 32) $error("reset_sim: no AXI read response for 0x%h", address);
    @(posedge cfg_clk);
    #1;
    axi_arvalid = 1'b0;
  endtask

  initial begin
    // power-on: every reset held for well over four cycles of its clock
    $timeformat(-9, 1, " ns", 0);
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    bc_rst_n = 1'b0;
    core_cycles(8);
    check_controls = 1'b1;
    core_cycles(16);
    #0.7 bc_rst_n = 1'b1;
    #1.1 cfg_rst_n = 1'b1;
    #1.3 core_rst_n = 1'b1;
    lanes_after_first_frame();
    core_cycles(FIRST_FRAME_DONE + 60);
    phase = "traffic";
    axi_write(12'h00C, 32'h02020202);
    axi_read(12'h000);
    axi_read(12'h004);
    core_cycles(20);

    // core reset alone
    phase = "core reset";
    check_lanes = 1'b0;
    #3.3 core_rst_n = 1'b0;
    core_cycles(8);
    #1.9 core_rst_n = 1'b1;
    lanes_after_first_frame();
    core_cycles(FIRST_FRAME_DONE + 60);

    // cfg reset alone
    phase = "cfg reset";
    #2.3 cfg_rst_n = 1'b0;
    core_cycles(12);
    #1.7 cfg_rst_n = 1'b1;
    core_cycles(60);
    axi_read(12'h004);
    core_cycles(20);

    // bc reset alone
    phase = "bc reset";
    #4.1 bc_rst_n = 1'b0;
    core_cycles(10);
    #2.9 bc_rst_n = 1'b1;
    core_cycles(80);

    // Lanes that never leave zero would pass the lane check unseen.
    if (lane_words == 0) $error("reset_sim: the lanes sent no frame");
    $display("reset_sim: %0d checks, %0d unknown, %0d lane words", checks, unknowns, lane_words);
    if (unknowns == 0 && lane_words > 0) $display("reset_sim: PASS");
    $finish;
  end

endmodule
