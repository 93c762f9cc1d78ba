module ule_commit
  import ule_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               check_enable,

  // writes decided into the open group
  input  logic               count_one,
  input  logic               count_two,
  output logic [1:0]         open_group,
  output logic               group_free,

  // commit, abort or sweep closes the open group
  input  logic               close,
  input  logic [TID_W-1:0]   close_tid,
  input  logic [EPOCH_W-1:0] close_epoch,
  input  logic [1:0]         close_status,

  // acknowledgements
  input  logic               record_ack,
  input  logic [1:0]         record_ack_group,
  input  logic               data_ack,
  input  logic [5:0]         data_ack_tag,
  input  logic               marker_persist,
  input  logic [1:0]         marker_persist_group,

  // data write tags
  output logic               data_tag_free,
  output logic [5:0]         data_tag,
  input  logic               data_tag_take,
  input  logic [1:0]         data_tag_group,

  // markers
  output logic               marker_want,
  output logic [TID_W-1:0]   marker_tid,
  output logic [EPOCH_W-1:0] marker_epoch,
  output logic [1:0]         marker_group,
  input  logic               marker_issue,

  // reports
  output logic               cmt_valid,
  output logic [TID_W-1:0]   cmt_tid,
  output logic [1:0]         cmt_status
);

  typedef enum logic [1:0] {
    GROUP_CLOSED,
    GROUP_MARKER,
    GROUP_WRITTEN,
    GROUP_DONE
  } group_state_t;

  logic         [7:0]         count [4];
  group_state_t               state [4];
  logic         [TID_W-1:0]   group_tid [4];
  logic         [EPOCH_W-1:0] group_epoch [4];
  logic         [1:0]         group_status [4];
  logic         [1:0]         mark_ptr;
  logic         [1:0]         report_ptr;
  logic                       mark_pending;
  logic                       mark_empty;
  logic                       report_done;
  logic         [7:0]         increment;
  logic                       ack_valid;
  logic         [1:0]         ack_group;

  logic [63:0] tag_busy;
  logic [1:0]  tag_group [64];

  // groups: open, closed and waiting, reported
  assign group_free = (open_group - report_ptr) != 2'd3;
  assign mark_pending = mark_ptr != open_group;
  assign mark_empty = count[mark_ptr] == 8'd0;
  assign marker_want = mark_pending && state[mark_ptr] == GROUP_MARKER;
  assign marker_tid = group_tid[mark_ptr];
  assign marker_epoch = group_epoch[mark_ptr];
  assign marker_group = mark_ptr;
  assign report_done = report_ptr != mark_ptr && state[report_ptr] == GROUP_DONE;

  // unacknowledged writes of each group
  assign increment = count_two ? 8'd2 : (count_one ? 8'd1 : 8'd0);
  assign ack_valid = record_ack | data_ack;
  assign ack_group = record_ack ? record_ack_group : tag_group[data_ack_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        count[g] <= '0;
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        count[g] <= count[g] + ((open_group == 2'(g)) ? increment : 8'd0) - 8'((ack_valid && ack_group == 2'(g)) ? 1 : 0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_group <= '0;
      mark_ptr <= '0;
      report_ptr <= '0;
      cmt_valid <= 1'b0;
      cmt_tid <= '0;
      cmt_status <= '0;
      for (int g = 0; g < 4; g++) begin
        state[g] <= GROUP_CLOSED;
      end
    end else begin
      if (close) begin
        open_group <= open_group + 2'd1;
      end

      // markers and reports without a marker leave in commit order
      if (mark_pending && state[mark_ptr] == GROUP_CLOSED && mark_empty) begin
        if (group_status[mark_ptr] == CMT_MARKER) begin
          state[mark_ptr] <= GROUP_MARKER;
        end else begin
          state[mark_ptr] <= GROUP_DONE;
          mark_ptr <= mark_ptr + 2'd1;
        end
      end else if (marker_issue) begin
        state[mark_ptr] <= GROUP_WRITTEN;
        mark_ptr <= mark_ptr + 2'd1;
      end

      // a marker is reported once it and every earlier ring entry are acknowledged
      if (marker_persist) begin
        state[marker_persist_group] <= GROUP_DONE;
      end

      // the fields are loaded every cycle, so that each pin flop drives only its pin
      cmt_valid <= report_done;
      cmt_tid <= group_tid[report_ptr];
      cmt_status <= group_status[report_ptr];
      if (report_done) begin
        state[report_ptr] <= GROUP_CLOSED;
        report_ptr <= report_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        group_tid[g] <= '0;
        group_status[g] <= '0;
      end
    end else if (close) begin
      group_tid[open_group] <= (close_status == CMT_SWEEP_DONE) ? '0 : close_tid;
      group_status[open_group] <= close_status;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      group_epoch[open_group] <= close_epoch;
    end
  end

  // data write tags, taken in turn and skipped while still outstanding
  assign data_tag_free = !tag_busy[data_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= '0;
      data_tag <= '0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (data_tag_take && data_tag == 6'(t)) begin
          tag_busy[t] <= 1'b1;
        end else if (data_ack && data_ack_tag == 6'(t)) begin
          tag_busy[t] <= 1'b0;
        end
      end
      if (data_tag_take || tag_busy[data_tag]) begin
        data_tag <= data_tag + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_tag_take) begin
      tag_group[data_tag] <= data_tag_group;
    end
  end

  // a marker issues only when its group has no unacknowledged write
  assert property (@(posedge clk) disable iff (!check_enable) marker_issue |-> marker_want && mark_empty);
  assert property (@(posedge clk) disable iff (!check_enable) close |-> group_free);
  assert property (@(posedge clk) disable iff (!check_enable) data_ack |-> tag_busy[data_ack_tag]);
  assert property (@(posedge clk) disable iff (!check_enable) data_tag_take |-> data_tag_free);
  assert property (@(posedge clk) disable iff (!check_enable) ack_valid |-> count[ack_group] != 8'd0);
  assert property (@(posedge clk) disable iff (!check_enable) marker_persist |-> state[marker_persist_group] == GROUP_WRITTEN);

endmodule
