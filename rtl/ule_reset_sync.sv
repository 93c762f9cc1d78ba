module ule_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Sampled as data by a plain two-flop chain, because every register behind it
  // resets synchronously and scan flops have no asynchronous clear. Assertion
  // therefore takes two edges, which the minimum reset length covers.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
