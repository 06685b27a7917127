// Reset synchronizer: asserts and releases on the second clock edge
module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // The reset port is sampled like any other asynchronous input, so the
  // reset changes only on an edge of its own clock, also when it asserts.
  // Logic of another reset domain that reads flops of this one then never
  // sees them cleared between edges.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // In test mode the reset port drives the flops directly, so scan controls it.
  assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
