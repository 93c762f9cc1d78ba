module ule_top_egress_lines
  import ule_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_enable,
  input  logic         scan_en,
  input  logic         rsp_valid,
  input  logic         rsp_error,
  input  logic [7:0]   rsp_tid,
  input  logic [255:0] rsp_data,
  input  logic         rsp_last,
  output logic         head_valid,
  output logic         head_error,
  output logic [7:0]   head_tid,
  output logic [511:0] head_data,
  input  logic         pop
);

  logic [EGRESS_LINES-1:0] line_valid;
  logic [EGRESS_LINES-1:0] line_error;
  logic [7:0]   line_tid [EGRESS_LINES];
  logic [255:0] line_low [EGRESS_LINES];
  logic [255:0] line_high [EGRESS_LINES];
  logic         write_line;
  logic         write_high;
  logic         read_line;

  // beat placement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      write_line <= 1'b0;
      write_high <= 1'b0;
      read_line <= 1'b0;
    end else begin
      if (rsp_valid) begin
        write_high <= !rsp_last;
      end
      if (rsp_valid & rsp_last) begin
        line_valid[write_line] <= 1'b1;
        write_line <= !write_line;
      end
      if (pop) begin
        line_valid[read_line] <= 1'b0;
        read_line <= !read_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      line_error[write_line] <= rsp_error;
      line_tid[write_line] <= rsp_tid;
    end
  end

  // line halves
  for (genvar j = 0; j < EGRESS_LINES; j++) begin : g_line
    logic         low_clk;
    logic         high_clk;
    logic [255:0] low;
    logic [255:0] high;

    ule_icg u_low_icg (
      .clk         (clk),
      .enable      ((rsp_valid & (write_line == j[0]) & !write_high) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    ule_icg u_high_icg (
      .clk         (clk),
      .enable      ((rsp_valid & (write_line == j[0]) & write_high) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= rsp_data;
    end

    always_ff @(posedge high_clk) begin
      high <= rsp_data;
    end

    assign line_low[j] = low;
    assign line_high[j] = high;
  end

  // the lines fill and drain in turn, so either valid line means the head
  // is, which keeps the read pointer off the arbiter's request
  assign head_valid = |line_valid;
  assign head_error = line_error[read_line];
  assign head_tid = line_tid[read_line];
  assign head_data = {line_high[read_line], line_low[read_line]};

  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) rsp_valid |-> !line_valid[write_line]);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) (rsp_valid & rsp_error) |-> rsp_last & !write_high);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) (rsp_valid & !rsp_error) |-> (rsp_last == write_high));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) head_valid |-> line_valid[read_line]);

endmodule
