module ule_slice_port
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

  // Entries stay where they are written and the head is read through the read
  // pointer. dram_req_ready then reaches only the pointer, the head valid and the
  // reservation count, never the load enables of the entries.
  localparam int DEPTH = 4;
  localparam int CONTROL_W = 1 + BEAT_ADDR_W + DRAM_TAG_W + 1;
  localparam int PAYLOAD_W = BEAT_W + 32;

  logic [CONTROL_W-1:0] control [DEPTH];
  logic [PAYLOAD_W-1:0] payload [DEPTH];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic                 head_valid;
  logic                 full;
  logic [2:0]           reserved;
  logic [2:0]           reserved_issued;
  logic                 pop;
  logic [DEPTH-1:0]     load;

  assign pop = head_valid & dram_req_ready;
  assign full = head_valid & (write_pointer == read_pointer);
  assign space = reserved != 3'(DEPTH);

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    assign load[k] = push & (write_pointer == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control[k] <= '0;
      end else if (load[k]) begin
        control[k] <= {push_op, push_addr, push_tag, push_last};
      end
    end

    always_ff @(posedge clk) begin
      if (load[k]) begin
        payload[k] <= {push_data, push_strb};
      end
    end
  end

  // pointers and head valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= read_pointer + 2'd1 != write_pointer;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // reservations
  // pop picks one of two sums to keep ready at the last gate
  assign reserved_issued = reserved + 3'(beat_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (pop) begin
      reserved <= reserved_issued - 3'd1;
    end else begin
      reserved <= reserved_issued;
    end
  end

  assign dram_req_valid = head_valid;
  assign {dram_req_op, dram_req_addr, dram_req_tag, dram_req_last} = control[read_pointer];
  assign {dram_req_data, dram_req_strb} = payload[read_pointer];

  assert property (@(posedge clk) disable iff (!check_enable) push |-> !full || pop);
  assert property (@(posedge clk) disable iff (!check_enable) beat_issue |-> space);

endmodule
