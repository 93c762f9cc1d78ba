module ule_slice_tb;

  import ule_pkg::*;
  import ule_ref_pkg::*;

  // transaction states in the top's table
  localparam int IDLE = 0;
  localparam int OPEN = 1;
  localparam int COMMITTING = 2;

  // outcome of a write at the slice
  localparam int PENDING = 0;
  localparam int ACCEPTED = 1;
  localparam int REFUSED = 2;

  // requests seen on the DRAM port
  localparam int KIND_READ = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_RECORD = 2;
  localparam int KIND_MARKER = 3;

  localparam logic [1:0] CHANNEL = 2'd1;
  localparam beat_addr_t RING_BASE = 41'h000_4000_0000;
  localparam int FOREIGN_TID = 240;
  localparam int ERROR_STOP = 20;

  class write_item;
    int index;
    int position;
    longint sent;
    line_addr_t addr;
    logic [TID_W-1:0] tid;
    logic [EPOCH_W-1:0] epoch;
    logic [LINE_W/8-1:0] be;
    line_t data;
    line_t after;
    bit logging;
    int status;
    bit recorded;
    bit covered;
    longint data_start;
    longint data_end;
    longint data_ack;
  endclass

  class line_state;
    line_t base;
    write_item history[$];
    int done;
  endclass

  class read_item;
    int index;
    longint sent;
    line_addr_t addr;
    logic [TID_W-1:0] tid;
  endclass

  class report_item;
    int index;
    longint sent;
    logic [2:0] op;
    logic [TID_W-1:0] tid;
    logic [EPOCH_W-1:0] epoch;
    bit logging;
    bit marker_seen;
    longint marker_ack;
    int unsigned marker_seq;
  endclass

  class port_request;
    logic op;
    beat_addr_t addr;
    logic [DRAM_TAG_W-1:0] tag;
    int beats;
    beat_t data[3];
    logic [BEAT_W/8-1:0] strb[3];
    longint first;
    longint last;
    int kind;
    int unsigned seq;
    int unsigned prefix;
    bit past_hole;
    write_item covered[$];
    logic [63:0] key;
    write_item logged;
    report_item commit;
  endclass

  // slice ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic req_valid;
  logic [2:0] req_op;
  logic [ADDR_W-1:0] req_addr;
  logic [TID_W-1:0] req_tid;
  logic [EPOCH_W-1:0] req_epoch;
  logic [LINE_W/8-1:0] req_be;
  logic [LINE_W-1:0] req_data;
  logic req_reserve;
  logic req_credit;

  logic rsp_valid;
  logic rsp_error;
  logic [TID_W-1:0] rsp_tid;
  logic [BEAT_W-1:0] rsp_data;
  logic rsp_last;
  logic rsp_credit;

  logic cmt_valid;
  logic [TID_W-1:0] cmt_tid;
  logic [1:0] cmt_status;

  logic cfg_enable;
  logic [RUN_W-1:0] cfg_run;
  logic [BEAT_ADDR_W-1:0] cfg_ring_base;
  logic [RING_W-1:0] cfg_ring_size;
  logic [RING_W-1:0] cfg_ring_tail;
  logic [RING_W-1:0] sts_ring_head;
  logic sts_ring_full;
  logic sts_open_room;
  logic [COUNT_W-1:0] sts_overflow_count;
  logic [COUNT_W-1:0] sts_conflict_count;
  logic [5:0] sts_entries;

  logic dram_req_valid;
  logic dram_req_ready;
  logic dram_req_op;
  logic [BEAT_ADDR_W-1:0] dram_req_addr;
  logic [DRAM_TAG_W-1:0] dram_req_tag;
  logic [BEAT_W-1:0] dram_req_data;
  logic [BEAT_W/8-1:0] dram_req_strb;
  logic dram_req_last;
  logic dram_rd_valid;
  logic [DRAM_TAG_W-1:0] dram_rd_tag;
  logic [BEAT_W-1:0] dram_rd_data;
  logic dram_rd_last;
  logic dram_ack_valid;
  logic [DRAM_TAG_W-1:0] dram_ack_tag;
  logic dram_init_done;

  // DRAM model outputs, replaced by stale responses while the slice is in reset
  logic model_rd_valid;
  logic [DRAM_TAG_W-1:0] model_rd_tag;
  logic [BEAT_W-1:0] model_rd_data;
  logic model_rd_last;
  logic model_ack_valid;
  logic [DRAM_TAG_W-1:0] model_ack_tag;
  logic stale_on;
  logic stale_rd_valid;
  logic [DRAM_TAG_W-1:0] stale_rd_tag;
  logic [BEAT_W-1:0] stale_rd_data;
  logic stale_rd_last;
  logic stale_ack_valid;
  logic [DRAM_TAG_W-1:0] stale_ack_tag;

  assign dram_rd_valid = stale_on ? stale_rd_valid : model_rd_valid;
  assign dram_rd_tag = stale_on ? stale_rd_tag : model_rd_tag;
  assign dram_rd_data = stale_on ? stale_rd_data : model_rd_data;
  assign dram_rd_last = stale_on ? stale_rd_last : model_rd_last;
  assign dram_ack_valid = stale_on ? stale_ack_valid : model_ack_valid;
  assign dram_ack_tag = stale_on ? stale_ack_tag : model_ack_tag;

  // slice inputs as the bench sets them, copied to the ports at the falling edge
  typedef struct {
    logic rst_n;
    logic scan_en;
    logic [7:0] scan_in;
    logic req_valid;
    logic [2:0] req_op;
    logic [ADDR_W-1:0] req_addr;
    logic [TID_W-1:0] req_tid;
    logic [EPOCH_W-1:0] req_epoch;
    logic [LINE_W/8-1:0] req_be;
    logic [LINE_W-1:0] req_data;
    logic req_reserve;
    logic rsp_credit;
    logic cfg_enable;
    logic [RUN_W-1:0] cfg_run;
    logic [BEAT_ADDR_W-1:0] cfg_ring_base;
    logic [RING_W-1:0] cfg_ring_size;
    logic [RING_W-1:0] cfg_ring_tail;
    logic stale_on;
    logic stale_rd_valid;
    logic [DRAM_TAG_W-1:0] stale_rd_tag;
    logic [BEAT_W-1:0] stale_rd_data;
    logic stale_rd_last;
    logic stale_ack_valid;
    logic [DRAM_TAG_W-1:0] stale_ack_tag;
  } stimulus_t;

  stimulus_t stimulus;

  ule_slice dut (.*);

  ule_dram_model u_dram (
    .clk            (clk),
    .rst_n          (rst_n),
    .channel        (CHANNEL),
    .dram_req_valid (dram_req_valid),
    .dram_req_ready (dram_req_ready),
    .dram_req_op    (dram_req_op),
    .dram_req_addr  (dram_req_addr),
    .dram_req_tag   (dram_req_tag),
    .dram_req_data  (dram_req_data),
    .dram_req_strb  (dram_req_strb),
    .dram_req_last  (dram_req_last),
    .dram_rd_valid  (model_rd_valid),
    .dram_rd_tag    (model_rd_tag),
    .dram_rd_data   (model_rd_data),
    .dram_rd_last   (model_rd_last),
    .dram_ack_valid (model_ack_valid),
    .dram_ack_tag   (model_ack_tag),
    .dram_init_done (dram_init_done)
  );

  // run control
  string test_name;
  int unsigned seed;
  real period_ns;
  longint cycle;
  longint watchdog;
  bit finished;
  ref_rng rng;
  event tick;
  event inputs_due;

  // request credits
  int credits;
  int credit_grants;
  longint release_cycle;
  longint init_seen;
  bit in_reset;
  int reset_edges;
  int request_index;
  bit traffic_stop;

  // reset stimulus
  bit stale_in_reset;
  longint stale_from;
  longint stale_to;

  // egress credits and the host behind them
  int egress_credits;
  int egress_returns;
  bit egress_granted;
  longint egress_grant_at;
  longint egress_due[$];
  int host_delay_min;
  int host_delay_max;
  int host_stall_permille;
  int host_stall_min;
  int host_stall_max;
  longint host_hold_until;

  // DRAM ready stretches, started with a chance per thousand cycles
  int stall_permille;
  int stall_min;
  int stall_max;
  longint stall_until;
  bit stall_active;

  // answer assembly
  int answer_beats;
  logic [TID_W-1:0] answer_tid;
  logic [BEAT_W-1:0] answer_low;

  // transaction table of the top
  int tid_state[256];
  logic [EPOCH_W-1:0] tid_epoch[256];
  bit tid_flag[256];
  line_addr_t tid_lines[256][$];
  logic [TID_W+EPOCH_W-1:0] line_owner[line_addr_t];
  bit line_blocked[line_addr_t];
  bit open_room_seen;

  // reference of what the slice owes
  line_state lines[line_addr_t];
  write_item writes[$];
  int oldest_open;
  read_item reads[$];
  report_item reports[$];
  write_item must_refuse[$];
  txn_key_t must_fail[$];
  logic [TID_W-1:0] deferred_tid[$];
  line_t deferred_data[$];
  bit tx_refused[txn_key_t];
  bit tx_marker[txn_key_t];
  bit tx_reported[txn_key_t];
  longint record_ack[logic [63:0]];
  write_item logged_by[logic [63:0]];
  int sweep_index[$];
  int overflow_expected;
  int conflict_expected;
  bit conflict_exact;
  int relogs;
  int ring_order_faults;
  bit power_rules;
  bit auto_retire;
  bit hazard_live;
  int entries_in_use;

  // DRAM port
  port_request outstanding[logic [DRAM_TAG_W-1:0]];
  port_request burst;
  int unsigned ring_head;
  int unsigned ring_seq;
  bit entry_acked[int unsigned];
  int unsigned acked_prefix;
  int unsigned record_seq[logic [63:0]];

  // figures
  int peak_first_stores;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  // the tasks stand in a class so that the simulator builds each of them once
  // instead of expanding it at every call site of the main process
  class slice_bench;

    // helpers

    function automatic void fail(string text);
      report_error($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    // recovery stops at the first unacknowledged ring entry, so an entry counts as
    // persistent only with every earlier one; the first case is an error, the rest are counted
    function automatic void ring_order_fault(string text);
      ring_order_faults++;
      if (ring_order_faults == 1)
        fail(text);
    endfunction

    function automatic int total_errors();
      return int'(ule_ref_pkg::error_count);
    endfunction

    function automatic line_t byte_mask(logic [LINE_W/8-1:0] be);
      line_t mask;
      for (int i = 0; i < LINE_W / 8; i++)
        mask[8*i +: 8] = {8{be[i]}};
      return mask;
    endfunction

    function automatic line_addr_t line_at(int number);
      return {6'h05, 32'(number), CHANNEL};
    endfunction

    function automatic logic [63:0] record_key(logic [TID_W-1:0] tid, logic [EPOCH_W-1:0] epoch, line_addr_t line);
      return {tid, epoch, line};
    endfunction

    function automatic logic [LINE_W/8-1:0] random_be();
      logic [LINE_W/8-1:0] be;
      int choice;
      choice = rng.range(0, 9);
      if (choice < 3)
        be = '1;
      else if (choice == 3)
        be = {32'h0, 32'hFFFF_FFFF};
      else if (choice == 4)
        be = {32'hFFFF_FFFF, 32'h0};
      else
        be = {rng.next(), rng.next()};
      return be;
    endfunction

    function automatic line_state line_of(line_addr_t addr);
      line_state state;
      if (!lines.exists(addr)) begin
        state = new();
        state.base = u_dram.visible.get_line(addr);
        state.done = 0;
        lines[addr] = state;
      end
      return lines[addr];
    endfunction

    function automatic line_t image_before(line_state state, int position);
      return position == 0 ? state.base : state.history[position - 1].after;
    endfunction

    // image of a line with writes that may still be refused left out
    function automatic line_t image_settled(line_state state, int position);
      line_t value;
      value = state.base;
      for (int i = 0; i < position; i++)
        if (state.history[i].status != REFUSED && !unresolved(state.history[i]))
          value = merge_line(value, state.history[i].data, state.history[i].be);
      return value;
    endfunction

    function automatic void rechain(line_state state);
      line_t value;
      value = state.base;
      foreach (state.history[i]) begin
        if (state.history[i].status != REFUSED)
          value = merge_line(value, state.history[i].data, state.history[i].be);
        state.history[i].after = value;
      end
    endfunction

    function automatic bit unresolved(write_item item);
      return item.status == PENDING && item.logging && !item.recorded && !item.covered;
    endfunction

    function automatic bit finished_write(write_item item);
      return item.status == REFUSED || (item.covered && item.data_ack >= 0);
    endfunction

    function automatic int open_transactions();
      int count;
      count = 0;
      for (int t = 0; t < 256; t++)
        if (tid_state[t] == OPEN)
          count++;
      return count;
    endfunction

    // bench state that a core reset clears

    function automatic void clear_bench();
      credits = 0;
      credit_grants = 0;
      init_seen = -1;
      egress_credits = 0;
      egress_returns = 0;
      egress_granted = 0;
      egress_due.delete();
      answer_beats = 0;
      for (int t = 0; t < 256; t++) begin
        tid_state[t] = IDLE;
        tid_epoch[t] = '0;
        tid_flag[t] = 0;
        tid_lines[t].delete();
      end
      line_owner.delete();
      lines.delete();
      writes.delete();
      oldest_open = 0;
      reads.delete();
      reports.delete();
      must_refuse.delete();
      must_fail.delete();
      deferred_tid.delete();
      deferred_data.delete();
      tx_refused.delete();
      tx_marker.delete();
      tx_reported.delete();
      record_ack.delete();
      logged_by.delete();
      sweep_index.delete();
      overflow_expected = 0;
      conflict_expected = 0;
      outstanding.delete();
      burst = null;
      ring_head = 0;
      ring_seq = 0;
      hazard_live = 0;
      entry_acked.delete();
      acked_prefix = 0;
      record_seq.delete();
      entries_in_use = 0;
    endfunction

    function automatic void init_bench();
      cycle = 0;
      watchdog = 200000;
      finished = 0;
      in_reset = 0;
      reset_edges = 0;
      release_cycle = 0;
      request_index = 0;
      traffic_stop = 0;
      stale_in_reset = 0;
      stale_from = -1;
      stale_to = -1;
      egress_grant_at = 0;
      host_delay_min = 0;
      host_delay_max = 2;
      host_stall_permille = 0;
      host_stall_min = 0;
      host_stall_max = 0;
      host_hold_until = 0;
      stall_permille = 0;
      stall_min = 0;
      stall_max = 0;
      stall_until = 0;
      stall_active = 0;
      open_room_seen = 0;
      conflict_exact = 1;
      relogs = 0;
      ring_order_faults = 0;
      auto_retire = 0;
      peak_first_stores = 0;
      line_blocked.delete();
      clear_bench();

      stimulus.rst_n = 1'b0;
      stimulus.scan_en = 1'b0;
      stimulus.scan_in = '0;
      stimulus.req_valid = 1'b0;
      stimulus.req_op = '0;
      stimulus.req_addr = '0;
      stimulus.req_tid = '0;
      stimulus.req_epoch = '0;
      stimulus.req_be = '0;
      stimulus.req_data = '0;
      stimulus.req_reserve = 1'b0;
      stimulus.rsp_credit = 1'b0;
      stimulus.cfg_enable = 1'b0;
      stimulus.cfg_run = '0;
      stimulus.cfg_ring_base = RING_BASE;
      stimulus.cfg_ring_size = '0;
      stimulus.cfg_ring_tail = '0;
      stimulus.stale_on = 1'b0;
      stimulus.stale_rd_valid = 1'b0;
      stimulus.stale_rd_tag = '0;
      stimulus.stale_rd_data = '0;
      stimulus.stale_rd_last = 1'b0;
      stimulus.stale_ack_valid = 1'b0;
      stimulus.stale_ack_tag = '0;
    endfunction

    function automatic void dump_state();
      $display("  state: credits %0d, egress credits %0d, reads %0d, reports %0d, dram outstanding %0d, writes %0d (oldest open %0d)",
               credits, egress_credits, reads.size(), reports.size(), outstanding.size(), writes.size(), oldest_open);
      if (oldest_open < writes.size())
        $display("  oldest open write: request %0d line %h TID %0d epoch %h status %0d recorded %0d covered %0d data %0d-%0d ack %0d",
                 writes[oldest_open].index, writes[oldest_open].addr, writes[oldest_open].tid,
                 writes[oldest_open].epoch, writes[oldest_open].status, writes[oldest_open].recorded,
                 writes[oldest_open].covered, writes[oldest_open].data_start, writes[oldest_open].data_end,
                 writes[oldest_open].data_ack);
      foreach (reads[i])
        $display("  read owed: request %0d line %h TID %0d sent in cycle %0d", reads[i].index, reads[i].addr,
                 reads[i].tid, reads[i].sent);
      if (reports.size() > 0)
        $display("  oldest report owed: request %0d op %0d TID %0d epoch %h marker %0d",
                 reports[0].index, reports[0].op, reports[0].tid, reports[0].epoch, reports[0].marker_seen);
      foreach (outstanding[tag])
        $display("  dram tag %0d kind %0d at %h since %0d", tag, outstanding[tag].kind, outstanding[tag].addr,
                 outstanding[tag].first);
    endfunction

    function automatic void finish_bench();
      if (finished)
        return;
      finished = 1;
      $display("run %s ended in cycle %0d", test_name, cycle);
      if (ring_order_faults > 1)
        $display("%0d writes or reports in all went ahead of an unacknowledged earlier ring entry", ring_order_faults);
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in run %s", total_errors(), test_name);
        $error("ule_slice_tb run %s failed", test_name);
      end
      $finish;
    endfunction

    // checks of answers

    // returns 1 when the line value that the read must return is known
    function automatic bit read_expected(read_item read, output line_t value);
      line_state state;
      int position;
      state = line_of(read.addr);
      position = state.history.size();
      while (position > 0 && state.history[position - 1].index > read.index)
        position--;
      for (int i = state.done; i < position; i++)
        if (unresolved(state.history[i]))
          return 0;
      value = image_before(state, position);
      return 1;
    endfunction

    // matches a read answer with an outstanding read; 0 when it has to wait
    function automatic bit match_answer(logic [TID_W-1:0] tid, line_t data, bit last_chance);
      line_t value;
      bit unknown;
      int first;
      unknown = 0;
      first = -1;
      foreach (reads[i]) begin
        if (reads[i].tid != tid)
          continue;
        if (first < 0)
          first = i;
        if (!read_expected(reads[i], value)) begin
          unknown = 1;
          continue;
        end
        if (value == data) begin
          reads.delete(i);
          return 1;
        end
      end
      if (unknown && !last_chance)
        return 0;
      if (first < 0)
        fail($sformatf("read answer for TID %0d with no read of that TID outstanding", tid));
      else begin
        void'(read_expected(reads[first], value));
        fail($sformatf("read answer for TID %0d matches no outstanding read; oldest is line %h sent in cycle %0d",
                       tid, reads[first].addr, reads[first].sent));
        $display("  answer   %h", data);
        $display("  expected %h", value);
      end
      return 1;
    endfunction

    function automatic void retry_deferred(bit last_chance);
      logic [TID_W-1:0] tids[$];
      line_t values[$];
      tids = deferred_tid;
      values = deferred_data;
      deferred_tid.delete();
      deferred_data.delete();
      foreach (tids[i])
        if (!match_answer(tids[i], values[i], last_chance)) begin
          deferred_tid.push_back(tids[i]);
          deferred_data.push_back(values[i]);
        end
    endfunction

    function automatic void handle_read_answer(logic [TID_W-1:0] tid, line_t data);
      if (!match_answer(tid, data, 0)) begin
        deferred_tid.push_back(tid);
        deferred_data.push_back(data);
      end
    endfunction

    function automatic void handle_write_error(logic [TID_W-1:0] tid, beat_t data);
      line_addr_t addr;
      logic [3:0] reason;
      line_state state;
      write_item item;
      txn_key_t key;
      addr = data[39:0];
      reason = data[43:40];
      if (data[BEAT_W-1:44] != '0)
        fail($sformatf("write error for TID %0d line %h has nonzero bits above [43:0]", tid, addr));
      if (reason != ERR_RING_FULL)
        fail($sformatf("write error for TID %0d line %h with reason %0d; the slice refuses only with reason 1",
                       tid, addr, reason));
      if (!lines.exists(addr)) begin
        fail($sformatf("write error for TID %0d line %h, a line never written", tid, addr));
        return;
      end
      state = lines[addr];
      item = null;
      for (int i = state.done; i < state.history.size() && item == null; i++)
        if (state.history[i].tid == tid && unresolved(state.history[i]))
          item = state.history[i];
      if (item == null) begin
        fail($sformatf("write error for TID %0d line %h matches no write that may still be refused", tid, addr));
        return;
      end
      item.status = REFUSED;
      rechain(state);
      key = txn_key(item.tid, item.epoch);
      tx_refused[key] = 1;
      overflow_expected++;
      if (tx_marker.exists(key))
        fail($sformatf("TID %0d epoch %h was refused a store at line %h after its marker was written",
                       item.tid, item.epoch, addr));
    endfunction

    // every write taken before request index must be refused or acknowledged
    function automatic void check_snapshot(int index, string what);
      write_item item;
      while (oldest_open < writes.size() && finished_write(writes[oldest_open]))
        oldest_open++;
      for (int i = oldest_open; i < writes.size() && writes[i].index < index; i++) begin
        item = writes[i];
        if (finished_write(item))
          continue;
        if (unresolved(item)) begin
          must_refuse.push_back(item);
          continue;
        end
        fail($sformatf("%s of request %0d before the write of request %0d (line %h, TID %0d) is acknowledged",
                       what, index, item.index, item.addr, item.tid));
        return;
      end
      foreach (outstanding[tag])
        if (outstanding[tag].kind == KIND_RECORD && outstanding[tag].logged != null
            && outstanding[tag].logged.index < index)
          fail($sformatf("%s of request %0d before the record of request %0d (line %h) is acknowledged",
                         what, index, outstanding[tag].logged.index, outstanding[tag].logged.addr));
    endfunction

    function automatic bit transaction_unresolved(txn_key_t key, int index);
      foreach (writes[i])
        if (writes[i].index < index && txn_key(writes[i].tid, writes[i].epoch) == key && unresolved(writes[i]))
          return 1;
      return 0;
    endfunction

    // the top's side of a finished commit, abort or sweep
    function automatic void complete_transaction(report_item report, bit failed);
      logic [TID_W-1:0] tid;
      tid = report.tid;
      foreach (tid_lines[tid][i]) begin
        if (failed && power_rules)
          line_blocked[tid_lines[tid][i]] = 1;
        line_owner.delete(tid_lines[tid][i]);
      end
      tid_lines[tid].delete();
      tid_flag[tid] = 0;
      if (report.epoch == 16'hFFFF)
        return;
      tid_state[tid] = IDLE;
      tid_epoch[tid] = report.epoch + 1;
    endfunction

    function automatic void handle_report(logic [TID_W-1:0] tid, logic [1:0] status);
      report_item report;
      txn_key_t key;
      int expected;
      if (reports.size() == 0) begin
        fail($sformatf("commit report (TID %0d, status %0d) with no commit, abort or sweep outstanding", tid, status));
        return;
      end
      report = reports.pop_front();
      key = txn_key(report.tid, report.epoch);
      if (report.op == REQ_SWEEP) begin
        if (tid != 0 || status != CMT_SWEEP_DONE)
          fail($sformatf("sweep of request %0d reported with TID %0d status %0d, expected TID 0 status 2",
                         report.index, tid, status));
        if (cycle - report.sent < 256)
          fail($sformatf("sweep reported %0d cycles after it was sent, under the 256 its sets need",
                         cycle - report.sent));
        for (int t = 0; t < 256; t++)
          if (tid_state[t] == COMMITTING && tid_epoch[t] == 16'hFFFF && !pending_report(TID_W'(t))) begin
            tid_state[t] = IDLE;
            tid_epoch[t] = '0;
          end
        return;
      end
      if (tid != report.tid)
        fail($sformatf("report for TID %0d, expected the %s of TID %0d (reports leave in request order)",
                       tid, report.op == REQ_ABORT ? "abort" : "commit", report.tid));
      if (report.op == REQ_ABORT) begin
        expected = CMT_NO_MARKER;
        check_snapshot(report.index, "abort report");
      end else if (!report.logging) begin
        expected = CMT_LOG_OFF;
        check_snapshot(report.index, "commit report with logging off");
      end else if (tx_refused.exists(key)) begin
        expected = CMT_NO_MARKER;
        check_snapshot(report.index, "report of a failed commit");
      end else if (status == CMT_NO_MARKER && transaction_unresolved(key, report.index)) begin
        expected = CMT_NO_MARKER;
        must_fail.push_back(key);
        check_snapshot(report.index, "report of a failed commit");
      end else begin
        expected = CMT_MARKER;
        if (!report.marker_seen)
          fail($sformatf("commit of TID %0d epoch %h reported status %0d without a marker on the DRAM port",
                         report.tid, report.epoch, status));
        else if (report.marker_ack < 0)
          fail($sformatf("commit of TID %0d epoch %h reported before its marker was acknowledged",
                         report.tid, report.epoch));
        else if (report.marker_seq >= acked_prefix)
          ring_order_fault($sformatf("commit of TID %0d epoch %h reported while ring entries before its marker (sequence %0d) are unacknowledged, from %0d on",
                                     report.tid, report.epoch, report.marker_seq, acked_prefix));
      end
      if (status != expected)
        fail($sformatf("%s of TID %0d epoch %h reported status %0d, expected %0d",
                       report.op == REQ_ABORT ? "abort" : "commit", report.tid, report.epoch, status, expected));
      if (status == CMT_MARKER)
        tx_reported[key] = 1;
      complete_transaction(report, expected == CMT_NO_MARKER);
    endfunction

    function automatic bit pending_report(logic [TID_W-1:0] tid);
      foreach (reports[i])
        if (reports[i].op != REQ_SWEEP && reports[i].tid == tid)
          return 1;
      return 0;
    endfunction

    // checks of the DRAM port

    function automatic bit eviction_possible(write_item earlier, write_item later, logic [63:0] key);
      bit others[logic [63:0]];
      foreach (sweep_index[i])
        if (sweep_index[i] > earlier.index && sweep_index[i] < later.index)
          return 1;
      for (int i = earlier.position + 1; i < later.position; i++)
        if (writes[i].logging && writes[i].status != REFUSED) begin
          // a write of another transaction to the same line breaks the host contract
          if (writes[i].addr == later.addr && record_key(writes[i].tid, writes[i].epoch, writes[i].addr) != key)
            return 1;
          others[record_key(writes[i].tid, writes[i].epoch, writes[i].addr)] = 1;
        end
      others.delete(key);
      return others.size() >= 2;
    endfunction

    function automatic void match_record(port_request request, log_header_t fields);
      line_state state;
      write_item item;
      logic [63:0] key;
      line_t old;
      old = {request.data[1], request.data[0]};
      key = record_key(fields.tid, fields.epoch, fields.addr);
      request.kind = KIND_RECORD;
      request.key = key;
      if (!lines.exists(fields.addr)) begin
        fail($sformatf("record of line %h (TID %0d epoch %h), a line never written", fields.addr, fields.tid, fields.epoch));
        return;
      end
      state = lines[fields.addr];
      item = null;
      for (int i = state.done; i < state.history.size() && item == null; i++) begin
        if (state.history[i].tid != fields.tid || state.history[i].epoch != fields.epoch
            || state.history[i].status == REFUSED || state.history[i].recorded || state.history[i].covered
            || !state.history[i].logging)
          continue;
        if (image_before(state, i) == old || image_settled(state, i) == old)
          item = state.history[i];
      end
      if (item == null) begin
        fail($sformatf("record of line %h (TID %0d epoch %h) matches no write of that transaction with that old line",
                       fields.addr, fields.tid, fields.epoch));
        foreach (state.history[i])
          if (state.history[i].tid == fields.tid && state.history[i].epoch == fields.epoch) begin
            $display("  record old line %h", old);
            $display("  line before     %h", image_before(state, i));
            break;
          end
        return;
      end
      item.recorded = 1;
      if (item.status == PENDING)
        item.status = ACCEPTED;
      request.logged = item;
      if (!record_seq.exists(key))
        record_seq[key] = request.seq;
      entries_in_use++;
      if (entries_in_use > peak_first_stores)
        peak_first_stores = entries_in_use;
      if (entries_in_use > SB_ENTRIES)
        fail($sformatf("%0d first stores logged and not yet written in place, more than the %0d scoreboard entries",
                       entries_in_use, SB_ENTRIES));
      if (logged_by.exists(key)) begin
        relogs++;
        if (!eviction_possible(logged_by[key], item, key))
          fail($sformatf("line %h of TID %0d epoch %h logged again (requests %0d and %0d) with no sweep or filter eviction possible between",
                         fields.addr, fields.tid, fields.epoch, logged_by[key].index, item.index));
      end
      logged_by[key] = item;
    endfunction

    function automatic void match_marker(port_request request, log_header_t fields);
      report_item report;
      txn_key_t key;
      key = txn_key(fields.tid, fields.epoch);
      request.kind = KIND_MARKER;
      report = null;
      foreach (reports[i])
        if (report == null && reports[i].op == REQ_COMMIT && reports[i].tid == fields.tid
            && reports[i].epoch == fields.epoch && !reports[i].marker_seen)
          report = reports[i];
      if (report == null) begin
        fail($sformatf("marker of TID %0d epoch %h that no outstanding commit expects", fields.tid, fields.epoch));
        return;
      end
      if (!report.logging)
        fail($sformatf("marker of TID %0d epoch %h for a commit taken with logging off", fields.tid, fields.epoch));
      if (tx_refused.exists(key))
        fail($sformatf("marker of TID %0d epoch %h, a transaction refused a store in this slice", fields.tid, fields.epoch));
      report.marker_seen = 1;
      report.marker_seq = request.seq;
      tx_marker[key] = 1;
      request.commit = report;
      check_snapshot(report.index, "marker");
    endfunction

    function automatic void check_log_entry(port_request request);
      longint unsigned size;
      longint unsigned offset;
      longint unsigned expected;
      longint unsigned used;
      longint unsigned room;
      longint unsigned consumed;
      beat_t header;
      log_header_t fields;
      size = cfg_ring_size;
      offset = longint'(BEAT_ADDR_W'(request.addr - cfg_ring_base));
      if (!cfg_enable)
        fail($sformatf("log write at ring offset %0d while logging is off", offset));
      if (request.beats != 1 && request.beats != 3) begin
        fail($sformatf("log write of %0d beats at ring offset %0d", request.beats, offset));
        return;
      end
      for (int b = 0; b < request.beats; b++)
        if (request.strb[b] != '1)
          fail($sformatf("log write at ring offset %0d beat %0d without full strobes", offset, b));
      expected = (ring_head + request.beats > size) ? 0 : ring_head;
      if (offset != expected)
        fail($sformatf("%s at ring offset %0d, expected %0d (head %0d, size %0d)",
                       request.beats == 3 ? "record" : "marker", offset, expected, ring_head, size));
      used = (ring_head + size - cfg_ring_tail) % size;
      room = size - 1 - used;
      consumed = request.beats + ((expected == 0 && ring_head != 0) ? size - ring_head : 0);
      if (consumed > room)
        fail($sformatf("log write of %0d beats at offset %0d overruns the tail (head %0d, tail %0d, size %0d)",
                       request.beats, offset, ring_head, cfg_ring_tail, size));
      ring_head = 32'((offset + request.beats) % size);
      header = request.data[request.beats - 1];
      fields = parse_header(header);
      request.seq = ring_seq;
      if (fields.seq != ring_seq)
        fail($sformatf("log entry with sequence number %0d, expected %0d", fields.seq, ring_seq));
      ring_seq = fields.seq + 1;
      if (fields.run != cfg_run)
        fail($sformatf("log entry with run number %h, expected %h", fields.run, cfg_run));
      if (request.beats == 3) begin
        if (!record_ok(request.data[0], request.data[1], header))
          fail($sformatf("record at ring offset %0d has a bad type, nonzero reserved bits or a bad CRC (header %h)",
                         offset, header));
        match_record(request, fields);
      end else begin
        if (!marker_ok(header))
          fail($sformatf("marker at ring offset %0d has a bad type, nonzero address or reserved bits or a bad CRC (header %h)",
                         offset, header));
        match_marker(request, fields);
      end
    endfunction

    function automatic void check_data_write(port_request request);
      line_state state;
      line_addr_t line;
      line_t data;
      line_t mask;
      line_t image;
      line_t settled;
      logic [LINE_W/8-1:0] strobes;
      logic [LINE_W/8-1:0] enabled;
      logic [LINE_W/8-1:0] enabled_settled;
      int found;
      bit skip_open;
      write_item item;
      request.kind = KIND_DATA;
      if (request.beats != 2 || request.addr[0]) begin
        fail($sformatf("write of %0d beats at beat address %h outside the ring", request.beats, request.addr));
        return;
      end
      line = request.addr[BEAT_ADDR_W-1:1];
      if (!lines.exists(line)) begin
        fail($sformatf("data write to line %h, which no request wrote", line));
        return;
      end
      state = lines[line];
      data = {request.data[1], request.data[0]};
      strobes = {request.strb[1], request.strb[0]};
      mask = byte_mask(strobes);
      image = (data & mask) | (image_before(state, state.done) & ~mask);
      enabled = '0;
      found = -1;
      skip_open = 0;
      for (int j = state.done; j < state.history.size(); j++) begin
        item = state.history[j];
        if (item.status == REFUSED)
          continue;
        enabled |= item.be;
        if (image == item.after && (strobes & ~enabled) == '0) begin
          found = j;
          break;
        end
      end
      // writes that may still be refused left out of the order
      if (found < 0) begin
        settled = (data & mask) | (image_settled(state, state.done) & ~mask);
        enabled_settled = '0;
        for (int j = state.done; j < state.history.size(); j++) begin
          item = state.history[j];
          if (item.status == REFUSED)
            continue;
          if (settled == merge_line(image_settled(state, j), item.data, item.be)
              && (strobes & ~(enabled_settled | item.be)) == '0) begin
            found = j;
            skip_open = 1;
            break;
          end
          if (!unresolved(item))
            enabled_settled |= item.be;
        end
      end
      if (found < 0) begin
        fail($sformatf("data write to line %h matches no order of the writes still owed to it (%0d owed)",
                       line, state.history.size() - state.done));
        if (state.done < state.history.size()) begin
          $display("  written  %h strobes %h", data, strobes);
          $display("  expected %h (request %0d, TID %0d)", state.history[state.done].after,
                   state.history[state.done].index, state.history[state.done].tid);
        end
        return;
      end
      for (int j = state.done; j <= found; j++) begin
        item = state.history[j];
        if (item.status == REFUSED)
          continue;
        if (skip_open && j != found && unresolved(item)) begin
          must_refuse.push_back(item);
          continue;
        end
        if (item.recorded)
          entries_in_use--;
        item.covered = 1;
        item.data_start = request.first;
        item.data_end = request.last;
        if (item.status == PENDING)
          item.status = ACCEPTED;
        if (item.logging) begin
          logic [63:0] key;
          key = record_key(item.tid, item.epoch, line);
          if (!record_ack.exists(key) || record_ack[key] > request.first)
            fail($sformatf("data write of line %h (TID %0d epoch %h, request %0d) before its undo record is acknowledged",
                           line, item.tid, item.epoch, item.index));
          else if (record_seq[key] >= request.prefix) begin
            request.past_hole = 1;
            ring_order_fault($sformatf("data write of line %h (TID %0d epoch %h) while ring entries before its record (sequence %0d) are unacknowledged, from %0d on",
                                       line, item.tid, item.epoch, record_seq[key], request.prefix));
          end
        end
        request.covered.push_back(item);
      end
      state.done = found + 1;
    endfunction

    function automatic void complete_request(port_request request);
      if (outstanding.exists(request.tag)) begin
        fail($sformatf("tag %0d reused while outstanding", request.tag));
        return;
      end
      if (request.op == DRAM_READ) begin
        request.kind = KIND_READ;
      end else if (cfg_ring_size != 0 && request.addr >= cfg_ring_base
                   && request.addr < cfg_ring_base + BEAT_ADDR_W'(cfg_ring_size)) begin
        check_log_entry(request);
      end else begin
        check_data_write(request);
      end
      outstanding[request.tag] = request;
    endfunction

    function automatic void take_beat();
      if (burst == null) begin
        burst = new();
        burst.op = dram_req_op;
        burst.addr = dram_req_addr;
        burst.tag = dram_req_tag;
        burst.beats = 0;
        burst.first = cycle;
        burst.prefix = acked_prefix;
        burst.past_hole = 0;
      end else if (dram_req_op != burst.op) begin
        fail("request op changes within a write burst");
      end
      if (burst.beats < 3) begin
        burst.data[burst.beats] = dram_req_data;
        burst.strb[burst.beats] = dram_req_strb;
      end
      burst.beats++;
      if (burst.op == DRAM_READ && !dram_req_last)
        fail("read request with last = 0");
      if (dram_req_last || burst.op == DRAM_READ) begin
        burst.last = cycle;
        complete_request(burst);
        burst = null;
      end else if (burst.beats >= 3) begin
        fail("write burst of more than three beats");
        burst = null;
      end
    endfunction

    function automatic void handle_ack(logic [DRAM_TAG_W-1:0] tag);
      port_request request;
      if (!outstanding.exists(tag) || outstanding[tag].op != DRAM_WRITE) begin
        fail($sformatf("acknowledgement of tag %0d, which has no write outstanding", tag));
        return;
      end
      request = outstanding[tag];
      outstanding.delete(tag);
      case (request.kind)
        KIND_DATA: begin
          foreach (request.covered[i])
            request.covered[i].data_ack = cycle;
          if (request.past_hole && acked_prefix <= request.prefix)
            hazard_live = 1;
        end
        KIND_RECORD:
          if (!record_ack.exists(request.key))
            record_ack[request.key] = cycle;
        KIND_MARKER:
          if (request.commit != null)
            request.commit.marker_ack = cycle;
        default: ;
      endcase
      if (request.kind == KIND_RECORD || request.kind == KIND_MARKER) begin
        entry_acked[request.seq] = 1;
        while (entry_acked.exists(acked_prefix)) begin
          entry_acked.delete(acked_prefix);
          acked_prefix++;
        end
      end
    endfunction

    function automatic void handle_read_beat(logic [DRAM_TAG_W-1:0] tag, logic last);
      if (!outstanding.exists(tag) || outstanding[tag].op != DRAM_READ) begin
        fail($sformatf("read data of tag %0d, which has no read outstanding", tag));
        return;
      end
      if (last)
        outstanding.delete(tag);
    endfunction

    // monitor

    function automatic void reset_edge();
      if (!in_reset) begin
        in_reset = 1;
        reset_edges = 0;
        clear_bench();
      end
      reset_edges++;
      // the slice registers rst_n at its pin, so its outputs settle one edge later
      if (reset_edges >= 3 && (req_credit !== 1'b0 || rsp_valid !== 1'b0 || cmt_valid !== 1'b0
                               || dram_req_valid !== 1'b0))
        fail($sformatf("output active in reset: req_credit %b rsp_valid %b cmt_valid %b dram_req_valid %b",
                       req_credit, rsp_valid, cmt_valid, dram_req_valid));
    endfunction

    function automatic void leave_reset();
      in_reset = 0;
      release_cycle = cycle;
      credit_grants = 0;
      init_seen = -1;
      egress_grant_at = cycle + 1;
    endfunction

    function automatic void watch_outputs();
      if ($isunknown({req_credit, rsp_valid, cmt_valid, dram_req_valid}))
        fail($sformatf("control output unknown: req_credit %b rsp_valid %b cmt_valid %b dram_req_valid %b",
                       req_credit, rsp_valid, cmt_valid, dram_req_valid));
      if (rsp_valid === 1'b1 && $isunknown({rsp_error, rsp_tid, rsp_last, rsp_data}))
        fail("response fields unknown while rsp_valid is 1");
      if (cmt_valid === 1'b1 && $isunknown({cmt_tid, cmt_status}))
        fail("report fields unknown while cmt_valid is 1");
      if (dram_req_valid === 1'b1 && $isunknown({dram_req_op, dram_req_addr, dram_req_tag, dram_req_last}))
        fail("DRAM request fields unknown while dram_req_valid is 1");
      if (dram_req_valid === 1'b1 && dram_req_op === DRAM_WRITE && $isunknown({dram_req_data, dram_req_strb}))
        fail("DRAM write beat unknown while dram_req_valid is 1");
      if (dram_init_done && init_seen < 0)
        init_seen = cycle;
      open_room_seen = sts_open_room === 1'b1;
    endfunction

    function automatic void watch_credits();
      if (req_credit !== 1'b1) begin
        if (credit_grants > 0 && credit_grants < INPUT_LINES)
          fail($sformatf("initial credits not granted one a cycle (%0d of %0d)", credit_grants, INPUT_LINES));
        return;
      end
      if (credit_grants == 0) begin
        if (cycle - release_cycle < 256)
          fail($sformatf("first credit %0d cycles after reset release, before the 256-cycle filter sweep",
                         cycle - release_cycle));
        if (init_seen < 0)
          fail("credit granted before dram_init_done");
        $display("cycle %0d: first credit %0d cycles after reset release, %0d after dram_init_done",
                 cycle, cycle - release_cycle, init_seen < 0 ? -1 : cycle - init_seen);
      end
      credit_grants++;
      credits++;
      if (credits > INPUT_LINES)
        fail($sformatf("%0d request credits held by the top, more than %0d", credits, INPUT_LINES));
    endfunction

    function automatic void watch_answers();
      if (answer_beats == 1) begin
        answer_beats = 0;
        if (rsp_valid !== 1'b1)
          fail($sformatf("second beat of the read answer for TID %0d missing in the next cycle", answer_tid));
        else if (rsp_error || !rsp_last || rsp_tid != answer_tid)
          fail($sformatf("second beat of the read answer for TID %0d has error %b last %b TID %0d",
                         answer_tid, rsp_error, rsp_last, rsp_tid));
        else
          handle_read_answer(answer_tid, {rsp_data, answer_low});
      end else if (rsp_valid === 1'b1) begin
        egress_credits--;
        if (egress_credits < 0) begin
          fail("answer sent without an egress credit");
          egress_credits = 0;
        end
        begin
          longint due;
          due = cycle + rng.range(host_delay_min, host_delay_max);
          if (egress_due.size() > 0 && egress_due[$] > due)
            due = egress_due[$];
          egress_due.push_back(due);
        end
        if (rsp_error) begin
          if (!rsp_last)
            fail("write error answer with last = 0");
          handle_write_error(rsp_tid, rsp_data);
        end else begin
          if (rsp_last)
            fail($sformatf("read answer for TID %0d of one beat", rsp_tid));
          answer_beats = 1;
          answer_tid = rsp_tid;
          answer_low = rsp_data;
        end
      end
      if (rsp_credit) begin
        egress_credits++;
        if (egress_credits > EGRESS_LINES)
          fail("more egress credits than the top granted");
      end
    endfunction

    function automatic void drive_egress();
      if (!egress_granted && cycle >= egress_grant_at) begin
        egress_returns += EGRESS_LINES;
        egress_granted = 1;
      end
      if (host_stall_permille > 0 && cycle >= host_hold_until && rng.below(1000) < host_stall_permille)
        host_hold_until = cycle + rng.range(host_stall_min, host_stall_max);
      while (cycle >= host_hold_until && egress_due.size() > 0 && egress_due[0] <= cycle) begin
        void'(egress_due.pop_front());
        egress_returns++;
      end
      if (egress_returns > 0) begin
        stimulus.rsp_credit = 1'b1;
        egress_returns--;
      end else
        stimulus.rsp_credit = 1'b0;
    endfunction

    function automatic void rising_edge();
      cycle = cycle + 1;
      if (rst_n !== 1'b1) begin
        reset_edge();
      end else begin
        if (in_reset)
          leave_reset();
        watch_outputs();
        if (dram_ack_valid === 1'b1)
          handle_ack(dram_ack_tag);
        if (dram_rd_valid === 1'b1)
          handle_read_beat(dram_rd_tag, dram_rd_last);
        watch_credits();
        watch_answers();
        if (cmt_valid === 1'b1)
          handle_report(cmt_tid, cmt_status);
        if (dram_req_valid === 1'b1 && dram_req_ready === 1'b1)
          take_beat();
      end
      if (total_errors() >= ERROR_STOP) begin
        dump_state();
        finish_bench();
      end
      if (cycle >= watchdog) begin
        fail($sformatf("watchdog expired after %0d cycles", cycle));
        dump_state();
        finish_bench();
      end
    endfunction

    // what the last rising edge saw decides the inputs for the next one
    function automatic void drive_inputs();
      stimulus.req_valid = 1'b0;
      stimulus.req_reserve = 1'b0;
      if (rst_n === 1'b1) begin
        stimulus.stale_on = 1'b0;
        drive_egress();
      end else if (stale_in_reset && cycle + 1 >= stale_from && cycle + 1 <= stale_to) begin
        stimulus.stale_on = 1'b1;
        stimulus.stale_rd_valid = rng.chance(50);
        stimulus.stale_rd_tag = DRAM_TAG_W'(rng.next());
        stimulus.stale_rd_data = rng.beat();
        stimulus.stale_rd_last = rng.chance(50);
        stimulus.stale_ack_valid = rng.chance(70);
        stimulus.stale_ack_tag = DRAM_TAG_W'(rng.next());
        stimulus.req_valid = rng.chance(30);
        stimulus.req_op = 3'(rng.range(0, 4));
        stimulus.req_addr = line_at(rng.range(0, 15));
        stimulus.req_tid = TID_W'(rng.next());
        stimulus.req_reserve = rng.chance(30);
        stimulus.rsp_credit = rng.chance(30);
      end else begin
        stimulus.stale_on = 1'b0;
        stimulus.rsp_credit = 1'b0;
      end
    endfunction

    function automatic void falling_edge();
      drive_inputs();
      if (auto_retire && !in_reset && cfg_ring_tail != ring_head && reports.size() == 0
          && open_transactions() == 0)
        stimulus.cfg_ring_tail = ring_head;
      if (stall_permille > 0 && !in_reset) begin
        if (stall_active && cycle >= stall_until) begin
          stall_active = 0;
          u_dram.hold_ready(0);
        end else if (!stall_active && rng.below(1000) < stall_permille) begin
          stall_active = 1;
          stall_until = cycle + rng.range(stall_min, stall_max);
          u_dram.hold_ready(1);
        end
      end
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    // requests at the spine port

    task automatic drive_request(input logic [2:0] op, input line_addr_t addr, input logic [TID_W-1:0] tid,
                                 input logic [EPOCH_W-1:0] epoch, input logic [LINE_W/8-1:0] be, input line_t data,
                                 input bit reserve, output bit sent);
      sent = 0;
      while (credits == 0 || in_reset || rst_n !== 1'b1) begin
        if (traffic_stop)
          return;
        @(tick);
      end
      if (traffic_stop)
        return;
      stimulus.req_valid = 1'b1;
      stimulus.req_op = op;
      stimulus.req_addr = addr;
      stimulus.req_tid = tid;
      stimulus.req_epoch = epoch;
      stimulus.req_be = be;
      stimulus.req_data = data;
      stimulus.req_reserve = reserve;
      credits--;
      request_index++;
      sent = 1;
      note_request(op, addr, tid, epoch, be, data);
      @(tick);
    endtask

    function automatic void note_request(logic [2:0] op, line_addr_t addr, logic [TID_W-1:0] tid,
                                         logic [EPOCH_W-1:0] epoch, logic [LINE_W/8-1:0] be, line_t data);
      write_item item;
      read_item read;
      report_item report;
      line_state state;
      case (op)
        REQ_READ: begin
          read = new();
          read.index = request_index;
          read.sent = cycle + 1;
          read.addr = addr;
          read.tid = tid;
          void'(line_of(addr));
          reads.push_back(read);
        end
        REQ_WRITE: begin
          state = line_of(addr);
          item = new();
          item.index = request_index;
          item.position = writes.size();
          item.sent = cycle + 1;
          item.addr = addr;
          item.tid = tid;
          item.epoch = epoch;
          item.be = be;
          item.data = data;
          item.logging = cfg_enable;
          item.status = cfg_enable ? PENDING : ACCEPTED;
          item.recorded = 0;
          item.covered = 0;
          item.data_start = -1;
          item.data_end = -1;
          item.data_ack = -1;
          item.after = merge_line(image_before(state, state.history.size()), data, be);
          state.history.push_back(item);
          writes.push_back(item);
        end
        default: begin
          report = new();
          report.index = request_index;
          report.sent = cycle + 1;
          report.op = op;
          report.tid = op == REQ_SWEEP ? '0 : tid;
          report.epoch = epoch;
          report.logging = cfg_enable;
          report.marker_seen = 0;
          report.marker_ack = -1;
          reports.push_back(report);
          if (op == REQ_SWEEP)
            sweep_index.push_back(request_index);
        end
      endcase
    endfunction

    task automatic drive_reserve();
      while (in_reset || rst_n !== 1'b1)
        @(tick);
      stimulus.req_reserve = 1'b1;
      @(tick);
    endtask

    // the top's handling of host requests

    function automatic bit line_free_for(line_addr_t addr, logic [TID_W-1:0] tid);
      logic [TID_W-1:0] owner;
      logic [EPOCH_W-1:0] owner_epoch;
      if (line_blocked.exists(addr) && line_blocked[addr])
        return 0;
      if (!line_owner.exists(addr))
        return 1;
      owner = line_owner[addr][TID_W+EPOCH_W-1:EPOCH_W];
      owner_epoch = line_owner[addr][EPOCH_W-1:0];
      if (owner == tid && owner_epoch == tid_epoch[tid])
        return 1;
      return tid_state[owner] == IDLE || tid_epoch[owner] != owner_epoch;
    endfunction

    // outcome: 0 sent to the slice, 2 or 3 refused by the top with that reason
    task automatic host_write(input line_addr_t addr, input logic [TID_W-1:0] tid, input logic [LINE_W/8-1:0] be,
                              input line_t data, output int outcome);
      bit opening;
      bit sent;
      bit shared;
      outcome = 0;
      if (tid_state[tid] == COMMITTING) begin
        outcome = 2;
        return;
      end
      opening = tid_state[tid] == IDLE;
      if (opening && !open_room_seen) begin
        tid_flag[tid] = 1;
        outcome = 3;
        return;
      end
      shared = !line_free_for(addr, tid);
      drive_request(REQ_WRITE, addr, tid, tid_epoch[tid], be, data, opening, sent);
      if (!sent) begin
        outcome = -1;
        return;
      end
      if (opening) begin
        tid_state[tid] = OPEN;
      end
      u_dram.set_owner(addr, tid, tid_epoch[tid], shared);
      if (!shared || !line_owner.exists(addr))
        line_owner[addr] = txn_key(tid, tid_epoch[tid]);
      begin
        bit known;
        known = 0;
        foreach (tid_lines[tid][i])
          if (tid_lines[tid][i] == addr)
            known = 1;
        if (!known)
          tid_lines[tid].push_back(addr);
      end
    endtask

    // a host waits for a TID's completion before it uses the TID again
    task automatic wait_idle_or_open(input logic [TID_W-1:0] tid, input int limit = 20000);
      longint start;
      start = cycle;
      while (tid_state[tid] == COMMITTING) begin
        if (cycle - start > limit) begin
          fail($sformatf("commit of TID %0d not complete after %0d cycles", tid, limit));
          return;
        end
        @(tick);
      end
    endtask

    task automatic host_read(input line_addr_t addr, input logic [TID_W-1:0] tid);
      bit sent;
      drive_request(REQ_READ, addr, tid, tid_epoch[tid], {rng.next(), rng.next()}, '0, 0, sent);
    endtask

    // a commit of an idle or committing TID completes at the top without a request
    task automatic host_commit(input logic [TID_W-1:0] tid);
      bit sent;
      logic [2:0] op;
      logic [EPOCH_W-1:0] epoch;
      if (tid_state[tid] == IDLE) begin
        tid_flag[tid] = 0;
        return;
      end
      if (tid_state[tid] == COMMITTING)
        return;
      op = tid_flag[tid] ? REQ_ABORT : REQ_COMMIT;
      epoch = tid_epoch[tid];
      drive_request(op, line_at(rng.below(4096)), tid, epoch, {rng.next(), rng.next()}, '0, 0, sent);
      if (!sent)
        return;
      tid_state[tid] = COMMITTING;
      if (epoch == 16'hFFFF) begin
        // the completion that wraps the epoch waits for a sweep behind the commit's report
        while (pending_report(tid) && !traffic_stop && !in_reset)
          @(tick);
        if (traffic_stop || in_reset)
          return;
        host_sweep();
      end
    endtask

    task automatic host_sweep();
      bit sent;
      drive_request(REQ_SWEEP, '0, '0, '0, '0, '0, 0, sent);
    endtask

    // a transaction opened by a write to another slice
    task automatic foreign_open(input logic [TID_W-1:0] tid);
      if (tid_state[tid] != IDLE || !open_room_seen)
        return;
      drive_reserve();
      tid_state[tid] = OPEN;
    endtask

    task automatic commit_all();
      for (int t = 0; t < 256; t++)
        if (tid_state[t] == OPEN)
          host_commit(TID_W'(t));
    endtask

    // configuration, reset and quiescence

    task automatic configure(input bit enable, input int unsigned size);
      stimulus.cfg_enable = enable;
      stimulus.cfg_ring_base = RING_BASE;
      stimulus.cfg_ring_size = size;
      stimulus.cfg_ring_tail = '0;
      u_dram.set_ring(RING_BASE, size, enable);
      @(tick);
    endtask

    task automatic set_logging(input bit enable);
      stimulus.cfg_enable = enable;
      u_dram.set_ring(RING_BASE, cfg_ring_size, enable);
      @(tick);
    endtask

    task automatic set_tail(input int unsigned tail);
      stimulus.cfg_ring_tail = tail;
      @(tick);
    endtask

    // asserts rst_n for length cycles; stale DRAM responses and junk requests fill its middle
    task automatic apply_reset(input int length);
      traffic_stop = 1;
      stimulus.rst_n = 1'b0;
      stimulus.cfg_run = stimulus.cfg_run + 1;
      stale_from = cycle + 4;
      stale_to = cycle + length - 3;
      wait_cycles(length);
      stimulus.rst_n = 1'b1;
      @(tick);
      traffic_stop = 0;
    endtask

    task automatic wait_credits(input int count, input int limit = 5000);
      longint start;
      start = cycle;
      while (credits < count) begin
        if (cycle - start > limit) begin
          fail($sformatf("no credit for %0d cycles (holding %0d, waiting for %0d)", limit, credits, count));
          dump_state();
          finish_bench();
        end
        @(tick);
      end
    endtask

    function automatic bit busy();
      while (oldest_open < writes.size() && finished_write(writes[oldest_open]))
        oldest_open++;
      return credits != INPUT_LINES || egress_credits != EGRESS_LINES || egress_due.size() != 0
             || egress_returns != 0 || reads.size() != 0 || reports.size() != 0 || outstanding.size() != 0
             || burst != null || answer_beats != 0 || oldest_open < writes.size() || !u_dram.idle()
             || rsp_valid === 1'b1 || cmt_valid === 1'b1 || dram_req_valid === 1'b1;
    endfunction

    task automatic wait_quiet(input int limit = 20000);
      longint start;
      int calm;
      start = cycle;
      calm = 0;
      while (calm < 24) begin
        @(tick);
        if (busy())
          calm = 0;
        else
          calm++;
        if (deferred_tid.size() > 0)
          retry_deferred(0);
        if (cycle - start > limit) begin
          fail($sformatf("slice not quiet after %0d cycles", limit));
          dump_state();
          finish_bench();
        end
      end
      check_status();
    endtask

    function automatic void check_status();
      longint unsigned size;
      longint unsigned used;
      longint unsigned room;
      int reserved;
      bit full;
      bit open_room;
      if (sts_entries !== 6'(SB_ENTRIES))
        fail($sformatf("sts_entries %0d, expected %0d", sts_entries, SB_ENTRIES));
      if (sts_overflow_count !== COUNT_W'(overflow_expected > 65535 ? 65535 : overflow_expected))
        fail($sformatf("sts_overflow_count %0d, expected %0d", sts_overflow_count, overflow_expected));
      if (conflict_exact && sts_conflict_count !== COUNT_W'(conflict_expected))
        fail($sformatf("sts_conflict_count %0d, expected %0d", sts_conflict_count, conflict_expected));
      if (sts_ring_head !== ring_head)
        fail($sformatf("sts_ring_head %0d, expected %0d", sts_ring_head, ring_head));
      if (!cfg_enable) begin
        if (sts_open_room !== 1'b1)
          fail("sts_open_room is 0 with logging off");
        return;
      end
      size = cfg_ring_size;
      if (size < 64)
        return;
      reserved = open_transactions();
      used = (ring_head + size - cfg_ring_tail) % size;
      room = size - 1 - used;
      full = !(longint'(room) - reserved - 2 >= 3);
      open_room = longint'(room) > reserved + 16;
      if (sts_ring_full !== full)
        fail($sformatf("sts_ring_full %b, expected %b (free %0d, reserved %0d)", sts_ring_full, full, room, reserved));
      if (sts_open_room !== open_room)
        fail($sformatf("sts_open_room %b, expected %b (free %0d, reserved %0d)", sts_open_room, open_room, room, reserved));
    endfunction

    // a first store is admitted while the ring keeps room for it after the reserve and a wrap
    function automatic bit ring_admits();
      longint unsigned size;
      longint unsigned used;
      longint room;
      size = cfg_ring_size;
      used = (ring_head + size - cfg_ring_tail) % size;
      room = size - 1 - used;
      return room - open_transactions() - 2 >= 3;
    endfunction

    task automatic final_checks();
      line_t expected;
      line_t actual;
      u_dram.release_acks(0);
      u_dram.hold_ready(0);
      stall_permille = 0;
      host_stall_permille = 0;
      wait_quiet();
      resource_check();
      retry_deferred(1);
      foreach (must_refuse[i])
        if (must_refuse[i].status != REFUSED)
          fail($sformatf("write of request %0d (line %h) was neither acknowledged before a later commit's marker nor refused",
                         must_refuse[i].index, must_refuse[i].addr));
      foreach (must_fail[i])
        if (!tx_refused.exists(must_fail[i]))
          fail($sformatf("commit of TID %0d epoch %h reported status 1 with no store refused",
                         must_fail[i][EPOCH_W +: TID_W], must_fail[i][EPOCH_W-1:0]));
      foreach (reads[i])
        fail($sformatf("read of line %h (TID %0d) sent in cycle %0d never answered", reads[i].addr, reads[i].tid, reads[i].sent));
      foreach (writes[i])
        if (!finished_write(writes[i])) begin
          fail($sformatf("write of request %0d (line %h, TID %0d) never performed nor refused",
                         writes[i].index, writes[i].addr, writes[i].tid));
          break;
        end
      foreach (lines[addr]) begin
        expected = image_before(lines[addr], lines[addr].history.size());
        actual = u_dram.visible.get_line(addr);
        if (actual != expected) begin
          fail($sformatf("memory line %h differs from its writes", addr));
          $display("  memory   %h", actual);
          $display("  expected %h", expected);
        end
        if (u_dram.persistent.get_line(addr) != actual)
          fail($sformatf("persistent line %h differs from the visible one after every acknowledgement", addr));
      end
    endtask

    // resources returned

    function automatic logic [TID_W-1:0] idle_tid();
      for (int t = 200; t < FOREIGN_TID; t++)
        if (tid_state[t] == IDLE && !tid_flag[t] && !pending_report(TID_W'(t)))
          return TID_W'(t);
      fail("bench: no idle TID left for the resource check");
      return '0;
    endfunction

    // waits until the slice has taken every request sent, as the returned credits show
    task automatic wait_taken(input int limit, output bit taken);
      longint start;
      start = cycle;
      while (credits != INPUT_LINES && cycle - start < limit)
        @(tick);
      taken = credits == INPUT_LINES;
    endtask

    // A slice that leaks an input line, egress credit, wait entry, scoreboard entry or hold
    // slot still passes runs that never need it again, so once the slice is quiet each is
    // taken again at the ports, as many as ule_pkg gives, and every request must be taken
    // without a stall. Each entry owns fixed staging rows, so its record checks them.
    task automatic resource_check();
      line_addr_t addr;
      line_addr_t again;
      logic [TID_W-1:0] tid;
      write_item item;
      int outcome;
      bit taken;
      longint start;
      int number;
      int records;
      commit_all();
      wait_quiet();
      if (credits != INPUT_LINES)
        fail($sformatf("%0d of %0d request credits returned once the slice is quiet", credits, INPUT_LINES));
      u_dram.set_latency(16);
      u_dram.set_ready(100);
      u_dram.set_read_gaps(0);
      host_delay_min = 0;
      host_delay_max = 2;
      stimulus.cfg_enable = 1'b1;
      stimulus.cfg_ring_tail = ring_head;
      if (cfg_ring_size < 4096) begin
        stimulus.cfg_ring_size = 4096;
        stimulus.cfg_ring_tail = 0;
      end
      u_dram.set_ring(RING_BASE, stimulus.cfg_ring_size, 1);
      wait_quiet();
      tid = idle_tid();
      number = 0;

      // egress credits: every read answered while the host keeps every response line
      host_hold_until = cycle + 1000000;
      for (int i = 0; i < EGRESS_LINES; i++)
        host_read(line_at(900000 + number++), tid);
      start = cycle;
      while (reads.size() != 0 && cycle - start < 400)
        @(tick);
      if (reads.size() != 0)
        fail($sformatf("%0d of %0d reads answered while the host held every egress credit",
                       EGRESS_LINES - reads.size(), EGRESS_LINES));
      host_hold_until = cycle;
      wait_quiet();

      // read wait entries: reads parked behind a pending first store leave the input at once
      again = line_at(900000 + number++);
      host_write(again, tid, '1, rng.line(), outcome);
      wait_quiet();
      u_dram.hold_acks(1);
      addr = line_at(900000 + number++);
      host_write(addr, tid, random_be(), rng.line(), outcome);
      item = writes[$];
      wait_recorded(item);
      for (int i = 0; i < WAIT_ENTRIES; i++)
        host_read(addr, TID_W'(tid + i));
      wait_taken(60, taken);
      if (!taken)
        fail($sformatf("the input stalled on %0d reads parked behind a pending first store, one for each wait entry",
                       WAIT_ENTRIES));
      else if (reads.size() != WAIT_ENTRIES)
        fail($sformatf("%0d of %0d reads answered before the first store they wait for was written",
                       WAIT_ENTRIES - reads.size(), WAIT_ENTRIES));
      u_dram.release_acks(0);
      wait_quiet();

      // scoreboard entries, their staging rows and hold slots: every entry pending at once.
      // Each new entry's line is merged into at once, by a write whose own slot is then the
      // lowest free one, so that the merges pass through each slot in turn.
      u_dram.hold_acks(1);
      records = entries_in_use;
      for (int i = 0; i < SB_ENTRIES; i++) begin
        addr = line_at(900000 + number++);
        host_write(addr, tid, random_be(), rng.line(), outcome);
        if (i + 1 < HOLD_SLOTS)
          host_write(addr, tid, random_be(), rng.line(), outcome);
      end
      start = cycle;
      while (entries_in_use - records < SB_ENTRIES && cycle - start < 40 * SB_ENTRIES + 400)
        @(tick);
      wait_taken(60, taken);
      if (entries_in_use - records != SB_ENTRIES || !taken)
        fail($sformatf("%0d of %0d first stores logged while every acknowledgement was held%s",
                       entries_in_use - records, SB_ENTRIES, taken ? "" : ", and the input stalled"));
      else begin
        // one more first store finds no entry; with as many entries as slots, a repeat
        // store finds no hold slot
        if (SB_ENTRIES < HOLD_SLOTS)
          host_write(line_at(900000 + number++), tid, random_be(), rng.line(), outcome);
        else
          host_write(again, tid, random_be(), rng.line(), outcome);
        wait_taken(60, taken);
        if (taken)
          fail($sformatf("a %s was taken with all %0d scoreboard entries pending%s",
                         SB_ENTRIES < HOLD_SLOTS ? "first store" : "repeat store", SB_ENTRIES,
                         SB_ENTRIES < HOLD_SLOTS ? "" : " and every hold slot held by them"));
      end
      u_dram.release_acks(0);
      wait_quiet();
      host_commit(tid);
      wait_quiet();
    endtask

    // power-up: reset from time 0 at its minimum length, then the credits
    task automatic power_on(input bit enable, input int unsigned size);
      configure(enable, size);
      wait_cycles(128);
      stimulus.rst_n = 1'b1;
      @(tick);
      wait_credits(INPUT_LINES);
    endtask

    // random traffic

    function automatic line_addr_t pick_free_line(int line_count, logic [TID_W-1:0] tid, output bit found);
      line_addr_t addr;
      found = 0;
      for (int attempt = 0; attempt < 12; attempt++) begin
        addr = line_at(rng.below(line_count));
        if (line_free_for(addr, tid)) begin
          found = 1;
          return addr;
        end
      end
      return addr;
    endfunction

    task automatic random_write(input int tid_base, input int tid_count, input int line_count, input int new_percent);
      logic [TID_W-1:0] tid;
      line_addr_t addr;
      bit found;
      int outcome;
      tid = TID_W'(tid_base + rng.below(tid_count));
      if (tid_state[tid] == COMMITTING)
        return;
      if (tid_state[tid] == OPEN && tid_lines[tid].size() > 0 && !rng.chance(new_percent)) begin
        addr = tid_lines[tid][rng.below(tid_lines[tid].size())];
        found = 1;
      end else
        addr = pick_free_line(line_count, tid, found);
      if (!found)
        return;
      host_write(addr, tid, random_be(), rng.line(), outcome);
    endtask

    task automatic random_commit(input int tid_base, input int tid_count);
      int start;
      start = rng.below(tid_count);
      for (int i = 0; i < tid_count; i++)
        if (tid_state[tid_base + (start + i) % tid_count] == OPEN) begin
          host_commit(TID_W'(tid_base + (start + i) % tid_count));
          return;
        end
    endtask

    task automatic random_foreign();
      logic [TID_W-1:0] tid;
      tid = TID_W'(FOREIGN_TID + rng.below(16));
      if (tid_state[tid] == OPEN)
        host_commit(tid);
      else
        foreign_open(tid);
    endtask

    task automatic random_traffic(input int requests, input int tid_base, input int tid_count, input int line_count,
                                  input int read_percent, input int commit_percent, input int foreign_percent,
                                  input int new_percent, input int gap_percent);
      int choice;
      for (int n = 0; n < requests && !traffic_stop; n++) begin
        choice = rng.range(0, 99);
        if (choice < read_percent)
          host_read(line_at(rng.below(line_count)), TID_W'(rng.next()));
        else if (choice < read_percent + commit_percent)
          random_commit(tid_base, tid_count);
        else if (choice < read_percent + commit_percent + foreign_percent)
          random_foreign();
        else
          random_write(tid_base, tid_count, line_count, new_percent);
        if (rng.chance(gap_percent))
          wait_cycles(rng.range(1, 12));
      end
    endtask

    // workload: the figures at 64-cycle DRAM latency, then mixed traffic

    task automatic test_workload();
      line_addr_t addr;
      int outcome;
      int first;
      int count;
      int warm;
      real repeat_cycles;
      real first_cycles;
      int latency;
      int worst;
      write_item item;
      u_dram.set_latency(64);
      host_delay_min = 0;
      host_delay_max = 1;
      power_on(1, 32'h0001_0000);

      // repeat stores to two lines after their first stores
      host_write(line_at(0), 8'd1, '1, rng.line(), outcome);
      host_write(line_at(1), 8'd1, '1, rng.line(), outcome);
      wait_quiet();
      first = writes.size();
      count = 1200;
      warm = 200;
      for (int i = 0; i < count; i++)
        host_write(line_at(i % 2), 8'd1, random_be(), rng.line(), outcome);
      wait_quiet();
      repeat_cycles = real'(writes[first + count - 1].data_end - writes[first + warm - 1].data_end) / (count - warm);
      host_commit(8'd1);
      wait_quiet();

      // first stores alone, eight transactions on fresh lines
      first = writes.size();
      count = 960;
      warm = 160;
      for (int i = 0; i < count; i++)
        host_write(line_at(1000 + i), TID_W'(16 + i % 8), random_be(), rng.line(), outcome);
      wait_quiet();
      first_cycles = real'(writes[first + count - 1].data_end - writes[first + warm - 1].data_end) / (count - warm);
      commit_all();
      wait_quiet();

      // repeat-store latency with no other traffic
      host_write(line_at(2), 8'd2, '1, rng.line(), outcome);
      wait_quiet();
      worst = 0;
      for (int i = 0; i < 24; i++) begin
        wait_cycles(rng.range(0, 3));
        host_write(line_at(2), 8'd2, random_be(), rng.line(), outcome);
        item = writes[$];
        wait_quiet();
        latency = int'(item.data_end - item.sent);
        if (latency > worst)
          worst = latency;
      end
      host_commit(8'd2);
      wait_quiet();

      // mixed traffic for activity
      random_traffic(2400, 32, 24, 256, 25, 6, 2, 60, 10);
      commit_all();
      final_checks();

      $display("FIGURE repeat_store_cycles %0.3f", repeat_cycles);
      $display("FIGURE first_store_cycles %0.3f", first_cycles);
      $display("FIGURE repeat_store_latency_cycles %0d", worst);
      $display("FIGURE scoreboard_entries %0d", sts_entries);
      $display("workload: %0d writes re-logged after a possible filter eviction, peak %0d first stores in flight",
               relogs, peak_first_stores);
    endtask

    // collisions on one line

    task automatic wait_recorded(input write_item item, input int limit = 2000);
      longint start;
      start = cycle;
      while (!item.recorded) begin
        if (cycle - start > limit) begin
          fail($sformatf("no record for the write of request %0d (line %h) after %0d cycles", item.index, item.addr, limit));
          return;
        end
        @(tick);
      end
    endtask

    task automatic merge_case(input int offset, input int number);
      line_addr_t addr;
      logic [TID_W-1:0] tid;
      int outcome;
      write_item item;
      longint merge_cycle;
      longint release_tick;
      longint ack_seen;
      addr = line_at(number);
      tid = TID_W'(44 + offset);
      wait_credits(INPUT_LINES);
      u_dram.hold_acks(1);
      host_write(addr, tid, random_be(), rng.line(), outcome);
      item = writes[$];
      wait_recorded(item);
      wait_cycles(2);
      // the merging write is taken at merge_cycle and the record's acknowledgement
      // reaches the slice offset cycles later; a release at tick t acknowledges at t + 2
      merge_cycle = cycle + 8;
      release_tick = merge_cycle + offset - 2;
      if (release_tick <= merge_cycle - 1) begin
        while (cycle < release_tick)
          @(tick);
        u_dram.release_acks(0);
        while (cycle < merge_cycle - 1)
          @(tick);
        host_write(addr, tid, random_be(), rng.line(), outcome);
      end else begin
        while (cycle < merge_cycle - 1)
          @(tick);
        host_write(addr, tid, random_be(), rng.line(), outcome);
        while (cycle < release_tick)
          @(tick);
        u_dram.release_acks(0);
      end
      if (writes[$].sent != merge_cycle)
        fail($sformatf("bench: merging write taken in cycle %0d, planned %0d", writes[$].sent, merge_cycle));
      ack_seen = -1;
      while (!record_ack.exists(record_key(tid, item.epoch, addr)))
        @(tick);
      ack_seen = record_ack[record_key(tid, item.epoch, addr)];
      if (ack_seen - merge_cycle != offset)
        fail($sformatf("bench: record acknowledged %0d cycles from the merging write, planned %0d",
                       ack_seen - merge_cycle, offset));
      host_read(addr, 8'd200);
      host_commit(tid);
      wait_quiet();
    endtask

    task automatic test_collisions();
      line_addr_t addr;
      int outcome;
      int number;
      logic [TID_W-1:0] tid;
      power_on(1, 32'h0001_0000);
      number = 0;
      for (int pass = 0; pass < 2; pass++) begin
        u_dram.set_latency(pass == 0 ? 64 : 5);
        for (int spacing = 0; spacing <= 12; spacing++) begin
          tid = TID_W'(1 + spacing);
          // read after a first store and write after read
          wait_credits(INPUT_LINES);
          addr = line_at(number++);
          host_write(addr, tid, random_be(), rng.line(), outcome);
          wait_cycles(spacing);
          host_read(addr, TID_W'(100 + spacing));
          addr = line_at(number++);
          wait_credits(INPUT_LINES);
          host_read(addr, TID_W'(100 + spacing));
          wait_cycles(spacing);
          host_write(addr, tid, random_be(), rng.line(), outcome);
          // write after write by one TID
          addr = line_at(number++);
          wait_credits(INPUT_LINES);
          host_write(addr, tid, random_be(), rng.line(), outcome);
          wait_cycles(spacing);
          host_write(addr, tid, random_be(), rng.line(), outcome);
          wait_cycles(spacing);
          host_read(addr, 8'd120);
          wait_quiet();
          // the same around a repeat store
          wait_credits(INPUT_LINES);
          host_write(addr, tid, random_be(), rng.line(), outcome);
          wait_cycles(spacing);
          host_read(addr, 8'd121);
          wait_cycles(spacing);
          host_write(addr, tid, random_be(), rng.line(), outcome);
          wait_cycles(spacing);
          host_write(addr, tid, random_be(), rng.line(), outcome);
          host_commit(tid);
          wait_quiet();
        end
      end

      // a merge around the record's acknowledgement
      u_dram.set_latency(12);
      for (int offset = -4; offset <= 4; offset++)
        merge_case(offset, number++);

      // two TIDs on one line while the first one's entry is pending
      addr = line_at(number++);
      wait_credits(INPUT_LINES);
      u_dram.hold_acks(1);
      host_write(addr, 8'd60, random_be(), rng.line(), outcome);
      wait_recorded(writes[$]);
      host_write(addr, 8'd61, random_be(), rng.line(), outcome);
      conflict_expected++;
      host_read(addr, 8'd62);
      wait_cycles(30);
      u_dram.release_acks(1);
      wait_quiet();
      // no conflict once the entry's data write is done
      host_write(addr, 8'd60, random_be(), rng.line(), outcome);
      wait_quiet();
      host_commit(8'd60);
      host_commit(8'd61);
      wait_quiet();

      entry_sweep(number);
      final_checks();
    endtask

    task automatic wait_all_recorded(input write_item items[$]);
      foreach (items[i])
        wait_recorded(items[i]);
    endtask

    // every scoreboard entry in turn: while it is pending, a read of its own TID and a
    // write of another TID; then its own TID's write in each cycle around its data write
    task automatic entry_sweep(inout int number);
      line_addr_t held[$];
      write_item items[$];
      write_item target;
      logic [TID_W-1:0] tid;
      logic [TID_W-1:0] other;
      longint released;
      longint offset;
      int outcome;
      u_dram.set_latency(8);
      for (int k = 0; k < SB_ENTRIES; k++) begin
        tid = TID_W'(140 + k);
        other = TID_W'(170 + k);
        offset = 0;
        for (int round = -2; round < 15; round++) begin
          wait_quiet();
          u_dram.hold_acks(1);
          held.delete();
          items.delete();
          for (int i = 0; i <= k; i++) begin
            held.push_back(line_at(number++));
            host_write(held[i], tid, random_be(), rng.line(), outcome);
            items.push_back(writes[$]);
          end
          target = items[k];
          wait_all_recorded(items);
          if (round == -2) begin
            host_read(held[k], tid);
            host_write(held[k], other, random_be(), rng.line(), outcome);
            conflict_expected++;
            wait_cycles(20);
          end
          u_dram.release_acks(0);
          released = cycle;
          if (round >= 0) begin
            while (cycle < released + offset - 12 + round)
              @(tick);
            host_write(held[k], tid, random_be(), rng.line(), outcome);
          end
          wait_quiet();
          if (round == -1)
            offset = target.data_start - released;
        end
        host_commit(tid);
        host_commit(other);
        wait_quiet();
      end
    endtask

    // commits behind writes

    task automatic test_commits();
      line_addr_t addr;
      int outcome;
      int number;
      logic [TID_W-1:0] tid;
      u_dram.set_latency_range(20, 64);
      power_on(1, 32'h0001_0000);
      number = 0;

      // right behind a repeat store
      for (int spacing = 0; spacing < 4; spacing++) begin
        tid = TID_W'(10 + spacing);
        addr = line_at(number++);
        host_write(addr, tid, random_be(), rng.line(), outcome);
        wait_quiet();
        wait_credits(INPUT_LINES);
        host_write(addr, tid, random_be(), rng.line(), outcome);
        wait_cycles(spacing);
        host_commit(tid);
        wait_quiet();
      end

      // behind a write stalled by the DRAM port
      for (int kind = 0; kind < 2; kind++) begin
        tid = TID_W'(20 + kind);
        addr = line_at(number++);
        host_write(addr, tid, random_be(), rng.line(), outcome);
        if (kind == 1)
          wait_quiet();
        u_dram.hold_ready(1);
        host_write(addr, tid, random_be(), rng.line(), outcome);
        host_write(line_at(number++), tid, random_be(), rng.line(), outcome);
        host_commit(tid);
        wait_cycles(150);
        u_dram.hold_ready(0);
        wait_quiet();
      end

      // acknowledgements held and then returned in reverse
      for (int round = 0; round < 3; round++) begin
        u_dram.hold_acks(1);
        tid = TID_W'(30 + round);
        for (int i = 0; i < 6; i++) begin
          addr = line_at(number + i % 4);
          host_write(addr, tid, random_be(), rng.line(), outcome);
        end
        number += 4;
        host_commit(tid);
        host_write(line_at(number++), 8'd35, random_be(), rng.line(), outcome);
        wait_cycles(200);
        u_dram.release_acks(round != 1);
        wait_quiet();
      end
      host_commit(8'd35);
      wait_quiet();

      // report order over commits, an abort, a foreign commit and a sweep
      u_dram.hold_acks(1);
      host_write(line_at(number++), 8'd40, random_be(), rng.line(), outcome);
      host_write(line_at(number++), 8'd40, random_be(), rng.line(), outcome);
      foreign_open(8'd241);
      tid_flag[42] = 1;
      host_write(line_at(number++), 8'd42, random_be(), rng.line(), outcome);
      host_write(line_at(number++), 8'd43, random_be(), rng.line(), outcome);
      host_commit(8'd40);
      host_commit(8'd241);
      host_commit(8'd42);
      host_sweep();
      host_commit(8'd43);
      wait_cycles(120);
      u_dram.release_acks(1);
      wait_quiet();

      // mixed commits with reordered acknowledgements
      u_dram.set_latency_range(4, 90);
      random_traffic(700, 64, 12, 96, 15, 18, 4, 50, 15);
      commit_all();
      final_checks();
    endtask

    // ring overflow, reserve accounting and wrap on a small ring

    task automatic ring_record(input logic [TID_W-1:0] tid, inout int number);
      int outcome;
      host_write(line_at(number++), tid, '1, rng.line(), outcome);
      wait_quiet();
      set_tail(ring_head);
      wait_quiet();
    endtask

    task automatic ring_marker();
      foreign_open(8'd250);
      host_commit(8'd250);
      wait_quiet();
      set_tail(ring_head);
      wait_quiet();
    endtask

    task automatic ring_advance(input logic [TID_W-1:0] tid, input int unsigned target, inout int number);
      int unsigned size;
      size = cfg_ring_size;
      while (ring_head != target) begin
        if ((target + size - ring_head) % size >= 3 && ring_head + 3 <= size)
          ring_record(tid, number);
        else
          ring_marker();
      end
    endtask

    task automatic predicted_store(input line_addr_t addr, input logic [TID_W-1:0] tid);
      bit admit;
      int outcome;
      write_item item;
      admit = ring_admits();
      host_write(addr, tid, '1, rng.line(), outcome);
      item = writes[$];
      wait_quiet();
      if ((item.status == REFUSED) == admit)
        fail($sformatf("first store to line %h %s, the admission rule %s it (head %0d, tail %0d, reserved %0d)",
                       addr, admit ? "refused" : "admitted", admit ? "admits" : "refuses", ring_head,
                       cfg_ring_tail, open_transactions()));
    endtask

    task automatic test_overflow();
      int number;
      int outcome;
      u_dram.set_latency_range(8, 24);
      power_on(1, 64);
      number = 0;

      // one transaction fills the ring until a first store is refused
      host_write(line_at(number++), 8'd1, '1, rng.line(), outcome);
      wait_quiet();
      for (int k = 0; k < 23; k++)
        predicted_store(line_at(number++), 8'd1);
      host_read(line_at(number - 1), 8'd7);
      host_write(line_at(0), 8'd1, random_be(), rng.line(), outcome);
      wait_quiet();
      host_commit(8'd1);
      wait_quiet();

      // the tail frees the ring; the reserve counts in admission
      set_tail(ring_head);
      wait_quiet();
      host_write(line_at(number++), 8'd2, '1, rng.line(), outcome);
      wait_quiet();
      for (int t = 0; t < 60 && open_room_seen; t++) begin
        foreign_open(8'(100 + t));
        wait_quiet();
      end
      host_write(line_at(number++), 8'd3, '1, rng.line(), outcome);
      if (outcome != 3)
        fail($sformatf("bench: open with sts_open_room at 0 went to the slice (outcome %0d)", outcome));
      host_commit(8'd3);
      for (int k = 0; k < 8; k++)
        predicted_store(line_at(number++), 8'd2);
      commit_all();
      wait_quiet();

      // placement at the end of the ring
      set_tail(ring_head);
      wait_quiet();
      ring_advance(8'd4, 61, number);
      ring_record(8'd4, number);
      ring_advance(8'd4, 62, number);
      ring_record(8'd4, number);
      ring_advance(8'd4, 63, number);
      ring_record(8'd4, number);
      ring_advance(8'd4, 63, number);
      ring_marker();
      host_commit(8'd4);
      wait_quiet();
      set_tail(ring_head);
      wait_quiet();

      // a burst of first stores from several transactions into a nearly full ring
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 40; i++)
          host_write(line_at(number++), TID_W'(50 + i % 5), random_be(), rng.line(), outcome);
        commit_all();
        wait_quiet();
        if (round % 2 == 1) begin
          set_tail(ring_head);
          wait_quiet();
        end
      end
      failed_by_tid(number);
      status_by_bit(number);
      if (overflow_expected == 0)
        fail("bench: no store was refused in the overflow run");
      final_checks();
    endtask

    // a refused store fails only its own TID, so of two TIDs one bit apart the one that
    // was not refused still commits with a marker; write errors behind read answers follow
    task automatic failed_by_tid(inout int number);
      logic [TID_W-1:0] kept[$];
      logic [TID_W-1:0] refused[$];
      logic [TID_W-1:0] filler;
      bit taken[int];
      int refusals;
      int outcome;
      filler = 8'd10;
      set_tail(ring_head);
      wait_quiet();
      for (int family = 0; family < 2; family++)
        for (int b = 0; b < TID_W; b++)
          for (int x = 16; x < 240; x++) begin
            int y;
            y = x | (1 << b);
            if (x[b] || taken.exists(x) || taken.exists(y) || tid_state[x] != IDLE || tid_state[y] != IDLE)
              continue;
            taken[x] = 1;
            taken[y] = 1;
            kept.push_back(TID_W'(family == 0 ? x : y));
            refused.push_back(TID_W'(family == 0 ? y : x));
            break;
          end
      foreach (kept[i]) begin
        foreign_open(kept[i]);
        foreign_open(refused[i]);
      end
      foreign_open(filler);
      wait_quiet();
      foreach (kept[i])
        if (tid_state[kept[i]] != OPEN || tid_state[refused[i]] != OPEN)
          fail($sformatf("bench: TIDs %0d and %0d not opened", kept[i], refused[i]));

      // fill the ring until a first store is refused
      refusals = overflow_expected;
      for (int i = 0; i < 30 && overflow_expected == refusals; i++)
        predicted_store(line_at(number++), filler);
      if (overflow_expected == refusals)
        fail("bench: the ring never refused a first store");
      foreach (refused[i])
        predicted_store(line_at(number++), refused[i]);

      u_dram.set_latency(12);
      for (int gap = 0; gap < 40; gap++) begin
        host_read(line_at(number - 1 - gap % 8), 8'd7);
        wait_cycles(gap);
        host_write(line_at(number++), filler, '1, rng.line(), outcome);
        host_read(line_at(number - 20), 8'd8);
        wait_quiet();
      end
      u_dram.set_latency_range(8, 24);

      foreach (kept[i])
        host_commit(kept[i]);
      wait_quiet();
      foreach (refused[i])
        host_commit(refused[i]);
      host_commit(filler);
      wait_quiet();
      set_tail(ring_head);
      wait_quiet();
    endtask

    function automatic void set_ring_status(input int unsigned size, input int unsigned tail);
      stimulus.cfg_ring_size = size;
      stimulus.cfg_ring_tail = tail;
      u_dram.set_ring(RING_BASE, size, cfg_enable);
    endfunction

    // ring status where the free count hangs on one bit of the size or the tail: a tail 2^b + 16
    // ahead of the head, or a size of 2^b + 64 with the head at 51, leave little room without bit b
    task automatic status_by_bit(inout int number);
      int unsigned size;
      size = cfg_ring_size;
      for (int b = 6; b < 32; b++) begin
        set_ring_status((32'd1 << b) + 128, (32'd1 << b) + 16);
        wait_cycles(8);
        check_status();
        set_ring_status((32'd1 << b) + 64, 0);
        wait_cycles(8);
        if (ring_head != 0)
          fail($sformatf("head %0d after a change of the ring size", ring_head));
        ring_advance(8'd4, 50, number);
        host_commit(8'd4);
        wait_quiet();
        check_status();
        stimulus.cfg_ring_tail = ring_head + 11;
        wait_cycles(8);
        check_status();
      end
      set_ring_status(size, 0);
      wait_quiet();
    endtask

    // back-pressure from the DRAM port and the egress

    // At 16 entries, every entry pending and the issue queue full of repeat stores behind a
    // stopped port take 25 of the 32 hold slots. With cut set, a read puts an odd beat into the
    // stopped port, so that a repeat store stops between its beats and holds one more slot. That
    // gives 26, the most that traffic can reach at 16 entries (16 entries, 8 queued, the cut write
    // and the head). From 22 entries on, the entries and the repeat stores take every slot.
    task automatic slot_fill(input logic [TID_W-1:0] tid, input bit cut);
      write_item items[$];
      int outcome;
      int repeats;
      // Past 21 entries the repeat stores would need more slots than the entries leave, and
      // one without a slot waits at the input for acknowledgements that are still held.
      repeats = SB_ENTRIES + 11 > HOLD_SLOTS ? HOLD_SLOTS - SB_ENTRIES : 11;
      wait_quiet();
      for (int i = 0; i < repeats; i++)
        host_write(line_at(6000 + i), tid, '1, rng.line(), outcome);
      wait_quiet();
      u_dram.hold_acks(1);
      for (int i = 0; i < SB_ENTRIES; i++) begin
        host_write(line_at(6100 + i), tid, random_be(), rng.line(), outcome);
        items.push_back(writes[$]);
      end
      foreach (items[i])
        wait_recorded(items[i]);
      u_dram.hold_ready(1);
      if (cut)
        host_read(line_at(6050), 8'd92);
      for (int i = 0; i < repeats; i++)
        host_write(line_at(6000 + i), tid, random_be(), rng.line(), outcome);
      wait_cycles(60);
      u_dram.hold_ready(0);
      u_dram.release_acks(1);
      wait_quiet();
      host_commit(tid);
      wait_quiet();
    endtask

    // acknowledgements slower than the data write tags last at full rate, so that the
    // tags run out and come round while older ones are still outstanding
    task automatic tag_saturation(input logic [TID_W-1:0] tid);
      int outcome;
      u_dram.set_latency(200);
      host_write(line_at(6200), tid, '1, rng.line(), outcome);
      host_write(line_at(6201), tid, '1, rng.line(), outcome);
      wait_quiet();
      for (int i = 0; i < 500; i++)
        host_write(line_at(6200 + i % 2), tid, random_be(), rng.line(), outcome);
      u_dram.set_latency_range(60, 300);
      for (int i = 0; i < 400; i++)
        if (i % 8 == 7)
          host_write(line_at(6300 + i), tid, random_be(), rng.line(), outcome);
        else
          host_write(line_at(6200 + i % 2), tid, random_be(), rng.line(), outcome);
      wait_quiet();
      host_commit(tid);
      wait_quiet();
    endtask

    task automatic test_backpressure();
      int outcome;
      longint start;
      u_dram.set_latency_range(40, 64);
      host_delay_min = 0;
      host_delay_max = 6;
      power_on(1, 32'h0000_4000);

      // every entry taken, reads parked behind them, the egress and the DRAM port stopped
      u_dram.hold_acks(1);
      host_hold_until = cycle + 1500;
      fork
        begin
          for (int i = 0; i < SB_ENTRIES + 2; i++)
            host_write(line_at(2000 + i), TID_W'(1 + i % 4), random_be(), rng.line(), outcome);
          for (int i = 0; i < 3; i++)
            host_read(line_at(2000 + i), TID_W'(70 + i));
        end
        begin
          start = cycle;
          while (entries_in_use < SB_ENTRIES && cycle - start < 3000)
            @(tick);
          u_dram.hold_ready(1);
          wait_cycles(400);
          u_dram.hold_ready(0);
          u_dram.release_acks(1);
        end
      join

      slot_fill(8'd90, 0);
      tag_saturation(8'd91);
      u_dram.set_latency_range(40, 64);

      stall_permille = 2;
      stall_min = 100;
      stall_max = 600;
      host_stall_permille = 2;
      host_stall_min = 200;
      host_stall_max = 900;
      random_traffic(1600, 1, 20, 400, 25, 4, 2, 85, 3);
      commit_all();

      // the peak comes last, so that the traffic above stays as it was
      u_dram.hold_ready(0);
      stall_permille = 0;
      host_stall_permille = 0;
      slot_fill(8'd93, 1);
      final_checks();
      $display("backpressure: peak %0d first stores in flight", peak_first_stores);
      if (peak_first_stores < SB_ENTRIES)
        fail($sformatf("bench: the scoreboard was never seen full (peak %0d first stores in flight)", peak_first_stores));
    endtask

    // epochs through a wrap

    task automatic test_epoch();
      int outcome;
      line_addr_t addr;
      write_item item;
      u_dram.set_latency_range(10, 40);
      power_on(1, 32'h0001_0000);
      addr = line_at(7);

      tid_epoch[9] = 16'hFFFE;
      host_write(addr, 8'd9, random_be(), rng.line(), outcome);
      host_write(addr, 8'd9, random_be(), rng.line(), outcome);
      host_commit(8'd9);
      wait_quiet();
      host_write(addr, 8'd9, random_be(), rng.line(), outcome);
      item = writes[$];
      wait_quiet();
      if (!item.recorded)
        fail("write at epoch FFFF after the commit of epoch FFFE was not logged");
      host_commit(8'd9);
      wait_quiet();
      if (tid_state[9] != IDLE || tid_epoch[9] != 0)
        fail("bench: TID 9 not idle at epoch 0 after the wrap");
      host_write(addr, 8'd9, random_be(), rng.line(), outcome);
      item = writes[$];
      wait_quiet();
      if (!item.recorded)
        fail("write at epoch 0 after the wrap and its sweep was not logged");
      host_commit(8'd9);
      wait_quiet();

      // an entry of epoch 0 left in the filter until the TID comes back to epoch 0
      host_write(line_at(8), 8'd12, random_be(), rng.line(), outcome);
      host_write(line_at(9), 8'd13, random_be(), rng.line(), outcome);
      host_commit(8'd12);
      wait_quiet();
      tid_epoch[12] = 16'hFFFF;
      host_write(line_at(10), 8'd12, random_be(), rng.line(), outcome);
      host_commit(8'd12);
      host_write(line_at(9), 8'd13, random_be(), rng.line(), outcome);
      wait_quiet();
      host_write(line_at(8), 8'd12, random_be(), rng.line(), outcome);
      item = writes[$];
      host_write(line_at(9), 8'd13, random_be(), rng.line(), outcome);
      wait_quiet();
      if (!item.recorded)
        fail("write at epoch 0 hit a filter entry left from epoch 0 before the wrap");
      commit_all();
      wait_quiet();

      // a later epoch of the same TID, and another TID at the same epoch
      host_write(line_at(11), 8'd14, random_be(), rng.line(), outcome);
      host_commit(8'd14);
      wait_quiet();
      tid_epoch[15] = tid_epoch[14];
      host_write(line_at(11), 8'd15, random_be(), rng.line(), outcome);
      item = writes[$];
      host_commit(8'd15);
      wait_quiet();
      if (!item.recorded)
        fail("write of another TID at the same epoch hit the filter entry of an earlier transaction");
      host_write(line_at(11), 8'd14, random_be(), rng.line(), outcome);
      item = writes[$];
      wait_quiet();
      if (!item.recorded)
        fail("write of a later epoch hit the filter entry of the TID's earlier transaction");
      commit_all();
      wait_quiet();

      // traffic whose TIDs wrap while others stay open
      for (int t = 0; t < 8; t++)
        tid_epoch[20 + t] = EPOCH_W'(16'hFFFF - rng.range(0, 6));
      random_traffic(1200, 20, 8, 48, 15, 12, 2, 40, 10);
      commit_all();
      final_checks();
    endtask

    // core resets

    task automatic reset_round(input int init_delay, input int length, input int run_cycles);
      int outcome;
      u_dram.set_init_delay(init_delay);
      fork
        random_traffic(100000, 1, 12, 64, 20, 8, 2, 50, 8);
        begin
          wait_cycles(run_cycles);
          apply_reset(length);
        end
      join
      // the first request goes in the first cycle that has a credit
      while (credits == 0)
        @(tick);
      host_write(line_at(rng.below(64)), 8'd90, random_be(), rng.line(), outcome);
      if (writes.size() == 0 || writes[$].sent != cycle)
        fail("bench: first request after reset not sent in the first cycle with a credit");
      wait_credits(INPUT_LINES - 1);
    endtask

    task automatic test_reset();
      int outcome;
      stale_in_reset = 1;
      u_dram.set_latency_range(8, 60);
      u_dram.set_init_delay(1);
      configure(1, 32'h0000_1000);
      stale_from = 4;
      stale_to = 125;
      wait_cycles(128);
      stimulus.rst_n = 1'b1;
      @(tick);
      while (credits == 0)
        @(tick);
      host_write(line_at(0), 8'd90, random_be(), rng.line(), outcome);
      wait_credits(INPUT_LINES - 1);
      reset_round(1, 128, 600);
      reset_round(400, 128, 900);
      reset_round(60, 129, 1500);
      reset_round(259, 200, 350);
      reset_round(0, 128, 2000);
      random_traffic(400, 1, 12, 64, 20, 8, 2, 50, 8);
      commit_all();
      final_checks();
    endtask

    // logging off and back on

    task automatic test_logoff();
      u_dram.set_latency_range(10, 64);
      power_on(0, 32'h0000_1000);
      random_traffic(700, 1, 10, 96, 20, 12, 3, 50, 8);
      commit_all();
      wait_quiet();
      set_logging(1);
      wait_quiet();
      random_traffic(500, 1, 10, 96, 20, 12, 3, 50, 8);
      commit_all();
      wait_quiet();
      set_logging(0);
      wait_quiet();
      random_traffic(400, 1, 10, 96, 20, 12, 3, 50, 8);
      commit_all();
      final_checks();
    endtask

    // power failures with recovery on this slice's ring

    task automatic power_failure();
      mem_image image;
      log_entry_t entries[$];
      int unsigned next_offset;
      bit committed[txn_key_t];
      line_t expected;
      line_t actual;
      int records;
      int undone;

      u_dram.power_fail();
      wait_cycles(2);

      image = new();
      image.copy_from(u_dram.persistent);
      scan_ring(image, RING_BASE, cfg_ring_size, cfg_ring_tail, cfg_run, -1, entries, next_offset);
      foreach (entries[i])
        if (entries[i].marker)
          committed[txn_key(entries[i].tid, entries[i].epoch)] = 1;
      records = 0;
      undone = 0;
      for (int i = entries.size() - 1; i >= 0; i--)
        if (!entries[i].marker) begin
          records++;
          if (!committed.exists(txn_key(entries[i].tid, entries[i].epoch))) begin
            image.put_line(entries[i].addr, entries[i].old, '1);
            undone++;
          end
        end

      // each transaction whole or absent, and every reported commit present
      foreach (lines[addr]) begin
        line_state state;
        state = lines[addr];
        expected = state.base;
        foreach (state.history[i])
          if (state.history[i].status != REFUSED
              && (!state.history[i].logging || committed.exists(txn_key(state.history[i].tid, state.history[i].epoch))))
            expected = merge_line(expected, state.history[i].data, state.history[i].be);
        actual = image.get_line(addr);
        if (actual != expected) begin
          fail($sformatf("after recovery line %h holds neither all nor none of each transaction's writes", addr));
          $display("  recovered %h", actual);
          $display("  expected  %h", expected);
          $display("  ring scanned up to sequence %0d; %0d entries acknowledged in order, %0d written",
                   entries.size() > 0 ? entries[entries.size() - 1].seq : -1, acked_prefix, ring_seq);
          foreach (state.history[i]) begin
            write_item item;
            logic [63:0] key;
            item = state.history[i];
            key = record_key(item.tid, item.epoch, addr);
            $display("  write of request %0d TID %0d epoch %h: data acknowledged %0d, record sequence %0d, committed %0d",
                     item.index, item.tid, item.epoch, item.data_ack, record_seq.exists(key) ? int'(record_seq[key]) : -1,
                     committed.exists(txn_key(item.tid, item.epoch)));
          end
        end
      end
      foreach (tx_reported[key])
        if (!committed.exists(key))
          fail($sformatf("TID %0d epoch %h reported its marker persistent but recovery did not find it",
                         key[EPOCH_W +: TID_W], key[EPOCH_W-1:0]));
      $display("power failure in cycle %0d: %0d entries scanned, %0d records, %0d undone, %0d transactions committed",
               cycle, entries.size(), records, undone, committed.size());

      u_dram.restore(image);
      line_blocked.delete();
      traffic_stop = 1;
      stimulus.rst_n = 1'b0;
      stimulus.cfg_run = stimulus.cfg_run + 1;
      stimulus.cfg_ring_tail = '0;
      wait_cycles(128 + rng.range(0, 40));
      stimulus.rst_n = 1'b1;
      @(tick);
      traffic_stop = 0;
      wait_credits(INPUT_LINES);
    endtask

    task automatic test_power();
      longint stop_at;
      power_rules = 1;
      power_on(1, 32'h0000_1000);
      // odd trials fail the power as soon as a data write past an unacknowledged ring entry is acknowledged
      for (int trial = 0; trial < 7; trial++) begin
        if (trial % 2 == 0)
          u_dram.set_latency(40);
        else
          u_dram.set_latency_range(6, 90);
        stop_at = cycle + rng.range(200, 2200);
        fork
          random_traffic(100000, 1, 12, 160, 15, 14, 4, 60, 6);
          begin
            while (cycle < stop_at && !(trial % 2 == 1 && hazard_live))
              @(tick);
            traffic_stop = 1;
          end
        join
        if (hazard_live)
          $display("power fails with a data write acknowledged past an unacknowledged ring entry");
        power_failure();
      end
      random_traffic(300, 1, 12, 160, 15, 14, 4, 60, 6);
      commit_all();
      final_checks();
    endtask

    // counterexample cases of the pipeline model

    task automatic test_cases();
      conflict_exact = 0;
      auto_retire = 1;
      u_dram.set_latency(16);
      power_on(1, 32'h0000_1000);
      run_cases();
      u_dram.release_acks(0);
      commit_all();
      final_checks();
    endtask

    // everything at random

    task automatic test_random();
      u_dram.set_latency_range(1, 100);
      host_delay_min = 0;
      host_delay_max = 20;
      u_dram.set_ready(70);
      u_dram.set_read_gaps(30);
      power_on(1, 32'h0000_0200);
      stall_permille = 5;
      stall_min = 10;
      stall_max = 200;
      host_stall_permille = 5;
      host_stall_min = 10;
      host_stall_max = 300;
      random_traffic(3000, 1, 16, 200, 20, 10, 4, 50, 10);
      commit_all();
      final_checks();
    endtask

  endclass

  slice_bench bench;

  // the clock may start from 1, so an edge can come before the bench exists
  always @(posedge clk)
    if (bench != null)
      bench.rising_edge();

  // stimulus runs between the edges, after the monitor and the DRAM model
  always @(negedge clk)
    if (bench != null) begin
      bench.falling_edge();
      -> tick;
      ->> inputs_due;
    end

  // the ports are written only here, after the tasks woken by tick. Verilator does not
  // re-evaluate the gates in front of the netlist's pin flops on writes made in the class
  function automatic void apply_stimulus();
    rst_n = stimulus.rst_n;
    scan_en = stimulus.scan_en;
    scan_in = stimulus.scan_in;
    req_valid = stimulus.req_valid;
    req_op = stimulus.req_op;
    req_addr = stimulus.req_addr;
    req_tid = stimulus.req_tid;
    req_epoch = stimulus.req_epoch;
    req_be = stimulus.req_be;
    req_data = stimulus.req_data;
    req_reserve = stimulus.req_reserve;
    rsp_credit = stimulus.rsp_credit;
    cfg_enable = stimulus.cfg_enable;
    cfg_run = stimulus.cfg_run;
    // a new base or size moves the head back to the ring's first beat
    if (stimulus.cfg_ring_base !== cfg_ring_base || stimulus.cfg_ring_size !== cfg_ring_size)
      ring_head = 0;
    cfg_ring_base = stimulus.cfg_ring_base;
    cfg_ring_size = stimulus.cfg_ring_size;
    cfg_ring_tail = stimulus.cfg_ring_tail;
    stale_on = stimulus.stale_on;
    stale_rd_valid = stimulus.stale_rd_valid;
    stale_rd_tag = stimulus.stale_rd_tag;
    stale_rd_data = stimulus.stale_rd_data;
    stale_rd_last = stimulus.stale_rd_last;
    stale_ack_valid = stimulus.stale_ack_valid;
    stale_ack_tag = stimulus.stale_ack_tag;
  endfunction

  always @(inputs_due)
    apply_stimulus();

  // tasks of the counterexample cases

  task automatic send_write(input logic [39:0] addr, input logic [7:0] tid, input logic [63:0] be,
                            input logic [7:0] fill);
    int outcome;
    bench.wait_idle_or_open(tid);
    bench.host_write(addr, tid, be, {64{fill}}, outcome);
    if (outcome > 0)
      $display("cycle %0d: write of TID %0d line %h refused at the top with reason %0d", cycle, tid, addr, outcome);
  endtask

  task automatic send_read(input logic [39:0] addr, input logic [7:0] tid);
    bench.host_read(addr, tid);
  endtask

  task automatic send_commit(input logic [7:0] tid);
    bench.wait_idle_or_open(tid);
    bench.host_commit(tid);
  endtask

  task automatic idle(input int cycles);
    bench.wait_cycles(cycles);
  endtask

  // stands in for the commits that would bring an idle TID to this epoch
  task automatic set_epoch(input logic [7:0] tid, input logic [15:0] epoch);
    bench.wait_idle_or_open(tid);
    bench.wait_quiet();
    tid_epoch[tid] = epoch;
  endtask

  task automatic dram_hold_acks(input bit on);
    u_dram.hold_acks(on);
  endtask

  task automatic dram_release_acks(input bit reverse);
    u_dram.release_acks(reverse);
  endtask

  task automatic dram_set_latency(input int cycles);
    u_dram.set_latency(cycles);
  endtask

  `include "tests/cases/slice/all.svh"

  initial begin
    bench = new();
    bench.init_bench();
    apply_stimulus();
    power_rules = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(longint'(seed) * 64'd1000003 + longint'(test_name.len()));
    @(tick);
    u_dram.set_seed(longint'(seed) + 64'd17);
    // the bench checks ring order itself, reports the first case and counts the rest
    u_dram.state.prefix_rule = 0;
    case (test_name)
      "workload": begin watchdog = 120000; bench.test_workload(); end
      // the entry sweep grows with the square of the scoreboard size
      "collisions": begin watchdog = 80000 * SB_ENTRIES * SB_ENTRIES / 256; bench.test_collisions(); end
      "commits": begin watchdog = 60000; bench.test_commits(); end
      "overflow": begin watchdog = 80000; bench.test_overflow(); end
      "backpressure": begin watchdog = 150000; bench.test_backpressure(); end
      "epoch": begin watchdog = 60000; bench.test_epoch(); end
      "reset": begin watchdog = 60000; bench.test_reset(); end
      "logoff": begin watchdog = 60000; bench.test_logoff(); end
      "power": begin watchdog = 80000; bench.test_power(); end
      "cases": begin watchdog = 150000; bench.test_cases(); end
      "random": begin watchdog = 120000; bench.test_random(); end
      default: bench.fail($sformatf("unknown run %s", test_name));
    endcase
    bench.finish_bench();
  end

endmodule
