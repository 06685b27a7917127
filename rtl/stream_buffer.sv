module stream_buffer
  import packetizer_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // bank writes and commits from the ingress
  input  logic                bank_write,
  input  logic [8:0]          bank_write_address,
  input  logic [63:0]         bank_write_data,
  input  logic                commit,
  input  logic [9:0]          commit_pointer,
  input  descriptor_t         commit_descriptor,
  output logic [9:0]          read_pointer,
  output logic                descriptor_room,

  // head segment [0] and the one after it [1]
  output logic [1:0]          segment_valid,
  output logic [1:0]          segment_ready,
  output logic [1:0][31:0]    segment_header,
  output logic [1:0][3:0]     segment_slot,
  input  logic [1:0]          segment_grant,

  // read-ahead ports of the two lanes
  input  logic [1:0]          lane_read,
  input  logic [1:0][3:0]     lane_slot,
  output logic [1:0][63:0]    lane_word
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = ^{clk, rst_n, scan_en, bank_write, bank_write_address, bank_write_data,
                           commit, commit_pointer, commit_descriptor, segment_grant,
                           lane_read, lane_slot};

  assign read_pointer = '0;
  assign descriptor_room = 1'b0;
  assign segment_valid = '0;
  assign segment_ready = '0;
  assign segment_header = '0;
  assign segment_slot = '0;
  assign lane_word = '0;

endmodule
