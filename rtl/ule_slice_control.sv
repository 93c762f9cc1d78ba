module ule_slice_control
  import ule_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               check_enable,
  input  logic               cfg_enable,
  input  logic               init_done,
  input  logic               egress_credit,

  // input buffer head
  input  logic               head_valid,
  input  logic [2:0]         head_op,
  input  logic [TID_W-1:0]   head_tid,
  output logic               pop,
  output logic               grant_initial,

  // filter
  output logic               filter_lookup,
  output logic               filter_update,
  output logic               filter_insert,
  output logic               filter_sweep,
  output logic [7:0]         sweep_set,
  input  logic               filter_hit,

  // scoreboard
  output logic               sb_compare,
  output logic               sb_deciding,
  output logic               head_is_write,
  input  logic               sb_match,
  input  logic [4:0]         sb_match_index,
  input  logic               sb_match_same_tid,
  input  logic               sb_match_locked,
  input  logic [4:0]         sb_match_slot,
  input  logic               sb_free_any,
  output logic               sb_alloc,
  output logic               sb_merge_start,
  output logic               sb_merge_end,
  output logic [4:0]         sb_merge_index,
  output logic               sb_park,

  // hold buffer
  input  logic               hold_free_any,
  input  logic [4:0]         hold_free_index,
  output logic               hold_alloc,
  output logic [4:0]         head_slot,
  output logic               hold_release,
  output logic               hold_write,
  output logic [4:0]         hold_write_slot,
  output logic               hold_write_high,
  output logic               hold_write_masked,
  output logic               hold_merge_strobes,
  output logic [4:0]         hold_merge_slot,

  // issue queue
  input  logic               queue_space,
  output logic               queue_push,
  output logic [1:0]         queue_kind,

  // read wait buffer
  input  logic               wait_full,
  input  logic               wait_ready,
  output logic               wait_push,

  // ring
  input  logic               ring_room,
  output logic               ring_admit_record,
  output logic               ring_admit_marker,
  output logic               ring_release,

  // commit groups
  input  logic               group_free,
  output logic               count_one,
  output logic               count_two,
  output logic               close,
  output logic [1:0]         close_status,

  // write errors
  input  logic               error_busy,
  output logic               error_push,

  output logic [COUNT_W-1:0] sts_overflow_count,
  output logic [COUNT_W-1:0] sts_conflict_count
);

  localparam logic [1:0] QUEUE_HOST_READ = 2'd0;
  localparam logic [1:0] QUEUE_OLD_READ = 2'd1;
  localparam logic [1:0] QUEUE_DATA_WRITE = 2'd2;

  typedef enum logic [2:0] {
    ST_SWEEP,
    ST_INIT,
    ST_LOOKUP,
    ST_DECIDE,
    ST_MERGE_LOW,
    ST_MERGE_HIGH
  } state_t;

  state_t               state;
  logic   [7:0]         sweep_count;
  logic                 sweep_request;
  logic                 line_ready;
  logic                 line_high_due;
  logic                 conflict_seen;
  logic                 use_filter;
  logic   [4:0]         merge_slot;
  logic   [4:0]         merge_entry;
  logic   [2:0]         egress;
  logic   [255:0]       failed;
  logic   [COUNT_W-1:0] overflow_count;
  logic   [COUNT_W-1:0] conflict_count;

  logic [2:0]       op;
  logic [TID_W-1:0] tid;
  logic             lookup_write;
  logic             is_read;
  logic             is_write;
  logic             is_end;
  logic             is_abort;
  logic             is_sweep;
  logic             is_other;
  logic             need_slot;
  logic             start_lookup;
  logic             act;
  logic             egress_ok;
  logic             read_park;
  logic             read_issue;
  logic             merge;
  logic             conflict;
  logic             repeat_store;
  logic             miss;
  logic             refuse;
  logic             first_store;
  logic             close_commit;
  logic             sweep_start;
  logic             finish;
  logic             sweep_last;
  logic             sweep_done;
  logic             egress_take;
  logic [1:0]       commit_status;

  // lookup cycle: filter read, scoreboard compare, and the low half of a write's line
  assign lookup_write = head_op == REQ_WRITE;
  assign head_is_write = lookup_write;
  assign need_slot = lookup_write && !line_ready;
  assign start_lookup = state == ST_LOOKUP && head_valid && (!need_slot || hold_free_any);
  assign hold_alloc = start_lookup && need_slot;
  assign filter_lookup = start_lookup && lookup_write && cfg_enable;

  // the head stays in place, so its operation is decoded from a copy taken at lookup
  assign is_read = op == REQ_READ;
  assign is_write = op == REQ_WRITE;
  assign is_end = op == REQ_COMMIT || op == REQ_ABORT;
  assign is_abort = op == REQ_ABORT;
  assign is_sweep = op == REQ_SWEEP;
  assign is_other = op > REQ_SWEEP;
  assign sb_compare = start_lookup;
  assign sb_deciding = state == ST_DECIDE;

  // Decisions wait while a released read is still to enter the issue queue, so that
  // nothing decided after the read can pass it.
  assign act = state == ST_DECIDE && !wait_ready;
  assign egress_ok = egress != 3'd0;

  assign read_park = is_read && sb_match && !wait_full && egress_ok;
  assign read_issue = is_read && !sb_match && queue_space && egress_ok;
  assign merge = is_write && sb_match && sb_match_same_tid && !sb_match_locked;
  assign conflict = is_write && sb_match && !sb_match_same_tid;
  assign repeat_store = is_write && !sb_match && (!use_filter || filter_hit) && queue_space;
  assign miss = is_write && !sb_match && use_filter && !filter_hit;
  assign refuse = miss && !ring_room && egress_ok && !error_busy;
  assign first_store = miss && ring_room && sb_free_any && queue_space;
  assign close_commit = is_end && group_free;
  assign sweep_start = is_sweep && group_free;
  assign finish = read_park || read_issue || repeat_store || refuse || first_store || close_commit || is_other;

  always_comb begin
    if (is_abort || failed[tid]) begin
      commit_status = CMT_NO_MARKER;
    end else if (!cfg_enable) begin
      commit_status = CMT_LOG_OFF;
    end else begin
      commit_status = CMT_MARKER;
    end
  end

  // filter sweep, after reset and on request
  assign sweep_last = sweep_count == 8'd255;
  assign sweep_done = state == ST_SWEEP && sweep_last && sweep_request;
  assign filter_sweep = state == ST_SWEEP;
  assign sweep_set = sweep_count;

  // outcomes
  assign pop = (act && finish) || state == ST_MERGE_HIGH || sweep_done;
  assign sb_alloc = act && first_store;
  assign filter_update = act && (first_store || (repeat_store && use_filter));
  assign filter_insert = first_store;
  assign queue_push = act && (read_issue || repeat_store || first_store);
  assign wait_push = act && read_park;
  assign sb_park = wait_push;
  assign sb_merge_start = act && merge;
  assign sb_merge_end = state == ST_MERGE_HIGH;
  assign sb_merge_index = merge_entry;
  assign count_one = act && repeat_store;
  assign count_two = act && first_store;
  assign ring_admit_record = act && first_store;
  assign ring_admit_marker = act && close_commit && commit_status == CMT_MARKER;
  assign ring_release = act && close_commit;
  assign close = (act && close_commit) || sweep_done;
  assign close_status = sweep_done ? CMT_SWEEP_DONE : commit_status;
  assign error_push = act && refuse;
  assign hold_release = (act && refuse) || state == ST_MERGE_HIGH;
  assign egress_take = act && (read_park || read_issue || refuse);

  always_comb begin
    if (read_issue) begin
      queue_kind = QUEUE_HOST_READ;
    end else if (first_store) begin
      queue_kind = QUEUE_OLD_READ;
    end else begin
      queue_kind = QUEUE_DATA_WRITE;
    end
  end

  // hold buffer writes: the line in two halves, or a merge through the byte mask
  always_comb begin
    hold_write = 1'b0;
    hold_write_slot = head_slot;
    hold_write_high = 1'b0;
    hold_write_masked = 1'b0;
    if (hold_alloc) begin
      hold_write = 1'b1;
      hold_write_slot = hold_free_index;
    end else if (state == ST_DECIDE && line_high_due) begin
      hold_write = 1'b1;
      hold_write_high = 1'b1;
    end else if (state == ST_MERGE_LOW) begin
      hold_write = 1'b1;
      hold_write_slot = merge_slot;
      hold_write_masked = 1'b1;
    end else if (state == ST_MERGE_HIGH) begin
      hold_write = 1'b1;
      hold_write_slot = merge_slot;
      hold_write_high = 1'b1;
      hold_write_masked = 1'b1;
    end
  end

  assign hold_merge_strobes = state == ST_MERGE_LOW;
  assign hold_merge_slot = merge_slot;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_SWEEP;
      sweep_count <= '0;
      sweep_request <= 1'b0;
      grant_initial <= 1'b0;
    end else begin
      grant_initial <= 1'b0;
      case (state)
        ST_SWEEP: begin
          sweep_count <= sweep_count + 8'd1;
          if (sweep_last) begin
            sweep_request <= 1'b0;
            state <= sweep_request ? ST_LOOKUP : ST_INIT;
          end
        end
        ST_INIT: begin
          if (init_done) begin
            grant_initial <= 1'b1;
            state <= ST_LOOKUP;
          end
        end
        ST_LOOKUP: begin
          if (start_lookup) begin
            state <= ST_DECIDE;
          end
        end
        ST_DECIDE: begin
          if (act && merge) begin
            state <= ST_MERGE_LOW;
          end else if (act && sweep_start) begin
            sweep_request <= 1'b1;
            state <= ST_SWEEP;
          end else begin
            state <= ST_LOOKUP;
          end
        end
        ST_MERGE_LOW: begin
          state <= ST_MERGE_HIGH;
        end
        default: begin
          state <= ST_LOOKUP;
        end
      endcase
    end
  end

  // the head's own state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_ready <= 1'b0;
      line_high_due <= 1'b0;
      conflict_seen <= 1'b0;
      use_filter <= 1'b0;
      op <= '0;
      tid <= '0;
      head_slot <= '0;
      merge_slot <= '0;
      merge_entry <= '0;
    end else begin
      if (hold_alloc) begin
        head_slot <= hold_free_index;
        line_high_due <= 1'b1;
      end else if (state == ST_DECIDE) begin
        line_high_due <= 1'b0;
      end
      if (start_lookup) begin
        use_filter <= lookup_write && cfg_enable;
        op <= head_op;
        tid <= head_tid;
      end
      if (act && merge) begin
        merge_slot <= sb_match_slot;
        merge_entry <= sb_match_index;
      end
      if (pop) begin
        line_ready <= 1'b0;
        conflict_seen <= 1'b0;
      end else begin
        if (state == ST_DECIDE && line_high_due) begin
          line_ready <= 1'b1;
        end
        if (act && conflict) begin
          conflict_seen <= 1'b1;
        end
      end
    end
  end

  // egress credits, failed transactions and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress <= '0;
      failed <= '0;
      overflow_count <= '0;
      conflict_count <= '0;
    end else begin
      egress <= egress + 3'(egress_credit) - 3'(egress_take);
      if (act && refuse) begin
        failed[tid] <= 1'b1;
      end else if (act && close_commit) begin
        failed[tid] <= 1'b0;
      end
      if (act && refuse && overflow_count != '1) begin
        overflow_count <= overflow_count + 1'b1;
      end
      if (act && conflict && !conflict_seen && conflict_count != '1) begin
        conflict_count <= conflict_count + 1'b1;
      end
    end
  end

  // status copies at the spine pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_overflow_count <= '0;
      sts_conflict_count <= '0;
    end else begin
      sts_overflow_count <= overflow_count;
      sts_conflict_count <= conflict_count;
    end
  end

  // the top grants no more egress credits than it has lines
  assert property (@(posedge clk) disable iff (!check_enable) egress <= 3'(EGRESS_LINES));

endmodule
