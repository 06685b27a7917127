// AXI4-Lite slave with the configuration registers, their core_clk copy and the status counters.
// The slave and the registers run on cfg_clk with a synchronous reset. A write raises an
// update or clear event for one cfg_clk cycle, and the core side acts on it at its first
// core_clk edge only, so each write loads the core copy or clears a counter exactly once.
// Counters count in core_clk and are read directly, since cfg_clk is core_clk divided by two.
module register_file
  import packetizer_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // AXI4-Lite, cfg_clk; address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  output logic [1:0]             axi_bresp,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,

  // configuration copy, core_clk
  output config_t                core_config,
  output logic                   config_valid,

  // counter events, core_clk; streams not built have none
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MAX_STREAMS-1:0] packet_committed,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   drop_ecc,
  input  logic                   drop_oversize,
  input  logic                   drop_stream_off,
  input  logic                   crc_error,
  input  logic                   ecc_corrected,
  input  logic                   length_mismatch,
  input  logic                   tunnel_reserved_drop,
  input  logic [1:0]             segment_granted,

  // back-channel counters, core_clk
  input  logic [15:0]            bc_crc_errors,
  input  logic [15:0]            bc_command_drops
);

  localparam int WEIGHTS_A = (STREAMS < 4) ? STREAMS : 4;

  localparam logic [31:0] ID_VALUE       = 32'h504B_0001;
  localparam logic [31:0] CONTROL_RESET  = 32'h0000_130F;
  localparam logic [31:0] VC_MAP_RESET   = 32'h0000_0688;
  localparam logic [31:0] WEIGHT_A_RESET = 32'h0404_0404;
  localparam logic [31:0] WEIGHT_B_RESET = 32'h0000_0400;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID       = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL  = 10'h001;
  localparam logic [9:0] ADDRESS_VC_MAP   = 10'h002;
  localparam logic [9:0] ADDRESS_WEIGHT_A = 10'h003;
  localparam logic [9:0] ADDRESS_WEIGHT_B = 10'h004;
  localparam logic [9:0] ADDRESS_INGRESS  = 10'h005;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h040;

  // Counter slots from 0x100 to 0x17C, one word each, of which 0x100 to 0x148 are used
  localparam int SLOTS          = 32;
  localparam int SLOT_DROP_ECC  = 8;
  localparam int SLOT_BC_CRC    = 14;
  localparam int SLOT_BC_DROPS  = 15;

  localparam logic [SLOTS-1:0] SLOT_MAPPED   = 32'h0007_FF00 | 32'((1 << STREAMS) - 1);
  localparam logic [SLOTS-1:0] SLOT_COUNTING = SLOT_MAPPED & ~(32'(1) << SLOT_BC_CRC) & ~(32'(1) << SLOT_BC_DROPS);

  // Configuration update events, one per writable register
  localparam int UPDATE_CONTROL  = 0;
  localparam int UPDATE_VC_MAP   = 1;
  localparam int UPDATE_WEIGHT_A = 2;
  localparam int UPDATE_WEIGHT_B = 3;
  localparam int UPDATE_INGRESS  = 4;
  localparam int UPDATES         = 5;

  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data,
                                        input logic [3:0] strobe);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
    return value;
  endfunction

  // Write channel
  logic [9:0]  write_word;
  logic        write_ready;
  logic        write_take;
  logic        write_done;
  logic        write_mapped;
  logic        response_valid;
  logic        write_error;

  // Read channel
  logic [9:0]  read_word;
  logic        read_ready;
  logic        read_take;
  logic        read_done;
  logic        read_valid;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [15:0] counter_read;
  logic [31:0] read_data;
  logic        read_error;

  // Configuration registers, cfg_clk
  logic [STREAMS-1:0]        stream_enable;
  logic [1:0]                lane_enable;
  logic                      scramble;
  logic [3:0][2:0]           vc_map;
  logic [WEIGHTS_A-1:0][7:0] weight;
  logic [7:0]                tunnel_weight;
  logic                      drop_corrected;
  logic [31:0]               control_value;
  logic [31:0]               weight_a_value;
  logic [31:0]               weight_b_value;
  logic [31:0]               ingress_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]               control_written;
  logic [31:0]               vc_map_written;
  logic [31:0]               weight_a_written;
  logic [31:0]               weight_b_written;
  logic [31:0]               ingress_written;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [UPDATES-1:0]        register_write;
  logic [UPDATES-1:0]        register_clk;
  logic [UPDATES-1:0]        update_event;
  logic [SLOTS-1:0]          clear_event;
  logic                      cfg_running;
  logic                      restore;

  // Core side
  logic                      event_seen;
  logic                      event_first;
  logic                      reload;
  logic [UPDATES-1:0]        copy_load;
  logic [UPDATES-1:0]        copy_clk;
  logic [STREAMS-1:0]        copy_stream_on;
  logic [1:0]                copy_lane_enable;
  logic                      copy_scramble;
  logic [3:0][2:0]           copy_vc_map;
  logic [WEIGHTS_A-1:0][7:0] copy_weight;
  logic [7:0]                copy_tunnel_weight;
  logic                      copy_drop_corrected;
  logic [7:0]                weight_b_last;
  logic [7:0]                core_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0]          count_event;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0][15:0]    counter_value;

  // AXI write: ready rises once address and data are both offered, so both are taken on one edge
  assign write_word = axi_awaddr[11:2];
  assign write_take = write_ready & axi_awvalid & axi_wvalid;

  always_comb begin
    write_mapped = 1'b0;
    if (write_word <= ADDRESS_INGRESS) begin
      write_mapped = 1'b1;
    end else if (write_word[9:5] == ADDRESS_COUNTERS[9:5]) begin
      write_mapped = SLOT_MAPPED[write_word[4:0]];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready    <= 1'b0;
      write_done     <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      write_ready    <= ~write_ready & ~write_done & ~response_valid & axi_awvalid & axi_wvalid;
      write_done     <= write_take;
      response_valid <= write_done | (response_valid & ~axi_bready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_take) write_error <= ~write_mapped;
  end

  // AXI read: the value is sampled on the address edge, before any write on that edge
  assign read_word = axi_araddr[11:2];
  assign read_take = read_ready & axi_arvalid;

  // Counters come through their own 32-way select, so they skip the register decode.
  assign counter_read = counter_value[read_word[4:0]];

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_word)
      ADDRESS_ID:       read_value = ID_VALUE;
      ADDRESS_CONTROL:  read_value = control_value;
      ADDRESS_VC_MAP:   read_value = {20'd0, vc_map};
      ADDRESS_WEIGHT_A: read_value = weight_a_value;
      ADDRESS_WEIGHT_B: read_value = weight_b_value;
      ADDRESS_INGRESS:  read_value = ingress_value;
      default:          read_mapped = 1'b0;
    endcase
    if (read_word[9:5] == ADDRESS_COUNTERS[9:5]) begin
      read_value  = {16'd0, counter_read};
      read_mapped = SLOT_MAPPED[read_word[4:0]];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_ready <= 1'b0;
      read_done  <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_ready <= ~read_take & ~read_done & ~(read_valid & ~axi_rready);
      read_done  <= read_take;
      read_valid <= read_done | (read_valid & ~axi_rready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_take) begin
      read_data     <= read_value;
      read_error    <= ~read_mapped;
    end
  end

  // Handshake outputs are held low through the reset itself, not only from the next edge.
  assign axi_awready = write_ready & cfg_rst_n;
  assign axi_wready  = write_ready & cfg_rst_n;
  assign axi_bvalid  = response_valid & cfg_rst_n;
  assign axi_bresp   = {write_error, 1'b0};
  assign axi_arready = read_ready & cfg_rst_n;
  assign axi_rvalid  = read_valid & cfg_rst_n;
  assign axi_rdata   = read_data;
  assign axi_rresp   = {read_error, 1'b0};

  // Register images
  always_comb begin
    control_value                = '0;
    control_value[STREAMS-1:0]   = stream_enable;
    control_value[9:8]           = lane_enable;
    control_value[12]            = scramble;
    weight_a_value               = '0;
    weight_b_value               = '0;
    for (int s = 0; s < WEIGHTS_A; s++) begin
      weight_a_value[8*s +: 8] = weight[s];
    end
    weight_b_value[7:0]          = weight_b_last;
    weight_b_value[15:8]         = tunnel_weight;
    // Bit 0 is the reserved DROP_CRC and reads zero.
    ingress_value                = {30'd0, drop_corrected, 1'b0};
  end

  assign control_written  = merge(control_value, axi_wdata, axi_wstrb);
  assign vc_map_written   = merge({20'd0, vc_map}, axi_wdata, axi_wstrb);
  assign weight_a_written = merge(weight_a_value, axi_wdata, axi_wstrb);
  assign weight_b_written = merge(weight_b_value, axi_wdata, axi_wstrb);
  assign ingress_written  = merge(ingress_value, axi_wdata, axi_wstrb);

  // When a cfg reset alone ends, the registers take back the settings in use from the core copy.
  assign restore = cfg_rst_n & ~cfg_running & config_valid;

  // Configuration registers, one clock gate each; the gate opens in reset for the synchronous reset
  assign register_write[UPDATE_CONTROL]  = write_take & (write_word == ADDRESS_CONTROL);
  assign register_write[UPDATE_VC_MAP]   = write_take & (write_word == ADDRESS_VC_MAP);
  assign register_write[UPDATE_WEIGHT_A] = write_take & (write_word == ADDRESS_WEIGHT_A);
  assign register_write[UPDATE_WEIGHT_B] = write_take & (write_word == ADDRESS_WEIGHT_B);
  assign register_write[UPDATE_INGRESS]  = write_take & (write_word == ADDRESS_INGRESS);

  for (genvar r = 0; r < UPDATES; r++) begin : g_register_gate
    clock_gate u_gate (
      .clk         (cfg_clk),
      .enable      (register_write[r] | restore | ~cfg_rst_n),
      .test_enable (scan_en),
      .gated_clk   (register_clk[r])
    );
  end

  always_ff @(posedge register_clk[UPDATE_CONTROL]) begin
    if (!cfg_rst_n) begin
      stream_enable <= CONTROL_RESET[STREAMS-1:0];
      lane_enable   <= CONTROL_RESET[9:8];
      scramble      <= CONTROL_RESET[12];
    end else if (restore) begin
      stream_enable <= copy_stream_on;
      lane_enable   <= copy_lane_enable;
      scramble      <= copy_scramble;
    end else begin
      stream_enable <= control_written[STREAMS-1:0];
      lane_enable   <= control_written[9:8];
      scramble      <= control_written[12];
    end
  end

  always_ff @(posedge register_clk[UPDATE_VC_MAP]) begin
    if (!cfg_rst_n) begin
      vc_map <= VC_MAP_RESET[11:0];
    end else if (restore) begin
      vc_map <= copy_vc_map;
    end else begin
      vc_map <= vc_map_written[11:0];
    end
  end

  always_ff @(posedge register_clk[UPDATE_WEIGHT_A]) begin
    for (int s = 0; s < WEIGHTS_A; s++) begin
      if (!cfg_rst_n) begin
        weight[s] <= WEIGHT_A_RESET[8*s +: 8];
      end else if (restore) begin
        weight[s] <= copy_weight[s];
      end else begin
        weight[s] <= weight_a_written[8*s +: 8];
      end
    end
  end

  always_ff @(posedge register_clk[UPDATE_WEIGHT_B]) begin
    if (!cfg_rst_n) begin
      tunnel_weight <= WEIGHT_B_RESET[15:8];
    end else if (restore) begin
      tunnel_weight <= copy_tunnel_weight;
    end else begin
      tunnel_weight <= weight_b_written[15:8];
    end
  end

  always_ff @(posedge register_clk[UPDATE_INGRESS]) begin
    if (!cfg_rst_n) begin
      drop_corrected <= 1'b0;
    end else if (restore) begin
      drop_corrected <= copy_drop_corrected;
    end else begin
      drop_corrected <= ingress_written[1];
    end
  end

  // Events towards the core side, high for one cfg_clk cycle
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      update_event <= '0;
      cfg_running  <= 1'b0;
    end else begin
      update_event <= register_write;
      cfg_running <= 1'b1;
    end
  end

  // Core side: an event is seen on two core_clk edges and acts on the first
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_seen   <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      event_seen   <= |{update_event, clear_event};
      config_valid <= config_valid | cfg_running;
    end
  end

  assign event_first = ~event_seen;
  assign reload      = ~config_valid & cfg_running;

  // Core copy, reset only by the core reset. It resets to the registers' reset values, because
  // the framers take the scrambler setting at the first frame, which can come before the reload.
  // The gates also open in reset, so that a simulation that starts with the reset already low
  // still gives the copy its reset values.
  for (genvar r = 0; r < UPDATES; r++) begin : g_copy_gate
    assign copy_load[r] = (update_event[r] & event_first) | reload;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (copy_load[r] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[r])
    );
  end

  always_ff @(posedge copy_clk[UPDATE_CONTROL] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_stream_on   <= CONTROL_RESET[STREAMS-1:0];
      copy_lane_enable <= CONTROL_RESET[9:8];
      copy_scramble    <= CONTROL_RESET[12];
    end else begin
      copy_stream_on   <= stream_enable;
      copy_lane_enable <= lane_enable;
      copy_scramble    <= scramble;
    end
  end

  always_ff @(posedge copy_clk[UPDATE_VC_MAP] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_vc_map <= VC_MAP_RESET[11:0];
    end else begin
      copy_vc_map <= vc_map;
    end
  end

  always_ff @(posedge copy_clk[UPDATE_WEIGHT_A] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_weight <= WEIGHT_A_RESET[8*WEIGHTS_A-1:0];
    end else begin
      copy_weight <= weight;
    end
  end

  always_ff @(posedge copy_clk[UPDATE_WEIGHT_B] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_tunnel_weight <= WEIGHT_B_RESET[15:8];
    end else begin
      copy_tunnel_weight <= tunnel_weight;
    end
  end

  // Weight of stream 4, in WEIGHT_B when it is built
  if (STREAMS > 4) begin : g_last_weight
    logic [7:0] last_weight;
    logic [7:0] copy_last_weight;

    always_ff @(posedge register_clk[UPDATE_WEIGHT_B]) begin
      if (!cfg_rst_n) begin
        last_weight <= WEIGHT_B_RESET[7:0];
      end else if (restore) begin
        last_weight <= copy_last_weight;
      end else begin
        last_weight <= weight_b_written[7:0];
      end
    end

    always_ff @(posedge copy_clk[UPDATE_WEIGHT_B] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        copy_last_weight <= WEIGHT_B_RESET[7:0];
      end else begin
        copy_last_weight <= last_weight;
      end
    end

    assign weight_b_last  = last_weight;
    assign core_last      = copy_last_weight;
  end else begin : g_no_last_weight
    assign weight_b_last  = '0;
    assign core_last      = '0;
  end

  always_ff @(posedge copy_clk[UPDATE_INGRESS] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_drop_corrected <= 1'b0;
    end else begin
      copy_drop_corrected <= drop_corrected;
    end
  end

  // Streams not built read as off, and the reserved DROP_CRC stays clear.
  always_comb begin
    core_config                = '0;
    core_config.stream_on      = MAX_STREAMS'(copy_stream_on);
    core_config.vc_map         = copy_vc_map;
    for (int s = 0; s < WEIGHTS_A; s++) begin
      core_config.weight[s] = copy_weight[s];
    end
    core_config.weight[4]      = core_last;
    core_config.tunnel_weight  = copy_tunnel_weight;
    core_config.lane_enable    = copy_lane_enable;
    core_config.scramble       = copy_scramble;
    core_config.drop_corrected = copy_drop_corrected;
  end

  // Status counters, core_clk
  always_comb begin
    count_event                       = '0;
    count_event[STREAMS-1:0]          = packet_committed[STREAMS-1:0];
    count_event[SLOT_DROP_ECC]        = drop_ecc;
    count_event[SLOT_DROP_ECC + 1]    = drop_oversize;
    count_event[SLOT_DROP_ECC + 2]    = drop_stream_off;
    count_event[SLOT_DROP_ECC + 3]    = crc_error;
    count_event[SLOT_DROP_ECC + 4]    = ecc_corrected;
    count_event[SLOT_DROP_ECC + 5]    = length_mismatch;
    count_event[SLOT_BC_DROPS + 1]    = tunnel_reserved_drop;
    count_event[SLOT_BC_DROPS + 3 -: 2] = segment_granted;
  end

  // A counter's clear event is raised in cfg_clk like the update events.
  for (genvar k = 0; k < SLOTS; k++) begin : g_counter
    if (SLOT_COUNTING[k]) begin : g_count
      logic        clear_flag;
      logic        clear;
      logic        counter_clk;
      logic [15:0] count;

      always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
          clear_flag <= 1'b0;
        end else begin
          clear_flag <= write_take & (write_word[9:5] == ADDRESS_COUNTERS[9:5]) & (write_word[4:0] == 5'(k));
        end
      end

      assign clear_event[k] = clear_flag;
      assign clear          = clear_flag & event_first;

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (clear | count_event[k] | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      // A clear in the cycle of an event leaves the event counted.
      always_ff @(posedge counter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          count <= '0;
        end else begin
          count <= (clear ? 16'd0 : count) + 16'(count_event[k]);
        end
      end

      assign counter_value[k] = count;
    end else if (k == SLOT_BC_CRC) begin : g_bc_crc
      assign clear_event[k]   = 1'b0;
      assign counter_value[k] = bc_crc_errors;
    end else if (k == SLOT_BC_DROPS) begin : g_bc_drops
      assign clear_event[k]   = 1'b0;
      assign counter_value[k] = bc_command_drops;
    end else begin : g_unmapped
      assign clear_event[k]   = 1'b0;
      assign counter_value[k] = '0;
    end
  end

endmodule
