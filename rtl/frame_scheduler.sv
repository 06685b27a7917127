module frame_scheduler
  import packetizer_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  config_t                       core_config,
  input  logic                          config_valid,

  // head segment [0] and next segment [1] of each stream
  input  logic [STREAMS-1:0][1:0]       stream_valid,
  input  logic [STREAMS-1:0][1:0]       stream_ready,
  input  logic [STREAMS-1:0][1:0][31:0] stream_header,
  input  logic [STREAMS-1:0][1:0][3:0]  stream_slot,
  output logic [STREAMS-1:0][1:0]       stream_grant,

  // control tunnel segment, ready per lane
  input  logic                          tunnel_valid,
  input  logic [1:0]                    tunnel_ready,
  input  logic [31:0]                   tunnel_header,
  input  logic [3:0]                    tunnel_slot,
  output logic [1:0]                    tunnel_grant,

  // framers with room for another segment
  input  logic [1:0]                    lane_room,

  // frame timing shared by both framers
  output logic [5:0]                    frame_cycle,

  // grant registers towards the framers and the status counters
  output logic [1:0]                    segment_granted,
  output logic [1:0][31:0]              granted_header,
  output logic [1:0][3:0]               granted_slot
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = ^{clk, rst_n, core_config, config_valid, stream_valid, stream_ready, stream_header,
                           stream_slot, tunnel_valid, tunnel_ready, tunnel_header, tunnel_slot, lane_room};

  assign stream_grant = '0;
  assign tunnel_grant = '0;
  assign frame_cycle = '0;
  assign segment_granted = '0;
  assign granted_header = '0;
  assign granted_slot = '0;

endmodule
