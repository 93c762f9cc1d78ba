module ule_ram_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_enable,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [5:0]   write_row,
  input  logic [255:0] write_data,
  input  logic [255:0] write_mask,
  input  logic         read_enable,
  input  logic [5:0]   read_row,
  output logic [255:0] read_data
);

  logic [255:0] macro_data;
  logic         read_pending;
  logic         read_clk;

  // four width slices side by side
  // Each clock pin of a macro runs only in the cycles of its own access: the write clock with the write
  // enable and the read clock with the read enable, each behind a gate of its own beside the macro. The
  // macro's enables stay as they were, so that no access moves, and in shift the test enable runs both.
  for (genvar i = 0; i < 4; i++) begin : gen_slice
    logic write_clk;
    logic macro_read_clk;

    ule_icg u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    ule_icg u_macro_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clk   (macro_read_clk)
    );

    fakeregfile_64x64 u_macro (
      .wclk      (write_clk),
      .rclk      (macro_read_clk),
      .waddr_in  (write_row),
      .raddr_in  (read_row),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .wdata_in  (write_data[64*i +: 64]),
      .wmask_in  (write_mask[64*i +: 64]),
      .rdata_out (macro_data[64*i +: 64])
    );
  end

  // read register beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  ule_icg u_read_gate (
    .clk         (clk),
    .enable      (read_pending | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // rows written since they were last read, for the assertions alone
  logic [63:0] unread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread <= '0;
    end else begin
      for (int r = 0; r < 64; r++) begin
        if (write_enable && write_row == 6'(r)) begin
          unread[r] <= 1'b1;
        end else if (read_enable && read_row == 6'(r)) begin
          unread[r] <= 1'b0;
        end
      end
    end
  end

  // the macro does not define a read of the row written at the same edge
  assert property (@(posedge clk) disable iff (!check_enable) write_enable && read_enable |-> write_row != read_row);

  // Each hold slot and staging row is read once for every line written into it, so a
  // read of a row that holds nothing new is an enable with no use.
  assert property (@(posedge clk) disable iff (!check_enable) read_enable |-> unread[read_row]);

endmodule
