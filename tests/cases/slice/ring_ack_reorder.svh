// a later ring entry acknowledged before an earlier one must not release its data write or marker
task automatic ring_ack_reorder();
  dram_set_latency(8);
  dram_hold_acks(1'b1);
  send_write(40'h200, 8'd2, {64{1'b1}}, 8'h31);
  send_write(40'h204, 8'd3, {64{1'b1}}, 8'h32);
  idle(60);
  send_commit(8'd3);
  idle(60);
  dram_release_acks(1'b1);
  idle(200);
  send_commit(8'd2);
  idle(400);
endtask
