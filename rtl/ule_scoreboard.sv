module ule_scoreboard
  import ule_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_enable,
  input  logic                  scan_en,

  // compare in the lookup cycle
  input  logic                  compare,
  input  logic                  head_is_write,
  input  logic [ADDR_W-1:0]     head_addr,
  input  logic [TID_W-1:0]      head_tid,
  input  logic [EPOCH_W-1:0]    head_epoch,
  input  logic                  deciding,

  // result in the decision cycle
  output logic                  match,
  output logic [4:0]            match_index,
  output logic                  match_same_tid,
  output logic                  match_locked,
  output logic [4:0]            match_slot,
  output logic                  free_any,
  output logic [4:0]            free_index,

  // decision events
  input  logic                  alloc,
  input  logic [4:0]            alloc_slot,
  input  logic [1:0]            alloc_group,
  input  logic                  merge_start,
  input  logic                  merge_end,
  input  logic [4:0]            merge_index,
  input  logic                  park,

  // old line returned
  input  logic                  line_done,
  input  logic [4:0]            line_index,

  // log record
  output logic [SB_ENTRIES-1:0] record_ready,
  input  logic                  record_start,
  input  logic [4:0]            record_index,
  input  logic [4:0]            record_ack_index,
  output logic [1:0]            record_ack_group,
  input  logic [SB_ENTRIES-1:0] record_persist,

  // data write
  output logic [SB_ENTRIES-1:0] data_ready,
  input  logic                  data_free,
  input  logic [4:0]            data_free_index,

  // entry fields for the arbiter
  input  logic [4:0]            read_index,
  output logic [ADDR_W-1:0]     read_addr,
  output logic [TID_W-1:0]      read_tid,
  output logic [EPOCH_W-1:0]    read_epoch,
  output logic [4:0]            read_slot,
  output logic [1:0]            read_group
);

  localparam int E = SB_ENTRIES;

  logic [E-1:0]       valid;
  logic [E-1:0]       parked;
  logic [E-1:0]       merge_busy;
  logic [E-1:0]       line_ready;
  logic [E-1:0]       acked;
  logic [ADDR_W-1:0]  entry_addr [E];
  logic [TID_W-1:0]   entry_tid [E];
  logic [EPOCH_W-1:0] entry_epoch [E];
  logic [4:0]         entry_slot [E];
  logic [1:0]         entry_group [E];

  logic [E-1:0] addr_equal;
  logic [E-1:0] tid_equal;
  logic [E-1:0] match_seen;
  logic [E-1:0] same_seen;
  logic [E-1:0] hazard_seen;
  logic [E-1:0] current;
  logic [E-1:0] alloc_one;
  logic [E-1:0] line_one;
  logic [E-1:0] record_one;
  logic [E-1:0] free_one;

  // compare against every pending line
  for (genvar e = 0; e < E; e++) begin : gen_compare
    assign addr_equal[e] = valid[e] & (entry_addr[e] == head_addr);
    assign tid_equal[e] = entry_tid[e] == head_tid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_seen <= '0;
      same_seen <= '0;
      hazard_seen <= '0;
    end else if (compare) begin
      match_seen <= addr_equal;
      same_seen <= tid_equal;
      hazard_seen <= addr_equal & tid_equal & {E{head_is_write}};
    end
  end

  // an entry freed since the compare no longer matches
  assign current = match_seen & valid;
  assign match = |current;
  assign match_same_tid = |(current & same_seen);
  assign match_locked = |(current & parked);

  always_comb begin
    match_index = '0;
    for (int e = 0; e < E; e++) begin
      if (current[e]) begin
        match_index = match_index | 5'(e);
      end
    end
  end

  always_comb begin
    match_slot = '0;
    for (int e = 0; e < E; e++) begin
      if (current[e]) begin
        match_slot = match_slot | entry_slot[e];
      end
    end
  end

  // allocation
  assign free_any = !(&valid);

  always_comb begin
    free_index = '0;
    for (int e = E - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_index = 5'(e);
      end
    end
  end

  // events, one-hot
  for (genvar e = 0; e < E; e++) begin : gen_event
    assign alloc_one[e] = alloc & (free_index == 5'(e));
    assign line_one[e] = line_done & (line_index == 5'(e));
    assign record_one[e] = record_start & (record_index == 5'(e));
    assign free_one[e] = data_free & (data_free_index == 5'(e));
  end

  // the cycle that sets a ready bit may already start its request
  // a data write waits for its record and every earlier ring entry to persist
  assign record_ready = line_ready | line_one;
  assign data_ready = (acked | record_persist) & ~merge_busy & ~(hazard_seen & {E{deciding}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      parked <= '0;
      merge_busy <= '0;
      line_ready <= '0;
      acked <= '0;
    end else begin
      for (int e = 0; e < E; e++) begin
        if (alloc_one[e]) begin
          valid[e] <= 1'b1;
          parked[e] <= 1'b0;
          merge_busy[e] <= 1'b0;
          line_ready[e] <= 1'b0;
          acked[e] <= 1'b0;
        end else begin
          if (free_one[e]) begin
            valid[e] <= 1'b0;
          end
          if (free_one[e]) begin
            parked[e] <= 1'b0;
          end else if (park && match_index == 5'(e)) begin
            parked[e] <= 1'b1;
          end
          if (merge_start && match_index == 5'(e)) begin
            merge_busy[e] <= 1'b1;
          end else if (merge_end && merge_index == 5'(e)) begin
            merge_busy[e] <= 1'b0;
          end
          line_ready[e] <= (line_ready[e] | line_one[e]) & !record_one[e];
          acked[e] <= (acked[e] | record_persist[e]) & !free_one[e];
        end
      end
    end
  end

  // entry fields
  for (genvar e = 0; e < E; e++) begin : gen_entry
    logic               entry_clk;
    logic [ADDR_W-1:0]  addr;
    logic [TID_W-1:0]   tid;
    logic [EPOCH_W-1:0] epoch;
    logic [4:0]         slot;
    logic [1:0]         group;

    ule_icg u_entry_gate (
      .clk         (clk),
      .enable      (alloc_one[e] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= head_addr;
      tid <= head_tid;
      epoch <= head_epoch;
      slot <= alloc_slot;
      group <= alloc_group;
    end

    assign entry_addr[e] = addr;
    assign entry_tid[e] = tid;
    assign entry_epoch[e] = epoch;
    assign entry_slot[e] = slot;
    assign entry_group[e] = group;
  end

  // entry read ports
  always_comb begin
    read_addr = '0;
    read_tid = '0;
    read_epoch = '0;
    read_slot = '0;
    read_group = '0;
    record_ack_group = '0;
    for (int e = 0; e < E; e++) begin
      if (read_index == 5'(e)) begin
        read_addr = entry_addr[e];
        read_tid = entry_tid[e];
        read_epoch = entry_epoch[e];
        read_slot = entry_slot[e];
        read_group = entry_group[e];
      end
      if (record_ack_index == 5'(e)) begin
        record_ack_group = entry_group[e];
      end
    end
  end

  // no two entries pending on one line
  assert property (@(posedge clk) disable iff (!check_enable) alloc |-> !(|addr_equal));

  // a merge never meets a data write that has begun
  assert property (@(posedge clk) disable iff (!check_enable) merge_start |-> !match_locked);

  // only a valid entry whose record has been written persists
  assert property (@(posedge clk) disable iff (!check_enable) (record_persist & ~valid) == '0);

endmodule
