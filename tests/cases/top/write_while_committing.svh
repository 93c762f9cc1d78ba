// a write to a committing tid is refused and leaves the pending commit whole
task automatic write_while_committing();
  dram_set_latency(8);
  dram_hold_acks(2, 1'b1);
  send_write(40'h402, 8'd5, {64{1'b1}}, 8'h51);
  send_commit(8'd5);
  send_write(40'h400, 8'd5, {64{1'b1}}, 8'h52);
  send_commit(8'd5);
  idle(100);
  dram_release_acks(2, 1'b1);
  idle(400);
  send_write(40'h400, 8'd5, {64{1'b1}}, 8'h53);
  send_commit(8'd5);
  idle(400);
endtask
