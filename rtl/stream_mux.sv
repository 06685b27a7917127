module stream_mux #(
  parameter int STREAMS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // fetches of the two framers
  input  logic [1:0]                    fetch_read,
  input  logic [1:0][2:0]               fetch_source,
  input  logic [1:0][3:0]               fetch_slot,
  output logic [1:0][63:0]              fetch_word,

  // read-ahead ports of the streams
  output logic [STREAMS-1:0][1:0]       stream_read,
  output logic [1:0][3:0]               read_slot,
  input  logic [STREAMS-1:0][1:0][63:0] stream_word,

  // response queue port of the tunnel
  output logic [1:0]                    tunnel_read,
  input  logic [1:0][63:0]              tunnel_word
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = ^{clk, rst_n, fetch_read, fetch_source, stream_word, tunnel_word};

  assign stream_read = '0;
  assign read_slot = fetch_slot;
  assign tunnel_read = '0;
  assign fetch_word = '0;

endmodule
