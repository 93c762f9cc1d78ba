module ule_ram_filter (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   set,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro's clock runs only in the cycles of its own access, with the chip enable, behind a gate
  // beside the macro; the chip enable itself stays on the macro, so that no access moves, and in shift the
  // test enable runs the clock.
  logic macro_clk;

  ule_icg u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (set),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // The wrapper has no reset, and every reset is followed by a sweep of all 256 sets,
  // so its assertions start at the first sweep's last write. Only they read these flops.
  logic       swept = 1'b0;
  logic       looked_up;
  logic [7:0] looked_up_set;

  always_ff @(posedge clk) begin
    if (enable && write && write_data == '0 && set == 8'd255) begin
      swept <= 1'b1;
    end
    if (enable) begin
      looked_up <= !write;
      looked_up_set <= set;
    end
  end

  // a lookup leaves the next cycle free for its way write
  assert property (@(posedge clk) disable iff (!swept) enable && !write |=> !enable || write);

  // a write of other data than zeros (a sweep) is the read-modify-write of the set looked up last
  assert property (@(posedge clk) disable iff (!swept) enable && write && write_data != '0 |-> looked_up && set == looked_up_set);

endmodule
