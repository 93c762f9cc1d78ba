module ule_ring
  import ule_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cfg_enable,
  input  logic [RING_W-1:0] cfg_ring_size,
  input  logic [RING_W-1:0] cfg_ring_tail,

  // counted beats
  input  logic              reserve,
  input  logic              release_reserve,
  input  logic              admit_record,
  input  logic              admit_marker,

  // entries written
  input  logic              record_start,
  input  logic              marker_start,
  output logic              ring_ready,
  output logic [RING_W-1:0] record_offset,
  output logic [RING_W-1:0] marker_offset,
  output logic [SEQ_W-1:0]  sequence_number,

  output logic              room_record,
  output logic [RING_W-1:0] sts_ring_head,
  output logic              sts_ring_full,
  output logic              sts_open_room
);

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
      ring_ready <= 1'b0;
      record_offset <= '0;
      record_next <= '0;
      marker_next <= '0;
    end else begin
      if (record_start) begin
        head <= record_next;
      end else if (marker_start) begin
        head <= marker_next;
      end
      if (record_start || marker_start) begin
        sequence_number <= sequence_number + 32'd1;
      end
      record_started <= record_start;
      marker_started <= marker_start;
      ring_ready <= !(record_start || marker_start);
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

  assert property (@(posedge clk) disable iff (!rst_n) !(record_start && marker_start));

endmodule
