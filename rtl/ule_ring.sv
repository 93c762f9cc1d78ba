module ule_ring
  import ule_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_enable,
  input  logic                  cfg_enable,
  input  logic [RING_W-1:0]     cfg_ring_size,
  input  logic [RING_W-1:0]     cfg_ring_tail,
  input  logic                  cfg_ring_moved,

  // counted beats
  input  logic                  reserve,
  input  logic                  release_reserve,
  input  logic                  admit_record,
  input  logic                  admit_marker,

  // entries written
  input  logic                  record_start,
  input  logic [4:0]            record_index,
  input  logic                  marker_start,
  input  logic [1:0]            marker_group,
  output logic                  ring_ready,
  output logic [RING_W-1:0]     record_offset,
  output logic [RING_W-1:0]     marker_offset,
  output logic [SEQ_W-1:0]      sequence_number,

  // entries acknowledged, and persistent once every earlier entry is
  input  logic                  record_ack,
  input  logic [4:0]            record_ack_index,
  input  logic                  marker_ack,
  input  logic [1:0]            marker_ack_group,
  output logic [SB_ENTRIES-1:0] record_persist,
  output logic                  marker_persist,
  output logic [1:0]            marker_persist_group,

  output logic                  room_record,
  output logic [RING_W-1:0]     sts_ring_head,
  output logic                  sts_ring_full,
  output logic                  sts_open_room
);

  // every record of the scoreboard and one marker per commit group
  localparam int ORDER_DEPTH = SB_ENTRIES + 4;
  localparam int ORDER_PTR_W = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT_W = $clog2(ORDER_DEPTH + 1);

  logic [RING_W-1:0] head;
  logic [RING_W-1:0] free;
  logic [15:0]       pending;
  logic [15:0]       reserved;
  logic              record_started;
  logic              marker_started;
  logic              room_open;
  logic [RING_W-1:0] record_next;
  logic [RING_W-1:0] marker_next;
  logic [RING_W-1:0] record_end;
  logic [RING_W-1:0] marker_end;
  logic [RING_W-1:0] start_offset;
  logic [RING_W-1:0] free_now;
  logic [RING_W+1:0] demand;
  logic [15:0]       pending_added;
  logic [15:0]       pending_written;
  logic              reserve_taken;

  // ring order
  logic [4:0]               started_id;
  logic                     order_push;
  logic [5:0]               order_push_entry;
  logic [5:0]               order_entry [ORDER_DEPTH];
  logic [ORDER_PTR_W-1:0]   order_write_ptr;
  logic [ORDER_PTR_W-1:0]   order_read_ptr;
  logic [ORDER_PTR_W-1:0]   order_read_next;
  logic [ORDER_COUNT_W-1:0] order_count;
  logic                     order_pop;
  logic [5:0]               next_entry;
  logic [SB_ENTRIES-1:0]    next_record;
  logic [3:0]               next_marker;
  logic [SB_ENTRIES-1:0]    push_record;
  logic [3:0]               push_marker;
  logic [SB_ENTRIES-1:0]    oldest_record;
  logic [3:0]               oldest_marker;
  logic [SB_ENTRIES-1:0]    record_acked;
  logic [3:0]               marker_acked;
  logic [SB_ENTRIES-1:0]    record_ack_one;
  logic [3:0]               marker_ack_one;
  logic [3:0]               marker_persist_one;

  // Offsets for the next entry are prepared a cycle ahead, so the arbiter may not
  // start a ring entry in the cycle after one has started.
  assign start_offset = (({1'b0, head} + 33'd3) > {1'b0, cfg_ring_size}) ? '0 : head;
  assign record_end = start_offset + 32'd3;
  assign marker_end = head + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      sequence_number <= '0;
      record_started <= 1'b0;
      marker_started <= 1'b0;
      started_id <= '0;
      ring_ready <= 1'b0;
      record_offset <= '0;
      record_next <= '0;
      marker_next <= '0;
    end else begin
      if (cfg_ring_moved) begin
        head <= '0;
      end else if (record_start) begin
        head <= record_next;
      end else if (marker_start) begin
        head <= marker_next;
      end
      if (record_start || marker_start) begin
        sequence_number <= sequence_number + 32'd1;
      end
      record_started <= record_start;
      marker_started <= marker_start;
      started_id <= marker_start ? {3'b0, marker_group} : record_index;
      ring_ready <= !(record_start || marker_start || cfg_ring_moved);
      record_offset <= start_offset;
      record_next <= (record_end == cfg_ring_size) ? '0 : record_end;
      marker_next <= (marker_end == cfg_ring_size) ? '0 : marker_end;
    end
  end

  assign marker_offset = head;

  // free beats between head and tail, one cycle behind the head
  assign free_now = (head >= cfg_ring_tail) ? (cfg_ring_size - 32'd1 - (head - cfg_ring_tail)) : (cfg_ring_tail - head - 32'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '0;
    end else begin
      free <= free_now;
    end
  end

  // records and markers admitted and not yet written, decremented with the free count
  assign pending_added = admit_record ? 16'd3 : (admit_marker ? 16'd1 : 16'd0);
  assign pending_written = record_started ? 16'd3 : (marker_started ? 16'd1 : 16'd0);
  assign reserve_taken = release_reserve && reserved != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      reserved <= '0;
    end else begin
      pending <= pending + pending_added - pending_written;
      reserved <= reserved + 16'(reserve) - 16'(reserve_taken);
    end
  end

  // room, with two beats kept for a wrap and a margin of 16 for opens in flight
  assign demand = 34'(pending) + 34'(reserved);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_record <= 1'b0;
      room_open <= 1'b0;
    end else begin
      room_record <= 34'(free) >= demand + 34'd5;
      room_open <= 34'(free) >= demand + 34'd17;
    end
  end

  // status copies at the spine pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ring_head <= '0;
      sts_ring_full <= 1'b1;
      sts_open_room <= 1'b0;
    end else begin
      sts_ring_head <= head;
      sts_ring_full <= !room_record;
      sts_open_room <= !cfg_enable || room_open;
    end
  end

  // Recovery stops at the first entry that did not persist, so an acknowledgement counts
  // only once every earlier entry of the ring has been acknowledged. The list holds the
  // entries in ring order, and its oldest entry is kept decoded, so that an acknowledgement
  // that arrives in order releases its entry in the same cycle.
  assign order_push = record_started || marker_started;
  assign order_push_entry = {marker_started, started_id};
  assign order_read_next = (order_read_ptr == ORDER_PTR_W'(ORDER_DEPTH - 1)) ? '0 : order_read_ptr + 1'b1;

  for (genvar e = 0; e < SB_ENTRIES; e++) begin : gen_record_order
    assign record_ack_one[e] = record_ack && record_ack_index == 5'(e);
  end

  for (genvar g = 0; g < 4; g++) begin : gen_marker_order
    assign marker_ack_one[g] = marker_ack && marker_ack_group == 2'(g);
  end

  // the oldest entry leaves once acknowledged, one entry a cycle
  assign record_persist = oldest_record & (record_acked | record_ack_one);
  assign marker_persist_one = oldest_marker & (marker_acked | marker_ack_one);
  assign marker_persist = |marker_persist_one;
  assign marker_persist_group = {marker_persist_one[3] | marker_persist_one[2], marker_persist_one[3] | marker_persist_one[1]};
  assign order_pop = (|record_persist) || marker_persist;

  // the next oldest entry comes from the list, or straight from a push into an empty list
  always_comb begin
    next_entry = '0;
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (order_read_next == ORDER_PTR_W'(i)) begin
        next_entry = order_entry[i];
      end
    end
  end

  for (genvar e = 0; e < SB_ENTRIES; e++) begin : gen_record_decode
    assign next_record[e] = !next_entry[5] && next_entry[4:0] == 5'(e);
    assign push_record[e] = order_push && !order_push_entry[5] && order_push_entry[4:0] == 5'(e);
  end

  for (genvar g = 0; g < 4; g++) begin : gen_marker_decode
    assign next_marker[g] = next_entry[5] && next_entry[1:0] == 2'(g);
    assign push_marker[g] = order_push && order_push_entry[5] && order_push_entry[1:0] == 2'(g);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_ptr <= '0;
      order_read_ptr <= '0;
      order_count <= '0;
      oldest_record <= '0;
      oldest_marker <= '0;
      record_acked <= '0;
      marker_acked <= '0;
    end else begin
      if (order_push) begin
        order_write_ptr <= (order_write_ptr == ORDER_PTR_W'(ORDER_DEPTH - 1)) ? '0 : order_write_ptr + 1'b1;
      end
      if (order_pop) begin
        order_read_ptr <= order_read_next;
      end
      order_count <= order_count + ORDER_COUNT_W'(order_push) - ORDER_COUNT_W'(order_pop);
      if (order_pop && order_count > ORDER_COUNT_W'(1)) begin
        oldest_record <= next_record;
        oldest_marker <= next_marker;
      end else if (order_pop || order_count == '0) begin
        oldest_record <= push_record;
        oldest_marker <= push_marker;
      end
      record_acked <= (record_acked | record_ack_one) & ~record_persist;
      marker_acked <= (marker_acked | marker_ack_one) & ~marker_persist_one;
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entry[order_write_ptr] <= order_push_entry;
    end
  end

  assert property (@(posedge clk) disable iff (!check_enable) !(record_start && marker_start));

  // the list never overflows, and no entry is acknowledged twice
  assert property (@(posedge clk) disable iff (!check_enable) order_push |-> order_count != ORDER_COUNT_W'(ORDER_DEPTH) || order_pop);
  assert property (@(posedge clk) disable iff (!check_enable) (record_ack_one & record_acked) == '0);
  assert property (@(posedge clk) disable iff (!check_enable) (marker_ack_one & marker_acked) == '0);
  assert property (@(posedge clk) disable iff (!check_enable) order_pop |-> order_count != '0);

endmodule
