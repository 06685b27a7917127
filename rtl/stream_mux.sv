// Word selection for the two lanes: each framer's fetch reads one slot of
// its segment's source, and the word is registered on its way to the framer.
module stream_mux
  import packetizer_pkg::*;
#(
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

  logic [1:0][63:0] selected;

  assign read_slot = fetch_slot;

  // read strobes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
      assign stream_read[stream][lane] = fetch_read[lane] && (fetch_source[lane] == 3'(stream));
    end
    assign tunnel_read[lane] = fetch_read[lane] && (fetch_source[lane] == TUNNEL_SOURCE);

    always_comb begin
      selected[lane] = tunnel_word[lane];
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (fetch_source[lane] == 3'(stream)) begin
          selected[lane] = stream_word[stream][lane];
        end
      end
    end
  end

  // The word is only used in the cycle after a fetch, so the register
  // loads every cycle and needs no reset.
  always_ff @(posedge clk) begin
    fetch_word <= selected;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_reset;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_reset = rst_n;

endmodule
