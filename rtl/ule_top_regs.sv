module ule_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [11:2] access_addr,
  input  logic [31:0] access_wdata,
  input  logic        access_write,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        error,
  input  logic        table_ready,
  input  logic [3:0]  slice_ready,
  input  logic        refused_open,
  input  logic        refused_commit,
  output logic        cfg_enable,
  output logic [15:0] cfg_run,
  output logic [40:0] cfg_ring_base [4],
  output logic [31:0] cfg_ring_size [4],
  output logic [31:0] cfg_ring_tail [4],
  input  logic [31:0] sts_ring_head [4],
  input  logic [3:0]  sts_ring_full,
  input  logic [3:0]  sts_open_room,
  input  logic [15:0] sts_overflow_count [4],
  input  logic [15:0] sts_conflict_count [4],
  input  logic [5:0]  sts_entries
);

  // global registers, by word offset
  localparam int REG_CTRL = 0;
  localparam int REG_RUN = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_CAPS = 3;
  localparam int REG_REFUSED_OPEN = 4;
  localparam int REG_REFUSED_CMT = 5;

  // slice registers, by word offset in the slice's block
  localparam int REG_RING_BASE_LO = 0;
  localparam int REG_RING_BASE_HI = 1;
  localparam int REG_RING_SIZE = 2;
  localparam int REG_RING_TAIL = 3;
  localparam int REG_RING_HEAD = 4;
  localparam int REG_RING_STATUS = 5;
  localparam int REG_OVERFLOW_COUNT = 6;
  localparam int REG_CONFLICT_COUNT = 7;

  logic        request_seen;
  logic        start;
  logic        decoding;
  logic        busy;
  logic [11:2] addr;
  logic [31:0] wdata;
  logic        write;
  logic        global_block;
  logic        slice_block;
  logic [5:0]  global_select;
  logic [3:0]  slice_select;
  logic [7:0]  offset_select;
  logic [31:0] view [8];
  logic        mapped;
  logic        write_enable;
  logic [31:0] mux;
  logic [15:0] refused_open_count;
  logic [15:0] refused_commit_count;
  logic        refused_open_full;
  logic        refused_commit_full;
  logic [31:0] ring_base_lo [4];
  logic [8:0]  ring_base_hi [4];

  ule_sync #(.RESET_VALUE(1'b0)) u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // handshake: capture, decode, access, then acknowledge until the request falls
  assign start = request_seen & !decoding & !busy & !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      decoding <= start;
      busy <= decoding;
      if (busy) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      addr <= access_addr;
      wdata <= access_wdata;
      write <= access_write;
    end
  end

  // decode, registered for the access cycle
  assign global_block = addr[11:8] == 4'h0;
  assign slice_block = addr[11:8] == 4'h1;

  always_ff @(posedge clk) begin
    if (decoding) begin
      for (int i = 0; i < 6; i++) begin
        global_select[i] <= global_block & (addr[7:2] == 6'(i));
      end
      for (int n = 0; n < 4; n++) begin
        slice_select[n] <= slice_block & (addr[7:6] == 2'(n));
      end
      for (int i = 0; i < 8; i++) begin
        offset_select[i] <= addr[5:2] == 4'(i);
      end
    end
  end

  assign mapped = (|global_select) | ((|slice_select) & (|offset_select));
  assign write_enable = busy & write;

  // read mux
  always_comb begin
    mux = 32'd0;
    mux = mux | ({32{global_select[REG_CTRL]}} & {31'd0, cfg_enable});
    mux = mux | ({32{global_select[REG_RUN]}} & {16'd0, cfg_run});
    mux = mux | ({32{global_select[REG_STATUS]}} & {31'd0, table_ready & (&slice_ready)});
    mux = mux | ({32{global_select[REG_CAPS]}} & {26'd0, sts_entries});
    mux = mux | ({32{global_select[REG_REFUSED_OPEN]}} & {16'd0, refused_open_count});
    mux = mux | ({32{global_select[REG_REFUSED_CMT]}} & {16'd0, refused_commit_count});
    for (int n = 0; n < 4; n++) begin
      view[REG_RING_BASE_LO] = ring_base_lo[n];
      view[REG_RING_BASE_HI] = {23'd0, ring_base_hi[n]};
      view[REG_RING_SIZE] = cfg_ring_size[n];
      view[REG_RING_TAIL] = cfg_ring_tail[n];
      view[REG_RING_HEAD] = sts_ring_head[n];
      view[REG_RING_STATUS] = {30'd0, sts_open_room[n], sts_ring_full[n]};
      view[REG_OVERFLOW_COUNT] = {16'd0, sts_overflow_count[n]};
      view[REG_CONFLICT_COUNT] = {16'd0, sts_conflict_count[n]};
      for (int i = 0; i < 8; i++) begin
        mux = mux | ({32{slice_select[n] & offset_select[i]}} & view[i]);
      end
    end
  end

  // read data and error, held for the APB side until the next access
  // They have no reset, because a core reset clears the acknowledge that the APB
  // side may already have taken, and the data that it then reads must be the access's own.
  always_ff @(posedge clk) begin
    if (busy) begin
      read_data <= write ? 32'd0 : mux;
      error <= !mapped;
    end
  end

  // global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_run <= 16'd0;
    end else begin
      if (write_enable & global_select[REG_CTRL]) begin
        cfg_enable <= wdata[0];
      end
      if (write_enable & global_select[REG_RUN]) begin
        cfg_run <= wdata[15:0];
      end
    end
  end

  // refusal counters, saturating
  // the full flags are set by the step to the top value, so that the
  // enables do not wait for the compare of the whole count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_open_count <= 16'd0;
      refused_commit_count <= 16'd0;
      refused_open_full <= 1'b0;
      refused_commit_full <= 1'b0;
    end else begin
      if (refused_open & !refused_open_full) begin
        refused_open_count <= refused_open_count + 16'd1;
        refused_open_full <= refused_open_count == 16'hfffe;
      end
      if (refused_commit & !refused_commit_full) begin
        refused_commit_count <= refused_commit_count + 16'd1;
        refused_commit_full <= refused_commit_count == 16'hfffe;
      end
    end
  end

  // ring registers of each slice
  for (genvar n = 0; n < 4; n++) begin : g_slice
    logic selected;

    assign selected = write_enable & slice_select[n];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_base_lo[n] <= 32'd0;
        ring_base_hi[n] <= 9'd0;
        cfg_ring_size[n] <= 32'd0;
        cfg_ring_tail[n] <= 32'd0;
      end else if (selected) begin
        if (offset_select[REG_RING_BASE_LO]) begin
          ring_base_lo[n] <= wdata;
        end
        if (offset_select[REG_RING_BASE_HI]) begin
          ring_base_hi[n] <= wdata[8:0];
        end
        if (offset_select[REG_RING_SIZE]) begin
          cfg_ring_size[n] <= wdata;
        end
        if (offset_select[REG_RING_TAIL]) begin
          cfg_ring_tail[n] <= wdata;
        end
      end
    end

    assign cfg_ring_base[n] = {ring_base_hi[n], ring_base_lo[n]};
  end

endmodule
