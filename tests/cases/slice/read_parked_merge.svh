// a read parked on a pending first store must not see a later merge into that entry
task automatic read_parked_merge();
  dram_set_latency(40);
  send_write(40'h100, 8'd1, {64{1'b1}}, 8'h11);
  send_read(40'h100, 8'd9);
  send_write(40'h100, 8'd1, {{32{1'b0}}, {32{1'b1}}}, 8'h22);
  idle(400);
  send_commit(8'd1);
  idle(400);
  dram_set_latency(8);
endtask
