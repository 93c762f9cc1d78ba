module ule_slice_input
  import ule_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               req_valid,
  input  logic [2:0]         req_op,
  input  logic [ADDR_W-1:0]  req_addr,
  input  logic [TID_W-1:0]   req_tid,
  input  logic [EPOCH_W-1:0] req_epoch,
  input  logic [63:0]        req_be,
  input  logic [LINE_W-1:0]  req_data,
  output logic               req_credit,

  input  logic               grant_initial,
  input  logic               pop,

  output logic               head_valid,
  output logic [2:0]         head_op,
  output logic [ADDR_W-1:0]  head_addr,
  output logic [TID_W-1:0]   head_tid,
  output logic [EPOCH_W-1:0] head_epoch,
  output logic [63:0]        head_be,
  output logic [LINE_W-1:0]  head_data
);

  localparam int FIELDS_W = 3 + ADDR_W + TID_W + EPOCH_W + 64 + LINE_W;

  logic                   in_valid;
  logic [FIELDS_W-1:0]    in_fields;
  logic [FIELDS_W-1:0]    line_fields [INPUT_LINES];
  logic [INPUT_LINES-1:0] line_valid;
  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [1:0]             field_ptr;
  logic [2:0]             credits_owed;
  logic                   give_credit;
  logic [2:0]             credits_added;

  // spine input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  // The fields are taken every cycle on the free clock, because cycle-based
  // simulators misorder a clock gate whose enable comes straight from a port.
  always_ff @(posedge clk) begin
    in_fields <= {req_op, req_addr, req_tid, req_epoch, req_be, req_data};
  end

  // four lines, written in arrival order
  for (genvar i = 0; i < INPUT_LINES; i++) begin : gen_line
    logic                line_clk;
    logic [FIELDS_W-1:0] fields;

    ule_icg u_line_gate (
      .clk         (clk),
      .enable      ((in_valid & (write_ptr == 2'(i))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      fields <= in_fields;
    end

    assign line_fields[i] = fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      field_ptr <= '0;
    end else begin
      for (int i = 0; i < INPUT_LINES; i++) begin
        if (in_valid && write_ptr == 2'(i)) begin
          line_valid[i] <= 1'b1;
        end else if (pop && read_ptr == 2'(i)) begin
          line_valid[i] <= 1'b0;
        end
      end
      if (in_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
        field_ptr <= field_ptr + 2'd1;
      end
    end
  end

  // a copy of the read pointer selects the head's fields, to split the select's load
  assign head_valid = line_valid[read_ptr];
  assign {head_op, head_addr, head_tid, head_epoch, head_be, head_data} = line_fields[field_ptr];

  // request credits, one a cycle
  assign give_credit = credits_owed != 3'd0;
  assign credits_added = grant_initial ? 3'(INPUT_LINES) : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      req_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + credits_added + {2'b0, pop} - {2'b0, give_credit};
      req_credit <= give_credit;
    end
  end

endmodule
