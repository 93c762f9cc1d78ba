`timescale 1ns/1ps

module ule_dram_model
  import ule_pkg::*;
  import ule_ref_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               channel,

  input  logic                     dram_req_valid,
  output logic                     dram_req_ready,
  input  logic                     dram_req_op,
  input  logic [BEAT_ADDR_W-1:0]   dram_req_addr,
  input  logic [DRAM_TAG_W-1:0]    dram_req_tag,
  input  logic [BEAT_W-1:0]        dram_req_data,
  input  logic [BEAT_W/8-1:0]      dram_req_strb,
  input  logic                     dram_req_last,

  output logic                     dram_rd_valid,
  output logic [DRAM_TAG_W-1:0]    dram_rd_tag,
  output logic [BEAT_W-1:0]        dram_rd_data,
  output logic                     dram_rd_last,

  output logic                     dram_ack_valid,
  output logic [DRAM_TAG_W-1:0]    dram_ack_tag,

  output logic                     dram_init_done
);

  dram_channel state = new(0);
  mem_image visible = state.visible;
  mem_image persistent = state.persistent;

  initial begin
    dram_req_ready = 1'b0;
    dram_rd_valid = 1'b0;
    dram_rd_tag = '0;
    dram_rd_data = '0;
    dram_rd_last = 1'b0;
    dram_ack_valid = 1'b0;
    dram_ack_tag = '0;
    dram_init_done = 1'b0;
  end

  always @(posedge clk) begin
    state.channel = channel;
    state.sample(dram_rd_valid, dram_rd_tag, dram_rd_last, dram_ack_valid, dram_ack_tag);
    state.clock(rst_n, dram_req_valid, dram_req_op, dram_req_addr, dram_req_tag, dram_req_data,
                dram_req_strb, dram_req_last);
    dram_req_ready <= state.req_ready;
    dram_rd_valid <= state.rd_valid;
    dram_rd_tag <= state.rd_tag;
    dram_rd_data <= state.rd_data;
    dram_rd_last <= state.rd_last;
    dram_ack_valid <= state.ack_valid;
    dram_ack_tag <= state.ack_tag;
    dram_init_done <= state.init_done;
  end

  // control, for benches that call the model directly

  function automatic void set_seed(longint unsigned seed);
    state.set_seed(seed);
  endfunction

  function automatic void set_latency(int cycles);
    state.set_latency(cycles);
  endfunction

  function automatic void set_latency_range(int low, int high);
    state.set_latency_range(low, high);
  endfunction

  function automatic void set_latencies(int read, int ack);
    state.set_latencies(read, ack);
  endfunction

  function automatic void set_ready(int percent);
    state.set_ready(percent);
  endfunction

  function automatic void hold_ready(bit low);
    state.hold_ready(low);
  endfunction

  function automatic void set_read_gaps(int percent);
    state.set_read_gaps(percent);
  endfunction

  function automatic void set_init_delay(int cycles);
    state.set_init_delay(cycles);
  endfunction

  function automatic void set_ring(beat_addr_t base, int unsigned size, bit enable);
    state.set_ring(base, size, enable);
  endfunction

  function automatic void set_owner(line_addr_t line, logic [TID_W-1:0] tid, logic [EPOCH_W-1:0] epoch, bit append);
    state.set_owner(line, tid, epoch, append);
  endfunction

  function automatic void hold_acks(bit on);
    state.hold_acks(on);
  endfunction

  function automatic void release_acks(bit reverse);
    state.release_acks(reverse);
  endfunction

  function automatic void power_fail();
    state.power_fail();
  endfunction

  function automatic void restore(mem_image image);
    state.restore(image);
  endfunction

  function automatic bit idle();
    return state.idle();
  endfunction

endmodule
