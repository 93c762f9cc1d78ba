module ule_top_egress
  import ule_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_enable,
  input  logic         scan_en,
  input  logic [3:0]   rsp_valid,
  input  logic [3:0]   rsp_error,
  input  logic [7:0]   rsp_tid [4],
  input  logic [255:0] rsp_data [4],
  input  logic [3:0]   rsp_last,
  output logic [3:0]   rsp_credit,
  input  logic         sequencer_push,
  input  logic [1:0]   sequencer_kind,
  input  logic [7:0]   sequencer_tid,
  input  logic [31:0]  sequencer_tag,
  output logic         sequencer_room,
  output logic         departed,
  input  logic         decide_push,
  input  logic [1:0]   decide_kind,
  input  logic [7:0]   decide_tid,
  input  logic [43:0]  decide_data,
  output logic         decide_room,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [1:0]   host_rsp_kind,
  output logic [7:0]   host_rsp_tid,
  output logic [511:0] host_rsp_data
);

  localparam int OWN_DEPTH = 4;
  localparam int SOURCES = 5;
  localparam int OWN = 4;
  localparam int LANES = 64;
  localparam int LANE_W = LINE_W / LANES;

  logic [3:0]   head_valid;
  logic [3:0]   head_error;
  logic [7:0]   head_tid [4];
  logic [511:0] head_data [4];
  logic [1:0]   own_kind [OWN_DEPTH];
  logic [7:0]   own_tid [OWN_DEPTH];
  logic [43:0]  own_data [OWN_DEPTH];
  logic         own_completion [OWN_DEPTH];
  logic [2:0]   own_write;
  logic [2:0]   own_read;
  logic [2:0]   own_count;
  logic [2:0]   own_kept;
  logic [1:0]   own_second;
  logic         own_pop;
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] after;
  logic [SOURCES-1:0] following;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] candidates;
  logic         load;
  logic         take;
  logic [1:0]   next_kind;
  logic [7:0]   next_tid;
  logic [511:0] next_data;
  logic         next_completion;
  logic [1:0]   init_count;
  logic [1:0]   out_valid;
  logic         out_write;
  logic         out_read;
  logic [LANES:0] out_select;
  logic [1:0]   out_kind [2];
  logic [7:0]   out_tid [2];
  logic [1:0]   out_completion;
  logic [511:0] out_data [2];
  logic         handed;

  // two lines per slice
  for (genvar n = 0; n < 4; n++) begin : g_slice
    ule_top_egress_lines u_lines (
      .clk          (clk),
      .rst_n        (rst_n),
      .check_enable (check_enable),
      .scan_en      (scan_en),
      .rsp_valid    (rsp_valid[n]),
      .rsp_error    (rsp_error[n]),
      .rsp_tid      (rsp_tid[n]),
      .rsp_data     (rsp_data[n]),
      .rsp_last     (rsp_last[n]),
      .head_valid   (head_valid[n]),
      .head_error   (head_error[n]),
      .head_tid     (head_tid[n]),
      .head_data    (head_data[n]),
      .pop          (grant[n] & take)
    );
  end

  // own responses: the sequencer takes the first free entry, the decision the next
  assign sequencer_room = own_count != 3'(OWN_DEPTH);
  assign decide_room = own_count < 3'(OWN_DEPTH - 1);
  assign own_second = own_write[1:0] + 2'd1;
  assign own_pop = grant[OWN] & take;

  // the late push of the decision selects between sums formed without it
  assign own_kept = own_count + {2'd0, sequencer_push} - {2'd0, own_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_write <= 3'd0;
      own_read <= 3'd0;
      own_count <= 3'd0;
    end else begin
      if (decide_push) begin
        own_write <= own_write + {2'd0, sequencer_push} + 3'd1;
        own_count <= own_kept + 3'd1;
      end else begin
        own_write <= own_write + {2'd0, sequencer_push};
        own_count <= own_kept;
      end
      own_read <= own_read + {2'd0, own_pop};
    end
  end

  // free entries are loaded every cycle and the pushes only move the
  // pointer, to keep the late pushes off the enables: the first free entry
  // takes the sequencer's response if it pushes and else the decision's,
  // and the next one always the decision's
  always_ff @(posedge clk) begin
    if (sequencer_room) begin
      own_kind[own_write[1:0]] <= sequencer_push ? sequencer_kind : decide_kind;
      own_tid[own_write[1:0]] <= sequencer_push ? sequencer_tid : decide_tid;
      own_data[own_write[1:0]] <= sequencer_push ? {12'd0, sequencer_tag} : decide_data;
      own_completion[own_write[1:0]] <= sequencer_push;
    end
    if (decide_room) begin
      own_kind[own_second] <= decide_kind;
      own_tid[own_second] <= decide_tid;
      own_data[own_second] <= decide_data;
      own_completion[own_second] <= 1'b0;
    end
  end

  // round robin over the slices and the own buffer
  assign request = {own_count != 3'd0, head_valid};

  // after marks the sources behind the last one granted, kept as a mask
  // so that the arbiter starts from flops
  assign masked = request & after;
  assign candidates = (|masked) ? masked : request;
  assign grant = candidates & ~(candidates - 1'b1);

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      following[i] = |(grant & ((SOURCES'(1) << i) - SOURCES'(1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after <= '0;
    end else if (take) begin
      after <= following;
    end
  end

  // response selected for the output buffer
  // bits above the write error fields come only from read data lines, so
  // errors and completions leave with those bits at 0
  always_comb begin
    next_kind = {2{grant[OWN]}} & own_kind[own_read[1:0]];
    next_tid = {8{grant[OWN]}} & own_tid[own_read[1:0]];
    next_data = {468'd0, {44{grant[OWN]}} & own_data[own_read[1:0]]};
    next_completion = grant[OWN] & own_completion[own_read[1:0]];
    for (int n = 0; n < 4; n++) begin
      next_kind = next_kind | ({2{grant[n]}} & (head_error[n] ? RSP_WRITE_ERROR : RSP_READ_DATA));
      next_tid = next_tid | ({8{grant[n]}} & head_tid[n]);
      next_data[43:0] = next_data[43:0] | ({44{grant[n]}} & head_data[n][43:0]);
      next_data[511:44] = next_data[511:44] | ({468{grant[n] & !head_error[n]}} & head_data[n][511:44]);
    end
  end

  // output buffer of two entries
  // an entry is loaded only while its valid bit shows it free, so
  // host_rsp_ready reaches no enable and no pointer but the read side's
  assign load = !out_valid[out_write];
  assign take = load & (|request);
  assign handed = host_rsp_valid & host_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
      out_write <= 1'b0;
      out_read <= 1'b0;
      out_select <= '0;
    end else begin
      if (take) begin
        out_valid[out_write] <= 1'b1;
        out_write <= !out_write;
      end
      if (handed) begin
        out_valid[out_read] <= 1'b0;
        out_read <= !out_read;
        out_select <= ~out_select;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_out
    logic         gated_clk;
    logic [1:0]   kind;
    logic [7:0]   tid;
    logic         completion;
    logic [511:0] data;

    ule_icg u_icg (
      .clk         (clk),
      .enable      ((take & (out_write == k[0])) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kind <= next_kind;
      tid <= next_tid;
      completion <= next_completion;
      data <= next_data;
    end

    assign out_kind[k] = kind;
    assign out_tid[k] = tid;
    assign out_completion[k] = completion;
    assign out_data[k] = data;
  end

  // port side
  // the read pointer has a copy for each byte of the line and one for kind
  // and tid, so that the output selects need no buffer tree, because the
  // output budget leaves little more than the multiplexer after a flop
  assign host_rsp_valid = |out_valid;
  assign host_rsp_kind = out_select[LANES] ? out_kind[1] : out_kind[0];
  assign host_rsp_tid = out_select[LANES] ? out_tid[1] : out_tid[0];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign host_rsp_data[j*LANE_W +: LANE_W] = out_select[j] ? out_data[1][j*LANE_W +: LANE_W] : out_data[0][j*LANE_W +: LANE_W];
  end

  // the sequencer's completion has left the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      departed <= 1'b0;
    end else begin
      departed <= handed & out_completion[out_read];
    end
  end

  // egress credits: two for each slice after reset, then one per line taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 2'd0;
      rsp_credit <= 4'b0000;
    end else begin
      if (init_count != 2'(EGRESS_LINES)) begin
        init_count <= init_count + 2'd1;
      end
      rsp_credit <= (grant[3:0] & {4{take}}) | {4{init_count != 2'(EGRESS_LINES)}};
    end
  end

  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) sequencer_push |-> sequencer_room);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) decide_push |-> decide_room);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) host_rsp_valid |-> out_valid[out_read]);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) out_select == {(LANES + 1){out_read}});

endmodule
