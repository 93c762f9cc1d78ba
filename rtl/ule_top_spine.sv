module ule_top_spine
  import ule_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_enable,
  input  logic         scan_en,
  input  logic [3:0]   send_valid,
  input  logic [2:0]   send_op,
  input  logic [7:0]   send_tid,
  input  logic [15:0]  send_epoch,
  input  logic         send_reserve,
  input  logic         stage_fresh,
  input  logic [39:0]  stage_addr,
  input  logic [63:0]  stage_be,
  input  logic [511:0] stage_data,
  input  logic         sweep_send,
  output logic [3:0]   credit_ok,
  output logic [3:0]   open_room,
  output logic [3:0]   slice_ready,
  input  logic [3:0]   req_credit,
  input  logic [3:0]   sts_open_room,
  output logic [3:0]   req_valid,
  output logic [2:0]   req_op,
  output logic [39:0]  req_addr,
  output logic [7:0]   req_tid,
  output logic [15:0]  req_epoch,
  output logic [63:0]  req_be,
  output logic [511:0] req_data,
  output logic         req_reserve
);

  logic [3:0] sent;
  logic [3:0] credit_in;
  logic [2:0] credit_count [4];
  logic       gated_clk;

  assign sent = send_valid | {4{sweep_send}};

  // broadcast register, wired straight to the slice pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 4'b0000;
      req_reserve <= 1'b0;
    end else begin
      req_valid <= sent;
      req_reserve <= send_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_send) begin
      req_op <= REQ_SWEEP;
      req_tid <= 8'd0;
      req_epoch <= 16'd0;
    end else begin
      req_op <= send_op;
      req_tid <= send_tid;
      req_epoch <= send_epoch;
    end
  end

  // the line follows the decision stage, which changes only in its first cycle
  ule_icg u_icg (
    .clk         (clk),
    .enable      (stage_fresh | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    req_addr <= stage_addr;
    req_be <= stage_be;
    req_data <= stage_data;
  end

  // credits and status from the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 4'b0000;
      open_room <= 4'b0000;
      slice_ready <= 4'b0000;
    end else begin
      credit_in <= req_credit;
      open_room <= sts_open_room;
      slice_ready <= slice_ready | credit_in;
    end
  end

  // the late send selects between sums formed without it
  for (genvar n = 0; n < 4; n++) begin : g_credit
    logic [2:0] credit_kept;

    assign credit_kept = credit_count[n] + {2'd0, credit_in[n]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[n] <= 3'd0;
      end else if (sent[n]) begin
        credit_count[n] <= credit_kept - 3'd1;
      end else begin
        credit_count[n] <= credit_kept;
      end
    end

    assign credit_ok[n] = credit_count[n] != 3'd0;

    assert property (@(posedge clk) disable iff (check_enable !== 1'b1) sent[n] |-> credit_ok[n]);
    assert property (@(posedge clk) disable iff (check_enable !== 1'b1) credit_count[n] <= 3'(INPUT_LINES));
  end

  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !(sweep_send & (|send_valid)));

endmodule
