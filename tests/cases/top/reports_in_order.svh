// two commits whose acknowledgements return in reverse on every channel complete correctly
task automatic reports_in_order();
  dram_set_latency(8);
  send_write(40'h500, 8'd11, {64{1'b1}}, 8'h81);
  send_write(40'h505, 8'd12, {64{1'b1}}, 8'h82);
  for (int channel = 0; channel < 4; channel++) dram_hold_acks(channel, 1'b1);
  send_commit(8'd11);
  send_commit(8'd12);
  idle(100);
  for (int channel = 0; channel < 4; channel++) dram_release_acks(channel, 1'b1);
  idle(400);
endtask
