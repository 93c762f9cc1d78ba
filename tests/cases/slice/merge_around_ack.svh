// a merge must lock the entry's data write, with the log acknowledgement in each cycle around it
task automatic merge_around_ack();
  dram_set_latency(8);
  for (int gap = 0; gap < 48; gap++) begin
    send_write(40'h300 + 40'(gap * 4), 8'd4, {64{1'b1}}, 8'h41);
    idle(gap);
    send_write(40'h300 + 40'(gap * 4), 8'd4, {{32{1'b1}}, {32{1'b0}}}, 8'h42);
    idle(120);
  end
  send_commit(8'd4);
  idle(400);
endtask
