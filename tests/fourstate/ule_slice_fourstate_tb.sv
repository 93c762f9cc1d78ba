`timescale 1ns/1ps

module ule_slice_fourstate_tb;

  localparam realtime PERIOD = 1ns;
  localparam int RESET_CYCLES = 128;
  localparam int INIT_DONE_CYCLES = 16;
  localparam int CHECK_CYCLES = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic dram_init_done = 1'b0;

  wire req_credit;
  wire rsp_valid;
  wire rsp_error;
  wire rsp_last;
  wire cmt_valid;
  wire [1:0] cmt_status;
  wire sts_ring_full;
  wire sts_open_room;
  wire [5:0] sts_entries;
  wire dram_req_valid;
  wire dram_req_op;
  wire dram_req_last;

  always #(PERIOD / 2) clk = ~clk;

  // idle spine and configuration, a DRAM port that takes every beat and answers nothing
  ule_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (),
    .req_valid          (1'b0),
    .req_op             ('0),
    .req_addr           ('0),
    .req_tid            ('0),
    .req_epoch          ('0),
    .req_be             ('0),
    .req_data           ('0),
    .req_reserve        (1'b0),
    .req_credit         (req_credit),
    .rsp_valid          (rsp_valid),
    .rsp_error          (rsp_error),
    .rsp_tid            (),
    .rsp_data           (),
    .rsp_last           (rsp_last),
    .rsp_credit         (1'b0),
    .cmt_valid          (cmt_valid),
    .cmt_tid            (),
    .cmt_status         (cmt_status),
    .cfg_enable         (1'b0),
    .cfg_run            ('0),
    .cfg_ring_base      ('0),
    .cfg_ring_size      ('0),
    .cfg_ring_tail      ('0),
    .sts_ring_head      (),
    .sts_ring_full      (sts_ring_full),
    .sts_open_room      (sts_open_room),
    .sts_overflow_count (),
    .sts_conflict_count (),
    .sts_entries        (sts_entries),
    .dram_req_valid     (dram_req_valid),
    .dram_req_ready     (1'b1),
    .dram_req_op        (dram_req_op),
    .dram_req_addr      (),
    .dram_req_tag       (),
    .dram_req_data      (),
    .dram_req_strb      (),
    .dram_req_last      (dram_req_last),
    .dram_rd_valid      (1'b0),
    .dram_rd_tag        ('0),
    .dram_rd_data       ('0),
    .dram_rd_last       (1'b0),
    .dram_ack_valid     (1'b0),
    .dram_ack_tag       ('0),
    .dram_init_done     (dram_init_done)
  );

  int cycle;
  int samples;
  int unknown [string];
  int nonzero [string];

  task automatic sample(string name, logic [7:0] value);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      nonzero[name] = 0;
    end
    if (value !== '0 && !$isunknown(value))
      nonzero[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0)
        $display("fourstate: %s is %b in cycle %0d after reset", name, value, cycle);
      unknown[name]++;
    end
  endtask

  initial begin
    #(PERIOD / 10);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (INIT_DONE_CYCLES) @(posedge clk);
    dram_init_done <= 1'b1;
  end

  // the design's assertions wait for the end of reset, because its state is unknown until then
  initial begin
    $assertoff(0, dut);
    @(posedge rst_n);
    $asserton(0, dut);
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample("req_credit", 8'(req_credit));
      sample("rsp_valid", 8'(rsp_valid));
      sample("rsp_error", 8'(rsp_error));
      sample("rsp_last", 8'(rsp_last));
      sample("cmt_valid", 8'(cmt_valid));
      sample("cmt_status", 8'(cmt_status));
      sample("sts_ring_full", 8'(sts_ring_full));
      sample("sts_open_room", 8'(sts_open_room));
      sample("sts_entries", 8'(sts_entries));
      sample("dram_req_valid", 8'(dram_req_valid));
      sample("dram_req_op", 8'(dram_req_op));
      sample("dram_req_last", 8'(dram_req_last));
      samples++;
    end
    foreach (unknown[name])
      $display("fourstate: %s unknown in %0d of %0d cycles, nonzero in %0d", name, unknown[name], samples,
               nonzero[name]);
    $display("fourstate: %0d outputs, %0d cycles after a reset of %0d", unknown.num(), samples, RESET_CYCLES);
    foreach (unknown[name])
      if (unknown[name] != 0)
        $error("fourstate: %s is unknown after reset", name);
    $finish;
  end

  initial begin
    #(PERIOD * (RESET_CYCLES + CHECK_CYCLES + 100));
    $fatal(1, "fourstate: time-out");
  end

endmodule
