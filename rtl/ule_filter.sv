module ule_filter
  import ule_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               lookup,
  input  logic               update,
  input  logic               insert,
  input  logic               sweep,
  input  logic [7:0]         sweep_set,
  input  logic [ADDR_W-1:2]  head_addr,
  input  logic [TID_W-1:0]   head_tid,
  input  logic [EPOCH_W-1:0] head_epoch,
  output logic               hit
);

  // a way holds valid, tag, TID and epoch, and bit 110 of a set names the way to replace next
  localparam int TAG_W = ADDR_W - 10;
  localparam int WAY_W = 1 + TAG_W + TID_W + EPOCH_W;
  localparam int LRU_BIT = 2 * WAY_W;

  logic [127:0]       set_data;
  logic [127:0]       new_data;
  logic [127:0]       write_data;
  logic [7:0]         set_index;
  logic [WAY_W-1:0]   way [2];
  logic [WAY_W-1:0]   way_new [2];
  logic [WAY_W-1:0]   head_way;
  logic [1:0]         way_valid;
  logic [1:0]         tag_equal;
  logic [1:0]         way_hit;
  logic               victim;
  logic               lru_new;
  logic [TAG_W-1:0]   look_tag;
  logic [TID_W-1:0]   look_tid;
  logic [EPOCH_W-1:0] look_epoch;

  assign set_index = sweep ? sweep_set : head_addr[9:2];

  // the compare in the next cycle works from a copy of the head's fields
  always_ff @(posedge clk) begin
    if (lookup) begin
      look_tag <= head_addr[ADDR_W-1:10];
      look_tid <= head_tid;
      look_epoch <= head_epoch;
    end
  end

  assign head_way = {1'b1, look_tag, look_tid, look_epoch};

  // lookup
  for (genvar w = 0; w < 2; w++) begin : gen_way
    assign way[w] = set_data[w*WAY_W +: WAY_W];
    assign way_valid[w] = way[w][WAY_W-1];
    assign tag_equal[w] = way_valid[w] & (way[w][WAY_W-2 -: TAG_W] == look_tag);
    assign way_hit[w] = tag_equal[w] & (way[w][TID_W+EPOCH_W-1:0] == {look_tid, look_epoch});
  end

  assign hit = |way_hit;

  // replacement: the way holding the same line, then an invalid way, then the older way
  always_comb begin
    if (tag_equal[0]) begin
      victim = 1'b0;
    end else if (tag_equal[1]) begin
      victim = 1'b1;
    end else if (!way_valid[0]) begin
      victim = 1'b0;
    end else if (!way_valid[1]) begin
      victim = 1'b1;
    end else begin
      victim = set_data[LRU_BIT];
    end
  end

  always_comb begin
    way_new[0] = way[0];
    way_new[1] = way[1];
    if (insert) begin
      way_new[victim] = head_way;
      lru_new = !victim;
    end else begin
      lru_new = way_hit[0];
    end
  end

  assign new_data = {{(127-LRU_BIT){1'b0}}, lru_new, way_new[1], way_new[0]};
  assign write_data = sweep ? '0 : new_data;

  ule_ram_filter u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (lookup | update | sweep),
    .write      (update | sweep),
    .set        (set_index),
    .write_data (write_data),
    .read_data  (set_data)
  );

endmodule
