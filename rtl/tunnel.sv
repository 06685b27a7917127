// Bridge tunnel.
// Commands from the back channel's FIFO are offered on tun_cmd one at a time
// and held until taken, and reserved commands are dropped on the way.
// Responses from the bridge wait in a 16-entry queue, and the queued ones, up
// to eight, form the control tunnel's next segment, which a lane reads two
// responses a word. Each granted segment marks its last response, so that a
// read frees one or two entries.
module tunnel
  import packetizer_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // bridge ports
  output logic             tun_cmd_valid,
  output logic [31:0]      tun_cmd_data,
  input  logic             tun_cmd_ready,
  input  logic             tun_rsp_valid,
  input  logic [31:0]      tun_rsp_data,
  output logic             tun_rsp_ready,

  // command FIFO of the back channel, first word falls through
  input  logic             command_valid,
  input  logic [31:0]      command_data,
  output logic             command_pop,
  output logic             tunnel_reserved_drop,

  // response segment towards the scheduler
  output logic             segment_valid,
  output logic [1:0]       segment_ready,
  output logic [31:0]      segment_header,
  output logic [3:0]       segment_slot,
  input  logic [1:0]       segment_grant,

  // response queue ports of the two lanes
  input  logic [1:0]       lane_read,
  input  logic [1:0][3:0]  lane_slot,
  output logic [1:0][63:0] lane_word
);

  localparam int ENTRIES = 16;
  localparam logic [1:0] RESERVED_TYPE = 2'b11;

  // commands
  logic command_reserved;
  logic command_load;
  logic command_clock;

  // response queue
  logic [ENTRIES-1:0][31:0] response;
  logic [ENTRIES-1:0]       response_load;
  logic [ENTRIES-1:0]       response_clock;
  logic [ENTRIES-1:0]       segment_end;
  logic [ENTRIES-1:0]       next_segment_end;
  logic [4:0]               write_pointer;
  logic [4:0]               grant_pointer;
  logic [4:0]               release_pointer;
  logic [4:0]               next_write_pointer;
  logic [4:0]               next_grant_pointer;
  logic [4:0]               next_release_pointer;
  logic                     push;
  logic                     granted;
  logic [3:0]               count;
  logic [4:0]               queued_after_grant;
  logic [4:0]               queued_without_grant;
  logic [3:0]               next_count;
  logic [7:0]               number;

  // reads per lane
  logic [1:0][4:0]          outstanding;
  logic [1:0][4:0]          next_outstanding;
  logic [1:0][1:0]          freed;
  logic [2:0]               freed_total;

  // command register: load from the FIFO when empty or being taken
  assign command_reserved = command_valid && (command_data[31:30] == RESERVED_TYPE);
  assign command_load = command_valid && !command_reserved && (!tun_cmd_valid || tun_cmd_ready);
  assign command_pop = command_load || command_reserved;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    tun_cmd_data <= command_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tun_cmd_valid <= 1'b0;
      tunnel_reserved_drop <= 1'b0;
    end else begin
      if (command_load) begin
        tun_cmd_valid <= 1'b1;
      end else if (tun_cmd_ready) begin
        tun_cmd_valid <= 1'b0;
      end
      tunnel_reserved_drop <= command_reserved;
    end
  end

  // response queue entries, one clock gate each
  assign push = tun_rsp_valid && tun_rsp_ready;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [31:0] response_stored;

    assign response_load[entry] = push && (write_pointer[3:0] == 4'(entry));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (response_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (response_clock[entry])
    );

    always_ff @(posedge response_clock[entry]) begin
      response_stored <= tun_rsp_data;
    end

    assign response[entry] = response_stored;
  end

  // lane words: two responses, low one first
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_word[lane] = {response[lane_slot[lane] + 4'd1], response[lane_slot[lane]]};

    // A read frees two responses, or one where a segment ends.
    always_comb begin
      if (!lane_read[lane]) begin
        freed[lane] = 2'd0;
      end else if (segment_end[lane_slot[lane]]) begin
        freed[lane] = 2'd1;
      end else begin
        freed[lane] = 2'd2;
      end
    end
  end

  assign freed_total = {1'b0, freed[0]} + {1'b0, freed[1]};

  // segment of up to eight queued responses
  assign granted = (segment_grant != 2'b00);
  assign next_write_pointer = write_pointer + {4'd0, push};
  assign next_grant_pointer = granted ? grant_pointer + {1'b0, count} : grant_pointer;
  assign next_release_pointer = release_pointer + {2'd0, freed_total};
  assign queued_without_grant = next_write_pointer - grant_pointer;
  assign queued_after_grant = next_write_pointer - grant_pointer - {1'b0, count};

  always_comb begin
    if (granted) begin
      next_count = (queued_after_grant > 5'd8) ? 4'd8 : queued_after_grant[3:0];
    end else begin
      next_count = (queued_without_grant > 5'd8) ? 4'd8 : queued_without_grant[3:0];
    end
  end

  always_comb begin
    next_segment_end = segment_end;
    for (int lane = 0; lane < 2; lane++) begin
      if (freed[lane] != 2'd0) begin
        next_segment_end[lane_slot[lane]] = 1'b0;
      end
      if (freed[lane] == 2'd2) begin
        next_segment_end[lane_slot[lane] + 4'd1] = 1'b0;
      end
    end
    if (granted) begin
      next_segment_end[grant_pointer[3:0] + count - 4'd1] = 1'b1;
    end
  end

  // responses granted to each lane and not yet read
  for (genvar lane = 0; lane < 2; lane++) begin : g_outstanding
    assign next_outstanding[lane] = outstanding[lane] - {3'd0, freed[lane]}
                                  + (segment_grant[lane] ? {1'b0, count} : 5'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      grant_pointer <= '0;
      release_pointer <= '0;
      segment_end <= '0;
      count <= '0;
      number <= '0;
      outstanding <= '0;
      segment_ready <= '0;
      tun_rsp_ready <= 1'b0;
    end else begin
      write_pointer <= next_write_pointer;
      grant_pointer <= next_grant_pointer;
      release_pointer <= next_release_pointer;
      segment_end <= next_segment_end;
      count <= next_count;
      if (granted) begin
        number <= number + 8'd1;
      end
      outstanding <= next_outstanding;
      // not while a tunnel segment is read on the other lane
      segment_ready[0] <= (next_count != 4'd0) && (next_outstanding[1] == 5'd0);
      segment_ready[1] <= (next_count != 4'd0) && (next_outstanding[0] == 5'd0);
      tun_rsp_ready <= (next_write_pointer - next_release_pointer) < 5'(ENTRIES);
    end
  end

  // offer to the scheduler
  assign segment_valid = (count != 4'd0);
  assign segment_header = {8'd0, 2'd0, 6'({count, 2'b00} - 6'd1), number, 3'd0, 1'b1, 1'b1, TUNNEL_SOURCE};
  assign segment_slot = grant_pointer[3:0];

`ifndef SYNTHESIS
  // queue bounds and grants only of what is offered
  queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (write_pointer - release_pointer) <= 5'(ENTRIES));
  single_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) segment_grant != 2'b11);
  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    grant_offered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) segment_grant[lane] |-> segment_ready[lane]);
    read_granted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lane_read[lane] |-> (outstanding[lane] != 5'd0));
    read_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lane_read[lane] |-> (lane_slot[lane] == release_pointer[3:0]));
  end
`endif

endmodule
