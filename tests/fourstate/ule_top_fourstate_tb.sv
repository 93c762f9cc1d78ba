`timescale 1ns/1ps

module ule_top_fourstate_tb;

  localparam realtime PERIOD = 1ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam realtime APB_PHASE = 0.37ns;
  localparam int RESET_CYCLES = 128;
  localparam int APB_RESET_CYCLES = 4;
  localparam int INIT_DONE_CYCLES = 16;
  localparam int CHECK_CYCLES = 1000;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic dram_init_done = 1'b0;

  wire host_req_ready;
  wire host_rsp_valid;
  wire [1:0] host_rsp_kind;
  wire [3:0] dram_req_valid;
  wire [3:0] dram_req_op;
  wire [3:0] dram_req_last;
  wire apb_pready;
  wire apb_pslverr;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // idle host, APB and test inputs, DRAM ports that take every beat and answer nothing
  ule_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .host_req_valid   (1'b0),
    .host_req_ready   (host_req_ready),
    .host_req_op      ('0),
    .host_req_addr    ('0),
    .host_req_tid     ('0),
    .host_req_be      ('0),
    .host_req_data    ('0),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (1'b1),
    .host_rsp_kind    (host_rsp_kind),
    .host_rsp_tid     (),
    .host_rsp_data    (),
    .dram0_req_valid  (dram_req_valid[0]),
    .dram0_req_ready  (1'b1),
    .dram0_req_op     (dram_req_op[0]),
    .dram0_req_addr   (),
    .dram0_req_tag    (),
    .dram0_req_data   (),
    .dram0_req_strb   (),
    .dram0_req_last   (dram_req_last[0]),
    .dram0_rd_valid   (1'b0),
    .dram0_rd_tag     ('0),
    .dram0_rd_data    ('0),
    .dram0_rd_last    (1'b0),
    .dram0_ack_valid  (1'b0),
    .dram0_ack_tag    ('0),
    .dram0_init_done  (dram_init_done),
    .dram1_req_valid  (dram_req_valid[1]),
    .dram1_req_ready  (1'b1),
    .dram1_req_op     (dram_req_op[1]),
    .dram1_req_addr   (),
    .dram1_req_tag    (),
    .dram1_req_data   (),
    .dram1_req_strb   (),
    .dram1_req_last   (dram_req_last[1]),
    .dram1_rd_valid   (1'b0),
    .dram1_rd_tag     ('0),
    .dram1_rd_data    ('0),
    .dram1_rd_last    (1'b0),
    .dram1_ack_valid  (1'b0),
    .dram1_ack_tag    ('0),
    .dram1_init_done  (dram_init_done),
    .dram2_req_valid  (dram_req_valid[2]),
    .dram2_req_ready  (1'b1),
    .dram2_req_op     (dram_req_op[2]),
    .dram2_req_addr   (),
    .dram2_req_tag    (),
    .dram2_req_data   (),
    .dram2_req_strb   (),
    .dram2_req_last   (dram_req_last[2]),
    .dram2_rd_valid   (1'b0),
    .dram2_rd_tag     ('0),
    .dram2_rd_data    ('0),
    .dram2_rd_last    (1'b0),
    .dram2_ack_valid  (1'b0),
    .dram2_ack_tag    ('0),
    .dram2_init_done  (dram_init_done),
    .dram3_req_valid  (dram_req_valid[3]),
    .dram3_req_ready  (1'b1),
    .dram3_req_op     (dram_req_op[3]),
    .dram3_req_addr   (),
    .dram3_req_tag    (),
    .dram3_req_data   (),
    .dram3_req_strb   (),
    .dram3_req_last   (dram_req_last[3]),
    .dram3_rd_valid   (1'b0),
    .dram3_rd_tag     ('0),
    .dram3_rd_data    ('0),
    .dram3_rd_last    (1'b0),
    .dram3_ack_valid  (1'b0),
    .dram3_ack_tag    ('0),
    .dram3_init_done  (dram_init_done),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        ('0),
    .apb_pwdata       ('0),
    .apb_prdata       (),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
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

  // both resets asserted before the first clock edge, each released after its minimum length.
  // Each falls from 1 so that the asynchronous reset flops see an edge.
  initial begin
    #(PERIOD / 10);
    apb_presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    apb_presetn <= 1'b1;
  end

  initial begin
    #(PERIOD / 10);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (INIT_DONE_CYCLES) @(posedge clk);
    dram_init_done <= 1'b1;
  end

  // the design's assertions wait for the end of reset, because the reset synchronizers
  // leave the slices' reset unknown for the first two clock edges
  initial begin
    $assertoff(0, dut);
    @(posedge rst_n);
    $asserton(0, dut);
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample("host_req_ready", 8'(host_req_ready));
      sample("host_rsp_valid", 8'(host_rsp_valid));
      sample("host_rsp_kind", 8'(host_rsp_kind));
      for (int channel = 0; channel < 4; channel++) begin
        sample($sformatf("dram%0d_req_valid", channel), 8'(dram_req_valid[channel]));
        sample($sformatf("dram%0d_req_op", channel), 8'(dram_req_op[channel]));
        sample($sformatf("dram%0d_req_last", channel), 8'(dram_req_last[channel]));
      end
      sample("apb_pready", 8'(apb_pready));
      sample("apb_pslverr", 8'(apb_pslverr));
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
