module ule_top_reset (
  input  logic       clk,
  input  logic       apb_pclk,
  input  logic       rst_n,
  input  logic       apb_presetn,
  input  logic       test_mode,
  output logic       logic_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       crossing_rst_n,
  output logic       apb_rst_n
);

  logic       core_sync_n;
  logic       tree_stage;
  logic       logic_stage;
  logic [3:0] slice_stage;

  // synchronizers
  ule_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  ule_reset_sync u_apb_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // core reset tree
  // the stages carry the reset itself, so they have none of their own
  always_ff @(posedge clk) begin
    tree_stage <= core_sync_n;
    logic_stage <= tree_stage;
    slice_stage <= {4{tree_stage}};
    crossing_rst_n <= tree_stage;
  end

  // the assertion also passes straight from the synchronizer, so that no
  // register runs from an unknown tree stage at power-up, while the release
  // still leaves from the last stage
  assign logic_rst_n = logic_stage & core_sync_n;
  assign slice_rst_n = slice_stage & {4{core_sync_n}};

endmodule
