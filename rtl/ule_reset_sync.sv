module ule_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic functional;

  // Sampled as data by a plain two-flop chain, because every register behind it
  // resets synchronously and scan flops have no asynchronous clear. Assertion
  // therefore takes two edges, which the minimum reset length covers.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // test mode bypass
  // Library cells, so that the raw reset enters only an AND term that test_mode
  // closes. Synthesis otherwise folds the select into the gates behind it, where
  // holding test_mode at 0 no longer cuts the reset off.
  INVx1_ASAP7_75t_R u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_out_n)
  );

endmodule
