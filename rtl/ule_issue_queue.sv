module ule_issue_queue
  import ule_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              check_enable,

  input  logic              push,
  input  logic [1:0]        push_kind,
  input  logic [ADDR_W-1:0] push_addr,
  input  logic [TID_W-1:0]  push_tid,
  input  logic [4:0]        push_index,
  input  logic [1:0]        push_group,
  output logic              space,

  output logic              head_valid,
  output logic [1:0]        head_kind,
  output logic [ADDR_W-1:0] head_addr,
  output logic [TID_W-1:0]  head_tid,
  output logic [4:0]        head_index,
  output logic [1:0]        head_group,
  input  logic              pop
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int FIELDS_W = 2 + ADDR_W + TID_W + 5 + 2;

  logic [FIELDS_W-1:0] fields [DEPTH];
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic [PTR_W:0]      count;

  assign space = count < (PTR_W+1)'(DEPTH);
  assign head_valid = count != '0;
  assign {head_kind, head_addr, head_tid, head_index, head_group} = fields[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fields[write_ptr] <= {push_kind, push_addr, push_tid, push_index, push_group};
    end
  end

  assert property (@(posedge clk) disable iff (!check_enable) push |-> space);
  assert property (@(posedge clk) disable iff (!check_enable) pop |-> head_valid);

endmodule
