module ule_top_commit
  import ule_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        check_enable,
  input  logic        push,
  input  logic [7:0]  push_tid,
  input  logic [15:0] push_epoch,
  input  logic        push_abort,
  output logic        room,
  input  logic        tag_write,
  input  logic [7:0]  tag_tid,
  input  logic [31:0] tag_value,
  input  logic [3:0]  cmt_valid,
  input  logic [7:0]  cmt_tid [4],
  input  logic [1:0]  cmt_status [4],
  input  logic [3:0]  credit_ok,
  output logic        sweep_send,
  output logic        hold,
  input  logic        departed,
  output logic        release_valid,
  output logic [7:0]  release_tid,
  output logic        table_write,
  output logic [7:0]  table_tid,
  output logic [15:0] table_epoch,
  input  logic        own_room,
  output logic        own_push,
  output logic [1:0]  own_kind,
  output logic [7:0]  own_tid,
  output logic [31:0] own_tag
);

  localparam int DEPTH = 16;
  localparam int PTR_W = $clog2(DEPTH);

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_SWEEP_SEND,
    SEQ_SWEEP_WAIT,
    SEQ_TAG_READ,
    SEQ_TAG_WAIT,
    SEQ_TAG_CAPTURE,
    SEQ_RESPOND,
    SEQ_DEPART,
    SEQ_WRITE
  } seq_state_t;

  logic [7:0]   entry_tid [DEPTH];
  logic [15:0]  entry_epoch [DEPTH];
  logic         entry_abort [DEPTH];
  logic [3:0]   entry_done [DEPTH];
  logic [3:0]   entry_failed [DEPTH];
  logic [3:0]   done_next [DEPTH];
  logic [3:0]   failed_next [DEPTH];
  logic [PTR_W:0] write_pointer;
  logic [PTR_W:0] head_pointer;
  logic [PTR_W:0] report_pointer [4];
  logic [PTR_W:0] count;
  logic [PTR_W:0] count_kept;
  logic [PTR_W-1:0] head_index;
  logic [PTR_W-1:0] head_next_index;
  logic [3:0]   head_done;
  logic         head_complete;
  logic         head_ready;
  logic [15:0]  head_epoch;
  logic         head_wrap;
  logic         pop;
  logic [3:0]   report_valid;
  logic [7:0]   report_tid [4];
  logic [1:0]   report_status [4];
  logic [3:0]   report_commit;
  logic [3:0]   sweep_seen;
  seq_state_t   state;
  logic         writing;
  logic [7:0]   done_tid;
  logic [15:0]  done_epoch;
  logic [1:0]   kind;
  logic         tag_pending;
  logic [7:0]   tag_pending_tid;
  logic [31:0]  tag_pending_value;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [31:0]  ram_read_data;
  logic [31:0]  tag_read;

  // reports, registered at the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 4'b0000;
    end else begin
      report_valid <= cmt_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_tid <= cmt_tid;
    report_status <= cmt_status;
  end

  // committing transactions, in broadcast order
  assign head_index = head_pointer[PTR_W-1:0];
  assign head_complete = (count != '0) & (&entry_done[head_index]);
  assign count_kept = count - (PTR_W + 1)'(pop);

  // room is registered, because it gates the loads of every entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_pointer <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      head_pointer <= head_pointer + (PTR_W + 1)'(pop);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
        count <= count_kept + 1'b1;
        room <= count_kept != (PTR_W + 1)'(DEPTH - 1);
      end else begin
        count <= count_kept;
        room <= count_kept != (PTR_W + 1)'(DEPTH);
      end
    end
  end

  // the free entry at the write pointer is loaded every cycle, and the
  // push only moves the pointer, to keep the late push off the enables
  always_ff @(posedge clk) begin
    if (room) begin
      entry_tid[write_pointer[PTR_W-1:0]] <= push_tid;
      entry_epoch[write_pointer[PTR_W-1:0]] <= push_epoch;
      entry_abort[write_pointer[PTR_W-1:0]] <= push_abort;
    end
  end

  // head status, registered for the sequencer from the values that the
  // head and its entry take next, so that the state needs no read by index
  // the write pointer clears the next head's entry only when the pop
  // leaves no commit, and the count term covers that case
  assign head_next_index = head_index + PTR_W'(pop);

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      head_done[n] = entry_done[head_next_index][n] | (report_commit[n] & (report_pointer[n][PTR_W-1:0] == head_next_index));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= (count_kept != '0) & (&head_done);
    end
  end

  always_ff @(posedge clk) begin
    head_epoch <= entry_epoch[head_next_index];
  end

  assign head_wrap = head_epoch == 16'hffff;

  // each slice reports its commits in order
  for (genvar n = 0; n < 4; n++) begin : g_report
    assign report_commit[n] = report_valid[n] & (report_status[n] != CMT_SWEEP_DONE);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        report_pointer[n] <= '0;
      end else begin
        report_pointer[n] <= report_pointer[n] + (PTR_W + 1)'(report_commit[n]);
      end
    end

    assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
      report_commit[n] |-> (report_pointer[n] != write_pointer) & (report_tid[n] == entry_tid[report_pointer[n][PTR_W-1:0]]));
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int n = 0; n < 4; n++) begin
        if (room & (write_pointer[PTR_W-1:0] == PTR_W'(e))) begin
          done_next[e][n] = 1'b0;
          failed_next[e][n] = 1'b0;
        end else if (report_commit[n] & (report_pointer[n][PTR_W-1:0] == PTR_W'(e))) begin
          done_next[e][n] = 1'b1;
          failed_next[e][n] = report_status[n] == CMT_NO_MARKER;
        end else begin
          done_next[e][n] = entry_done[e][n];
          failed_next[e][n] = entry_failed[e][n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_done <= done_next;
    entry_failed <= failed_next;
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      sweep_seen <= 4'b0000;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (head_ready) begin
            state <= head_wrap ? SEQ_SWEEP_SEND : SEQ_TAG_READ;
          end
        end
        SEQ_SWEEP_SEND: begin
          if (sweep_send) begin
            state <= SEQ_SWEEP_WAIT;
          end
        end
        SEQ_SWEEP_WAIT: begin
          if (&sweep_seen) begin
            state <= SEQ_TAG_READ;
          end
        end
        SEQ_TAG_READ: begin
          if (!tag_pending) begin
            state <= SEQ_TAG_WAIT;
          end
        end
        SEQ_TAG_WAIT: begin
          state <= SEQ_TAG_CAPTURE;
        end
        SEQ_TAG_CAPTURE: begin
          state <= SEQ_RESPOND;
        end
        SEQ_RESPOND: begin
          if (own_room) begin
            state <= SEQ_DEPART;
          end
        end
        SEQ_DEPART: begin
          if (departed) begin
            state <= SEQ_WRITE;
          end
        end
        SEQ_WRITE: begin
          state <= SEQ_IDLE;
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
      for (int n = 0; n < 4; n++) begin
        if (sweep_send) begin
          sweep_seen[n] <= 1'b0;
        end else if (report_valid[n] & (report_status[n] == CMT_SWEEP_DONE)) begin
          sweep_seen[n] <= 1'b1;
        end
      end
    end
  end

  // the completed commit, held for the steps below
  always_ff @(posedge clk) begin
    if ((state == SEQ_IDLE) & head_ready) begin
      done_tid <= entry_tid[head_index];
      done_epoch <= head_epoch + 16'd1;
      kind <= ((|entry_failed[head_index]) | entry_abort[head_index]) ? RSP_COMMIT_ERROR : RSP_COMMIT_OK;
    end
  end

  assign sweep_send = (state == SEQ_SWEEP_SEND) & (&credit_ok);

  // the write step lasts one cycle and has a flag of its own, because the
  // pop, the hold and the table write fan out widely
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= (state == SEQ_DEPART) & departed;
    end
  end

  assign hold = (state == SEQ_SWEEP_SEND) | writing;
  assign table_write = writing;
  assign table_tid = done_tid;
  assign table_epoch = done_epoch;
  assign own_push = (state == SEQ_RESPOND) & own_room;
  assign own_tid = done_tid;
  assign own_kind = kind;
  assign pop = table_write;

  // the tid stays committing until its completion has left the port, so
  // requests taken before that are marked, and the table is written after
  assign release_valid = (state == SEQ_DEPART) & departed;
  assign release_tid = done_tid;

  // completion tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pending <= 1'b0;
    end else begin
      tag_pending <= tag_write;
    end
  end

  always_ff @(posedge clk) begin
    tag_pending_tid <= tag_tid;
    tag_pending_value <= tag_value;
  end

  assign ram_enable = tag_pending | (state == SEQ_TAG_READ);
  assign ram_write = tag_pending;
  assign ram_addr = tag_pending ? tag_pending_tid : done_tid;

  ule_ram_tags u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (tag_pending_value),
    .read_data  (ram_read_data)
  );

  // read data registered as it appears
  always_ff @(posedge clk) begin
    tag_read <= ram_read_data;
  end

  always_ff @(posedge clk) begin
    if (state == SEQ_TAG_CAPTURE) begin
      own_tag <= tag_read;
    end
  end

  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) push |-> room);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) room == (count != (PTR_W + 1)'(DEPTH)));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) head_ready == head_complete);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) writing == (state == SEQ_WRITE));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) table_write |-> $past(release_valid));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) departed |-> (state == SEQ_DEPART));

endmodule
