`include "read_parked_merge.svh"
`include "ring_ack_reorder.svh"
`include "merge_around_ack.svh"
`include "write_after_data_start.svh"
`include "conflict_until_freed.svh"
`include "commit_behind_repeat.svh"
`include "reports_in_order.svh"
`include "epoch_wrap_relog.svh"

task automatic run_cases();
  read_parked_merge();
  ring_ack_reorder();
  merge_around_ack();
  write_after_data_start();
  conflict_until_freed();
  commit_behind_repeat();
  reports_in_order();
  epoch_wrap_relog();
endtask
