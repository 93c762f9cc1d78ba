module ule_slice_port_shift
  import ule_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   check_enable,

  // a place is reserved when the beat is issued, three cycles before it arrives
  input  logic                   beat_issue,
  output logic                   space,

  input  logic                   push,
  input  logic                   push_op,
  input  logic [BEAT_ADDR_W-1:0] push_addr,
  input  logic [DRAM_TAG_W-1:0]  push_tag,
  input  logic [BEAT_W-1:0]      push_data,
  input  logic [31:0]            push_strb,
  input  logic                   push_last,

  output logic                   dram_req_valid,
  input  logic                   dram_req_ready,
  output logic                   dram_req_op,
  output logic [BEAT_ADDR_W-1:0] dram_req_addr,
  output logic [DRAM_TAG_W-1:0]  dram_req_tag,
  output logic [BEAT_W-1:0]      dram_req_data,
  output logic [31:0]            dram_req_strb,
  output logic                   dram_req_last
);

  // Entry 0 is the port register and the others shift down into it. The entries load
  // through enables, not clock gates, because dram_req_ready takes part in the load.
  localparam int DEPTH = 4;
  localparam int CONTROL_W = 1 + BEAT_ADDR_W + DRAM_TAG_W + 1;
  localparam int PAYLOAD_W = BEAT_W + 32;

  logic [DEPTH-1:0]     valid;
  logic [CONTROL_W-1:0] control [DEPTH];
  logic [PAYLOAD_W-1:0] payload [DEPTH];
  logic [2:0]           reserved;
  logic [2:0]           count;
  logic [2:0]           position;
  logic                 pop;
  logic [DEPTH-1:0]     load;

  assign pop = valid[0] & dram_req_ready;
  assign space = reserved != 3'(DEPTH);

  always_comb begin
    count = '0;
    for (int k = 0; k < DEPTH; k++) begin
      count = count + 3'(valid[k]);
    end
  end

  assign position = count - 3'(pop);

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic [PAYLOAD_W-1:0] bits;

    assign load[k] = push & (position == 3'(k));

    if (k < DEPTH - 1) begin : gen_shift
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[k] <= 1'b0;
          control[k] <= '0;
        end else if (load[k]) begin
          valid[k] <= 1'b1;
          control[k] <= {push_op, push_addr, push_tag, push_last};
        end else if (pop) begin
          valid[k] <= valid[k+1];
          control[k] <= control[k+1];
        end
      end

      always_ff @(posedge clk) begin
        if (load[k]) begin
          bits <= {push_data, push_strb};
        end else if (pop) begin
          bits <= payload[k+1];
        end
      end
    end else begin : gen_last
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[k] <= 1'b0;
          control[k] <= '0;
        end else if (load[k]) begin
          valid[k] <= 1'b1;
          control[k] <= {push_op, push_addr, push_tag, push_last};
        end else if (pop) begin
          valid[k] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load[k]) begin
          bits <= {push_data, push_strb};
        end
      end
    end

    assign payload[k] = bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(beat_issue) - 3'(pop);
    end
  end

  assign dram_req_valid = valid[0];
  assign {dram_req_op, dram_req_addr, dram_req_tag, dram_req_last} = control[0];
  assign {dram_req_data, dram_req_strb} = payload[0];

  assert property (@(posedge clk) disable iff (!check_enable) push |-> !valid[DEPTH-1] || pop);
  assert property (@(posedge clk) disable iff (!check_enable) beat_issue |-> space);

endmodule
