module ule_slice_response
  import ule_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_enable,
  input  logic                  scan_en,

  // DRAM read data and acknowledgements
  input  logic                  dram_rd_valid,
  input  logic [DRAM_TAG_W-1:0] dram_rd_tag,
  input  logic [BEAT_W-1:0]     dram_rd_data,
  input  logic                  dram_rd_last,
  input  logic                  dram_ack_valid,
  input  logic [DRAM_TAG_W-1:0] dram_ack_tag,

  // old line into the staging rows
  output logic                  stage_write,
  output logic [5:0]            stage_write_row,
  output logic [BEAT_W-1:0]     stage_write_data,
  output logic                  line_done,
  output logic [4:0]            line_index,

  // acknowledgements by kind
  output logic                  record_ack,
  output logic [4:0]            record_ack_index,
  output logic                  data_ack,
  output logic [5:0]            data_ack_tag,
  output logic                  marker_ack,
  output logic [1:0]            marker_ack_group,

  // host read tags
  output logic                  host_tag_free,
  output logic [1:0]            host_tag,
  input  logic                  host_tag_take,
  input  logic [TID_W-1:0]      host_tag_tid,

  // write errors
  input  logic                  error_push,
  input  logic [ADDR_W-1:0]     error_addr,
  input  logic [TID_W-1:0]      error_tid,
  output logic                  error_busy,

  // spine response
  output logic                  rsp_valid,
  output logic                  rsp_error,
  output logic [TID_W-1:0]      rsp_tid,
  output logic [BEAT_W-1:0]     rsp_data,
  output logic                  rsp_last
);

  logic                  read_valid;
  logic [DRAM_TAG_W-1:0] read_tag;
  logic                  read_last;
  logic [BEAT_W-1:0]     read_data;
  logic                  ack_valid;
  logic [DRAM_TAG_W-1:0] ack_tag;

  logic              host_beat;
  logic              pair_start;
  logic              second_due;
  logic [TID_W-1:0]  second_tid;
  logic [BEAT_W-1:0] first_beat;
  logic              first_clk;
  logic              error_send;
  logic [ADDR_W-1:0] error_addr_held;
  logic [TID_W-1:0]  error_tid_held;
  logic              rsp_load;
  logic              rsp_clk;
  logic [BEAT_W-1:0] rsp_data_next;

  logic [3:0]       tag_busy;
  logic [TID_W-1:0] tag_tid [4];

  // port registers, cleared in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_tag <= '0;
      read_last <= 1'b0;
      ack_valid <= 1'b0;
      ack_tag <= '0;
    end else begin
      read_valid <= dram_rd_valid;
      read_tag <= dram_rd_tag;
      read_last <= dram_rd_last;
      ack_valid <= dram_ack_valid;
      ack_tag <= dram_ack_tag;
    end
  end

  // read data on the free clock, as in the spine input register
  always_ff @(posedge clk) begin
    read_data <= dram_rd_data;
  end

  // old-line reads, tagged by entry
  assign stage_write = read_valid && read_tag[6:5] == 2'b00;
  assign stage_write_row = {read_tag[4:0], read_last};
  assign stage_write_data = read_data;
  assign line_done = stage_write && read_last;
  assign line_index = read_tag[4:0];

  // acknowledgements: records by entry, data writes by tag, markers by group
  assign record_ack = ack_valid && ack_tag[6:5] == 2'b00;
  assign record_ack_index = ack_tag[4:0];
  assign data_ack = ack_valid && ack_tag[6];
  assign data_ack_tag = ack_tag[5:0];
  assign marker_ack = ack_valid && ack_tag[6:2] == 5'b01010;
  assign marker_ack_group = ack_tag[1:0];

  // host reads leave as two beats on consecutive cycles once both have arrived
  assign host_beat = read_valid && read_tag[6:2] == 5'b01000;
  assign pair_start = host_beat && read_last;
  assign error_send = error_busy && !pair_start && !second_due;
  assign rsp_load = pair_start || second_due || error_send;

  ule_icg u_first_gate (
    .clk         (clk),
    .enable      (host_beat | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_due <= 1'b0;
      second_tid <= '0;
    end else begin
      second_due <= pair_start;
      if (pair_start) begin
        second_tid <= tag_tid[read_tag[1:0]];
      end
    end
  end

  // write error waiting for a free response cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_busy <= 1'b0;
    end else if (error_push) begin
      error_busy <= 1'b1;
    end else if (error_send) begin
      error_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_tid_held <= '0;
    end else if (error_push) begin
      error_tid_held <= error_tid;
    end
  end

  always_ff @(posedge clk) begin
    if (error_push) begin
      error_addr_held <= error_addr;
    end
  end

  // response register
  always_comb begin
    if (pair_start || second_due) begin
      rsp_data_next = first_beat;
    end else begin
      rsp_data_next = {{(BEAT_W-44){1'b0}}, ERR_RING_FULL, error_addr_held};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_tid <= '0;
      rsp_last <= 1'b0;
    end else begin
      rsp_valid <= rsp_load;
      // the fields are loaded every cycle, so that each pin flop drives only its pin
      if (pair_start) begin
        rsp_error <= 1'b0;
        rsp_tid <= tag_tid[read_tag[1:0]];
        rsp_last <= 1'b0;
      end else if (second_due) begin
        rsp_error <= 1'b0;
        rsp_tid <= second_tid;
        rsp_last <= 1'b1;
      end else begin
        rsp_error <= 1'b1;
        rsp_tid <= error_tid_held;
        rsp_last <= 1'b1;
      end
    end
  end

  ule_icg u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= rsp_data_next;
  end

  // host read tags and the TID each answers
  assign host_tag_free = !(&tag_busy);

  always_comb begin
    host_tag = '0;
    for (int t = 3; t >= 0; t--) begin
      if (!tag_busy[t]) begin
        host_tag = 2'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (host_tag_take && host_tag == 2'(t)) begin
          tag_busy[t] <= 1'b1;
        end else if (pair_start && read_tag[1:0] == 2'(t)) begin
          tag_busy[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_tag_take) begin
      tag_tid[host_tag] <= host_tag_tid;
    end
  end

  assert property (@(posedge clk) disable iff (!check_enable) error_push |-> !error_busy);
  assert property (@(posedge clk) disable iff (!check_enable) pair_start |-> tag_busy[read_tag[1:0]]);

endmodule
