module ule_top_egress
  import ule_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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
  logic [1:0]   own_second;
  logic         own_pop;
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [2:0]   last;
  logic [SOURCES-1:0] after;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] candidates;
  logic         load;
  logic         take;
  logic [1:0]   next_kind;
  logic [7:0]   next_tid;
  logic [511:0] next_data;
  logic [1:0]   init_count;
  logic         gated_clk;
  logic         completion;

  // two lines per slice
  for (genvar n = 0; n < 4; n++) begin : g_slice
    ule_top_egress_lines u_lines (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .rsp_valid  (rsp_valid[n]),
      .rsp_error  (rsp_error[n]),
      .rsp_tid    (rsp_tid[n]),
      .rsp_data   (rsp_data[n]),
      .rsp_last   (rsp_last[n]),
      .head_valid (head_valid[n]),
      .head_error (head_error[n]),
      .head_tid   (head_tid[n]),
      .head_data  (head_data[n]),
      .pop        (grant[n] & load)
    );
  end

  // own responses: the sequencer takes the first free entry, the decision the next
  assign sequencer_room = own_count != 3'(OWN_DEPTH);
  assign decide_room = own_count < 3'(OWN_DEPTH - 1);
  assign own_second = own_write[1:0] + {1'b0, sequencer_push};
  assign own_pop = grant[OWN] & load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_write <= 3'd0;
      own_read <= 3'd0;
      own_count <= 3'd0;
    end else begin
      own_write <= own_write + {2'd0, sequencer_push} + {2'd0, decide_push};
      own_read <= own_read + {2'd0, own_pop};
      own_count <= own_count + {2'd0, sequencer_push} + {2'd0, decide_push} - {2'd0, own_pop};
    end
  end

  // free entries are loaded every cycle and the pushes only move the
  // pointer, to keep the late push of the decision off the enables
  always_ff @(posedge clk) begin
    if (sequencer_room) begin
      own_kind[own_write[1:0]] <= sequencer_kind;
      own_tid[own_write[1:0]] <= sequencer_tid;
      own_data[own_write[1:0]] <= {12'd0, sequencer_tag};
      own_completion[own_write[1:0]] <= 1'b1;
    end
    if (own_count + {2'd0, sequencer_push} < 3'(OWN_DEPTH)) begin
      own_kind[own_second] <= decide_kind;
      own_tid[own_second] <= decide_tid;
      own_data[own_second] <= decide_data;
      own_completion[own_second] <= 1'b0;
    end
  end

  // round robin over the slices and the own buffer
  assign request = {own_count != 3'd0, head_valid};

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      after[i] = 3'(i) > last;
    end
  end

  assign masked = request & after;
  assign candidates = (|masked) ? masked : request;
  assign grant = candidates & ~(candidates - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'(SOURCES - 1);
    end else if (take) begin
      for (int i = 0; i < SOURCES; i++) begin
        if (grant[i]) begin
          last <= 3'(i);
        end
      end
    end
  end

  // response selected for the output register
  // bits above the write error fields come only from read data lines, so
  // errors and completions leave with those bits at 0
  always_comb begin
    next_kind = {2{grant[OWN]}} & own_kind[own_read[1:0]];
    next_tid = {8{grant[OWN]}} & own_tid[own_read[1:0]];
    next_data = {468'd0, {44{grant[OWN]}} & own_data[own_read[1:0]]};
    for (int n = 0; n < 4; n++) begin
      next_kind = next_kind | ({2{grant[n]}} & (head_error[n] ? RSP_WRITE_ERROR : RSP_READ_DATA));
      next_tid = next_tid | ({8{grant[n]}} & head_tid[n]);
      next_data[43:0] = next_data[43:0] | ({44{grant[n]}} & head_data[n][43:0]);
      next_data[511:44] = next_data[511:44] | ({468{grant[n] & !head_error[n]}} & head_data[n][511:44]);
    end
  end

  // output register, held until taken
  assign load = !host_rsp_valid | host_rsp_ready;
  assign take = load & (|request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_kind <= RSP_READ_DATA;
      host_rsp_tid <= 8'd0;
      completion <= 1'b0;
    end else if (load) begin
      host_rsp_valid <= |request;
      if (|request) begin
        host_rsp_kind <= next_kind;
        host_rsp_tid <= next_tid;
        completion <= grant[OWN] & own_completion[own_read[1:0]];
      end
    end
  end

  // the sequencer's completion has left the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      departed <= 1'b0;
    end else begin
      departed <= host_rsp_valid & host_rsp_ready & completion;
    end
  end

  ule_icg u_icg (
    .clk         (clk),
    .enable      (take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    host_rsp_data <= next_data;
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
      rsp_credit <= (grant[3:0] & {4{load}}) | {4{init_count != 2'(EGRESS_LINES)}};
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sequencer_push |-> sequencer_room);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) decide_push |-> decide_room);

endmodule
