module rs_encoder (
  input  logic        clk,
  input  logic        rst_n,

  // scrambled lane word and its place in the frame
  input  logic        word_valid,
  input  logic [5:0]  frame_cycle,
  input  logic [39:0] word_in,

  // registered lane output
  output logic [39:0] lane_word
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = {word_valid, frame_cycle, word_in[38:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_word <= '0;
    end else begin
      lane_word <= {word_in[39], 39'd0};
    end
  end

endmodule
