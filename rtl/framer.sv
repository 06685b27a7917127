module framer
  import packetizer_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  config_t     core_config,
  input  logic [3:0]  command_free,
  input  logic [2:0]  command_drops,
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

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = ^{core_config, command_free, command_drops, frame_cycle,
                           segment_granted, granted_header, granted_slot, fetch_word};

  assign segment_room = 1'b0;
  assign fetch_read = 1'b0;
  assign fetch_source = 3'd0;
  assign fetch_slot = 4'd0;

  rs_encoder u_encoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_valid  (1'b0),
    .frame_cycle (6'd0),
    .word_in     ({LANE[0], 39'd0}),
    .lane_word   (lane_data)
  );

endmodule
