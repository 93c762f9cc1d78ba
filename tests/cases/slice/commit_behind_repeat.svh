// a commit right behind a repeat store, with acknowledgements held and returned in reverse
task automatic commit_behind_repeat();
  dram_set_latency(8);
  send_write(40'h600, 8'd8, {64{1'b1}}, 8'h71);
  idle(200);
  dram_hold_acks(1'b1);
  send_write(40'h600, 8'd8, {64{1'b1}}, 8'h72);
  send_commit(8'd8);
  idle(60);
  dram_release_acks(1'b1);
  idle(400);
endtask
