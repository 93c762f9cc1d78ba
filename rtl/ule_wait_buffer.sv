module ule_wait_buffer
  import ule_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              check_enable,

  // a read parked on a pending entry
  input  logic              push,
  input  logic [TID_W-1:0]  push_tid,
  input  logic [ADDR_W-1:0] push_addr,
  input  logic [4:0]        push_entry,
  output logic              full,

  // the entry's data write has been granted the port
  input  logic              free_event,
  input  logic [4:0]        free_index,

  // released reads, to the issue queue
  output logic              ready,
  input  logic              pop,
  output logic [TID_W-1:0]  pop_tid,
  output logic [ADDR_W-1:0] pop_addr
);

  logic [WAIT_ENTRIES-1:0] valid;
  logic [WAIT_ENTRIES-1:0] released;
  logic [TID_W-1:0]        entry_tid [WAIT_ENTRIES];
  logic [ADDR_W-1:0]       entry_addr [WAIT_ENTRIES];
  logic [4:0]              entry_wait [WAIT_ENTRIES];
  localparam int INDEX_W = $clog2(WAIT_ENTRIES);

  logic [INDEX_W-1:0]      push_index;
  logic [INDEX_W-1:0]      pop_index;
  logic [WAIT_ENTRIES-1:0] release_now;

  assign full = &valid;

  always_comb begin
    push_index = '0;
    for (int i = WAIT_ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        push_index = INDEX_W'(i);
      end
    end
  end

  always_comb begin
    pop_index = '0;
    for (int i = WAIT_ENTRIES - 1; i >= 0; i--) begin
      if (released[i]) begin
        pop_index = INDEX_W'(i);
      end
    end
  end

  for (genvar i = 0; i < WAIT_ENTRIES; i++) begin : gen_release
    assign release_now[i] = free_event & (entry_wait[i] == free_index);
  end

  assign ready = |released;
  assign pop_tid = entry_tid[pop_index];
  assign pop_addr = entry_addr[pop_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      released <= '0;
    end else begin
      for (int i = 0; i < WAIT_ENTRIES; i++) begin
        if (push && push_index == INDEX_W'(i)) begin
          valid[i] <= 1'b1;
          released[i] <= free_event && free_index == push_entry;
        end else if (pop && pop_index == INDEX_W'(i)) begin
          valid[i] <= 1'b0;
          released[i] <= 1'b0;
        end else if (valid[i] && release_now[i]) begin
          released[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WAIT_ENTRIES; i++) begin
      if (push && push_index == INDEX_W'(i)) begin
        entry_tid[i] <= push_tid;
        entry_addr[i] <= push_addr;
        entry_wait[i] <= push_entry;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!check_enable) push |-> !full);

endmodule
