// a write of the same tid that meets the entry's data write in flight waits and becomes a repeat store
task automatic write_after_data_start();
  dram_set_latency(8);
  for (int gap = 0; gap < 48; gap++) begin
    send_write(40'h400 + 40'(gap * 4), 8'd5, {64{1'b1}}, 8'h51);
    idle(gap);
    send_write(40'h400 + 40'(gap * 4), 8'd5, {64{1'b1}}, 8'h52);
    send_read(40'h400 + 40'(gap * 4), 8'd10);
    idle(120);
  end
  send_commit(8'd5);
  idle(400);
endtask
