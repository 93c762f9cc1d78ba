module ule_top
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           apb_pclk,
  input  logic           apb_presetn,
  input  logic           scan_en,
  input  logic           test_mode,
  // chains 32 to 39 are the top's own, stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]    scan_out,
  input  logic           host_req_valid,
  output logic           host_req_ready,
  input  logic [1:0]     host_req_op,
  input  logic [39:0]    host_req_addr,
  input  logic [7:0]     host_req_tid,
  input  logic [63:0]    host_req_be,
  input  logic [511:0]   host_req_data,
  output logic           host_rsp_valid,
  input  logic           host_rsp_ready,
  output logic [1:0]     host_rsp_kind,
  output logic [7:0]     host_rsp_tid,
  output logic [511:0]   host_rsp_data,
  output logic           dram0_req_valid,
  input  logic           dram0_req_ready,
  output logic           dram0_req_op,
  output logic [40:0]    dram0_req_addr,
  output logic [6:0]     dram0_req_tag,
  output logic [255:0]   dram0_req_data,
  output logic [31:0]    dram0_req_strb,
  output logic           dram0_req_last,
  input  logic           dram0_rd_valid,
  input  logic [6:0]     dram0_rd_tag,
  input  logic [255:0]   dram0_rd_data,
  input  logic           dram0_rd_last,
  input  logic           dram0_ack_valid,
  input  logic [6:0]     dram0_ack_tag,
  input  logic           dram0_init_done,
  output logic           dram1_req_valid,
  input  logic           dram1_req_ready,
  output logic           dram1_req_op,
  output logic [40:0]    dram1_req_addr,
  output logic [6:0]     dram1_req_tag,
  output logic [255:0]   dram1_req_data,
  output logic [31:0]    dram1_req_strb,
  output logic           dram1_req_last,
  input  logic           dram1_rd_valid,
  input  logic [6:0]     dram1_rd_tag,
  input  logic [255:0]   dram1_rd_data,
  input  logic           dram1_rd_last,
  input  logic           dram1_ack_valid,
  input  logic [6:0]     dram1_ack_tag,
  input  logic           dram1_init_done,
  output logic           dram2_req_valid,
  input  logic           dram2_req_ready,
  output logic           dram2_req_op,
  output logic [40:0]    dram2_req_addr,
  output logic [6:0]     dram2_req_tag,
  output logic [255:0]   dram2_req_data,
  output logic [31:0]    dram2_req_strb,
  output logic           dram2_req_last,
  input  logic           dram2_rd_valid,
  input  logic [6:0]     dram2_rd_tag,
  input  logic [255:0]   dram2_rd_data,
  input  logic           dram2_rd_last,
  input  logic           dram2_ack_valid,
  input  logic [6:0]     dram2_ack_tag,
  input  logic           dram2_init_done,
  output logic           dram3_req_valid,
  input  logic           dram3_req_ready,
  output logic           dram3_req_op,
  output logic [40:0]    dram3_req_addr,
  output logic [6:0]     dram3_req_tag,
  output logic [255:0]   dram3_req_data,
  output logic [31:0]    dram3_req_strb,
  output logic           dram3_req_last,
  input  logic           dram3_rd_valid,
  input  logic [6:0]     dram3_rd_tag,
  input  logic [255:0]   dram3_rd_data,
  input  logic           dram3_rd_last,
  input  logic           dram3_ack_valid,
  input  logic [6:0]     dram3_ack_tag,
  input  logic           dram3_init_done,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]    apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr
);

  logic         logic_rst_n;
  logic [3:0]   slice_rst_n;
  logic         crossing_rst_n;
  logic         apb_rst_n;
  logic         check_enable;

  logic         head_valid;
  logic [1:0]   head_op;
  logic [39:0]  head_addr;
  logic [7:0]   head_tid;
  logic [63:0]  head_be;
  logic [511:0] head_data;
  logic         head_pop;
  logic         head_stale;

  logic         table_ready;
  logic         read_issued;
  logic [1:0]   read_state;
  logic [15:0]  read_epoch;
  logic         read_flag;
  logic         write_valid;
  logic [7:0]   write_tid;
  logic [1:0]   write_state;
  logic [15:0]  write_epoch;
  logic         write_flag;
  logic         previous_valid;
  logic [7:0]   previous_tid;
  logic [1:0]   previous_state;
  logic [15:0]  previous_epoch;
  logic         previous_flag;

  logic         decide_write;
  logic [7:0]   decide_tid;
  logic [1:0]   decide_state;
  logic [15:0]  decide_epoch;
  logic         decide_flag;
  logic         commit_push;
  logic [7:0]   commit_tid;
  logic [15:0]  commit_epoch;
  logic         commit_abort;
  logic         commit_room;
  logic         tag_write;
  logic [7:0]   tag_tid;
  logic [31:0]  tag_value;
  logic [3:0]   send_valid;
  logic [2:0]   send_op;
  logic [7:0]   send_tid;
  logic [15:0]  send_epoch;
  logic         send_reserve;
  logic         stage_fresh;
  logic [39:0]  stage_addr;
  logic [63:0]  stage_be;
  logic [511:0] stage_data;
  logic         decide_push;
  logic [1:0]   decide_kind;
  logic [7:0]   decide_push_tid;
  logic [43:0]  decide_data;
  logic         decide_room;
  logic         refused_open;
  logic         refused_commit;

  logic         hold;
  logic         departed;
  logic         release_valid;
  logic [7:0]   release_tid;
  logic         sweep_send;
  logic         sequencer_write;
  logic [7:0]   sequencer_tid;
  logic [15:0]  sequencer_epoch;
  logic         sequencer_push;
  logic [1:0]   sequencer_kind;
  logic [7:0]   sequencer_push_tid;
  logic [31:0]  sequencer_tag;
  logic         sequencer_room;

  logic [3:0]   credit_ok;
  logic [3:0]   open_room;
  logic [3:0]   slice_ready;

  logic         apb_request;
  logic [11:2]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_write;
  logic         apb_acknowledge;
  logic [31:0]  core_rdata;
  logic         core_error;

  // slice connections
  logic [3:0]   req_valid;
  logic [2:0]   req_op;
  logic [39:0]  req_addr;
  logic [7:0]   req_tid;
  logic [15:0]  req_epoch;
  logic [63:0]  req_be;
  logic [511:0] req_data;
  logic         req_reserve;
  logic [3:0]   req_credit;
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_error;
  logic [7:0]   rsp_tid [4];
  logic [255:0] rsp_data [4];
  logic [3:0]   rsp_last;
  logic [3:0]   rsp_credit;
  logic [3:0]   cmt_valid;
  logic [7:0]   cmt_tid [4];
  logic [1:0]   cmt_status [4];
  logic         cfg_enable;
  logic [15:0]  cfg_run;
  logic [40:0]  cfg_ring_base [4];
  logic [31:0]  cfg_ring_size [4];
  logic [31:0]  cfg_ring_tail [4];
  logic [31:0]  sts_ring_head [4];
  logic [3:0]   sts_ring_full;
  logic [3:0]   sts_open_room;
  logic [15:0]  sts_overflow_count [4];
  logic [15:0]  sts_conflict_count [4];
  // only slice 0 answers CAPS
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0]   sts_entries [4];
  // verilator lint_on UNUSEDSIGNAL

  // resets
  ule_top_reset u_reset (
    .clk            (clk),
    .apb_pclk       (apb_pclk),
    .rst_n          (rst_n),
    .apb_presetn    (apb_presetn),
    .test_mode      (test_mode),
    .logic_rst_n    (logic_rst_n),
    .slice_rst_n    (slice_rst_n),
    .crossing_rst_n (crossing_rst_n),
    .apb_rst_n      (apb_rst_n)
  );

  // assertions wait for the pin as well, because the synchronizer and the
  // tree hold anything until the second edge of a reset
  assign check_enable = rst_n & logic_rst_n;

  ule_top_ingress u_ingress (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .check_enable   (check_enable),
    .scan_en        (scan_en),
    .enable         (table_ready),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_op    (host_req_op),
    .host_req_addr  (host_req_addr),
    .host_req_tid   (host_req_tid),
    .host_req_be    (host_req_be),
    .host_req_data  (host_req_data),
    .release_valid  (release_valid),
    .release_tid    (release_tid),
    .head_valid     (head_valid),
    .head_stale     (head_stale),
    .head_op        (head_op),
    .head_addr      (head_addr),
    .head_tid       (head_tid),
    .head_be        (head_be),
    .head_data      (head_data),
    .pop            (head_pop)
  );

  // transaction table
  ule_top_table u_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (logic_rst_n),
    .check_enable    (check_enable),
    .clear_done      (table_ready),
    .lookup_valid    (head_valid),
    .lookup_tid      (head_tid),
    .lookup_take     (head_pop),
    .read_issued     (read_issued),
    .read_state      (read_state),
    .read_epoch      (read_epoch),
    .read_flag       (read_flag),
    .sequencer_write (sequencer_write),
    .sequencer_tid   (sequencer_tid),
    .sequencer_epoch (sequencer_epoch),
    .decide_write    (decide_write),
    .decide_tid      (decide_tid),
    .decide_state    (decide_state),
    .decide_epoch    (decide_epoch),
    .decide_flag     (decide_flag),
    .write_valid     (write_valid),
    .write_tid       (write_tid),
    .write_state     (write_state),
    .write_epoch     (write_epoch),
    .write_flag      (write_flag),
    .previous_valid  (previous_valid),
    .previous_tid    (previous_tid),
    .previous_state  (previous_state),
    .previous_epoch  (previous_epoch),
    .previous_flag   (previous_flag)
  );

  // lookup and decision
  ule_top_decide u_decide (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .check_enable    (check_enable),
    .scan_en         (scan_en),
    .head_stale      (head_stale),
    .head_op         (head_op),
    .head_addr       (head_addr),
    .head_tid        (head_tid),
    .head_be         (head_be),
    .head_data       (head_data),
    .pop             (head_pop),
    .read_issued     (read_issued),
    .read_state      (read_state),
    .read_epoch      (read_epoch),
    .read_flag       (read_flag),
    .write_valid     (write_valid),
    .write_tid       (write_tid),
    .write_state     (write_state),
    .write_epoch     (write_epoch),
    .write_flag      (write_flag),
    .previous_valid  (previous_valid),
    .previous_tid    (previous_tid),
    .previous_state  (previous_state),
    .previous_epoch  (previous_epoch),
    .previous_flag   (previous_flag),
    .sequencer_write (sequencer_write),
    .sequencer_tid   (sequencer_tid),
    .table_write     (decide_write),
    .table_tid       (decide_tid),
    .table_state     (decide_state),
    .table_epoch     (decide_epoch),
    .table_flag      (decide_flag),
    .hold            (hold),
    .release_valid   (release_valid),
    .release_tid     (release_tid),
    .commit_room     (commit_room),
    .commit_push     (commit_push),
    .commit_tid      (commit_tid),
    .commit_epoch    (commit_epoch),
    .commit_abort    (commit_abort),
    .tag_write       (tag_write),
    .tag_tid         (tag_tid),
    .tag_value       (tag_value),
    .credit_ok       (credit_ok),
    .open_room       (open_room),
    .send_valid      (send_valid),
    .send_op         (send_op),
    .send_tid        (send_tid),
    .send_epoch      (send_epoch),
    .send_reserve    (send_reserve),
    .stage_fresh     (stage_fresh),
    .stage_addr      (stage_addr),
    .stage_be        (stage_be),
    .stage_data      (stage_data),
    .own_room        (decide_room),
    .own_push        (decide_push),
    .own_kind        (decide_kind),
    .own_tid         (decide_push_tid),
    .own_data        (decide_data),
    .refused_open    (refused_open),
    .refused_commit  (refused_commit)
  );

  // broadcast to the slices
  ule_top_spine u_spine (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .check_enable  (check_enable),
    .scan_en       (scan_en),
    .send_valid    (send_valid),
    .send_op       (send_op),
    .send_tid      (send_tid),
    .send_epoch    (send_epoch),
    .send_reserve  (send_reserve),
    .stage_fresh   (stage_fresh),
    .stage_addr    (stage_addr),
    .stage_be      (stage_be),
    .stage_data    (stage_data),
    .sweep_send    (sweep_send),
    .credit_ok     (credit_ok),
    .open_room     (open_room),
    .slice_ready   (slice_ready),
    .req_credit    (req_credit),
    .sts_open_room (sts_open_room),
    .req_valid     (req_valid),
    .req_op        (req_op),
    .req_addr      (req_addr),
    .req_tid       (req_tid),
    .req_epoch     (req_epoch),
    .req_be        (req_be),
    .req_data      (req_data),
    .req_reserve   (req_reserve)
  );

  // commit sequencer
  ule_top_commit u_commit (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (logic_rst_n),
    .check_enable  (check_enable),
    .push          (commit_push),
    .push_tid      (commit_tid),
    .push_epoch    (commit_epoch),
    .push_abort    (commit_abort),
    .room          (commit_room),
    .tag_write     (tag_write),
    .tag_tid       (tag_tid),
    .tag_value     (tag_value),
    .cmt_valid     (cmt_valid),
    .cmt_tid       (cmt_tid),
    .cmt_status    (cmt_status),
    .credit_ok     (credit_ok),
    .sweep_send    (sweep_send),
    .hold          (hold),
    .departed      (departed),
    .release_valid (release_valid),
    .release_tid   (release_tid),
    .table_write   (sequencer_write),
    .table_tid     (sequencer_tid),
    .table_epoch   (sequencer_epoch),
    .own_room      (sequencer_room),
    .own_push      (sequencer_push),
    .own_kind      (sequencer_kind),
    .own_tid       (sequencer_push_tid),
    .own_tag       (sequencer_tag)
  );

  // responses
  ule_top_egress u_egress (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .check_enable   (check_enable),
    .scan_en        (scan_en),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_tid        (rsp_tid),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .rsp_credit     (rsp_credit),
    .sequencer_push (sequencer_push),
    .sequencer_kind (sequencer_kind),
    .sequencer_tid  (sequencer_push_tid),
    .sequencer_tag  (sequencer_tag),
    .sequencer_room (sequencer_room),
    .departed       (departed),
    .decide_push    (decide_push),
    .decide_kind    (decide_kind),
    .decide_tid     (decide_push_tid),
    .decide_data    (decide_data),
    .decide_room    (decide_room),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_kind  (host_rsp_kind),
    .host_rsp_tid   (host_rsp_tid),
    .host_rsp_data  (host_rsp_data)
  );

  // registers
  ule_top_apb u_apb (
    .apb_pclk     (apb_pclk),
    .apb_rst_n    (apb_rst_n),
    .core_rst_n   (crossing_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr[11:2]),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .request      (apb_request),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_write (access_write),
    .acknowledge  (apb_acknowledge),
    .core_rdata   (core_rdata),
    .core_error   (core_error)
  );

  ule_top_regs u_regs (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .request            (apb_request),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_write       (access_write),
    .acknowledge        (apb_acknowledge),
    .read_data          (core_rdata),
    .error              (core_error),
    .table_ready        (table_ready),
    .slice_ready        (slice_ready),
    .refused_open       (refused_open),
    .refused_commit     (refused_commit),
    .cfg_enable         (cfg_enable),
    .cfg_run            (cfg_run),
    .cfg_ring_base      (cfg_ring_base),
    .cfg_ring_size      (cfg_ring_size),
    .cfg_ring_tail      (cfg_ring_tail),
    .sts_ring_head      (sts_ring_head),
    .sts_ring_full      (sts_ring_full),
    .sts_open_room      (sts_open_room),
    .sts_overflow_count (sts_overflow_count),
    .sts_conflict_count (sts_conflict_count),
    .sts_entries        (sts_entries[0])
  );

  // slices
  ule_slice u_slice0 (
    .clk                (clk),
    .rst_n              (slice_rst_n[0]),
    .req_valid          (req_valid[0]),
    .req_op             (req_op),
    .req_addr           (req_addr),
    .req_tid            (req_tid),
    .req_epoch          (req_epoch),
    .req_be             (req_be),
    .req_data           (req_data),
    .req_reserve        (req_reserve),
    .req_credit         (req_credit[0]),
    .rsp_valid          (rsp_valid[0]),
    .rsp_error          (rsp_error[0]),
    .rsp_tid            (rsp_tid[0]),
    .rsp_data           (rsp_data[0]),
    .rsp_last           (rsp_last[0]),
    .rsp_credit         (rsp_credit[0]),
    .cmt_valid          (cmt_valid[0]),
    .cmt_tid            (cmt_tid[0]),
    .cmt_status         (cmt_status[0]),
    .cfg_enable         (cfg_enable),
    .cfg_run            (cfg_run),
    .cfg_ring_base      (cfg_ring_base[0]),
    .cfg_ring_size      (cfg_ring_size[0]),
    .cfg_ring_tail      (cfg_ring_tail[0]),
    .sts_ring_head      (sts_ring_head[0]),
    .sts_ring_full      (sts_ring_full[0]),
    .sts_open_room      (sts_open_room[0]),
    .sts_overflow_count (sts_overflow_count[0]),
    .sts_conflict_count (sts_conflict_count[0]),
    .sts_entries        (sts_entries[0]),
    .dram_req_valid     (dram0_req_valid),
    .dram_req_ready     (dram0_req_ready),
    .dram_req_op        (dram0_req_op),
    .dram_req_addr      (dram0_req_addr),
    .dram_req_tag       (dram0_req_tag),
    .dram_req_data      (dram0_req_data),
    .dram_req_strb      (dram0_req_strb),
    .dram_req_last      (dram0_req_last),
    .dram_rd_valid      (dram0_rd_valid),
    .dram_rd_tag        (dram0_rd_tag),
    .dram_rd_data       (dram0_rd_data),
    .dram_rd_last       (dram0_rd_last),
    .dram_ack_valid     (dram0_ack_valid),
    .dram_ack_tag       (dram0_ack_tag),
    .dram_init_done     (dram0_init_done),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0])
  );

  ule_slice u_slice1 (
    .clk                (clk),
    .rst_n              (slice_rst_n[1]),
    .req_valid          (req_valid[1]),
    .req_op             (req_op),
    .req_addr           (req_addr),
    .req_tid            (req_tid),
    .req_epoch          (req_epoch),
    .req_be             (req_be),
    .req_data           (req_data),
    .req_reserve        (req_reserve),
    .req_credit         (req_credit[1]),
    .rsp_valid          (rsp_valid[1]),
    .rsp_error          (rsp_error[1]),
    .rsp_tid            (rsp_tid[1]),
    .rsp_data           (rsp_data[1]),
    .rsp_last           (rsp_last[1]),
    .rsp_credit         (rsp_credit[1]),
    .cmt_valid          (cmt_valid[1]),
    .cmt_tid            (cmt_tid[1]),
    .cmt_status         (cmt_status[1]),
    .cfg_enable         (cfg_enable),
    .cfg_run            (cfg_run),
    .cfg_ring_base      (cfg_ring_base[1]),
    .cfg_ring_size      (cfg_ring_size[1]),
    .cfg_ring_tail      (cfg_ring_tail[1]),
    .sts_ring_head      (sts_ring_head[1]),
    .sts_ring_full      (sts_ring_full[1]),
    .sts_open_room      (sts_open_room[1]),
    .sts_overflow_count (sts_overflow_count[1]),
    .sts_conflict_count (sts_conflict_count[1]),
    .sts_entries        (sts_entries[1]),
    .dram_req_valid     (dram1_req_valid),
    .dram_req_ready     (dram1_req_ready),
    .dram_req_op        (dram1_req_op),
    .dram_req_addr      (dram1_req_addr),
    .dram_req_tag       (dram1_req_tag),
    .dram_req_data      (dram1_req_data),
    .dram_req_strb      (dram1_req_strb),
    .dram_req_last      (dram1_req_last),
    .dram_rd_valid      (dram1_rd_valid),
    .dram_rd_tag        (dram1_rd_tag),
    .dram_rd_data       (dram1_rd_data),
    .dram_rd_last       (dram1_rd_last),
    .dram_ack_valid     (dram1_ack_valid),
    .dram_ack_tag       (dram1_ack_tag),
    .dram_init_done     (dram1_init_done),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8])
  );

  ule_slice u_slice2 (
    .clk                (clk),
    .rst_n              (slice_rst_n[2]),
    .req_valid          (req_valid[2]),
    .req_op             (req_op),
    .req_addr           (req_addr),
    .req_tid            (req_tid),
    .req_epoch          (req_epoch),
    .req_be             (req_be),
    .req_data           (req_data),
    .req_reserve        (req_reserve),
    .req_credit         (req_credit[2]),
    .rsp_valid          (rsp_valid[2]),
    .rsp_error          (rsp_error[2]),
    .rsp_tid            (rsp_tid[2]),
    .rsp_data           (rsp_data[2]),
    .rsp_last           (rsp_last[2]),
    .rsp_credit         (rsp_credit[2]),
    .cmt_valid          (cmt_valid[2]),
    .cmt_tid            (cmt_tid[2]),
    .cmt_status         (cmt_status[2]),
    .cfg_enable         (cfg_enable),
    .cfg_run            (cfg_run),
    .cfg_ring_base      (cfg_ring_base[2]),
    .cfg_ring_size      (cfg_ring_size[2]),
    .cfg_ring_tail      (cfg_ring_tail[2]),
    .sts_ring_head      (sts_ring_head[2]),
    .sts_ring_full      (sts_ring_full[2]),
    .sts_open_room      (sts_open_room[2]),
    .sts_overflow_count (sts_overflow_count[2]),
    .sts_conflict_count (sts_conflict_count[2]),
    .sts_entries        (sts_entries[2]),
    .dram_req_valid     (dram2_req_valid),
    .dram_req_ready     (dram2_req_ready),
    .dram_req_op        (dram2_req_op),
    .dram_req_addr      (dram2_req_addr),
    .dram_req_tag       (dram2_req_tag),
    .dram_req_data      (dram2_req_data),
    .dram_req_strb      (dram2_req_strb),
    .dram_req_last      (dram2_req_last),
    .dram_rd_valid      (dram2_rd_valid),
    .dram_rd_tag        (dram2_rd_tag),
    .dram_rd_data       (dram2_rd_data),
    .dram_rd_last       (dram2_rd_last),
    .dram_ack_valid     (dram2_ack_valid),
    .dram_ack_tag       (dram2_ack_tag),
    .dram_init_done     (dram2_init_done),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16])
  );

  ule_slice u_slice3 (
    .clk                (clk),
    .rst_n              (slice_rst_n[3]),
    .req_valid          (req_valid[3]),
    .req_op             (req_op),
    .req_addr           (req_addr),
    .req_tid            (req_tid),
    .req_epoch          (req_epoch),
    .req_be             (req_be),
    .req_data           (req_data),
    .req_reserve        (req_reserve),
    .req_credit         (req_credit[3]),
    .rsp_valid          (rsp_valid[3]),
    .rsp_error          (rsp_error[3]),
    .rsp_tid            (rsp_tid[3]),
    .rsp_data           (rsp_data[3]),
    .rsp_last           (rsp_last[3]),
    .rsp_credit         (rsp_credit[3]),
    .cmt_valid          (cmt_valid[3]),
    .cmt_tid            (cmt_tid[3]),
    .cmt_status         (cmt_status[3]),
    .cfg_enable         (cfg_enable),
    .cfg_run            (cfg_run),
    .cfg_ring_base      (cfg_ring_base[3]),
    .cfg_ring_size      (cfg_ring_size[3]),
    .cfg_ring_tail      (cfg_ring_tail[3]),
    .sts_ring_head      (sts_ring_head[3]),
    .sts_ring_full      (sts_ring_full[3]),
    .sts_open_room      (sts_open_room[3]),
    .sts_overflow_count (sts_overflow_count[3]),
    .sts_conflict_count (sts_conflict_count[3]),
    .sts_entries        (sts_entries[3]),
    .dram_req_valid     (dram3_req_valid),
    .dram_req_ready     (dram3_req_ready),
    .dram_req_op        (dram3_req_op),
    .dram_req_addr      (dram3_req_addr),
    .dram_req_tag       (dram3_req_tag),
    .dram_req_data      (dram3_req_data),
    .dram_req_strb      (dram3_req_strb),
    .dram_req_last      (dram3_req_last),
    .dram_rd_valid      (dram3_rd_valid),
    .dram_rd_tag        (dram3_rd_tag),
    .dram_rd_data       (dram3_rd_data),
    .dram_rd_last       (dram3_rd_last),
    .dram_ack_valid     (dram3_ack_valid),
    .dram_ack_tag       (dram3_ack_tag),
    .dram_init_done     (dram3_init_done),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24])
  );
  assign scan_out[39:32] = 8'd0;

endmodule
