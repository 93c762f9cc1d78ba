`include "read_parked_merge.svh"
`include "ring_ack_reorder.svh"
`include "marker_in_every_ring.svh"
`include "write_while_committing.svh"
`include "reports_in_order.svh"

task automatic run_cases();
  read_parked_merge();
  ring_ack_reorder();
  marker_in_every_ring();
  write_while_committing();
  reports_in_order();
endtask
