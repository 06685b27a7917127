module tunnel (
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

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = ^{clk, rst_n, scan_en, tun_cmd_ready, tun_rsp_valid, tun_rsp_data,
                           command_valid, command_data, segment_grant, lane_read, lane_slot};

  assign tun_cmd_valid = 1'b0;
  assign tun_cmd_data = '0;
  assign tun_rsp_ready = 1'b0;
  assign command_pop = 1'b0;
  assign tunnel_reserved_drop = 1'b0;
  assign segment_valid = 1'b0;
  assign segment_ready = '0;
  assign segment_header = '0;
  assign segment_slot = '0;
  assign lane_word = '0;

endmodule
