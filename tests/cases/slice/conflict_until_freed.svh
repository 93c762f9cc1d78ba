// another tid's write waits until the pending entry is freed, at every spacing around its data write
task automatic conflict_until_freed();
  dram_set_latency(8);
  for (int gap = 0; gap < 48; gap++) begin
    send_write(40'h500 + 40'(gap * 4), 8'd6, {64{1'b1}}, 8'h61);
    idle(gap);
    send_write(40'h500 + 40'(gap * 4), 8'd7, {{32{1'b0}}, {32{1'b1}}}, 8'h62);
    idle(120);
  end
  send_commit(8'd6);
  send_commit(8'd7);
  idle(400);
endtask
