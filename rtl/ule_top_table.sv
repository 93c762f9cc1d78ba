module ule_top_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        check_enable,
  output logic        clear_done,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_tid,
  input  logic        lookup_take,
  output logic        read_issued,
  output logic [1:0]  read_state,
  output logic [15:0] read_epoch,
  output logic        read_flag,
  input  logic        sequencer_write,
  input  logic [7:0]  sequencer_tid,
  input  logic [15:0] sequencer_epoch,
  input  logic        decide_write,
  input  logic [7:0]  decide_tid,
  input  logic [1:0]  decide_state,
  input  logic [15:0] decide_epoch,
  input  logic        decide_flag,
  output logic        write_valid,
  output logic [7:0]  write_tid,
  output logic [1:0]  write_state,
  output logic [15:0] write_epoch,
  output logic        write_flag,
  output logic        previous_valid,
  output logic [7:0]  previous_tid,
  output logic [1:0]  previous_state,
  output logic [15:0] previous_epoch,
  output logic        previous_flag
);

  localparam logic [1:0] STATE_IDLE = 2'd0;

  logic [7:0]  clear_count;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_write_data;
  // bits above the flag are spare
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] ram_read_data;
  // verilator lint_on UNUSEDSIGNAL

  // clear every row after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 8'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 8'd1;
      clear_done <= clear_count == 8'hff;
    end
  end

  // write register, forwarded to lookups by the decision stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= sequencer_write | decide_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sequencer_write) begin
      write_tid <= sequencer_tid;
      write_state <= STATE_IDLE;
      write_epoch <= sequencer_epoch;
      write_flag <= 1'b0;
    end else begin
      write_tid <= decide_tid;
      write_state <= decide_state;
      write_epoch <= decide_epoch;
      write_flag <= decide_flag;
    end
  end

  // the write being done this cycle, still missing from a read issued
  // in the cycle before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_tid <= write_tid;
    previous_state <= write_state;
    previous_epoch <= write_epoch;
    previous_flag <= write_flag;
  end

  // single port: clear, then a pending write, then the lookup
  // The head waits at the lookup until the read stage takes it, and only the read in the cycle in which
  // it is taken is used, so the memory is read only then.
  assign read_issued = clear_done & !write_valid & lookup_valid;

  always_comb begin
    if (!clear_done) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_addr = clear_count;
      ram_write_data = 64'd0;
    end else if (write_valid) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_addr = write_tid;
      ram_write_data = {45'd0, write_flag, write_epoch, write_state};
    end else begin
      ram_enable = lookup_take;
      ram_write = 1'b0;
      ram_addr = lookup_tid;
      ram_write_data = 64'd0;
    end
  end

  ule_ram_table u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // read data registered as it appears
  always_ff @(posedge clk) begin
    read_state <= ram_read_data[1:0];
    read_epoch <= ram_read_data[17:2];
    read_flag <= ram_read_data[18];
  end

  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !(sequencer_write & decide_write));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) lookup_take |-> read_issued);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) (sequencer_write | decide_write) |-> clear_done);

endmodule
