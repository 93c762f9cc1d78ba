module ule_top_decide
  import ule_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_enable,
  input  logic         scan_en,
  input  logic         head_stale,
  input  logic [1:0]   head_op,
  input  logic [39:0]  head_addr,
  input  logic [7:0]   head_tid,
  input  logic [63:0]  head_be,
  input  logic [511:0] head_data,
  output logic         pop,
  input  logic         read_issued,
  input  logic [1:0]   read_state,
  input  logic [15:0]  read_epoch,
  input  logic         read_flag,
  input  logic         write_valid,
  input  logic [7:0]   write_tid,
  input  logic [1:0]   write_state,
  input  logic [15:0]  write_epoch,
  input  logic         write_flag,
  input  logic         previous_valid,
  input  logic [7:0]   previous_tid,
  input  logic [1:0]   previous_state,
  input  logic [15:0]  previous_epoch,
  input  logic         previous_flag,
  input  logic         sequencer_write,
  input  logic [7:0]   sequencer_tid,
  output logic         table_write,
  output logic [7:0]   table_tid,
  output logic [1:0]   table_state,
  output logic [15:0]  table_epoch,
  output logic         table_flag,
  input  logic         hold,
  input  logic         release_valid,
  input  logic [7:0]   release_tid,
  input  logic         commit_room,
  output logic         commit_push,
  output logic [7:0]   commit_tid,
  output logic [15:0]  commit_epoch,
  output logic         commit_abort,
  output logic         tag_write,
  output logic [7:0]   tag_tid,
  output logic [31:0]  tag_value,
  input  logic [3:0]   credit_ok,
  input  logic [3:0]   open_room,
  output logic [3:0]   send_valid,
  output logic [2:0]   send_op,
  output logic [7:0]   send_tid,
  output logic [15:0]  send_epoch,
  output logic         send_reserve,
  output logic         stage_fresh,
  output logic [39:0]  stage_addr,
  output logic [63:0]  stage_be,
  output logic [511:0] stage_data,
  input  logic         own_room,
  output logic         own_push,
  output logic [1:0]   own_kind,
  output logic [7:0]   own_tid,
  output logic [43:0]  own_data,
  output logic         refused_open,
  output logic         refused_commit
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_COMMITTING = 2'd2;

  logic         read_valid;
  logic [1:0]   read_op;
  logic [39:0]  read_addr;
  logic [7:0]   read_tid;
  logic [63:0]  read_be;
  logic [511:0] read_data;
  logic         read_fresh;
  logic         read_stale;
  logic         stage_stale;
  logic         read_known;
  logic [18:0]  read_held;
  logic [18:0]  read_entry;
  logic         read_write_hit;
  logic         read_previous_hit;
  logic         stage_valid;
  logic         stage_known;
  logic [1:0]   stage_op;
  logic [7:0]   stage_tid;
  logic [18:0]  stage_held;
  logic [18:0]  stage_base;
  logic [18:0]  stage_entry;
  logic         stage_write_hit;
  logic         stage_previous_hit;
  logic         sequencer_read_match;
  logic         sequencer_stage_match;
  logic         write_read_match;
  logic         write_stage_match;
  logic         stage_read_match;
  logic [18:0]  table_entry;
  logic [18:0]  write_entry;
  logic [18:0]  previous_entry;
  logic [1:0]   state;
  logic [15:0]  epoch;
  logic         flag;
  logic         is_open;
  logic         is_committing;
  logic [1:0]   channel;
  logic [3:0]   owner;
  logic         credit_owner;
  logic         credit_all;
  logic         room_all;
  logic         go;
  logic [3:0]   go_by_state;
  logic [3:0]   state_open;
  logic [3:0]   state_committing;
  logic [3:0]   plan_send;
  logic         plan_table;
  logic         plan_commit;
  logic         plan_tag;
  logic         plan_own;
  logic         plan_reserve;
  logic         advance;
  logic         load;
  logic         move;
  logic         read_clk;
  logic         stage_clk;
  logic         open_refused;
  write_error_t own_reason;
  logic         commit_refused;

  assign table_entry = {read_flag, read_epoch, read_state};
  assign write_entry = {write_flag, write_epoch, write_state};
  assign previous_entry = {previous_flag, previous_epoch, previous_state};

  // read stage: the table read is in flight in its first cycle and
  // registered in its second, and the stage keeps its own copy after that
  assign load = read_issued & (!read_valid | move);
  assign move = read_valid & (!stage_valid | advance);
  assign pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_fresh <= 1'b0;
      read_known <= 1'b0;
      stage_valid <= 1'b0;
      stage_fresh <= 1'b0;
      stage_known <= 1'b0;
    end else begin
      read_valid <= load | (read_valid & !move);
      read_fresh <= load;
      read_known <= read_fresh & !move;
      stage_valid <= move | (stage_valid & !advance);
      stage_fresh <= move;
      stage_known <= move & read_fresh;
    end
  end

  // a request taken before its tid's completion left the port still sees
  // the tid committing, while the table is already written behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stale <= 1'b0;
      stage_stale <= 1'b0;
    end else begin
      if (load) begin
        read_stale <= head_stale | (release_valid & (head_tid == release_tid));
      end else begin
        read_stale <= read_stale | (release_valid & (read_tid == release_tid));
      end
      if (move) begin
        stage_stale <= read_stale | (release_valid & (read_tid == release_tid));
      end else begin
        stage_stale <= stage_stale | (release_valid & (stage_tid == release_tid));
      end
    end
  end

  ule_icg u_read_icg (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_op <= head_op;
    read_addr <= head_addr;
    read_tid <= head_tid;
    read_be <= head_be;
    read_data <= head_data;
  end

  // the newest write to the tid wins over a table read that missed it
  assign read_write_hit = write_valid & (write_tid == read_tid);
  assign read_previous_hit = previous_valid & (previous_tid == read_tid);

  always_comb begin
    if (read_write_hit) begin
      read_entry = write_entry;
    end else if (read_previous_hit) begin
      read_entry = previous_entry;
    end else if (read_known) begin
      read_entry = table_entry;
    end else begin
      read_entry = read_held;
    end
  end

  always_ff @(posedge clk) begin
    read_held <= read_entry;
  end

  // decision stage
  ule_icg u_stage_icg (
    .clk         (clk),
    .enable      (move | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_op <= read_op;
    stage_addr <= read_addr;
    stage_tid <= read_tid;
    stage_be <= read_be;
    stage_data <= read_data;
  end

  // hits of the stage against the table's write registers, formed a cycle
  // ahead from the values that those registers and the stage take next,
  // to keep the tid compares off the path to the advance
  assign sequencer_read_match = sequencer_tid == read_tid;
  assign sequencer_stage_match = sequencer_tid == stage_tid;
  assign write_read_match = write_tid == read_tid;
  assign write_stage_match = write_tid == stage_tid;
  assign stage_read_match = stage_tid == read_tid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_hit <= 1'b0;
      stage_previous_hit <= 1'b0;
    end else begin
      if (sequencer_write) begin
        stage_write_hit <= move ? sequencer_read_match : sequencer_stage_match;
      end else begin
        stage_write_hit <= table_write & (!move | stage_read_match);
      end
      stage_previous_hit <= write_valid & (move ? write_read_match : write_stage_match);
    end
  end

  // in its first cycle the stage finds its entry in the read stage's copy,
  // so that the copy of its own is written without the late move
  always_comb begin
    if (stage_known) begin
      stage_base = table_entry;
    end else if (stage_fresh) begin
      stage_base = read_held;
    end else begin
      stage_base = stage_held;
    end
  end

  always_comb begin
    if (stage_write_hit) begin
      stage_entry = write_entry;
    end else if (stage_previous_hit) begin
      stage_entry = previous_entry;
    end else begin
      stage_entry = stage_base;
    end
  end

  always_ff @(posedge clk) begin
    stage_held <= stage_entry;
  end

  assign state = stage_entry[1:0];
  assign epoch = stage_entry[17:2];
  assign flag = stage_entry[18];
  assign is_open = !stage_stale & (state == STATE_OPEN);
  assign is_committing = stage_stale | (state == STATE_COMMITTING);

  // resources
  assign channel = stage_addr[1:0];
  assign owner = 4'b0001 << channel;
  assign credit_owner = |(credit_ok & owner);
  assign credit_all = &credit_ok;
  assign room_all = &open_room;

  // decision
  // go depends on the table entry only through the state, which arrives
  // last, so it is formed for every state and chosen by the hits at the end
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      state_open[k] = !stage_stale & (2'(k) == STATE_OPEN);
      state_committing[k] = stage_stale | (2'(k) == STATE_COMMITTING);
      case (stage_op)
        HOST_READ: go_by_state[k] = credit_owner;
        HOST_WRITE: go_by_state[k] = state_open[k] ? credit_owner : (state_committing[k] ? own_room : (room_all ? credit_owner : own_room));
        HOST_COMMIT: go_by_state[k] = state_open[k] ? (credit_all & commit_room) : own_room;
        default: go_by_state[k] = 1'b1;
      endcase
    end
  end

  always_comb begin
    if (stage_write_hit) begin
      go = go_by_state[write_state];
    end else if (stage_previous_hit) begin
      go = go_by_state[previous_state];
    end else begin
      go = go_by_state[stage_base[1:0]];
    end
  end

  always_comb begin
    plan_send = 4'b0000;
    send_op = REQ_READ;
    plan_reserve = 1'b0;
    plan_table = 1'b0;
    table_state = state;
    plan_commit = 1'b0;
    plan_tag = 1'b0;
    plan_own = 1'b0;
    own_kind = RSP_WRITE_ERROR;
    open_refused = 1'b0;
    commit_refused = 1'b0;
    table_flag = flag;
    case (stage_op)
      HOST_READ: begin
        plan_send = owner;
      end
      HOST_WRITE: begin
        send_op = REQ_WRITE;
        if (is_open) begin
          plan_send = owner;
        end else if (is_committing) begin
          plan_own = 1'b1;
          commit_refused = 1'b1;
        end else if (room_all) begin
          plan_send = owner;
          plan_reserve = 1'b1;
          plan_table = 1'b1;
          table_state = STATE_OPEN;
        end else begin
          plan_own = 1'b1;
          open_refused = 1'b1;
          plan_table = 1'b1;
          table_state = STATE_IDLE;
          table_flag = 1'b1;
        end
      end
      HOST_COMMIT: begin
        send_op = flag ? REQ_ABORT : REQ_COMMIT;
        if (is_open) begin
          plan_send = 4'b1111;
          plan_table = 1'b1;
          table_state = STATE_COMMITTING;
          plan_commit = 1'b1;
          plan_tag = 1'b1;
        end else if (is_committing) begin
          plan_own = 1'b1;
          own_kind = RSP_COMMIT_ERROR;
        end else begin
          plan_own = 1'b1;
          own_kind = flag ? RSP_COMMIT_ERROR : RSP_COMMIT_OK;
          plan_table = flag;
          table_flag = 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  assign advance = stage_valid & !hold & go;

  // outputs, qualified by the advance
  assign send_valid = plan_send & {4{advance}};
  assign table_write = plan_table & advance;
  assign commit_push = plan_commit & advance;
  assign tag_write = plan_tag & advance;
  assign own_push = plan_own & advance;
  assign send_reserve = plan_reserve & advance;
  assign send_tid = stage_tid;
  assign send_epoch = epoch;
  assign table_tid = stage_tid;
  assign table_epoch = epoch;
  assign commit_tid = stage_tid;
  assign commit_epoch = epoch;
  assign commit_abort = flag;
  assign tag_tid = stage_tid;
  assign tag_value = stage_data[31:0];
  assign own_tid = stage_tid;

  // the own response's data depends on the op, and only its reason on the entry
  assign own_reason = is_committing ? ERR_COMMITTING : ERR_NO_RESERVE;
  assign own_data = (stage_op == HOST_WRITE) ? {own_reason, stage_addr} : {12'd0, stage_data[31:0]};

  // counter pulses, registered for the trip to the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_open <= 1'b0;
      refused_commit <= 1'b0;
    end else begin
      refused_open <= advance & open_refused;
      refused_commit <= advance & commit_refused;
    end
  end

  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    stage_write_hit == (write_valid & (write_tid == stage_tid)));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    stage_previous_hit == (previous_valid & (previous_tid == stage_tid)));

endmodule
