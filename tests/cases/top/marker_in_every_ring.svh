// completion waits for the marker of a channel that has no write of the transaction
task automatic marker_in_every_ring();
  dram_set_latency(8);
  dram_hold_acks(3, 1'b1);
  send_write(40'h300, 8'd4, {64{1'b1}}, 8'h41);
  send_write(40'h301, 8'd4, {64{1'b1}}, 8'h42);
  send_commit(8'd4);
  idle(200);
  dram_release_acks(3, 1'b0);
  idle(400);
endtask
