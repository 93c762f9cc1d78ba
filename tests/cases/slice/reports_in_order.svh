// commit reports leave in commit order when the second commit's acknowledgements return first
task automatic reports_in_order();
  dram_set_latency(8);
  send_write(40'h700, 8'd11, {64{1'b1}}, 8'h81);
  send_write(40'h704, 8'd12, {64{1'b1}}, 8'h82);
  dram_hold_acks(1'b1);
  send_commit(8'd11);
  send_commit(8'd12);
  idle(100);
  dram_release_acks(1'b1);
  idle(400);
endtask
