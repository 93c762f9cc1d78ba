`timescale 1ns/1ps

module ule_top_tb;

  import ule_pkg::*;
  import ule_ref_pkg::*;

  typedef struct {
    bit gap;
    int cycles;
    logic [1:0] op;
    line_addr_t addr;
    logic [TID_W-1:0] tid;
    logic [LINE_W/8-1:0] be;
    line_t data;
  } host_item_t;

  // clocks and resets

  real period_ns;
  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;

  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // 10.03 ns sweeps the phase of pclk against clk through every offset
  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever #5.015 apb_pclk = ~apb_pclk;
  end

  // design

  logic scan_en;
  logic test_mode;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  logic host_req_valid;
  logic host_req_ready;
  logic [1:0] host_req_op;
  logic [ADDR_W-1:0] host_req_addr;
  logic [TID_W-1:0] host_req_tid;
  logic [LINE_W/8-1:0] host_req_be;
  logic [LINE_W-1:0] host_req_data;
  logic host_rsp_valid;
  logic host_rsp_ready;
  logic [1:0] host_rsp_kind;
  logic [TID_W-1:0] host_rsp_tid;
  logic [LINE_W-1:0] host_rsp_data;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic dram_req_valid [4];
  logic dram_req_ready [4];
  logic dram_req_op [4];
  logic [BEAT_ADDR_W-1:0] dram_req_addr [4];
  logic [DRAM_TAG_W-1:0] dram_req_tag [4];
  logic [BEAT_W-1:0] dram_req_data [4];
  logic [BEAT_W/8-1:0] dram_req_strb [4];
  logic dram_req_last [4];
  logic dram_rd_valid [4];
  logic [DRAM_TAG_W-1:0] dram_rd_tag [4];
  logic [BEAT_W-1:0] dram_rd_data [4];
  logic dram_rd_last [4];
  logic dram_ack_valid [4];
  logic [DRAM_TAG_W-1:0] dram_ack_tag [4];
  logic dram_init_done [4];

  ule_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_op      (host_req_op),
    .host_req_addr    (host_req_addr),
    .host_req_tid     (host_req_tid),
    .host_req_be      (host_req_be),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_kind    (host_rsp_kind),
    .host_rsp_tid     (host_rsp_tid),
    .host_rsp_data    (host_rsp_data),
    .dram0_req_valid  (dram_req_valid[0]),
    .dram0_req_ready  (dram_req_ready[0]),
    .dram0_req_op     (dram_req_op[0]),
    .dram0_req_addr   (dram_req_addr[0]),
    .dram0_req_tag    (dram_req_tag[0]),
    .dram0_req_data   (dram_req_data[0]),
    .dram0_req_strb   (dram_req_strb[0]),
    .dram0_req_last   (dram_req_last[0]),
    .dram0_rd_valid   (dram_rd_valid[0]),
    .dram0_rd_tag     (dram_rd_tag[0]),
    .dram0_rd_data    (dram_rd_data[0]),
    .dram0_rd_last    (dram_rd_last[0]),
    .dram0_ack_valid  (dram_ack_valid[0]),
    .dram0_ack_tag    (dram_ack_tag[0]),
    .dram0_init_done  (dram_init_done[0]),
    .dram1_req_valid  (dram_req_valid[1]),
    .dram1_req_ready  (dram_req_ready[1]),
    .dram1_req_op     (dram_req_op[1]),
    .dram1_req_addr   (dram_req_addr[1]),
    .dram1_req_tag    (dram_req_tag[1]),
    .dram1_req_data   (dram_req_data[1]),
    .dram1_req_strb   (dram_req_strb[1]),
    .dram1_req_last   (dram_req_last[1]),
    .dram1_rd_valid   (dram_rd_valid[1]),
    .dram1_rd_tag     (dram_rd_tag[1]),
    .dram1_rd_data    (dram_rd_data[1]),
    .dram1_rd_last    (dram_rd_last[1]),
    .dram1_ack_valid  (dram_ack_valid[1]),
    .dram1_ack_tag    (dram_ack_tag[1]),
    .dram1_init_done  (dram_init_done[1]),
    .dram2_req_valid  (dram_req_valid[2]),
    .dram2_req_ready  (dram_req_ready[2]),
    .dram2_req_op     (dram_req_op[2]),
    .dram2_req_addr   (dram_req_addr[2]),
    .dram2_req_tag    (dram_req_tag[2]),
    .dram2_req_data   (dram_req_data[2]),
    .dram2_req_strb   (dram_req_strb[2]),
    .dram2_req_last   (dram_req_last[2]),
    .dram2_rd_valid   (dram_rd_valid[2]),
    .dram2_rd_tag     (dram_rd_tag[2]),
    .dram2_rd_data    (dram_rd_data[2]),
    .dram2_rd_last    (dram_rd_last[2]),
    .dram2_ack_valid  (dram_ack_valid[2]),
    .dram2_ack_tag    (dram_ack_tag[2]),
    .dram2_init_done  (dram_init_done[2]),
    .dram3_req_valid  (dram_req_valid[3]),
    .dram3_req_ready  (dram_req_ready[3]),
    .dram3_req_op     (dram_req_op[3]),
    .dram3_req_addr   (dram_req_addr[3]),
    .dram3_req_tag    (dram_req_tag[3]),
    .dram3_req_data   (dram_req_data[3]),
    .dram3_req_strb   (dram_req_strb[3]),
    .dram3_req_last   (dram_req_last[3]),
    .dram3_rd_valid   (dram_rd_valid[3]),
    .dram3_rd_tag     (dram_rd_tag[3]),
    .dram3_rd_data    (dram_rd_data[3]),
    .dram3_rd_last    (dram_rd_last[3]),
    .dram3_ack_valid  (dram_ack_valid[3]),
    .dram3_ack_tag    (dram_ack_tag[3]),
    .dram3_init_done  (dram_init_done[3]),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // memory models, one per channel

  ule_dram_model u_dram0 (
    .clk (clk), .rst_n (rst_n), .channel (2'd0),
    .dram_req_valid (dram_req_valid[0]), .dram_req_ready (dram_req_ready[0]), .dram_req_op (dram_req_op[0]),
    .dram_req_addr (dram_req_addr[0]), .dram_req_tag (dram_req_tag[0]), .dram_req_data (dram_req_data[0]),
    .dram_req_strb (dram_req_strb[0]), .dram_req_last (dram_req_last[0]),
    .dram_rd_valid (dram_rd_valid[0]), .dram_rd_tag (dram_rd_tag[0]), .dram_rd_data (dram_rd_data[0]),
    .dram_rd_last (dram_rd_last[0]), .dram_ack_valid (dram_ack_valid[0]), .dram_ack_tag (dram_ack_tag[0]),
    .dram_init_done (dram_init_done[0])
  );

  ule_dram_model u_dram1 (
    .clk (clk), .rst_n (rst_n), .channel (2'd1),
    .dram_req_valid (dram_req_valid[1]), .dram_req_ready (dram_req_ready[1]), .dram_req_op (dram_req_op[1]),
    .dram_req_addr (dram_req_addr[1]), .dram_req_tag (dram_req_tag[1]), .dram_req_data (dram_req_data[1]),
    .dram_req_strb (dram_req_strb[1]), .dram_req_last (dram_req_last[1]),
    .dram_rd_valid (dram_rd_valid[1]), .dram_rd_tag (dram_rd_tag[1]), .dram_rd_data (dram_rd_data[1]),
    .dram_rd_last (dram_rd_last[1]), .dram_ack_valid (dram_ack_valid[1]), .dram_ack_tag (dram_ack_tag[1]),
    .dram_init_done (dram_init_done[1])
  );

  ule_dram_model u_dram2 (
    .clk (clk), .rst_n (rst_n), .channel (2'd2),
    .dram_req_valid (dram_req_valid[2]), .dram_req_ready (dram_req_ready[2]), .dram_req_op (dram_req_op[2]),
    .dram_req_addr (dram_req_addr[2]), .dram_req_tag (dram_req_tag[2]), .dram_req_data (dram_req_data[2]),
    .dram_req_strb (dram_req_strb[2]), .dram_req_last (dram_req_last[2]),
    .dram_rd_valid (dram_rd_valid[2]), .dram_rd_tag (dram_rd_tag[2]), .dram_rd_data (dram_rd_data[2]),
    .dram_rd_last (dram_rd_last[2]), .dram_ack_valid (dram_ack_valid[2]), .dram_ack_tag (dram_ack_tag[2]),
    .dram_init_done (dram_init_done[2])
  );

  ule_dram_model u_dram3 (
    .clk (clk), .rst_n (rst_n), .channel (2'd3),
    .dram_req_valid (dram_req_valid[3]), .dram_req_ready (dram_req_ready[3]), .dram_req_op (dram_req_op[3]),
    .dram_req_addr (dram_req_addr[3]), .dram_req_tag (dram_req_tag[3]), .dram_req_data (dram_req_data[3]),
    .dram_req_strb (dram_req_strb[3]), .dram_req_last (dram_req_last[3]),
    .dram_rd_valid (dram_rd_valid[3]), .dram_rd_tag (dram_rd_tag[3]), .dram_rd_data (dram_rd_data[3]),
    .dram_rd_last (dram_rd_last[3]), .dram_ack_valid (dram_ack_valid[3]), .dram_ack_tag (dram_ack_tag[3]),
    .dram_init_done (dram_init_done[3])
  );

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_RUN = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CAPS = 12'h00C;
  localparam logic [11:0] REG_REFUSED_OPEN = 12'h010;
  localparam logic [11:0] REG_REFUSED_CMT = 12'h014;
  localparam logic [11:0] SLICE_BASE_LO = 12'h00;
  localparam logic [11:0] SLICE_BASE_HI = 12'h04;
  localparam logic [11:0] SLICE_SIZE = 12'h08;
  localparam logic [11:0] SLICE_TAIL = 12'h0C;
  localparam logic [11:0] SLICE_HEAD = 12'h10;
  localparam logic [11:0] SLICE_STATUS = 12'h14;
  localparam logic [11:0] SLICE_OVERFLOW = 12'h18;
  localparam logic [11:0] SLICE_CONFLICT = 12'h1C;
  localparam beat_addr_t RING_AREA = 41'h180_0000_0000;

  // A request taken at the host port reaches its slice's input register four edges later
  // when nothing waits (skid entry, table read, decision, broadcast register). A wait in
  // the top can only lengthen the repeat-store latency measured with it.
  localparam int INGRESS_CYCLES = 4;

  class top_bench;

    // values the driver puts on the host ports at the next edge
    logic drive_req_valid;
    logic [1:0] drive_req_op;
    line_addr_t drive_req_addr;
    logic [TID_W-1:0] drive_req_tid;
    logic [LINE_W/8-1:0] drive_req_be;
    line_t drive_req_data;
    logic drive_rsp_ready;

    dram_channel drams [4];

    function mem_image dram_image(int n, bit persistent);
      return persistent ? drams[n].persistent : drams[n].visible;
    endfunction

    // bench state

    string test_name;
    longint unsigned seed;
    ref_rng rng;
    host_model model;
    longint cycle;
    longint last_progress;
    longint cycle_limit;
    bit finished;

    host_item_t issue_q[$];
    host_item_t presented;
    bit presenting;
    bit withdraw;
    int queued[256];
    int gap_left;
    int valid_gap_percent;
    int rsp_ready_percent;
    bit rsp_ready_low;
    bit quiet_wait;
    logic [31:0] next_tag;

    int reset_edges;
    longint release_cycle;
    bit ready_seen;
    bit reset_checks;
    logic held_valid;
    logic [1:0] held_kind;
    logic [TID_W-1:0] held_tid;
    line_t held_data;

    beat_addr_t ring_base [4];
    int unsigned ring_size [4];
    logic [RUN_W-1:0] run_number;
    bit logging_on;
    int unsigned sw_tail [4];
    longint sw_seq [4];
    int unsigned check_offset [4];
    longint check_seq [4];
    int unsigned overflow_seen [4];
    int conflict_expect [4];
    int unsigned open_refused_seen;
    int unsigned committing_refused_seen;

    write_info history[line_addr_t][$];
    bit keep_history;
    mem_image round_base [4];

    bit apb_lock;
    int unsigned apb_accesses;

    bit measuring;
    longint write_times [4][$];
    longint read_times [4][$];
    longint record_times [4][$];
    bit in_burst [4];
    bit burst_log [4];
    longint burst_start [4];
    int burst_beats [4];

    // last write taken at the host port and last data write on each channel
    longint write_taken [4];
    line_addr_t write_taken_line [4];
    bit burst_data [4];
    line_addr_t burst_line [4];
    longint data_end [4];
    line_addr_t data_end_line [4];
    longint read_answered [256];

    function logic [11:0] slice_reg(int n, logic [11:0] offset);
      return 12'h100 + 12'(n * 12'h40) + offset;
    endfunction

    // lines: [37:32] region, [31:24] TID pool, [23:2] index, [1:0] channel
    function line_addr_t pool_line(int region, int tid, int index, int channel);
      line_addr_t line;
      line = '0;
      line[37:32] = region[5:0];
      line[31:24] = tid[7:0];
      line[23:2] = index[21:0];
      line[1:0] = channel[1:0];
      return line;
    endfunction

    // failure and the end of a run

    function void finish_run();
      if (finished)
        return;
      finished = 1;
      if (error_count == 0) begin
        $display("test %s: %0d cycles, %0d APB accesses", test_name, cycle, apb_accesses);
        $display("BENCH PASS");
      end else begin
        $display("test %s: %0d errors", test_name, error_count);
        $display("BENCH FAIL");
        $error("%0d errors in test %s", error_count, test_name);
      end
      $finish;
    endfunction

    function void fatal(string text);
      report_error(text);
      finish_run();
    endfunction

    function void fail(string text);
      report_error($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    // host driver and response checker

    function void push_item(host_item_t item);
      issue_q.push_back(item);
      if (!item.gap)
        queued[item.tid]++;
    endfunction

    // drops every request not yet taken; the one on the port is withdrawn at the next edge
    function void flush_requests();
      foreach (issue_q[i])
        if (!issue_q[i].gap)
          queued[issue_q[i].tid]--;
      issue_q.delete();
      gap_left = 0;
      withdraw = presenting;
    endfunction

    function void push_request(logic [1:0] op, line_addr_t addr, logic [TID_W-1:0] tid,
                               logic [LINE_W/8-1:0] be, line_t data);
      host_item_t item;
      item.gap = 0;
      item.cycles = 0;
      item.op = op;
      item.addr = addr;
      item.tid = tid;
      item.be = be;
      item.data = data;
      push_item(item);
    endfunction

    function void push_gap(int cycles);
      host_item_t item;
      if (cycles <= 0)
        return;
      item.gap = 1;
      item.cycles = cycles;
      item.op = 0;
      item.addr = '0;
      item.tid = '0;
      item.be = '0;
      item.data = '0;
      push_item(item);
    endfunction

    function void push_write(line_addr_t addr, logic [TID_W-1:0] tid, logic [LINE_W/8-1:0] be, line_t data);
      push_request(HOST_WRITE, addr, tid, be, data);
    endfunction

    function void push_read(line_addr_t addr, logic [TID_W-1:0] tid);
      push_request(HOST_READ, addr, tid, '0, rng.line());
    endfunction

    function void push_commit(logic [TID_W-1:0] tid);
      line_t data;
      data = '0;
      data[31:0] = next_tag;
      next_tag = next_tag + 32'h9E37_79B1;
      push_request(HOST_COMMIT, '0, tid, rng.next(), data);
    endfunction

    function logic [LINE_W/8-1:0] random_be();
      logic [LINE_W/8-1:0] be;
      case (rng.below(6))
        0: be = '1;
        1: be = '0;
        2: be = {32'h0, 32'hFFFF_FFFF};
        3: be = {32'hFFFF_FFFF, 32'h0};
        default: be = {rng.next(), rng.next()};
      endcase
      return be;
    endfunction

    function void take_request(host_item_t item);
      write_info write;
      int n;
      n = item.addr[1:0];
      case (item.op)
        HOST_READ:
          model.on_read(cycle, item.tid, item.addr);
        HOST_WRITE: begin
          write = model.on_write(cycle, item.tid, item.addr, item.be, item.data);
          if (write.status != WRITE_REFUSED && write.txn != null) begin
            drams[n].set_owner(item.addr, item.tid, write.txn.epoch, model.lines[item.addr].conflicted);
            if (keep_history)
              history[item.addr].push_back(write);
          end
        end
        HOST_COMMIT:
          model.on_commit(cycle, item.tid, item.data[31:0]);
        default: ;
      endcase
    endfunction

    // a completed commit: its data and markers must already be persistent
    function void check_completion(txn_info txn);
      line_t expected;
      line_t stored;
      if (txn.result == RSP_COMMIT_OK && txn.logging)
        for (int n = 0; n < 4; n++)
          if (!drams[n].marker_persistent(txn_key(txn.tid, txn.epoch)))
            fail($sformatf("commit of TID %0d epoch %0d completed before its marker and every entry ahead of it in ring %0d were acknowledged",
                           txn.tid, txn.epoch, n));
      foreach (txn.lines[i]) begin
        if (!model.line_certain(txn.lines[i]) || model.lines[txn.lines[i]].conflicted)
          continue;
        expected = model.line_value(txn.lines[i]);
        stored = dram_image(txn.lines[i][1:0], 1).get_line(txn.lines[i]);
        if (stored !== expected)
          fail($sformatf("commit of TID %0d epoch %0d completed before line %h persisted", txn.tid, txn.epoch, txn.lines[i]));
      end
    endfunction

    function void host_edge();
      bit taken;
      bit ok;
      host_item_t item;
      cycle = cycle + 1;
      taken = 0;

      // responses
      if (reset_edges == 0 && rst_n === 1'b1) begin
        if (held_valid === 1'b1 && (host_rsp_valid !== 1'b1 || host_rsp_kind !== held_kind
                                    || host_rsp_tid !== held_tid || host_rsp_data !== held_data))
          fail("host response withdrawn or changed before it was taken");
      end
      if (host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1 && reset_edges == 0) begin
        ok = model.on_response(cycle, host_rsp_kind, host_rsp_tid, host_rsp_data);
        if (ok && host_rsp_kind == RSP_WRITE_ERROR) begin
          case (host_rsp_data[43:40])
            ERR_RING_FULL: overflow_seen[host_rsp_data[1:0]]++;
            ERR_NO_RESERVE: open_refused_seen++;
            ERR_COMMITTING: committing_refused_seen++;
            default: ;
          endcase
        end
        if (model.last_completed != null)
          check_completion(model.last_completed);
        if (host_rsp_kind == RSP_READ_DATA)
          read_answered[host_rsp_tid] = cycle;
        last_progress = cycle;
      end
      held_valid = host_rsp_valid === 1'b1 && host_rsp_ready !== 1'b1;
      held_kind = host_rsp_kind;
      held_tid = host_rsp_tid;
      held_data = host_rsp_data;

      // requests
      if (host_req_valid && host_req_ready === 1'b1) begin
        taken = 1;
        item = presented;
        presenting = 0;
        queued[item.tid]--;
        if (rst_n === 1'b1 && reset_edges == 0)
          take_request(item);
        if (item.op == HOST_WRITE) begin
          write_taken[item.addr[1:0]] = cycle;
          write_taken_line[item.addr[1:0]] = item.addr;
        end
        last_progress = cycle;
      end

      // resets
      if (rst_n !== 1'b1) begin
        reset_edges++;
        if (reset_edges == 1)
          on_core_reset();
        // the reset synchronizer takes two edges and the output register one more
        if (reset_edges > 3 && host_req_ready !== 1'b0)
          fail("host_req_ready is not 0 from the third edge after rst_n is asserted");
        if (reset_edges > 3 && host_rsp_valid !== 1'b0)
          fail("host_rsp_valid is not 0 from the third edge after rst_n is asserted");
        held_valid = 0;
      end else if (reset_edges > 0) begin
        reset_edges = 0;
        on_core_release();
      end else if (!ready_seen) begin
        if (host_req_ready === 1'b1)
          ready_seen = 1;
        else if (cycle - release_cycle > 256 + 64)
          fatal($sformatf("host_req_ready still 0 %0d cycles after rst_n was released", cycle - release_cycle));
      end

      // next request
      if (presenting && withdraw) begin
        presenting = 0;
        queued[presented.tid]--;
        drive_req_valid = 1'b0;
      end else if (!presenting) begin
        while (issue_q.size() > 0 && issue_q[0].gap && gap_left == 0 && issue_q[0].cycles == 0)
          void'(issue_q.pop_front());
        if (issue_q.size() > 0 && issue_q[0].gap) begin
          if (gap_left == 0)
            gap_left = issue_q[0].cycles;
          gap_left--;
          if (gap_left == 0)
            void'(issue_q.pop_front());
          drive_req_valid = 1'b0;
        end else if (issue_q.size() > 0 && !(valid_gap_percent > 0 && rng.chance(valid_gap_percent))) begin
          presented = issue_q.pop_front();
          presenting = 1;
          drive_req_valid = 1'b1;
          drive_req_op = presented.op;
          drive_req_addr = presented.addr;
          drive_req_tid = presented.tid;
          drive_req_be = presented.be;
          drive_req_data = presented.data;
        end else
          drive_req_valid = 1'b0;
      end
      withdraw = 0;

      if (quiet_wait || (!rsp_ready_low && rsp_ready_percent >= 100))
        drive_rsp_ready = 1'b1;
      else if (rsp_ready_low)
        drive_rsp_ready = 1'b0;
      else
        drive_rsp_ready = rng.chance(rsp_ready_percent);

      if (cycle > cycle_limit)
        fatal($sformatf("cycle limit %0d reached", cycle_limit));
      if ((issue_q.size() > 0 || model.outstanding() > 0) && cycle - last_progress > 30000)
        fatal($sformatf("no progress for %0d cycles: %0d requests queued, %0d responses owed",
                        cycle - last_progress, issue_q.size(), model.outstanding()));
    endfunction

    // throughput probes on the memory ports

    function void probe_edge();
      for (int n = 0; n < 4; n++) begin
        if (dram_req_valid[n] === 1'b1 && dram_req_ready[n] === 1'b1) begin
          if (measuring && !in_burst[n]) begin
            if (dram_req_op[n] == DRAM_READ && !in_ring(n, dram_req_addr[n]))
              read_times[n].push_back(cycle);
            if (dram_req_op[n] == DRAM_WRITE && !in_ring(n, dram_req_addr[n]))
              write_times[n].push_back(cycle);
          end
          if (!in_burst[n]) begin
            burst_data[n] = dram_req_op[n] == DRAM_WRITE && !in_ring(n, dram_req_addr[n]);
            burst_line[n] = dram_req_addr[n][BEAT_ADDR_W-1:1];
          end
          if (burst_data[n] && dram_req_last[n] === 1'b1) begin
            data_end[n] = cycle;
            data_end_line[n] = burst_line[n];
          end
          if (!in_burst[n]) begin
            burst_log[n] = dram_req_op[n] == DRAM_WRITE && in_ring(n, dram_req_addr[n]);
            burst_start[n] = cycle;
            burst_beats[n] = 0;
          end
          burst_beats[n]++;
          if (measuring && burst_log[n] && dram_req_last[n] === 1'b1 && burst_beats[n] == 3)
            record_times[n].push_back(burst_start[n]);
          in_burst[n] = dram_req_op[n] == DRAM_WRITE && !dram_req_last[n];
        end
        if (rst_n !== 1'b1)
          in_burst[n] = 0;
      end
    endfunction

    function bit in_ring(int n, beat_addr_t addr);
      return ring_size[n] != 0 && addr >= ring_base[n] && addr < ring_base[n] + ring_size[n];
    endfunction

    // resets seen by the driver

    function void on_core_reset();
      if (reset_checks && logging_on)
        for (int n = 0; n < 4; n++)
          ring_progress(n);
      if (reset_checks)
        check_transactions();
      model.reset();
      logging_on = 0;
      for (int n = 0; n < 4; n++) begin
        ring_size[n] = 0;
        ring_base[n] = '0;
        check_offset[n] = 0;
        check_seq[n] = 0;
        overflow_seen[n] = 0;
        conflict_expect[n] = 0;
        sw_tail[n] = 0;
        sw_seq[n] = 0;
        drams[n].set_ring('0, 0, 0);
      end
      open_refused_seen = 0;
      committing_refused_seen = 0;
      run_number = '0;
      ready_seen = 0;
    endfunction

    function void on_core_release();
      foreach (model.lines[addr])
        model.set_line(addr, dram_image(addr[1:0], 0).get_line(addr));
      release_cycle = cycle;
      ready_seen = 0;
    endfunction

    // APB driver

    // signals change 1 ns after a rising edge of apb_pclk and are sampled at the falling edge
    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output bit error, output bit cut);
      int waits;
      while (apb_lock)
        @(posedge apb_pclk);
      apb_lock = 1;
      cut = 0;
      error = 0;
      rdata = '0;
      while (apb_presetn !== 1'b1)
        @(posedge apb_pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      @(posedge apb_pclk);
      #1;
      if (apb_presetn !== 1'b1)
        cut = 1;
      else begin
        apb_penable = 1'b1;
        waits = 0;
        forever begin
          @(negedge apb_pclk);
          if (apb_presetn !== 1'b1) begin
            cut = 1;
            break;
          end
          waits++;
          if (apb_pready === 1'b1)
            break;
          if (waits == 13)
            fail($sformatf("apb_pready not within 12 apb_pclk cycles of the access phase (address %h)", addr));
          if (waits > 200)
            fatal($sformatf("APB access to %h never ended", addr));
        end
        if (!cut) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          if (error && apb_prdata !== 32'h0 && !write)
            fail($sformatf("APB read of %h ended with pslverr and prdata %h (0 expected)", addr, apb_prdata));
          @(posedge apb_pclk);
          #1;
        end
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_accesses++;
      apb_lock = 0;
    endtask

    task reg_write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] rdata;
      bit error;
      bit cut;
      apb_access(1, addr, data, rdata, error, cut);
      if (error || cut)
        fail($sformatf("APB write of %h to %h: pslverr %0d, cut %0d", data, addr, error, cut));
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data);
      bit error;
      bit cut;
      apb_access(0, addr, '0, data, error, cut);
      if (error || cut)
        fail($sformatf("APB read of %h: pslverr %0d, cut %0d", addr, error, cut));
    endtask

    task reg_expect(logic [11:0] addr, logic [31:0] expected, string name);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("%s (%h) reads %h, expected %h", name, addr, data, expected));
    endtask

    // sequencing

    task clocks(int count);
      repeat (count) @(negedge clk);
    endtask

    task drain();
      while (issue_q.size() > 0 || presenting)
        @(negedge clk);
    endtask

    // every request taken, every response in, memory idle for 100 cycles
    task wait_quiet();
      int calm;
      bit busy;
      drain();
      quiet_wait = 1;
      calm = 0;
      while (calm < 100) begin
        @(negedge clk);
        busy = issue_q.size() > 0 || host_req_valid || host_rsp_valid || model.outstanding() > 0;
        for (int n = 0; n < 4; n++)
          if (!drams[n].idle())
            busy = 1;
        calm = busy ? 0 : calm + 1;
      end
      quiet_wait = 0;
      model.settle(cycle);
    endtask

    // a write whose outcome was open until now may have opened a transaction, so look again
    task close_all();
      bit open;
      for (int pass = 0; pass < 3; pass++) begin
        drain();
        for (int t = 0; t < 256; t++)
          if (model.state[t] == TID_OPEN)
            push_commit(t[7:0]);
        wait_quiet();
        open = 0;
        for (int t = 0; t < 256; t++)
          if (model.state[t] == TID_OPEN)
            open = 1;
        if (!open)
          break;
      end
    endtask

    // core reset of the given length in clk cycles, asserted between edges
    task core_reset(int length);
      @(negedge clk);
      #(period_ns * 0.13);
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      #(period_ns * 0.37);
      rst_n = 1'b1;
    endtask

    task wait_ready();
      logic [31:0] status;
      int tries;
      tries = 0;
      while (host_req_ready !== 1'b1)
        @(negedge clk);
      do begin
        reg_read(REG_STATUS, status);
        tries++;
        if (tries > 200)
          fatal("STATUS.ready never rose after reset");
      end while (status[0] !== 1'b1);
      if (status[31:1] !== '0)
        fail($sformatf("STATUS reads %h: unused bits set", status));
    endtask

    // ring registers and the software's view of each ring

    task configure(logic [RUN_W-1:0] run, bit enable, int unsigned size0, int unsigned size1,
                             int unsigned size2, int unsigned size3);
      int unsigned sizes [4];
      sizes = '{size0, size1, size2, size3};
      for (int n = 0; n < 4; n++) begin
        ring_base[n] = RING_AREA + beat_addr_t'(n * 41'h10_0000);
        ring_size[n] = sizes[n];
        reg_write(slice_reg(n, SLICE_BASE_LO), ring_base[n][31:0]);
        reg_write(slice_reg(n, SLICE_BASE_HI), {23'h0, ring_base[n][40:32]});
        reg_write(slice_reg(n, SLICE_SIZE), ring_size[n]);
        reg_write(slice_reg(n, SLICE_TAIL), sw_tail[n]);
        drams[n].set_ring(ring_base[n], ring_size[n], enable);
      end
      run_number = run;
      reg_write(REG_RUN, {16'h0, run});
      reg_write(REG_CTRL, {31'h0, enable});
      logging_on = enable;
      model.logging = enable;
    endtask

    task set_logging(bit enable);
      reg_write(REG_CTRL, {31'h0, enable});
      for (int n = 0; n < 4; n++)
        drams[n].set_ring(ring_base[n], ring_size[n], enable);
      logging_on = enable;
      model.logging = enable;
    endtask

    // reset from time 0, release, wait for ready, program the rings
    task start(logic [RUN_W-1:0] run, bit enable, int unsigned size);
      for (int n = 0; n < 4; n++) begin
        drams[n].set_init_delay(rng.range(4, 40));
        drams[n].set_seed(seed * 4 + n);
      end
      clocks(150);
      #(period_ns * 0.37);
      rst_n = 1'b1;
      apb_presetn = 1'b1;
      wait_ready();
      check_reset_values();
      configure(run, enable, size, size, size, size);
    endtask

    task check_reset_values();
      logic [31:0] data;
      reg_expect(REG_CTRL, 32'h0, "CTRL");
      reg_expect(REG_RUN, 32'h0, "RUN");
      reg_expect(REG_CAPS, {26'h0, 6'(SB_ENTRIES)}, "CAPS");
      reg_expect(REG_REFUSED_OPEN, 32'h0, "REFUSED_OPEN");
      reg_expect(REG_REFUSED_CMT, 32'h0, "REFUSED_CMT");
      for (int n = 0; n < 4; n++) begin
        reg_expect(slice_reg(n, SLICE_BASE_LO), 32'h0, "RING_BASE_LO");
        reg_expect(slice_reg(n, SLICE_BASE_HI), 32'h0, "RING_BASE_HI");
        reg_expect(slice_reg(n, SLICE_SIZE), 32'h0, "RING_SIZE");
        reg_expect(slice_reg(n, SLICE_TAIL), 32'h0, "RING_TAIL");
        reg_expect(slice_reg(n, SLICE_HEAD), 32'h0, "RING_HEAD");
        reg_expect(slice_reg(n, SLICE_OVERFLOW), 32'h0, "OVERFLOW_COUNT");
        reg_expect(slice_reg(n, SLICE_CONFLICT), 32'h0, "CONFLICT_COUNT");
        reg_read(slice_reg(n, SLICE_STATUS), data);
        if (data[31:2] !== '0 || data[1] !== 1'b1)
          fail($sformatf("RING_STATUS of slice %0d reads %h after reset (room for an open expected, logging off)", n, data));
      end
    endtask

    // log checks

    function void validate_entry(int n, log_entry_t entry);
      txn_key_t key;
      txn_info txn;
      bit found;
      key = txn_key(entry.tid, entry.epoch);
      if (!model.by_key.exists(key)) begin
        fail($sformatf("ring %0d offset %0d seq %0d: %s of unknown transaction TID %0d epoch %0d",
                       n, entry.offset, entry.seq, entry.marker ? "marker" : "record", entry.tid, entry.epoch));
        return;
      end
      txn = model.by_key[key];
      if (!txn.logging || txn.open_refused)
        fail($sformatf("ring %0d offset %0d: entry of TID %0d epoch %0d, which was opened with logging off or refused",
                       n, entry.offset, entry.tid, entry.epoch));
      if (entry.marker) begin
        if (!txn.commit_taken)
          fail($sformatf("ring %0d offset %0d: marker of TID %0d epoch %0d before its commit was taken", n, entry.offset, entry.tid, entry.epoch));
        if (txn.marker_ring[n])
          fail($sformatf("ring %0d offset %0d: second marker of TID %0d epoch %0d", n, entry.offset, entry.tid, entry.epoch));
        if (txn.flagged)
          fail($sformatf("ring %0d offset %0d: marker of flagged TID %0d epoch %0d, whose commit must fail with no marker",
                         n, entry.offset, entry.tid, entry.epoch));
        if (txn.refused_ring[n])
          fail($sformatf("ring %0d offset %0d: marker of TID %0d epoch %0d, which this slice refused a store",
                         n, entry.offset, entry.tid, entry.epoch));
        foreach (txn.writes[i])
          if (txn.writes[i].addr[1:0] == n && txn.writes[i].status == WRITE_PERFORMED
              && txn.writes[i].cycle < txn.commit_cycle && !txn.logged.exists(txn.writes[i].addr))
            fail($sformatf("ring %0d offset %0d: marker of TID %0d epoch %0d ahead of any record of line %h",
                           n, entry.offset, entry.tid, entry.epoch, txn.writes[i].addr));
        txn.marker_ring[n] = 1;
      end else begin
        if (entry.addr[1:0] != n[1:0])
          fail($sformatf("ring %0d offset %0d: record of line %h, which belongs to channel %0d", n, entry.offset, entry.addr, entry.addr[1:0]));
        if (txn.marker_ring[n])
          fail($sformatf("ring %0d offset %0d: record of TID %0d epoch %0d after its marker", n, entry.offset, entry.tid, entry.epoch));
        if (!txn.pre.exists(entry.addr))
          fail($sformatf("ring %0d offset %0d: record of line %h, which TID %0d epoch %0d never wrote",
                         n, entry.offset, entry.addr, entry.tid, entry.epoch));
        else if (!txn.pre_unknown.exists(entry.addr)) begin
          if (!txn.first_checked.exists(entry.addr)) begin
            txn.first_checked[entry.addr] = 1;
            if (entry.old !== txn.pre[entry.addr][0])
              fail($sformatf("ring %0d offset %0d: first record of line %h for TID %0d epoch %0d holds %h, the line before the transaction was %h",
                             n, entry.offset, entry.addr, entry.tid, entry.epoch, entry.old, txn.pre[entry.addr][0]));
          end else begin
            found = 0;
            for (int i = 0; i < txn.pre[entry.addr].size(); i++)
              if (entry.old === txn.pre[entry.addr][i])
                found = 1;
            if (!found)
              fail($sformatf("ring %0d offset %0d: record of line %h for TID %0d epoch %0d holds a value the line never had before one of its writes",
                             n, entry.offset, entry.addr, entry.tid, entry.epoch));
          end
        end
        txn.logged[entry.addr] = txn.logged.exists(entry.addr) ? txn.logged[entry.addr] + 1 : 1;
      end
    endfunction

    // validates every entry written since the last call
    function void ring_progress(int n);
      log_entry_t found[$];
      int unsigned next_offset;
      if (ring_size[n] == 0)
        return;
      scan_ring(dram_image(n, 0), ring_base[n], ring_size[n], check_offset[n], run_number, check_seq[n], found, next_offset);
      foreach (found[i])
        validate_entry(n, found[i]);
      check_offset[n] = next_offset;
      check_seq[n] += found.size();
    endfunction

    // completed transactions: every performed write logged, markers as the outcome says
    function void check_transactions();
      txn_info txn;
      int markers;
      foreach (model.txns[i]) begin
        txn = model.txns[i];
        if (txn.checked || txn.open_refused || txn.result < 0 || txn.uncertain > 0)
          continue;
        txn.checked = 1;
        if (!txn.logging)
          continue;
        markers = 0;
        for (int n = 0; n < 4; n++)
          markers += txn.marker_ring[n];
        foreach (txn.writes[i2])
          if (txn.writes[i2].status == WRITE_PERFORMED && !txn.logged.exists(txn.writes[i2].addr))
            fail($sformatf("no log record of line %h for TID %0d epoch %0d", txn.writes[i2].addr, txn.tid, txn.epoch));
        if (txn.result == RSP_COMMIT_OK && markers != 4)
          fail($sformatf("TID %0d epoch %0d committed with markers in %0d rings", txn.tid, txn.epoch, markers));
        if (txn.result == RSP_COMMIT_ERROR && markers == 4)
          fail($sformatf("TID %0d epoch %0d failed its commit but has markers in all four rings", txn.tid, txn.epoch));
      end
    endfunction

    // memory images against the model, after a drain
    function void check_images();
      line_t expected;
      line_t seen;
      line_addr_t line;
      mem_image image;
      int mismatches;
      mismatches = 0;
      foreach (model.lines[addr]) begin
        if (!model.line_certain(addr))
          continue;
        expected = model.line_value(addr);
        for (int p = 0; p < 2; p++) begin
          seen = dram_image(addr[1:0], p).get_line(addr);
          if (seen !== expected)
            fail($sformatf("%s image of line %h holds %h, expected %h", p ? "persistent" : "visible", addr, seen, expected));
        end
      end
      for (int n = 0; n < 4; n++) begin
        image = dram_image(n, 0);
        foreach (image.beats[beat]) begin
          if (in_ring(n, beat))
            continue;
          line = beat[BEAT_ADDR_W-1:1];
          if (line[1:0] != n[1:0] && image.beats[beat] !== initial_beat(beat))
            fail($sformatf("channel %0d holds a write to line %h of channel %0d", n, line, line[1:0]));
          else if (!model.lines.exists(line) && image.beats[beat] !== initial_beat(beat))
            fail($sformatf("channel %0d beat %h was written, but no host write reached line %h", n, beat, line));
        end
      end
    endfunction

    // registers after a drain: heads, ring status, counters
    task check_registers();
      logic [31:0] data;
      int unsigned used;
      int unsigned free;
      int reserved;
      reserved = model.open_count();
      for (int n = 0; n < 4; n++) begin
        ring_progress(n);
        if (ring_size[n] != 0) begin
          reg_read(slice_reg(n, SLICE_HEAD), data);
          if (data !== check_offset[n])
            fail($sformatf("RING_HEAD of slice %0d reads %0d, but its ring holds well-formed entries up to offset %0d",
                           n, data, check_offset[n]));
          reg_expect(slice_reg(n, SLICE_TAIL), sw_tail[n], "RING_TAIL");
          if (logging_on) begin
            used = (check_offset[n] + ring_size[n] - sw_tail[n]) % ring_size[n];
            free = ring_size[n] - 1 - used;
            reg_read(slice_reg(n, SLICE_STATUS), data);
            if (data[0] !== (free < reserved + 2 + 3) || data[1] !== (free >= reserved + 16 + 1) || data[31:2] !== '0)
              fail($sformatf("RING_STATUS of slice %0d reads %h with %0d free beats and %0d reserved", n, data, free, reserved));
          end
        end
        reg_expect(slice_reg(n, SLICE_OVERFLOW), overflow_seen[n] > 16'hFFFF ? 32'hFFFF : overflow_seen[n], "OVERFLOW_COUNT");
        if (conflict_expect[n] >= 0)
          reg_expect(slice_reg(n, SLICE_CONFLICT), conflict_expect[n], "CONFLICT_COUNT");
      end
      reg_expect(REG_REFUSED_OPEN, open_refused_seen > 16'hFFFF ? 32'hFFFF : open_refused_seen, "REFUSED_OPEN");
      reg_expect(REG_REFUSED_CMT, committing_refused_seen > 16'hFFFF ? 32'hFFFF : committing_refused_seen, "REFUSED_CMT");
    endtask

    task finish_checks();
      for (int n = 0; n < 4; n++) begin
        drams[n].hold_ready(0);
        drams[n].release_acks(0);
      end
      rsp_ready_low = 0;
      close_all();
      check_registers();
      check_transactions();
      check_images();
      if (model.unchecked_reads > 0)
        $display("note: %0d reads had too many possible values to check", model.unchecked_reads);
    endtask

    // random traffic, each TID on its own lines

    int traffic_tids;
    int traffic_lines;
    int traffic_region;
    int read_percent;
    int commit_percent;
    int probe_percent;
    bit reserved_ops;
    bit stop_traffic;

    // txn_limit closes a transaction after that many writes; barrier_every lets every
    // transaction close now and then, so that software can retire the log
    int txn_limit;
    int barrier_every;
    int txn_writes [256];

    task random_traffic(int requests);
      int tid;
      int choice;
      line_addr_t line;
      for (int i = 0; i < requests && !stop_traffic; i++) begin
        while (issue_q.size() > 3 && !stop_traffic)
          @(negedge clk);
        if (stop_traffic)
          break;
        if (barrier_every > 0 && i % barrier_every == barrier_every - 1) begin
          bit busy;
          do begin
            busy = 0;
            for (int t = 1; t <= traffic_tids; t++) begin
              if (model.state[t] == TID_OPEN && queued[t] == 0) begin
                push_commit(t[7:0]);
                txn_writes[t] = 0;
              end
              if (model.state[t] == TID_OPEN || model.state[t] == TID_COMMITTING || queued[t] > 0)
                busy = 1;
            end
            @(negedge clk);
          end while (busy && !stop_traffic);
          continue;
        end
        tid = 1 + rng.below(traffic_tids);
        line = pool_line(traffic_region, tid, rng.below(traffic_lines), rng.below(4));
        choice = rng.below(100);
        if (choice < read_percent)
          push_read(pool_line(traffic_region, 1 + rng.below(traffic_tids), rng.below(traffic_lines), rng.below(4)), rng.next());
        else if (reserved_ops && choice < read_percent + 2)
          push_request(2'd3, line, tid, rng.next(), rng.line());
        else if (queued[tid] > 0 || model.state[tid] == TID_UNRESOLVED)
          continue;
        else if (model.state[tid] == TID_COMMITTING) begin
          if (rng.chance(probe_percent))
            push_write(line, tid, random_be(), rng.line());
        end else if (choice < read_percent + commit_percent
                     || (txn_limit > 0 && model.state[tid] == TID_OPEN && txn_writes[tid] >= txn_limit)) begin
          push_commit(tid);
          txn_writes[tid] = 0;
        end else begin
          push_write(line, tid, random_be(), rng.line());
          txn_writes[tid]++;
        end
        if (rng.chance(10))
          push_gap(rng.range(1, 6));
      end
    endtask

    // software tail advancement: a ring's tail passes only entries of transactions that
    // are committed and whose entries every ring can pass
    bit stop_tails;

    task advance_tails();
      log_entry_t entries [4][$];
      log_entry_t found [$];
      int unsigned next_offset;
      int prefix [4];
      bit passable [txn_key_t];
      bit changed;
      txn_key_t key;
      int unsigned new_tail;
      logic [31:0] rdata;
      bit error;
      bit cut;
      for (int n = 0; n < 4; n++) begin
        ring_progress(n);
        scan_ring(dram_image(n, 0), ring_base[n], ring_size[n], sw_tail[n], run_number, sw_seq[n], found, next_offset);
        entries[n] = found;
        for (int i = 0; i < entries[n].size(); i++) begin
          key = txn_key(entries[n][i].tid, entries[n][i].epoch);
          if (model.by_key.exists(key) && model.by_key[key].result == RSP_COMMIT_OK)
            passable[key] = 1;
        end
      end
      do begin
        changed = 0;
        for (int n = 0; n < 4; n++) begin
          prefix[n] = 0;
          while (prefix[n] < entries[n].size()
                 && passable.exists(txn_key(entries[n][prefix[n]].tid, entries[n][prefix[n]].epoch)))
            prefix[n]++;
        end
        foreach (passable[k]) begin
          for (int n = 0; n < 4; n++) begin
            bit marker_inside;
            marker_inside = 0;
            for (int i = 0; i < entries[n].size(); i++) begin
              if (txn_key(entries[n][i].tid, entries[n][i].epoch) != k)
                continue;
              if (i >= prefix[n])
                changed = 1;
              if (entries[n][i].marker && i < prefix[n])
                marker_inside = 1;
            end
            if (!marker_inside)
              changed = 1;
            if (changed) begin
              passable.delete(k);
              break;
            end
          end
          if (changed)
            break;
        end
      end while (changed);
      foreach (passable[k])
        model.by_key[k].retired = 1;
      for (int n = 0; n < 4; n++) begin
        if (prefix[n] == 0)
          continue;
        new_tail = (entries[n][prefix[n] - 1].offset + entries[n][prefix[n] - 1].beats) % ring_size[n];
        sw_tail[n] = new_tail;
        sw_seq[n] = sw_seq[n] + prefix[n];
        apb_access(1, slice_reg(n, SLICE_TAIL), new_tail, rdata, error, cut);
        if ((error || cut) && !stop_tails)
          fail($sformatf("APB write of RING_TAIL %0d: pslverr %0d, cut %0d", n, error, cut));
      end
    endtask

    task tail_advancer(int interval);
      while (!stop_tails) begin
        clocks(interval);
        if (!stop_tails)
          advance_tails();
      end
    endtask

    // entry points for tests/cases/top, through the module's wrappers

    task send_write(input logic [39:0] addr, input logic [7:0] tid, input logic [63:0] be, input logic [7:0] fill);
      push_write(addr, tid, be, {64{fill}});
    endtask

    task send_read(input logic [39:0] addr, input logic [7:0] tid);
      push_read(addr, tid);
    endtask

    task send_commit(input logic [7:0] tid);
      push_commit(tid);
    endtask

    task idle(int cycles);
      push_gap(cycles);
    endtask

    task dram_hold_acks(int channel, bit on);
      drain();
      drams[channel].hold_acks(on);
    endtask

    task dram_release_acks(int channel, bit reverse);
      drain();
      drams[channel].release_acks(reverse);
    endtask

    task dram_set_latency(int cycles);
      drain();
      for (int n = 0; n < 4; n++)
        drams[n].set_latency_range(cycles, cycles);
    endtask

    // figures

    function real steady_interval(longint times[$], int skip);
      int first;
      int last;
      first = skip;
      last = times.size() - 1 - skip;
      if (last <= first)
        return -1.0;
      return real'(times[last] - times[first]) / real'(last - first);
    endfunction

    // mean interval of every run of the given number of events, so that neither end
    // of one run decides the figure when the events come in bursts
    function real window_interval(longint times[$], int window);
      real sum;
      if (window < 2 || times.size() < window)
        return -1.0;
      sum = 0.0;
      for (int i = 0; i + window <= times.size(); i++)
        sum += real'(times[i + window - 1] - times[i]) / real'(window - 1);
      return sum / real'(times.size() - window + 1);
    endfunction

    // runs

    task test_workload();
      localparam int FIRST_STORE_WINDOW = 900;
      localparam int READ_WINDOW = 200;
      logic [31:0] caps;
      int entries;
      real worst_repeat;
      real worst_first;
      real interval;
      int pairs [4][2];
      int stores;
      line_addr_t line;
      int latency;
      int worst_latency;
      int reads;
      real rate;
      real worst_rate;
      real loop;
      int timings [4][2];
      real worst_timing;
      int worst_slice;
      start(16'h0001, 1, 32'h0010_0000);
      reg_read(REG_CAPS, caps);
      entries = caps[5:0];
      $display("FIGURE scoreboard_entries %0d", entries);
      if (entries < 16 || entries > 32)
        fail($sformatf("CAPS reports %0d scoreboard entries, outside 16 to 32", entries));

      // lines logged once, then stored to again
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 16; i++)
          push_write(pool_line(1, 10 + n, i, n), 8'(10 + n), '1, rng.line());
      wait_quiet();

      pairs = '{'{0, 1}, '{2, 3}, '{1, 2}, '{3, 0}};
      stores = 256;
      worst_repeat = 0.0;
      foreach (pairs[p]) begin
        for (int n = 0; n < 4; n++) begin
          write_times[n].delete();
          read_times[n].delete();
        end
        measuring = 1;
        for (int k = 0; k < stores; k++)
          for (int j = 0; j < 2; j++)
            push_write(pool_line(1, 10 + pairs[p][j], k % 16, pairs[p][j]), 8'(10 + pairs[p][j]), random_be(), rng.line());
        wait_quiet();
        measuring = 0;
        for (int j = 0; j < 2; j++) begin
          interval = steady_interval(write_times[pairs[p][j]], stores / 8);
          if (write_times[pairs[p][j]].size() != stores)
            fail($sformatf("channel %0d wrote %0d lines for %0d repeat stores", pairs[p][j], write_times[pairs[p][j]].size(), stores));
          $display("repeat stores, channels %0d and %0d: slice %0d every %.3f cycles", pairs[p][0], pairs[p][1], pairs[p][j], interval);
          if (interval > worst_repeat)
            worst_repeat = interval;
        end
      end

      // repeat-store latency, one store at a time with the design otherwise idle
      worst_latency = 0;
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 8; i++) begin
          line = pool_line(1, 10 + n, rng.below(16), n);
          push_gap(rng.range(1, 4));
          push_write(line, 8'(10 + n), random_be(), rng.line());
          wait_quiet();
          if (write_taken_line[n] !== line || data_end_line[n] !== line || data_end[n] <= write_taken[n]) begin
            fail($sformatf("repeat store to line %h: no data write of it seen after it was taken", line));
            continue;
          end
          latency = int'(data_end[n] - write_taken[n]) - INGRESS_CYCLES;
          if (latency > worst_latency)
            worst_latency = latency;
        end
      $display("repeat-store latency: last data beat at most %0d cycles after the slice takes the store", worst_latency);
      for (int n = 0; n < 4; n++)
        push_commit(8'(10 + n));
      wait_quiet();

      // first stores alone at fixed DRAM timings, each to a new line, channels in turn
      timings = '{'{64, 64}, '{56, 64}, '{52, 64}, '{40, 64}};
      stores = 2000;
      worst_first = 0.0;
      foreach (timings[t]) begin
        if (timings[t][0] > 64 || timings[t][1] > 64)
          fail($sformatf("DRAM timing %0d / %0d is outside the 64-cycle budget", timings[t][0], timings[t][1]));
        for (int n = 0; n < 4; n++) begin
          drams[n].set_latencies(timings[t][0], timings[t][1]);
          drams[n].clear_answer_counts();
          write_times[n].delete();
          read_times[n].delete();
          record_times[n].delete();
        end
        measuring = 1;
        for (int k = 0; k < stores; k++)
          for (int n = 0; n < 4; n++)
            push_write(pool_line(2, 20 + t, k, n), 8'(20 + k % 8), random_be(), rng.line());
        wait_quiet();
        measuring = 0;
        worst_timing = 0.0;
        worst_slice = 0;
        for (int n = 0; n < 4; n++) begin
          if (record_times[n].size() != stores || read_times[n].size() != stores || write_times[n].size() != stores)
            fail($sformatf("channel %0d took %0d reads, %0d records and %0d data writes for %0d first stores",
                           n, read_times[n].size(), record_times[n].size(), write_times[n].size(), stores));
          if (drams[n].answers_sampled != 3 * stores)
            fail($sformatf("channel %0d answered %0d requests for %0d first stores", n, drams[n].answers_sampled, stores));
          if (drams[n].answers_later > 0 || drams[n].read_edges_max > 64 || drams[n].ack_edges_max > 64)
            fail($sformatf("channel %0d answered %0d requests later than set, reads at up to %0d and acknowledgements at up to %0d edges",
                           n, drams[n].answers_later, drams[n].read_edges_max, drams[n].ack_edges_max));
          interval = window_interval(record_times[n], FIRST_STORE_WINDOW);
          $display("first stores at %0d / %0d: slice %0d every %.3f cycles, %0d reads answered sooner for a read behind them (at %0d edges or more)",
                   timings[t][0], timings[t][1], n, interval, drams[n].answers_sooner, drams[n].read_edges_min);
          if (interval > worst_timing) begin
            worst_timing = interval;
            worst_slice = n;
          end
        end
        $display("first stores at %0d / %0d: worst slice %0d every %.3f cycles", timings[t][0], timings[t][1],
                 worst_slice, worst_timing);
        if (worst_timing > worst_first)
          worst_first = worst_timing;
        for (int i = 0; i < 8; i++)
          push_commit(8'(20 + i));
        wait_quiet();
      end
      for (int n = 0; n < 4; n++)
        drams[n].set_latencies(64, 64);

      // host reads alone, to all four channels
      for (int n = 0; n < 4; n++)
        read_times[n].delete();
      reads = 240;
      measuring = 1;
      for (int k = 0; k < reads; k++)
        for (int n = 0; n < 4; n++)
          push_read(pool_line(2, 20, k, n), rng.next());
      wait_quiet();
      measuring = 0;
      worst_rate = 1000.0;
      loop = 0.0;
      for (int n = 0; n < 4; n++) begin
        interval = window_interval(read_times[n], READ_WINDOW);
        if (read_times[n].size() != reads || interval <= 0.0) begin
          fail($sformatf("channel %0d issued %0d reads for %0d host reads", n, read_times[n].size(), reads));
          continue;
        end
        rate = 1000.0 / interval;
        $display("host reads: slice %0d every %.3f cycles, %.1f lines per kcycle", n, interval, rate);
        if (rate < worst_rate) begin
          worst_rate = rate;
          loop = interval * EGRESS_LINES;
        end
      end
      $display("host reads: an egress credit comes back every %.1f cycles, so %0d egress lines per slice would carry a read every 4 cycles and %0d every 2",
               loop, int'($ceil(loop / 4.0)), int'($ceil(loop / 2.0)));

      // ordinary traffic
      traffic_tids = 16;
      traffic_lines = 24;
      traffic_region = 3;
      read_percent = 30;
      commit_percent = 6;
      probe_percent = 0;
      random_traffic(4000);
      finish_checks();
      $display("FIGURE repeat_store_cycles %.3f", worst_repeat);
      $display("FIGURE first_store_cycles %.3f", worst_first);
      $display("FIGURE repeat_store_latency_cycles %0d", worst_latency);
      $display("FIGURE read_lines_per_kcycle_per_slice %.1f", worst_rate);
    endtask

    task test_collisions();
      line_addr_t line;
      int tid;
      int index;
      txn_key_t single [$];
      line_addr_t single_line [$];
      start(16'h0002, 1, 32'h0001_0000);
      index = 0;

      // read after a first store, at every spacing
      for (int s = 0; s <= 12; s++) begin
        tid = 1 + s % 4;
        line = pool_line(4, tid, index++, s % 4);
        push_write(line, tid, random_be(), rng.line());
        push_gap(s);
        push_read(line, rng.next());
      end
      close_all();

      // read after a repeat store, at every spacing
      for (int s = 0; s <= 12; s++) begin
        tid = 1 + s % 4;
        line = pool_line(4, tid, index++, s % 4);
        push_write(line, tid, random_be(), rng.line());
        wait_quiet();
        push_write(line, tid, random_be(), rng.line());
        push_gap(s);
        push_read(line, rng.next());
      end
      close_all();

      // read before a write, at every spacing
      for (int s = 0; s <= 12; s++) begin
        tid = 1 + s % 4;
        line = pool_line(4, tid, index++, s % 4);
        push_read(line, rng.next());
        push_gap(s);
        push_write(line, tid, random_be(), rng.line());
        push_read(line, rng.next());
      end
      close_all();

      // more reads parked behind pending first stores than the wait buffer holds, then merges
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 6; i++)
          push_write(pool_line(4, 5, index + i, 1), 8'd5, random_be(), rng.line());
        for (int i = 0; i < 10; i++) begin
          push_read(pool_line(4, 5, index + i % 6, 1), rng.next());
          if (i % 3 == 2)
            push_write(pool_line(4, 6, index + i, 2), 8'd6, random_be(), rng.line());
        end
        push_gap(round * 3);
        for (int i = 0; i < 6; i++)
          push_write(pool_line(4, 5, index + i, 1), 8'd5, random_be(), rng.line());
        push_read(pool_line(4, 5, index, 1), rng.next());
        index += 16;
        close_all();
      end

      // write after write, one TID: only the first store is logged
      for (int latency = 0; latency < 2; latency++) begin
        for (int n = 0; n < 4; n++)
          drams[n].set_latency_range(latency ? 4 : 64, latency ? 4 : 64);
        for (int s = 0; s <= (latency ? 40 : 12); s++) begin
          tid = 1 + s % 4;
          line = pool_line(4, tid, index++, s % 4);
          push_write(line, tid, random_be(), rng.line());
          push_gap(s);
          push_write(line, tid, random_be(), rng.line());
          push_gap(rng.range(0, 3));
          push_read(line, rng.next());
          drain();
          single.push_back(txn_key(tid, model.epoch[tid]));
          single_line.push_back(line);
          if (s % 4 == 3)
            close_all();
        end
        close_all();
      end
      for (int n = 0; n < 4; n++)
        drams[n].set_latency_range(64, 64);
      ring_progress(0);
      ring_progress(1);
      ring_progress(2);
      ring_progress(3);
      foreach (single[i])
        if (!model.by_key.exists(single[i]) || !model.by_key[single[i]].logged.exists(single_line[i])
            || model.by_key[single[i]].logged[single_line[i]] != 1)
          fail($sformatf("line %h written twice by TID %0d epoch %0d was not logged exactly once",
                         single_line[i], single[i][EPOCH_W +: TID_W], single[i][EPOCH_W-1:0]));

      // two TIDs on one line: counted while the first one's line is pending
      for (int s = 0; s < 6; s++) begin
        line = pool_line(5, 0, index++, s % 4);
        push_write(line, 8'd30, random_be(), rng.line());
        push_gap(s * 2);
        push_write(line, 8'd31, random_be(), rng.line());
        push_read(line, 8'd99);
        conflict_expect[s % 4]++;
        close_all();
      end
      line = pool_line(5, 0, index++, 1);
      push_write(line, 8'd30, random_be(), rng.line());
      wait_quiet();
      push_write(line, 8'd31, random_be(), rng.line());
      push_read(line, 8'd99);
      close_all();

      filter_ways();
      finish_checks();
    endtask

    // two lines of one filter set both stay in it, so stores to them again are not logged again
    task filter_ways();
      line_addr_t lines [$];
      logic [TID_W-1:0] tid;
      for (int n = 0; n < 4; n++) begin
        tid = TID_W'(100 + n);
        lines.delete();
        for (int way = 0; way < 2; way++)
          lines.push_back(pool_line(14, tid, 5 + 256 * way, n));
        for (int pass = 0; pass < 3; pass++) begin
          foreach (lines[i])
            push_write(lines[i], tid, random_be(), rng.line());
          wait_quiet();
          if (pass == 0)
            lines.reverse();
        end
        ring_progress(n);
        foreach (lines[i])
          if (model.current[tid].logged[lines[i]] != 1)
            fail($sformatf("line %h written three times by TID %0d was logged %0d times with one other line in its filter set",
                           lines[i], tid, model.current[tid].logged[lines[i]]));
        push_commit(tid);
        wait_quiet();
      end
    endtask

    task test_commits();
      line_addr_t line;
      line_addr_t other;
      int tid;
      int index;
      bit seen;
      start(16'h0003, 1, 32'h0001_0000);
      index = 0;

      // commit right behind a repeat store
      for (int s = 0; s <= 6; s++) begin
        tid = 40 + s;
        line = pool_line(6, tid, index++, s % 4);
        push_write(line, tid, '1, rng.line());
        wait_quiet();
        push_write(line, tid, random_be(), rng.line());
        push_gap(s);
        push_commit(tid);
        wait_quiet();
      end

      // commit behind a stalled write
      for (int n = 0; n < 4; n++) begin
        tid = 50 + n;
        line = pool_line(6, tid, index++, n);
        other = pool_line(6, tid, index++, (n + 1) % 4);
        push_write(other, tid, '1, rng.line());
        wait_quiet();
        drams[n].hold_ready(1);
        push_write(line, tid, random_be(), rng.line());
        push_write(other, tid, random_be(), rng.line());
        push_commit(tid);
        clocks(300 + 40 * n);
        drams[n].hold_ready(0);
        wait_quiet();
      end

      // acknowledgements held and released out of order
      for (int round = 0; round < 3; round++) begin
        for (int n = 0; n < 4; n++)
          drams[n].hold_acks(1);
        for (int t = 0; t < 3; t++) begin
          tid = 60 + t;
          for (int i = 0; i < 5; i++)
            push_write(pool_line(6, tid, 100 + round * 8 + i, (i + t) % 4), tid, random_be(), rng.line());
          push_commit(tid);
        end
        for (int step = 0; step < 6; step++) begin
          clocks(120);
          for (int n = 0; n < 4; n++) begin
            drams[n].release_acks(1);
            drams[n].hold_acks(step < 5);
          end
        end
        wait_quiet();
      end

      // one TID around its opening write
      for (int s = 0; s <= 10; s++) begin
        tid = 70;
        push_write(pool_line(6, tid, 200 + s, s % 4), tid, random_be(), rng.line());
        push_gap(s);
        if (s % 2)
          push_write(pool_line(6, tid, 300 + s, (s + 1) % 4), tid, random_be(), rng.line());
        push_commit(tid);
        wait_quiet();
      end

      // one TID around its commit: writes are refused while committing
      for (int s = 0; s <= 12; s++) begin
        tid = 71;
        push_write(pool_line(6, tid, 400 + s, s % 4), tid, random_be(), rng.line());
        push_commit(tid);
        push_gap(s);
        push_write(pool_line(6, tid, 500 + s, (s + 2) % 4), tid, random_be(), rng.line());
        if (s % 3 == 0)
          push_commit(tid);
        wait_quiet();
      end

      // one TID around its completion, with the completion held at the port
      for (int d = -3; d <= 3; d++) begin
        tid = 72;
        push_write(pool_line(6, tid, 600 + d + 3, 1), tid, random_be(), rng.line());
        drain();
        rsp_ready_low = 1;
        push_commit(tid);
        seen = 0;
        while (!seen) begin
          @(negedge clk);
          seen = host_rsp_valid === 1'b1 && host_rsp_tid == tid && host_rsp_kind inside {RSP_COMMIT_OK, RSP_COMMIT_ERROR};
        end
        clocks(5);
        push_write(pool_line(6, tid, 700 + d + 3, 2), tid, random_be(), rng.line());
        drain();
        clocks(3);
        if (d >= 0) begin
          rsp_ready_low = 0;
          push_gap(d);
          push_write(pool_line(6, tid, 800 + d + 3, 3), tid, random_be(), rng.line());
        end else begin
          push_write(pool_line(6, tid, 800 + d + 3, 3), tid, random_be(), rng.line());
          clocks(-d);
          rsp_ready_low = 0;
        end
        wait_quiet();
        if (model.state[tid] == TID_OPEN)
          push_commit(tid);
        push_write(pool_line(6, tid, 900 + d + 3, 0), tid, random_be(), rng.line());
        push_commit(tid);
        wait_quiet();
      end

      commit_pairs();
      completion_behind_answers();
      completions_behind_own_responses();

      // idle commits and a commit of a committing TID
      push_commit(8'd80);
      push_commit(8'd81);
      for (int s = 0; s < 4; s++) begin
        tid = 82 + s;
        push_write(pool_line(6, tid, 1000 + s, s), tid, random_be(), rng.line());
        push_commit(tid);
        push_gap(s);
        push_commit(tid);
        push_read(pool_line(6, tid, 1000 + s, s), tid);
      end
      wait_quiet();
      finish_checks();
    endtask

    // two TIDs one bit apart committing together keep their own completion tags
    task commit_pairs();
      logic [TID_W-1:0] first;
      logic [TID_W-1:0] second;
      for (int b = 0; b < TID_W; b++)
        for (int order = 0; order < 2; order++) begin
          first = TID_W'(8'h91 ^ (order << b));
          second = first ^ TID_W'(1 << b);
          push_write(pool_line(6, first, 1100 + b, b % 4), first, random_be(), rng.line());
          push_write(pool_line(6, second, 1100 + b, (b + 1) % 4), second, random_be(), rng.line());
          push_commit(first);
          push_commit(second);
          wait_quiet();
        end
    endtask

    // hands over count responses, one ready cycle each
    task hand_responses(int count);
      for (int i = 0; i < count; i++) begin
        rsp_ready_low = 0;
        @(negedge clk);
        rsp_ready_low = 1;
        clocks(6);
      end
    endtask

    // a completion queued behind read answers is still owed when they leave, so writes of
    // its TID taken meanwhile are refused as committing
    task completion_behind_answers();
      logic [TID_W-1:0] tid;
      for (int round = 0; round < 4; round++) begin
        tid = TID_W'(74 + round);
        push_write(pool_line(6, tid, 1200 + round, round), tid, random_be(), rng.line());
        wait_quiet();
        rsp_ready_low = 1;
        push_write(pool_line(6, tid, 1210 + round, round), tid, random_be(), rng.line());
        push_commit(tid);
        push_read(pool_line(6, 8'd90, 1220 + round, (round + 1) % 4), 8'd90);
        push_read(pool_line(6, 8'd90, 1230 + round, (round + 2) % 4), 8'd91);
        if (round % 2 == 1)
          push_read(pool_line(6, 8'd90, 1240 + round, (round + 3) % 4), 8'd92);
        drain();
        clocks(700);
        hand_responses(1 + round % 2);
        push_write(pool_line(6, tid, 1250 + round, round), tid, random_be(), rng.line());
        push_gap(10);
        push_write(pool_line(6, tid, 1260 + round, (round + 1) % 4), tid, random_be(), rng.line());
        drain();
        clocks(40);
        rsp_ready_low = 0;
        wait_quiet();
      end
    endtask

    // idle commits fill the own response buffer while the port is held, so that
    // completions and later own responses wait for room
    task completions_behind_own_responses();
      for (int t = 0; t < 2; t++)
        push_write(pool_line(6, 78 + t, 1300 + t, t), 8'(78 + t), random_be(), rng.line());
      wait_quiet();
      rsp_ready_low = 1;
      push_commit(8'd78);
      push_commit(8'd79);
      for (int i = 0; i < 6; i++)
        push_commit(8'(200 + i));
      drain();
      clocks(800);
      hand_responses(3);
      clocks(100);
      rsp_ready_low = 0;
      wait_quiet();
    endtask

    // free beats and reserved beats, as the admission rules count them
    task ring_room(int n, output int unsigned free, output bit record_room, output bit open_room);
      logic [31:0] head;
      logic [31:0] status;
      int unsigned used;
      int reserved;
      reg_read(slice_reg(n, SLICE_HEAD), head);
      used = (head + ring_size[n] - sw_tail[n]) % ring_size[n];
      free = ring_size[n] - 1 - used;
      reserved = model.open_count();
      record_room = free >= reserved + 2 + 3;
      open_room = free >= reserved + 16 + 1;
      reg_read(slice_reg(n, SLICE_STATUS), status);
      if (status[0] !== !record_room || status[1] !== open_room)
        fail($sformatf("RING_STATUS of slice %0d reads %h with %0d free beats and %0d reserved (full %0d, open room %0d expected)",
                       n, status, free, reserved, !record_room, open_room));
    endtask

    // a write whose outcome follows from the ring registers, taken alone
    task predicted_write(line_addr_t line, logic [TID_W-1:0] tid);
      int unsigned free;
      bit record_room;
      bit open_room;
      bit all_open_room;
      bit target_room;
      all_open_room = 1;
      target_room = 1;
      for (int n = 0; n < 4; n++)
        if (n == line[1:0] || model.state[tid] == TID_IDLE) begin
          ring_room(n, free, record_room, open_room);
          all_open_room &= open_room;
          if (n == line[1:0])
            target_room = record_room;
        end
      if (model.state[tid] == TID_IDLE && !all_open_room)
        model.forced_reason = ERR_NO_RESERVE;
      else if (!target_room)
        model.forced_reason = ERR_RING_FULL;
      else
        model.forced_reason = 0;
      push_write(line, tid, '1, rng.line());
      wait_quiet();
    endtask

    // software undo of failed transactions with logging off, then every tail to its head
    task undo_and_retire();
      log_entry_t entries [$];
      int unsigned next_offset;
      txn_key_t key;
      logic [31:0] head;
      close_all();
      for (int n = 0; n < 4; n++)
        ring_progress(n);
      set_logging(0);
      for (int n = 0; n < 4; n++) begin
        scan_ring(dram_image(n, 0), ring_base[n], ring_size[n], sw_tail[n], run_number, sw_seq[n], entries, next_offset);
        for (int i = entries.size() - 1; i >= 0; i--) begin
          key = txn_key(entries[i].tid, entries[i].epoch);
          if (!entries[i].marker && model.by_key.exists(key) && model.by_key[key].result != RSP_COMMIT_OK)
            push_write(entries[i].addr, 8'd250, '1, entries[i].old);
        end
      end
      push_commit(8'd250);
      wait_quiet();
      for (int n = 0; n < 4; n++) begin
        reg_read(slice_reg(n, SLICE_HEAD), head);
        if (head !== check_offset[n])
          fail($sformatf("RING_HEAD of slice %0d reads %0d, entries end at %0d", n, head, check_offset[n]));
        sw_tail[n] = head;
        sw_seq[n] = check_seq[n];
        reg_write(slice_reg(n, SLICE_TAIL), head);
      end
      set_logging(1);
    endtask

    task test_overflow();
      int tid;
      int index;
      logic [31:0] data;
      start(16'h0004, 1, 32'h0001_0000);
      configure(16'h0004, 1, 64, 4096, 4096, 4096);
      for (int n = 0; n < 4; n++)
        drams[n].set_latency_range(16, 16);
      index = 0;

      // strict steps: every outcome predicted from the ring registers
      for (int round = 0; round < 2; round++) begin
        tid = 1 + round;
        predicted_write(pool_line(7, tid, index++, 1), tid);
        for (int i = 0; i < 24; i++)
          predicted_write(pool_line(7, tid, index++, 0), tid);
        tid = 10 + round;
        predicted_write(pool_line(7, tid, index++, 0), tid);
        push_commit(tid);
        push_commit(tid);
        wait_quiet();
        push_commit(1 + round);
        wait_quiet();
        undo_and_retire();
      end

      // a flagged TID that opens later: its commit fails and writes no marker
      tid = 20;
      for (int i = 0; i < 5; i++)
        predicted_write(pool_line(7, 21, index++, 0), 8'd21);
      predicted_write(pool_line(7, tid, index++, 2), tid);
      for (int i = 0; i < 12; i++)
        predicted_write(pool_line(7, 21, index++, 0), 8'd21);
      predicted_write(pool_line(7, tid, index++, 2), tid);
      predicted_write(pool_line(7, 22, index++, 3), 8'd22);
      push_commit(8'd21);
      wait_quiet();
      undo_and_retire();
      predicted_write(pool_line(7, tid, index++, 2), tid);
      predicted_write(pool_line(7, tid, index++, 0), tid);
      push_commit(tid);
      push_commit(8'd22);
      wait_quiet();

      // bursts of first stores from several TIDs into a full ring
      for (int round = 0; round < 2; round++) begin
        for (int t = 0; t < 4; t++)
          predicted_write(pool_line(7, 30 + t, index++, 1), 8'(30 + t));
        model.ring_errors = 1;
        for (int i = 0; i < 36; i++)
          push_write(pool_line(7, 30 + i % 4, index++, 0), 8'(30 + i % 4), '1, rng.line());
        for (int t = 0; t < 4; t++)
          push_commit(8'(30 + t));
        wait_quiet();
        model.ring_errors = 0;
        check_registers();
        undo_and_retire();
      end
      reg_read(slice_reg(0, SLICE_OVERFLOW), data);
      if (data == 0)
        fail("no first store was refused for ring room");
      finish_checks();
    endtask

    task test_stalls();
      int index;
      start(16'h0005, 1, 32'h0001_0000);
      index = 0;
      for (int t = 1; t <= 8; t++)
        push_write(pool_line(8, t, index++, t % 4), t, '1, rng.line());
      wait_quiet();

      // first stores pile up behind a stopped memory port
      for (int round = 0; round < 3; round++) begin
        for (int n = 0; n < 4; n++)
          drams[n].hold_ready(1);
        for (int i = 0; i < 4 * (SB_ENTRIES + 12); i++) begin
          push_write(pool_line(8, 1 + i % 8, index++, i % 4), 8'(1 + i % 8), random_be(), rng.line());
          if (i % 5 == 0)
            push_read(pool_line(8, 1 + i % 8, index - 1, i % 4), rng.next());
        end
        clocks(800);
        if (round == 1)
          rsp_ready_low = 1;
        for (int n = 0; n < 4; n++) begin
          drams[n].hold_ready(0);
          clocks(100);
        end
        clocks(600);
        rsp_ready_low = 0;
        wait_quiet();
      end

      // more lines in one transaction than the filter holds, then stores to them again
      for (int i = 0; i < 640; i++)
        push_write(pool_line(10, 20, i, 2), 8'd20, random_be(), rng.line());
      for (int i = 0; i < 200; i++)
        push_write(pool_line(10, 20, i * 3, 2), 8'd20, random_be(), rng.line());
      push_commit(8'd20);
      wait_quiet();

      // reads outstanding while responses cannot leave
      rsp_ready_low = 1;
      for (int i = 0; i < 64; i++)
        push_read(pool_line(8, 1 + i % 8, rng.below(index), i % 4), rng.next());
      clocks(1500);
      rsp_ready_low = 0;
      wait_quiet();

      // random ready on both sides
      for (int n = 0; n < 4; n++) begin
        drams[n].set_ready(30);
        drams[n].set_latency_range(1, 120);
        drams[n].set_read_gaps(20);
      end
      rsp_ready_percent = 25;
      traffic_tids = 12;
      traffic_lines = 40;
      traffic_region = 9;
      read_percent = 35;
      commit_percent = 5;
      probe_percent = 20;
      random_traffic(1500);
      rsp_ready_percent = 100;
      for (int n = 0; n < 4; n++)
        drams[n].set_ready(100);
      finish_checks();
    endtask

    // reads parked on a pending first store in one slice while two others take repeat stores
    task test_parked();
      int stalled;
      int pair [2];
      int stores;
      line_addr_t parked;
      logic [TID_W-1:0] reader [2];
      longint parked_from;
      longint released;
      longint while_parked [$];
      real interval;
      real worst;
      start(16'h000D, 1, 32'h0001_0000);
      for (int n = 0; n < 4; n++)
        drams[n].set_latency(64);
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 16; i++)
          push_write(pool_line(4, 30 + n, i, n), 8'(30 + n), '1, rng.line());
      wait_quiet();

      stores = 52;
      worst = 0.0;
      for (int phase = 0; phase < 4; phase++) begin
        stalled = phase;
        pair = '{(phase + 1) % 4, (phase + 2) % 4};
        parked = pool_line(5, 40, phase, stalled);
        reader = '{8'(200 + 2 * phase), 8'(201 + 2 * phase)};
        for (int n = 0; n < 4; n++) begin
          write_times[n].delete();
          read_times[n].delete();
        end
        measuring = 1;

        // Two reads park behind the first store, and the stores behind them are more than
        // the slice's four credits, so a slice that stalled on the reads would stop the top.
        push_write(parked, 8'd40, '1, rng.line());
        push_read(parked, reader[0]);
        push_read(parked, reader[1]);
        for (int k = 0; k < 8; k++)
          push_write(pool_line(4, 30 + stalled, k, stalled), 8'(30 + stalled), random_be(), rng.line());

        for (int k = 0; k < stores; k++)
          for (int j = 0; j < 2; j++)
            push_write(pool_line(4, 30 + pair[j], k % 16, pair[j]), 8'(30 + pair[j]), random_be(), rng.line());
        wait_quiet();
        measuring = 0;

        // the stores of the two slices must all be written while the reads are parked
        if (read_times[stalled].size() != 3) begin
          fail($sformatf("channel %0d read %0d lines for one first store and two host reads", stalled, read_times[stalled].size()));
          continue;
        end
        parked_from = read_times[stalled][0];
        released = read_times[stalled][1];
        if (read_answered[reader[0]] <= released || read_answered[reader[1]] <= released)
          fail($sformatf("the reads parked in slice %0d were not answered after they left", stalled));
        for (int j = 0; j < 2; j++) begin
          while_parked.delete();
          foreach (write_times[pair[j]][i])
            if (write_times[pair[j]][i] > parked_from && write_times[pair[j]][i] < released)
              while_parked.push_back(write_times[pair[j]][i]);
          // a slice that wrote only some of its stores meanwhile is given the parked time shared among them
          if (while_parked.size() == stores)
            interval = steady_interval(while_parked, stores / 8);
          else
            interval = real'(released - parked_from) / real'(while_parked.size() + 1);
          $display("reads parked in slice %0d from cycle %0d to %0d: slice %0d wrote %0d of %0d stores meanwhile, one every %.3f cycles",
                   stalled, parked_from, released, pair[j], while_parked.size(), write_times[pair[j]].size(), interval);
          if (write_times[pair[j]].size() != stores || while_parked.size() != stores)
            fail($sformatf("slice %0d wrote %0d of its %0d repeat stores while reads were parked in slice %0d",
                           pair[j], while_parked.size(), stores, stalled));
          if (interval > 2.0 + 1.0e-6)
            fail($sformatf("slice %0d took a repeat store every %.3f cycles while reads were parked in slice %0d (2 expected)",
                           pair[j], interval, stalled));
          if (interval > worst)
            worst = interval;
        end
      end
      finish_checks();
      $display("FIGURE parked_read_repeat_store_cycles %.3f", worst);
    endtask

    task test_random();
      start(16'h0006, 1, 32'h0001_0000);
      for (int n = 0; n < 4; n++) begin
        drams[n].set_latency_range(1, 100);
        drams[n].set_ready(70);
        drams[n].set_read_gaps(30);
      end
      rsp_ready_percent = 80;
      valid_gap_percent = 15;
      traffic_tids = 24;
      traffic_lines = 16;
      traffic_region = 10;
      read_percent = 30;
      commit_percent = 8;
      probe_percent = 30;
      reserved_ops = 1;
      random_traffic(3000);
      close_all();

      // logging off, then on again with a new run number
      set_logging(0);
      random_traffic(1500);
      close_all();
      for (int n = 0; n < 4; n++)
        ring_progress(n);
      run_number = 16'h0016;
      reg_write(REG_RUN, 32'h0016);
      set_logging(1);
      random_traffic(2000);
      finish_checks();
    endtask

    // APB access cut by the APB reset at the given cycle of the access
    task apb_cut_by_apb_reset(int at, bit write, logic [31:0] value);
      fork
        begin
          logic [31:0] rdata;
          bit error;
          bit cut;
          apb_access(write, REG_RUN, value, rdata, error, cut);
        end
        begin
          @(posedge apb_pclk);
          repeat (at) @(posedge apb_pclk);
          #1.3;
          apb_presetn = 1'b0;
          repeat (4) @(posedge apb_pclk);
          #2.1;
          apb_presetn = 1'b1;
        end
      join
    endtask

    task test_resets();
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] value;
      logic [11:0] unmapped [6];
      bit error;
      bit cut;
      start(16'h0007, 1, 32'h0001_0000);
      traffic_tids = 12;
      traffic_lines = 16;
      traffic_region = 11;
      read_percent = 30;
      commit_percent = 8;
      probe_percent = 10;

      // core reset alone in mid-traffic, at its minimum length, twice
      for (int round = 0; round < 2; round++) begin
        // the second time the memory controllers come out of reset late, after the filter sweep
        for (int n = 0; n < 4; n++)
          drams[n].set_init_delay(round ? 700 + 50 * n : 10 + n);
        stop_traffic = 0;
        fork
          random_traffic(100000);
          begin
            clocks(rng.range(400, 900));
            core_reset(128);
            stop_traffic = 1;
          end
        join
        wait_quiet();
        reg_expect(REG_CTRL, 32'h0, "CTRL after the core reset");
        reg_expect(REG_RUN, 32'h0, "RUN after the core reset");
        stop_traffic = 0;
        random_traffic(300);
        close_all();
        configure(16'h0007 + round, 1, 32'h0001_0000, 32'h0001_0000, 32'h0001_0000, 32'h0001_0000);
        stop_traffic = 0;
        random_traffic(300);
        close_all();
      end

      // APB reset alone in mid-traffic, cutting an access at each of its cycles
      set_logging(0);
      for (int at = 0; at < 8; at++) begin
        reg_read(REG_RUN, previous);
        value = {16'h0, 16'hA500 + 16'(at)};
        stop_traffic = 0;
        fork
          random_traffic(100000);
          begin
            clocks(50);
            apb_cut_by_apb_reset(at, 1, value);
            reg_read(REG_RUN, data);
            if (data !== previous && data !== value)
              fail($sformatf("RUN reads %h after a write of %h cut by the APB reset (was %h)", data, value, previous));
            apb_cut_by_apb_reset(at, 0, 0);
            reg_read(REG_CAPS, data);
            if (data !== {26'h0, 6'(SB_ENTRIES)})
              fail($sformatf("CAPS reads %h right after the APB reset", data));
            stop_traffic = 1;
          end
        join
      end
      close_all();
      run_number = 16'h0008;
      reg_write(REG_RUN, 32'h0008);
      set_logging(1);

      // both together, released together and in either order
      for (int order = 0; order < 3; order++) begin
        stop_traffic = 0;
        fork
          random_traffic(100000);
          begin
            clocks(300);
            @(negedge clk);
            rst_n = 1'b0;
            apb_presetn = 1'b0;
            repeat (128) @(posedge clk);
            if (order == 1) begin
              apb_presetn = 1'b1;
              repeat (3) @(posedge apb_pclk);
            end
            if (order == 2) begin
              rst_n = 1'b1;
              repeat (40) @(posedge clk);
            end
            #(period_ns * 0.41);
            rst_n = 1'b1;
            apb_presetn = 1'b1;
            apb_access(0, REG_RUN, 0, data, error, cut);
            if (!error && data !== 32'h0)
              fail($sformatf("RUN reads %h right after both resets", data));
            stop_traffic = 1;
          end
        join
        wait_quiet();
        reg_expect(REG_RUN, 32'h0, "RUN after both resets");
        configure(16'h0009, 0, 32'h0001_0000, 32'h0001_0000, 32'h0001_0000, 32'h0001_0000);
      end

      // an access cut by the core reset at each of its cycles
      for (int at = 0; at < 12; at++) begin
        reg_write(REG_RUN, 32'h0000_5A00 + at);
        fork
          begin
            apb_access(at % 2, REG_RUN, 32'h0000_7700 + at, data, error, cut);
            if (!error && at % 2 == 0 && data !== 32'h5A00 + at && data !== 32'h0)
              fail($sformatf("RUN read cut by the core reset returned %h", data));
          end
          begin
            @(posedge apb_pclk);
            repeat (at) @(posedge apb_pclk);
            #2.9;
            rst_n = 1'b0;
            repeat (128) @(posedge clk);
            #(period_ns * 0.29);
            rst_n = 1'b1;
          end
        join
        repeat (5) @(posedge apb_pclk);
        reg_expect(REG_RUN, 32'h0, "RUN after a core reset that cut an access");
        wait_ready();
      end

      // accesses while the core is held in reset
      reg_write(REG_RUN, 32'h0000_0033);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(posedge apb_pclk);
      apb_access(0, REG_RUN, 0, data, error, cut);
      if (!error || data !== 32'h0)
        fail($sformatf("RUN read during the core reset: pslverr %0d prdata %h (1 and 0 expected)", error, data));
      apb_access(1, REG_RUN, 32'h0000_0044, data, error, cut);
      if (!error)
        fail("RUN write during the core reset ended without pslverr");
      apb_access(0, REG_CAPS, 0, data, error, cut);
      if (!error || data !== 32'h0)
        fail($sformatf("CAPS read during the core reset: pslverr %0d prdata %h", error, data));
      apb_access(1, slice_reg(2, SLICE_SIZE), 32'h100, data, error, cut);
      if (!error)
        fail("RING_SIZE write during the core reset ended without pslverr");
      repeat (6) @(posedge apb_pclk);
      #(period_ns * 0.33);
      rst_n = 1'b1;
      repeat (6) @(posedge apb_pclk);
      reg_expect(REG_RUN, 32'h0, "RUN after writes during the core reset");
      reg_expect(slice_reg(2, SLICE_SIZE), 32'h0, "RING_SIZE after writes during the core reset");
      wait_ready();

      // unmapped addresses and read-only registers
      unmapped = '{12'h018, 12'h0FC, 12'h120, 12'h13C, 12'h200, 12'hFFC};
      foreach (unmapped[i]) begin
        apb_access(0, unmapped[i], 0, data, error, cut);
        if (!error || data !== 32'h0)
          fail($sformatf("read of unmapped %h: pslverr %0d prdata %h", unmapped[i], error, data));
        apb_access(1, unmapped[i], 32'hFFFF_FFFF, data, error, cut);
        if (!error)
          fail($sformatf("write of unmapped %h ended without pslverr", unmapped[i]));
      end
      apb_access(1, REG_CAPS, 32'hFFFF_FFFF, data, error, cut);
      if (error)
        fail("write to CAPS ended with pslverr");
      reg_expect(REG_CAPS, {26'h0, 6'(SB_ENTRIES)}, "CAPS after a write");
      apb_access(1, slice_reg(1, SLICE_HEAD), 32'h55, data, error, cut);
      if (error)
        fail("write to RING_HEAD ended with pslverr");
      reg_expect(slice_reg(1, SLICE_HEAD), 32'h0, "RING_HEAD after a write");
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, 32'h0, "CTRL after a write of unused bits");
      reg_write(REG_RUN, 32'hFFFF_FFFF);
      reg_expect(REG_RUN, 32'h0000_FFFF, "RUN after a write of ones");
      reg_write(slice_reg(3, SLICE_BASE_HI), 32'hFFFF_FFFF);
      reg_expect(slice_reg(3, SLICE_BASE_HI), 32'h0000_01FF, "RING_BASE_HI after a write of ones");
      configure(16'h000A, 1, 32'h0001_0000, 32'h0001_0000, 32'h0001_0000, 32'h0001_0000);
      stop_traffic = 0;
      random_traffic(400);
      finish_checks();
    endtask

    // power failure: only acknowledged writes survive; recovery must leave every
    // transaction whole or absent
    task check_recovery(mem_image recovered [4], bit committed [txn_key_t]);
      line_t expected;
      line_t seen;
      txn_info txn;
      int torn;
      int whole;
      int absent;
      line_addr_t line;
      torn = 0;
      whole = 0;
      absent = 0;
      foreach (model.txns[i]) begin
        txn = model.txns[i];
        if (txn.open_refused)
          continue;
        txn.whole = txn.retired || committed.exists(txn_key(txn.tid, txn.epoch));
        if (txn.result == RSP_COMMIT_OK && !txn.whole)
          fail($sformatf("TID %0d epoch %0d completed its commit, but recovery does not find it committed", txn.tid, txn.epoch));
        if (txn.whole && (txn.flagged || txn.refused))
          fail($sformatf("TID %0d epoch %0d failed, but recovery finds it committed", txn.tid, txn.epoch));
        if (txn.whole)
          whole++;
        else
          absent++;
      end
      foreach (history[addr]) begin
        expected = round_base[addr[1:0]].get_line(addr);
        for (int i = 0; i < history[addr].size(); i++)
          if (history[addr][i].status != WRITE_REFUSED && history[addr][i].txn.whole)
            expected = merge_line(expected, history[addr][i].data, history[addr][i].be);
        seen = recovered[addr[1:0]].get_line(addr);
        if (seen !== expected) begin
          fail($sformatf("after recovery line %h holds %h, expected %h", addr, seen, expected));
          explain_line(addr);
          for (int i = 0; i < history[addr].size(); i++)
            $display("  write of TID %0d epoch %0d in cycle %0d: %s, transaction %s, commit kind %0d",
                     history[addr][i].tid, history[addr][i].txn.epoch, history[addr][i].cycle,
                     history[addr][i].status == WRITE_PERFORMED ? "performed" : "uncertain",
                     history[addr][i].txn.whole ? "whole" : "absent", history[addr][i].txn.result);
        end
      end
      for (int n = 0; n < 4; n++)
        foreach (recovered[n].beats[beat]) begin
          line = beat[BEAT_ADDR_W-1:1];
          if (!in_ring(n, beat) && !history.exists(line) && recovered[n].beats[beat] !== round_base[n].get_beat(beat))
            fail($sformatf("after recovery channel %0d beat %h changed, but no transaction wrote it", n, beat));
        end
      $display("power failure in cycle %0d: %0d transactions whole, %0d absent", cycle, whole, absent);
    endtask

    // where the records of a line stand in the persistent ring, against the end of recovery's scan
    function void explain_line(line_addr_t addr);
      int n;
      mem_image image;
      log_entry_t found [$];
      int unsigned next_offset;
      beat_t header;
      log_header_t fields;
      n = addr[1:0];
      image = dram_image(n, 1);
      scan_ring(image, ring_base[n], ring_size[n], sw_tail[n], run_number, sw_seq[n], found, next_offset);
      $display("  ring %0d: recovery scans from offset %0d (seq %0d) to offset %0d, %0d entries, last seq %0d",
               n, sw_tail[n], sw_seq[n], next_offset, found.size(), found.size() > 0 ? found[found.size() - 1].seq : -1);
      for (int offset = 0; offset < ring_size[n]; offset++) begin
        header = image.get_beat(ring_base[n] + offset);
        fields = parse_header(header);
        if (fields.run == run_number && (fields.kind == ENTRY_RECORD && fields.addr == addr))
          $display("  record of line %h at offset %0d: TID %0d epoch %0d seq %0d run %h, crc %s",
                   addr, offset, fields.tid, fields.epoch, fields.seq, fields.run,
                   offset >= 2 && record_ok(image.get_beat(ring_base[n] + offset - 2), image.get_beat(ring_base[n] + offset - 1), header) ? "good" : "bad");
      end
      for (int offset = next_offset; offset < next_offset + 6 && offset < ring_size[n]; offset++) begin
        fields = parse_header(image.get_beat(ring_base[n] + offset));
        $display("  persistent offset %0d: type %h seq %0d run %h; visible: type %h seq %0d", offset, fields.kind, fields.seq, fields.run,
                 parse_header(dram_image(n, 0).get_beat(ring_base[n] + offset)).kind, parse_header(dram_image(n, 0).get_beat(ring_base[n] + offset)).seq);
      end
    endfunction

    task test_powerfail();
      mem_image recovered [4];
      bit committed [txn_key_t];
      entry_queue_t entries [4];
      mem_image images [4];
      beat_addr_t bases [4];
      int unsigned sizes [4];
      int unsigned tails [4];
      longint seqs [4];
      logic [RUN_W-1:0] run;
      int rounds;
      run = 16'h0100 + 16'(seed % 97);
      start(run, 1, 160);
      for (int n = 0; n < 4; n++) begin
        round_base[n] = new();
        drams[n].set_latency_range(8, 90);
        drams[n].set_ready(90);
      end
      traffic_tids = 12;
      traffic_lines = 12;
      traffic_region = 12;
      read_percent = 20;
      commit_percent = 12;
      probe_percent = 0;
      txn_limit = 6;
      barrier_every = 120;
      keep_history = 1;
      reset_checks = 0;
      rounds = 3;
      for (int round = 0; round < rounds; round++) begin
        history.delete();
        stop_traffic = 0;
        stop_tails = 0;
        fork
          random_traffic(100000);
          tail_advancer(300);
          begin
            clocks(rng.range(3000, 9000));
            @(negedge clk);
            #(period_ns * 0.2);
            for (int n = 0; n < 4; n++)
              drams[n].power_fail();
            stop_traffic = 1;
            stop_tails = 1;
            flush_requests();
          end
        join

        // recovery on the persistent images
        for (int n = 0; n < 4; n++) begin
          images[n] = new();
          images[n].copy_from(dram_image(n, 1));
          bases[n] = ring_base[n];
          sizes[n] = ring_size[n];
          tails[n] = sw_tail[n];
          seqs[n] = sw_seq[n];
        end
        recover(images, bases, sizes, tails, seqs, run_number, committed, entries);
        for (int n = 0; n < 4; n++)
          recovered[n] = images[n];
        check_recovery(recovered, committed);

        // restart from the recovered memory with the next run number
        @(negedge clk);
        rst_n = 1'b0;
        clocks(4);
        for (int n = 0; n < 4; n++) begin
          drams[n].restore(recovered[n]);
          round_base[n].copy_from(recovered[n]);
        end
        clocks(130);
        rst_n = 1'b1;
        wait_ready();
        run = run + 1;
        configure(run, 1, 160, 160, 160, 160);
      end
      keep_history = 0;
      reset_checks = 1;
      stop_traffic = 0;
      stop_tails = 0;
      fork
        begin
          random_traffic(600);
          stop_tails = 1;
        end
        tail_advancer(300);
      join
      finish_checks();
    endtask

    task test_cases();
      start(16'h000C, 1, 32'h0001_0000);
      run_cases();
      drain();
      for (int n = 0; n < 4; n++)
        conflict_expect[n] = -1;
      finish_checks();
    endtask

    // rings changed while every TID is idle

    bit bounds_watch;
    int unsigned bounds_checked;
    int unsigned bounds_outside;
    beat_addr_t former_base [4][$];
    int unsigned former_size [4][$];

    function void check_log_bounds(int n, beat_addr_t addr, int beats);
      bounds_checked++;
      if (ring_size[n] == 0 || addr < ring_base[n] || addr + beats > ring_base[n] + ring_size[n]) begin
        bounds_outside++;
        fail($sformatf("ring %0d: %s at %h (offset %0d) lies outside the ring of %0d beats from %h",
                       n, beats == 1 ? "marker" : beats == 3 ? "record" : $sformatf("log write of %0d beats", beats), addr,
                       longint'(addr) - longint'(ring_base[n]), ring_size[n], ring_base[n]));
      end
    endfunction

    // Sampled at the falling edge, where the port and its ready hold what the next
    // rising edge takes. Every write other than a two-beat data write is a log write.
    task watch_log_bounds();
      beat_addr_t first [4];
      int beats [4];
      bit burst [4];
      for (int n = 0; n < 4; n++) begin
        burst[n] = 0;
        beats[n] = 0;
      end
      while (bounds_watch) begin
        @(negedge clk);
        for (int n = 0; n < 4; n++)
          if (rst_n === 1'b1 && dram_req_valid[n] === 1'b1 && dram_req_ready[n] === 1'b1
              && dram_req_op[n] === DRAM_WRITE) begin
            if (!burst[n]) begin
              first[n] = dram_req_addr[n];
              beats[n] = 0;
            end
            beats[n]++;
            burst[n] = dram_req_last[n] !== 1'b1;
            if (!burst[n] && beats[n] != 2)
              check_log_bounds(n, first[n], beats[n]);
          end
      end
    endtask

    // every tail to its head, once the ring is idle
    task retire_to_heads();
      logic [31:0] head;
      for (int n = 0; n < 4; n++) begin
        ring_progress(n);
        reg_read(slice_reg(n, SLICE_HEAD), head);
        if (head !== check_offset[n])
          fail($sformatf("RING_HEAD of slice %0d reads %0d, entries end at %0d", n, head, check_offset[n]));
        sw_tail[n] = head;
        sw_seq[n] = check_seq[n];
        reg_write(slice_reg(n, SLICE_TAIL), head);
      end
    endtask

    // a write of RING_BASE_LO, RING_BASE_HI or RING_SIZE returns the head to 0, and
    // software then writes the tail with the head it reads
    task change_ring(int n, logic [11:0] offset, logic [31:0] value);
      logic [31:0] head;
      former_base[n].push_back(ring_base[n]);
      former_size[n].push_back(ring_size[n]);
      ring_progress(n);
      reg_write(slice_reg(n, offset), value);
      case (offset)
        SLICE_BASE_LO: ring_base[n][31:0] = value;
        SLICE_BASE_HI: ring_base[n][40:32] = value[8:0];
        default: ring_size[n] = value;
      endcase
      drams[n].set_ring(ring_base[n], ring_size[n], logging_on);
      check_offset[n] = 0;
      reg_read(slice_reg(n, SLICE_HEAD), head);
      if (head !== 32'h0)
        fail($sformatf("RING_HEAD of slice %0d reads %0d after a write of %h to %h (0 expected)",
                       n, head, value, slice_reg(n, offset)));
      sw_tail[n] = head;
      sw_seq[n] = check_seq[n];
      reg_write(slice_reg(n, SLICE_TAIL), head);
    endtask

    // transactions of first stores to one channel, each retired once committed
    task ring_laps(int channel, int count, ref int index);
      logic [TID_W-1:0] tid;
      for (int t = 0; t < count; t++) begin
        tid = TID_W'(40 + t % 8);
        for (int i = 0; i < 2 + t % 4; i++)
          push_write(pool_line(15, tid, index++, channel), tid, random_be(), rng.line());
        if (t % 5 == 4)
          push_write(pool_line(15, tid, index++, (channel + 1) % 4), tid, random_be(), rng.line());
        push_commit(tid);
        wait_quiet();
        advance_tails();
      end
    endtask

    function bit in_former_ring(int n, beat_addr_t addr);
      foreach (former_base[n][i])
        if (addr >= former_base[n][i] && addr < former_base[n][i] + former_size[n][i])
          return 1;
      return 0;
    endfunction

    // the image checks, with the rings that a slice used before counted as log space
    function void check_images_moved();
      line_t expected;
      line_t seen;
      line_addr_t line;
      mem_image image;
      foreach (model.lines[addr]) begin
        if (!model.line_certain(addr))
          continue;
        expected = model.line_value(addr);
        for (int p = 0; p < 2; p++) begin
          seen = dram_image(addr[1:0], p).get_line(addr);
          if (seen !== expected)
            fail($sformatf("%s image of line %h holds %h, expected %h", p ? "persistent" : "visible", addr, seen, expected));
        end
      end
      for (int n = 0; n < 4; n++) begin
        image = dram_image(n, 0);
        foreach (image.beats[beat]) begin
          if (in_ring(n, beat) || in_former_ring(n, beat))
            continue;
          line = beat[BEAT_ADDR_W-1:1];
          if (image.beats[beat] !== initial_beat(beat) && (line[1:0] != n[1:0] || !model.lines.exists(line)))
            fail($sformatf("channel %0d beat %h was written outside every ring, but no host write of this channel reached line %h",
                           n, beat, line));
        end
      end
    endfunction

    task test_ring_change();
      logic [TID_W-1:0] tid;
      txn_info txn;
      int index;
      start(16'h000E, 1, 256);
      for (int n = 0; n < 4; n++)
        drams[n].set_latency_range(8, 40);
      bounds_checked = 0;
      bounds_outside = 0;
      bounds_watch = 1;
      fork
        watch_log_bounds();
      join_none
      index = 0;

      // ring 0 filled to offset 91
      tid = 8'd5;
      for (int i = 0; i < 30; i++)
        push_write(pool_line(15, tid, index++, 0), tid, '1, rng.line());
      drain();
      txn = model.current[tid];
      push_commit(tid);
      wait_quiet();
      if (txn == null || txn.result != RSP_COMMIT_OK)
        fail($sformatf("commit of TID 5 after 30 first stores did not complete with kind %0d", RSP_COMMIT_OK));
      reg_expect(slice_reg(0, SLICE_HEAD), 32'd91, "RING_HEAD of slice 0 after 30 records and a marker");
      retire_to_heads();

      // ring 0 made smaller than its head
      change_ring(0, SLICE_SIZE, 64);
      push_write(pool_line(15, tid, index++, 1), tid, '1, rng.line());
      push_commit(tid);
      wait_quiet();
      ring_laps(0, 24, index);

      // ring 1 made smaller, then moved by its low base word
      retire_to_heads();
      change_ring(1, SLICE_SIZE, 64);
      ring_laps(1, 6, index);
      retire_to_heads();
      change_ring(1, SLICE_BASE_LO, ring_base[1][31:0] + 32'h0004_0000);
      ring_laps(1, 20, index);

      // ring 2 made smaller, then moved by its high base word
      retire_to_heads();
      change_ring(2, SLICE_SIZE, 64);
      ring_laps(2, 6, index);
      retire_to_heads();
      change_ring(2, SLICE_BASE_HI, {23'h0, ring_base[2][40:32] + 9'h001});
      ring_laps(2, 20, index);

      close_all();
      check_registers();
      check_transactions();
      check_images_moved();
      bounds_watch = 0;
      $display("%0d log writes checked against their rings, %0d outside", bounds_checked, bounds_outside);
      if (bounds_checked == 0)
        fail("no log write was seen");
    endtask

    // APB reads cut by the core reset

    // rst_n falls the given number of clk cycles after the setup phase and is held
    // low 128 cycles
    task read_across_reset(logic [11:0] addr, int at, output logic [31:0] rdata, output bit error);
      fork
        begin
          bit cut;
          apb_access(0, addr, '0, rdata, error, cut);
        end
        begin
          wait (apb_psel === 1'b1);
          repeat (at) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          repeat (128) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b1;
        end
      join
    endtask

    task test_reset_crossing();
      logic [31:0] caps;
      logic [31:0] data;
      logic [11:0] targets [2];
      bit error;
      int span;
      start(16'h000F, 0, 256);
      caps = {26'h0, 6'(SB_ENTRIES)};
      targets = '{REG_CAPS, 12'h3C0};

      // from the setup phase to 7 apb_pclk cycles after it, one clk cycle at a time
      span = int'($ceil(7.0 * 10.03 / period_ns));
      foreach (targets[r]) begin
        int wrong [$];
        int errors;
        errors = 0;
        for (int at = 0; at <= span; at++) begin
          read_across_reset(targets[r], at, data, error);
          errors += error;
          if (targets[r] == REG_CAPS ? !(error && data === 32'h0) && !(!error && data === caps)
                                     : !error || data !== 32'h0) begin
            wrong.push_back(at);
            fail($sformatf("read of %h with rst_n falling %0d clk cycles after its setup phase: pslverr %0d prdata %h (%s expected)",
                           targets[r], at, error, data,
                           targets[r] == REG_CAPS ? $sformatf("1 and 0, or 0 and %h", caps) : "1 and 0"));
          end
          wait_ready();
          reg_expect(REG_CAPS, caps, "CAPS after the core reset");
        end
        $display("reads of %h across the core reset: %0d positions, %0d with pslverr, %0d wrong%s",
                 targets[r], span + 1, errors, wrong.size(),
                 wrong.size() > 0 ? $sformatf(" (%0d to %0d clk cycles after the setup phase)", wrong[0], wrong[wrong.size() - 1]) : "");
      end
    endtask

    task main();
      cycle = 0;
      last_progress = 0;
      finished = 0;
      gap_left = 0;
      valid_gap_percent = 0;
      rsp_ready_percent = 100;
      rsp_ready_low = 0;
      quiet_wait = 0;
      reset_edges = 0;
      release_cycle = 0;
      ready_seen = 1;
      reset_checks = 1;
      held_valid = 0;
      held_kind = '0;
      held_tid = '0;
      held_data = '0;
      run_number = '0;
      logging_on = 0;
      keep_history = 0;
      apb_lock = 0;
      apb_accesses = 0;
      measuring = 0;
      stop_traffic = 0;
      stop_tails = 0;
      reserved_ops = 0;
      traffic_tids = 8;
      traffic_lines = 16;
      traffic_region = 13;
      read_percent = 30;
      commit_percent = 8;
      probe_percent = 0;
      open_refused_seen = 0;
      committing_refused_seen = 0;
      txn_limit = 0;
      barrier_every = 0;
      presenting = 0;
      withdraw = 0;
      for (int t = 0; t < 256; t++) begin
        queued[t] = 0;
        txn_writes[t] = 0;
      end
      for (int n = 0; n < 4; n++) begin
        ring_base[n] = '0;
        ring_size[n] = 0;
        sw_tail[n] = 0;
        sw_seq[n] = 0;
        check_offset[n] = 0;
        check_seq[n] = 0;
        overflow_seen[n] = 0;
        conflict_expect[n] = 0;
        in_burst[n] = 0;
        write_taken[n] = 0;
        write_taken_line[n] = '0;
        burst_data[n] = 0;
        burst_line[n] = '0;
        data_end[n] = 0;
        data_end_line[n] = '0;
      end
      for (int t = 0; t < 256; t++)
        read_answered[t] = 0;
      cycle_limit = 2_000_000;

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      rng = new(seed * 64'd1000003 + 64'd17);
      model = new();
      next_tag = rng.next();

      case (test_name)
        "workload": test_workload();
        "collisions": test_collisions();
        "commits": test_commits();
        "overflow": begin
          test_overflow();
          core_reset(128);
          test_ring_change();
        end
        "stalls": test_stalls();
        "parked": test_parked();
        "random": test_random();
        "resets": begin
          test_resets();
          core_reset(128);
          test_reset_crossing();
        end
        "powerfail": test_powerfail();
        "cases": test_cases();
        default: fatal($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  top_bench tb;

  always @(posedge clk) begin
    if (tb != null) begin
      tb.host_edge();
      tb.probe_edge();
      host_req_valid <= tb.drive_req_valid;
      host_req_op <= tb.drive_req_op;
      host_req_addr <= tb.drive_req_addr;
      host_req_tid <= tb.drive_req_tid;
      host_req_be <= tb.drive_req_be;
      host_req_data <= tb.drive_req_data;
      host_rsp_ready <= tb.drive_rsp_ready;
    end
  end

  // entry points for tests/cases/top

  task automatic send_write(input logic [39:0] addr, input logic [7:0] tid, input logic [63:0] be, input logic [7:0] fill);
    tb.send_write(addr, tid, be, fill);
  endtask

  task automatic send_read(input logic [39:0] addr, input logic [7:0] tid);
    tb.send_read(addr, tid);
  endtask

  task automatic send_commit(input logic [7:0] tid);
    tb.send_commit(tid);
  endtask

  task automatic idle(int cycles);
    tb.idle(cycles);
  endtask

  task automatic dram_hold_acks(int channel, bit on);
    tb.dram_hold_acks(channel, on);
  endtask

  task automatic dram_release_acks(int channel, bit reverse);
    tb.dram_release_acks(channel, reverse);
  endtask

  task automatic dram_set_latency(int cycles);
    tb.dram_set_latency(cycles);
  endtask

  `include "tests/cases/top/all.svh"

  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    host_req_valid = 1'b0;
    host_req_op = '0;
    host_req_addr = '0;
    host_req_tid = '0;
    host_req_be = '0;
    host_req_data = '0;
    host_rsp_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    tb = new();
    tb.drams[0] = u_dram0.state;
    tb.drams[1] = u_dram1.state;
    tb.drams[2] = u_dram2.state;
    tb.drams[3] = u_dram3.state;
    tb.main();
  end

endmodule
