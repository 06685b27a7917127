// RS(255,239) encoder of one lane, five symbols a cycle.
// We encode the message with one zero symbol in front, so frame cycle k absorbs
// the carried byte 4 of the previous lane word and bytes 0 to 3 of its own word
// through one GF(2) matrix that is built at elaboration. The first parity byte
// goes out in byte 4 of frame cycle 47 and the other fifteen in cycles 48 to 50.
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

  localparam int STATE_BITS = 128;
  localparam int INPUT_BITS = STATE_BITS + 40;
  localparam logic [5:0] LAST_DATA_CYCLE = 6'd47;
  localparam logic [5:0] LAST_FRAME_CYCLE = 6'd50;

  // GF(2^8) product, field polynomial 0x11D
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'd0;
    term = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  // g(x) coefficients below the leading one, highest degree first
  function automatic logic [15:0][7:0] generator_coefficients();
    logic [16:0][7:0] polynomial;
    logic [16:0][7:0] product;
    logic [7:0] root;
    polynomial = '0;
    polynomial[0] = 8'd1;
    root = 8'd1;
    for (int degree = 1; degree <= 16; degree++) begin
      product = polynomial;
      for (int index = 1; index <= degree; index++) begin
        product[index] = polynomial[index] ^ gf_multiply(polynomial[index-1], root);
      end
      polynomial = product;
      root = gf_multiply(root, 8'd2);
    end
    for (int index = 0; index < 16; index++) begin
      generator_coefficients[index] = polynomial[index+1];
    end
  endfunction

  // Row r of the matrix selects the inputs whose XOR gives remainder bit r.
  // Inputs are the remainder (byte 0 highest degree) and then the five symbols, first absorbed lowest.
  function automatic logic [STATE_BITS-1:0][INPUT_BITS-1:0] absorb_matrix();
    logic [15:0][7:0] coefficients;
    logic [INPUT_BITS-1:0] unit;
    logic [15:0][7:0] remainder;
    logic [4:0][7:0] symbols;
    logic [7:0] feedback;
    coefficients = generator_coefficients();
    for (int column = 0; column < INPUT_BITS; column++) begin
      unit = '0;
      unit[column] = 1'b1;
      remainder = unit[STATE_BITS-1:0];
      symbols = unit[INPUT_BITS-1:STATE_BITS];
      for (int step = 0; step < 5; step++) begin
        feedback = symbols[step] ^ remainder[0];
        for (int index = 0; index < 15; index++) begin
          remainder[index] = remainder[index+1] ^ gf_multiply(feedback, coefficients[index]);
        end
        remainder[15] = gf_multiply(feedback, coefficients[15]);
      end
      for (int row = 0; row < STATE_BITS; row++) begin
        absorb_matrix[row][column] = remainder[row/8][row%8];
      end
    end
  endfunction

  localparam logic [STATE_BITS-1:0][INPUT_BITS-1:0] ABSORB = absorb_matrix();

  logic [STATE_BITS-1:0] remainder;
  logic [7:0]            carry;
  logic                  frame_start;
  logic                  absorbing;
  logic [INPUT_BITS-1:0] absorb_input;
  logic [STATE_BITS-1:0] next_remainder;

  assign frame_start = (frame_cycle == 6'd0);
  assign absorbing = word_valid && (frame_cycle <= LAST_DATA_CYCLE);

  // leading zero symbol and cleared remainder at frame cycle 0
  assign absorb_input = frame_start ? {word_in[31:0], 8'd0, {STATE_BITS{1'b0}}}
                                    : {word_in[31:0], carry, remainder};

  // one XOR tree per remainder bit
  always_comb begin
    for (int row = 0; row < STATE_BITS; row++) begin
      next_remainder[row] = ^(absorb_input & ABSORB[row]);
    end
  end

  // remainder and carried byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      carry <= '0;
    end else if (absorbing) begin
      remainder <= next_remainder;
      carry <= word_in[39:32];
    end else if (word_valid) begin
      remainder <= {40'd0, remainder[STATE_BITS-1:40]};
    end
  end

  // lane output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_word <= '0;
    end else if (!word_valid) begin
      lane_word <= '0;
    end else if (frame_cycle < LAST_DATA_CYCLE) begin
      lane_word <= word_in;
    end else if (frame_cycle == LAST_DATA_CYCLE) begin
      lane_word <= {next_remainder[7:0], word_in[31:0]};
    end else begin
      lane_word <= remainder[47:8];
    end
  end

`ifndef SYNTHESIS
  frame_cycle_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) word_valid |-> frame_cycle <= LAST_FRAME_CYCLE);
`endif

endmodule
