// after the epoch of a tid wraps, its first store to a line logged at the same epoch before must be logged again
task automatic epoch_wrap_relog();
  dram_set_latency(4);
  send_write(40'h800, 8'd13, {64{1'b1}}, 8'h91);
  send_commit(8'd13);
  set_epoch(8'd13, 16'hFFFF);
  send_write(40'h804, 8'd13, {64{1'b1}}, 8'h93);
  send_commit(8'd13);
  send_write(40'h800, 8'd13, {64{1'b1}}, 8'h92);
  idle(200);
  send_commit(8'd13);
  idle(400);
endtask
