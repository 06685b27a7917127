// Video link packetizer, one flat level: ingress, stream banks, scheduler, two framed lanes,
// back channel, bridge tunnel and register file.

// The bc_rst_n port resets the back-channel receiver and is also sampled by the command
// FIFO's flush synchronizer in core_clk.
/* verilator lint_off SYNCASYNCNET */
module packetizer
  import packetizer_pkg::*;
#(
  parameter int STREAMS = 3
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        bc_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        bc_rst_n,

  // test controls
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // CSI-2 ingress, west edge
  input  logic [63:0] csi_data,
  input  logic [7:0]  csi_keep,
  input  logic        csi_last,
  input  logic        csi_valid,
  output logic        csi_ready,

  // PHY lanes, east edge
  output logic [39:0] lane0_data,
  output logic [39:0] lane1_data,

  // back channel, east edge
  input  logic [3:0]  bc_rx_data,
  input  logic        bc_rx_valid,

  // AXI4-Lite, south edge
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // bridge tunnel, south edge
  output logic        tun_cmd_valid,
  output logic [31:0] tun_cmd_data,
  input  logic        tun_cmd_ready,
  input  logic        tun_rsp_valid,
  input  logic [31:0] tun_rsp_data,
  output logic        tun_rsp_ready
);

  // Synchronized resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic bc_reset_n;
  logic bc_fifo_reset_n;
  logic bc_receiver_rst_n;

  // Configuration
  config_t core_config;
  logic    config_valid;

  // Ingress to the stream buffers
  logic [STREAMS-1:0]                   bank_write;
  logic [8:0]                           bank_write_address;
  logic [63:0]                          bank_write_data;
  logic [STREAMS-1:0]                   commit;
  logic [POINTER_BITS-1:0]              commit_pointer;
  descriptor_t                          commit_descriptor;
  logic [STREAMS-1:0][POINTER_BITS-1:0] read_pointer;
  logic [STREAMS-1:0]                   descriptor_room;

  // Counter events
  logic [MAX_STREAMS-1:0] packet_committed;
  logic                   drop_ecc;
  logic                   drop_oversize;
  logic                   drop_stream_off;
  logic                   crc_error;
  logic                   ecc_corrected;
  logic                   length_mismatch;
  logic                   tunnel_reserved_drop;
  logic [15:0]            bc_crc_errors;
  logic [15:0]            bc_command_drops;

  // Stream buffers and tunnel to the scheduler
  logic [STREAMS-1:0][1:0]       stream_valid;
  logic [STREAMS-1:0][1:0]       stream_ready;
  logic [STREAMS-1:0][1:0][31:0] stream_header;
  logic [STREAMS-1:0][1:0][3:0]  stream_slot;
  logic [STREAMS-1:0][1:0]       stream_grant;
  logic                          tunnel_valid;
  logic [1:0]                    tunnel_ready;
  logic [31:0]                   tunnel_header;
  logic [3:0]                    tunnel_slot;
  logic [1:0]                    tunnel_grant;

  // Scheduler to the framers
  logic [5:0]       frame_cycle;
  logic [1:0]       segment_granted;
  logic [1:0][31:0] granted_header;
  logic [1:0][3:0]  granted_slot;
  logic [1:0]       lane_room;

  // Framers, stream mux and read-ahead ports
  logic [1:0]                    fetch_read;
  logic [1:0][2:0]               fetch_source;
  logic [1:0][3:0]               fetch_slot;
  logic [1:0][63:0]              fetch_word;
  logic [STREAMS-1:0][1:0]       stream_read;
  logic [1:0][3:0]               read_slot;
  logic [STREAMS-1:0][1:0][63:0] stream_word;
  logic [1:0]                    tunnel_read;
  logic [1:0][63:0]              tunnel_word;
  logic [1:0][39:0]              lane_data;

  // Back channel to the tunnel and the frame headers
  logic        command_valid;
  logic [31:0] command_data;
  logic        command_pop;
  logic [3:0]  commands_written;
  logic [3:0]  commands_read;

  // Reset synchronizers. The command FIFO's write side takes the core reset in bc_clk, and the
  // back-channel receiver takes either reset, so that no frame runs across a core reset.
  assign bc_receiver_rst_n = bc_rst_n & core_rst_n;

  reset_synchronizer u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  reset_synchronizer u_cfg_reset (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (cfg_reset_n)
  );

  reset_synchronizer u_bc_reset (
    .clk         (bc_clk),
    .async_rst_n (bc_receiver_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (bc_reset_n)
  );

  reset_synchronizer u_bc_fifo_reset (
    .clk         (bc_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (bc_fifo_reset_n)
  );

  // Registers
  register_file #(
    .STREAMS (STREAMS)
  ) u_register_file (
    .cfg_clk              (cfg_clk),
    .cfg_rst_n            (cfg_reset_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .scan_en              (scan_en),
    .axi_awaddr           (axi_awaddr),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_bresp            (axi_bresp),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_araddr           (axi_araddr),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .core_config          (core_config),
    .config_valid         (config_valid),
    .packet_committed     (packet_committed),
    .drop_ecc             (drop_ecc),
    .drop_oversize        (drop_oversize),
    .drop_stream_off      (drop_stream_off),
    .crc_error            (crc_error),
    .ecc_corrected        (ecc_corrected),
    .length_mismatch      (length_mismatch),
    .tunnel_reserved_drop (tunnel_reserved_drop),
    .segment_granted      (segment_granted),
    .bc_crc_errors        (bc_crc_errors),
    .bc_command_drops     (bc_command_drops)
  );

  // Ingress
  ingress #(
    .STREAMS (STREAMS)
  ) u_ingress (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .csi_data           (csi_data),
    .csi_keep           (csi_keep),
    .csi_last           (csi_last),
    .csi_valid          (csi_valid),
    .csi_ready          (csi_ready),
    .core_config        (core_config),
    .config_valid       (config_valid),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .commit             (commit),
    .commit_pointer     (commit_pointer),
    .commit_descriptor  (commit_descriptor),
    .read_pointer       (read_pointer),
    .descriptor_room    (descriptor_room),
    .packet_committed   (packet_committed),
    .drop_ecc           (drop_ecc),
    .drop_oversize      (drop_oversize),
    .drop_stream_off    (drop_stream_off),
    .crc_error          (crc_error),
    .ecc_corrected      (ecc_corrected),
    .length_mismatch    (length_mismatch)
  );

  // Stream banks
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    stream_buffer u_stream_buffer (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .bank_write         (bank_write[s]),
      .bank_write_address (bank_write_address),
      .bank_write_data    (bank_write_data),
      .commit             (commit[s]),
      .commit_pointer     (commit_pointer),
      .commit_descriptor  (commit_descriptor),
      .read_pointer       (read_pointer[s]),
      .descriptor_room    (descriptor_room[s]),
      .segment_valid      (stream_valid[s]),
      .segment_ready      (stream_ready[s]),
      .segment_header     (stream_header[s]),
      .segment_slot       (stream_slot[s]),
      .segment_grant      (stream_grant[s]),
      .lane_read          (stream_read[s]),
      .lane_slot          (read_slot),
      .lane_word          (stream_word[s])
    );
  end

  // Scheduler
  frame_scheduler #(
    .STREAMS (STREAMS)
  ) u_frame_scheduler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .core_config     (core_config),
    .config_valid    (config_valid),
    .stream_valid    (stream_valid),
    .stream_ready    (stream_ready),
    .stream_header   (stream_header),
    .stream_slot     (stream_slot),
    .stream_grant    (stream_grant),
    .tunnel_valid    (tunnel_valid),
    .tunnel_ready    (tunnel_ready),
    .tunnel_header   (tunnel_header),
    .tunnel_slot     (tunnel_slot),
    .tunnel_grant    (tunnel_grant),
    .lane_room       (lane_room),
    .frame_cycle     (frame_cycle),
    .segment_granted (segment_granted),
    .granted_header  (granted_header),
    .granted_slot    (granted_slot)
  );

  // Word fetch for both lanes
  stream_mux #(
    .STREAMS (STREAMS)
  ) u_stream_mux (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .fetch_read   (fetch_read),
    .fetch_source (fetch_source),
    .fetch_slot   (fetch_slot),
    .fetch_word   (fetch_word),
    .stream_read  (stream_read),
    .read_slot    (read_slot),
    .stream_word  (stream_word),
    .tunnel_read  (tunnel_read),
    .tunnel_word  (tunnel_word)
  );

  // Lanes
  for (genvar l = 0; l < 2; l++) begin : g_lane
    framer #(
      .LANE (l)
    ) u_framer (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .core_config      (core_config),
      .commands_read    (commands_read),
      .commands_written (commands_written),
      .frame_cycle      (frame_cycle),
      .segment_granted  (segment_granted[l]),
      .granted_header   (granted_header[l]),
      .granted_slot     (granted_slot[l]),
      .segment_room     (lane_room[l]),
      .fetch_read       (fetch_read[l]),
      .fetch_source     (fetch_source[l]),
      .fetch_slot       (fetch_slot[l]),
      .fetch_word       (fetch_word[l]),
      .lane_data        (lane_data[l])
    );
  end

  assign lane0_data = lane_data[0];
  assign lane1_data = lane_data[1];

  // Bridge tunnel
  tunnel u_tunnel (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .tun_cmd_valid        (tun_cmd_valid),
    .tun_cmd_data         (tun_cmd_data),
    .tun_cmd_ready        (tun_cmd_ready),
    .tun_rsp_valid        (tun_rsp_valid),
    .tun_rsp_data         (tun_rsp_data),
    .tun_rsp_ready        (tun_rsp_ready),
    .command_valid        (command_valid),
    .command_data         (command_data),
    .command_pop          (command_pop),
    .tunnel_reserved_drop (tunnel_reserved_drop),
    .segment_valid        (tunnel_valid),
    .segment_ready        (tunnel_ready),
    .segment_header       (tunnel_header),
    .segment_slot         (tunnel_slot),
    .segment_grant        (tunnel_grant),
    .lane_read            (tunnel_read),
    .lane_slot            (read_slot),
    .lane_word            (tunnel_word)
  );

  // Back channel
  back_channel u_back_channel (
    .bc_clk           (bc_clk),
    .bc_rst_n         (bc_reset_n),
    .bc_fifo_rst_n    (bc_fifo_reset_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .bc_rst_raw_n     (bc_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bc_rx_data       (bc_rx_data),
    .bc_rx_valid      (bc_rx_valid),
    .command_valid    (command_valid),
    .command_data     (command_data),
    .command_pop      (command_pop),
    .commands_written (commands_written),
    .commands_read    (commands_read),
    .command_drops    (bc_command_drops),
    .crc_errors       (bc_crc_errors)
  );

`ifndef SYNTHESIS
  // Grant to lane output. For every grant, the cycle in which its segment
  // header's first byte leaves the lane is found by parsing the lane's own
  // output (frame phase from the first frame after reset, descrambled where
  // the frame header shows it scrambled), and must come at most
  // GRANT_TO_LANE_LIMIT cycles after the cycle in which the grant register
  // holds the grant. A new largest value is printed as it is seen.
  localparam int GRANT_TO_LANE_LIMIT = 11;

  // A grant leaves the record when its header's first byte leaves the lane.
  // A lane takes at most one grant a cycle and starts each header within the
  // limit, so no more than GRANT_TO_LANE_LIMIT + 1 grants can wait at once
  // on legal traffic, the cycle's own grant included.
  localparam int GRANTS_KEPT = GRANT_TO_LANE_LIMIT + 1;

  int grant_to_lane_largest = 0;

  for (genvar l = 0; l < 2; l++) begin : g_grant_to_lane
    localparam logic [15:0] SEED = (l == 0) ? 16'hace1 : 16'h1d0f;

    int          cycle;
    int          grant_cycle [GRANTS_KEPT];
    logic [31:0] grant_header [GRANTS_KEPT];
    int          grants;
    bit          framed;
    int          position;
    bit          scrambled;
    logic [15:0] keystream_state;
    int          header_bytes;
    int          header_cycle;
    logic [31:0] header;
    bit          header_granted;
    int          header_grant_cycle;
    logic [31:0] header_grant;
    int          data_left;

    always @(posedge core_clk or negedge core_reset_n) begin
      logic [39:0] keystream;
      logic [39:0] word;
      logic [7:0]  value;
      int          latency;
      int          first;
      int          last;

      if (!core_reset_n) begin
        cycle = 0;
        grants = 0;
        framed = 1'b0;
        position = 0;
        header_bytes = 0;
        data_left = 0;
      end else begin
        cycle++;

        // grants of this cycle
        if (segment_granted[l]) begin
          if (grants == GRANTS_KEPT) begin
            $error("grant to lane %0d: more than %0d grants wait for their headers", l, GRANTS_KEPT);
          end else begin
            grant_cycle[grants] = cycle;
            grant_header[grants] = granted_header[l];
            grants++;
          end
        end

        // frame phase from the first frame after reset
        if (!framed && lane_data[l] != '0) begin
          framed = 1'b1;
          position = 0;
        end

        if (framed) begin
          if (position == 0) begin
            keystream_state = SEED;
            scrambled = (lane_data[l][31:24] != {1'(l), 7'h25});
          end
          for (int bit_index = 0; bit_index < 40; bit_index++) begin
            keystream[bit_index] = scrambled && keystream_state[0];
            keystream_state = {keystream_state[0] ^ keystream_state[2] ^ keystream_state[3] ^ keystream_state[5],
                               keystream_state[15:1]};
          end
          word = lane_data[l] ^ keystream;

          if (position == 0 && word[31:24] != {1'(l), 7'h25}) begin
            $error("grant to lane %0d: no frame header where one is due", l);
          end

          // payload bytes of this lane word
          first = (position == 0) ? 4 : 0;
          last = (position <= 46) ? 4 : ((position == 47) ? 3 : -1);
          for (int index = first; index <= last; index++) begin
            value = word[8*index +: 8];
            if (data_left > 0) begin
              data_left--;
            end else if (header_bytes > 0 || value != 8'hff) begin
              // First header byte takes the oldest grant off the record. Entry
              // 0 is read even with no grant waiting, where header_granted marks
              // it stale, to avoid a branch that legal traffic never takes.
              if (header_bytes == 0) begin
                header_cycle = cycle;
                header_granted = grants > 0;
                header_grant_cycle = grant_cycle[0];
                header_grant = grant_header[0];
                for (int k = 1; k < grants; k++) begin
                  grant_cycle[k-1] = grant_cycle[k];
                  grant_header[k-1] = grant_header[k];
                end
                grants -= int'(header_granted);
              end

              header[8*header_bytes +: 8] = value;
              header_bytes++;
              if (header_bytes == 4) begin
                header_bytes = 0;
                data_left = int'(header[21:16]) + 1;
                if (!header_granted || header != header_grant) begin
                  $error("grant to lane %0d: segment header %08h leaves with no such grant waiting", l, header);
                end else begin
                  latency = header_cycle - header_grant_cycle;
                  grant_to_lane: assert (latency <= GRANT_TO_LANE_LIMIT)
                    else $error("grant to lane %0d: header %08h left %0d cycles after its grant, above %0d", l,
                                header, latency, GRANT_TO_LANE_LIMIT);
                  if (latency > grant_to_lane_largest) begin
                    grant_to_lane_largest = latency;
                    $display("grant to lane: %0d cycles on lane %0d, cycle %0d after reset, the largest so far", latency, l, cycle);
                  end
                end
              end
            end
          end

          position = (position == 50) ? 0 : position + 1;
        end

        // a grant whose header has not started in time
        if (grants > 0 && cycle - grant_cycle[0] > GRANT_TO_LANE_LIMIT) begin
          $error("grant to lane %0d: header %08h not out %0d cycles after its grant", l, grant_header[0],
                 cycle - grant_cycle[0]);
          grants = 0;
        end
      end
    end
  end
`endif

  // Scan chains are stitched after placement, so scan_in is unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = '0;

endmodule
/* verilator lint_on SYNCASYNCNET */
