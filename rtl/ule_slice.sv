module ule_slice
  import ule_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // scan, stitched after synthesis
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]             scan_out,

  // spine request
  input  logic                   req_valid,
  input  logic [2:0]             req_op,
  input  logic [ADDR_W-1:0]      req_addr,
  input  logic [TID_W-1:0]       req_tid,
  input  logic [EPOCH_W-1:0]     req_epoch,
  input  logic [63:0]            req_be,
  input  logic [LINE_W-1:0]      req_data,
  input  logic                   req_reserve,
  output logic                   req_credit,

  // spine response
  output logic                   rsp_valid,
  output logic                   rsp_error,
  output logic [TID_W-1:0]       rsp_tid,
  output logic [BEAT_W-1:0]      rsp_data,
  output logic                   rsp_last,
  input  logic                   rsp_credit,

  // commit report
  output logic                   cmt_valid,
  output logic [TID_W-1:0]       cmt_tid,
  output logic [1:0]             cmt_status,

  // configuration and status
  input  logic                   cfg_enable,
  input  logic [RUN_W-1:0]       cfg_run,
  input  logic [BEAT_ADDR_W-1:0] cfg_ring_base,
  input  logic [RING_W-1:0]      cfg_ring_size,
  input  logic [RING_W-1:0]      cfg_ring_tail,
  output logic [RING_W-1:0]      sts_ring_head,
  output logic                   sts_ring_full,
  output logic                   sts_open_room,
  output logic [COUNT_W-1:0]     sts_overflow_count,
  output logic [COUNT_W-1:0]     sts_conflict_count,
  output logic [5:0]             sts_entries,

  // DRAM controller
  output logic                   dram_req_valid,
  input  logic                   dram_req_ready,
  output logic                   dram_req_op,
  output logic [BEAT_ADDR_W-1:0] dram_req_addr,
  output logic [DRAM_TAG_W-1:0]  dram_req_tag,
  output logic [BEAT_W-1:0]      dram_req_data,
  output logic [31:0]            dram_req_strb,
  output logic                   dram_req_last,
  input  logic                   dram_rd_valid,
  input  logic [DRAM_TAG_W-1:0]  dram_rd_tag,
  input  logic [BEAT_W-1:0]      dram_rd_data,
  input  logic                   dram_rd_last,
  input  logic                   dram_ack_valid,
  input  logic [DRAM_TAG_W-1:0]  dram_ack_tag,
  input  logic                   dram_init_done
);

  localparam int STAGE_ROW_W = $clog2(STAGE_ROWS);

  // configuration and spine inputs, registered at the pins
  logic                   reset_n;
  logic                   check_enable;
  logic                   enable;
  logic [RUN_W-1:0]       run;
  logic [BEAT_ADDR_W-1:0] ring_base;
  logic [RING_W-1:0]      ring_size;
  logic [RING_W-1:0]      ring_tail;
  logic [BEAT_ADDR_W-1:0] ring_base_last;
  logic [RING_W-1:0]      ring_size_last;
  logic                   ring_moved;
  logic                   reserve;
  logic                   egress_credit;
  logic                   init_done;

  // input buffer head
  logic               head_valid;
  logic [2:0]         head_op;
  logic [ADDR_W-1:0]  head_addr;
  logic [TID_W-1:0]   head_tid;
  logic [EPOCH_W-1:0] head_epoch;
  logic [63:0]        head_be;
  logic [LINE_W-1:0]  head_data;
  logic               pop;
  logic               grant_initial;

  // filter
  logic       filter_lookup;
  logic       filter_update;
  logic       filter_insert;
  logic       filter_sweep;
  logic [7:0] sweep_set;
  logic       filter_hit;

  // scoreboard
  logic                  sb_compare;
  logic                  sb_deciding;
  logic                  head_is_write;
  logic                  sb_match;
  logic [4:0]            sb_match_index;
  logic                  sb_match_same_tid;
  logic                  sb_match_locked;
  logic [4:0]            sb_match_slot;
  logic                  sb_free_any;
  logic [4:0]            sb_free_index;
  logic                  sb_alloc;
  logic                  sb_merge_start;
  logic                  sb_merge_end;
  logic [4:0]            sb_merge_index;
  logic                  sb_park;
  logic [SB_ENTRIES-1:0] record_ready;
  logic [SB_ENTRIES-1:0] data_ready;
  logic [1:0]            record_ack_group;
  logic [4:0]            entry_index;
  logic [ADDR_W-1:0]     entry_addr;
  logic [TID_W-1:0]      entry_tid;
  logic [EPOCH_W-1:0]    entry_epoch;
  logic [4:0]            entry_slot;
  logic [1:0]            entry_group;

  // hold buffer
  logic              hold_free_any;
  logic [4:0]        hold_free_index;
  logic              hold_alloc;
  logic [4:0]        head_slot;
  logic              hold_release;
  logic              hold_write;
  logic [4:0]        hold_write_slot;
  logic              hold_write_high;
  logic              hold_write_masked;
  logic              hold_merge_strobes;
  logic [4:0]        hold_merge_slot;
  logic              hold_read;
  logic [5:0]        hold_read_row;
  logic [BEAT_W-1:0] hold_data;
  logic [4:0]        strobe_slot;
  logic [63:0]       strobes;

  // issue queue and read wait buffer
  logic              queue_space;
  logic              queue_push;
  logic              decision_push;
  logic [1:0]        decision_kind;
  logic [1:0]        queue_push_kind;
  logic [ADDR_W-1:0] queue_push_addr;
  logic [TID_W-1:0]  queue_push_tid;
  logic [4:0]        queue_push_index;
  logic              queue_valid;
  logic [1:0]        queue_kind;
  logic [ADDR_W-1:0] queue_addr;
  logic [TID_W-1:0]  queue_tid;
  logic [4:0]        queue_index;
  logic [1:0]        queue_group;
  logic              queue_pop;
  logic              wait_full;
  logic              wait_ready;
  logic              wait_push;
  logic              wait_pop;
  logic [TID_W-1:0]  wait_tid;
  logic [ADDR_W-1:0] wait_addr;

  // ring and commit groups
  logic               ring_room;
  logic               ring_ready;
  logic               ring_admit_record;
  logic               ring_admit_marker;
  logic               ring_release;
  logic [RING_W-1:0]  record_offset;
  logic [RING_W-1:0]  marker_offset;
  logic [SEQ_W-1:0]   sequence_number;
  logic               group_free;
  logic [1:0]         open_group;
  logic               count_one;
  logic               count_two;
  logic               close;
  logic [1:0]         close_status;
  logic               marker_want;
  logic [TID_W-1:0]   marker_tid;
  logic [EPOCH_W-1:0] marker_epoch;
  logic [1:0]         marker_group;
  logic               marker_issue;

  // arbiter and beats
  logic                   port_space;
  logic                   record_start;
  logic [4:0]             record_index;
  logic                   data_free;
  logic [4:0]             data_free_index;
  logic                   host_tag_free;
  logic [1:0]             host_tag;
  logic                   host_tag_take;
  logic [TID_W-1:0]       host_tag_tid;
  logic                   data_tag_free;
  logic [5:0]             data_tag;
  logic                   data_tag_take;
  logic [1:0]             data_tag_group;
  logic                   slot_release;
  logic [4:0]             slot_release_index;
  logic                   stage_read;
  logic [STAGE_ROW_W-1:0] stage_read_row;
  logic [BEAT_W-1:0]      stage_data;
  logic                   beat_issue;
  logic                   beat_valid;
  logic [1:0]             beat_kind;
  logic                   beat_op;
  logic                   beat_last;
  logic                   beat_high;
  logic [DRAM_TAG_W-1:0]  beat_tag;
  logic [RING_W-1:0]      beat_offset;
  logic [ADDR_W-1:0]      beat_line;
  logic [4:0]             beat_slot;
  logic                   beat_marker;
  logic [TID_W-1:0]       beat_tid;
  logic [EPOCH_W-1:0]     beat_epoch;
  logic [SEQ_W-1:0]       beat_sequence;
  logic                   push;
  logic                   push_op;
  logic [BEAT_ADDR_W-1:0] push_addr;
  logic [DRAM_TAG_W-1:0]  push_tag;
  logic [BEAT_W-1:0]      push_data;
  logic [31:0]            push_strb;
  logic                   push_last;

  // responses and acknowledgements
  logic                   stage_write;
  logic [STAGE_ROW_W-1:0] stage_write_row;
  logic [BEAT_W-1:0]      stage_write_data;
  logic                   line_done;
  logic [4:0]             line_index;
  logic                   record_ack;
  logic [4:0]             record_ack_index;
  logic                   data_ack;
  logic [5:0]             data_ack_tag;
  logic                   marker_ack;
  logic [1:0]             marker_ack_group;
  logic [SB_ENTRIES-1:0]  record_persist;
  logic                   marker_persist;
  logic [1:0]             marker_persist_group;
  logic                   error_busy;
  logic                   error_push;

  assign scan_out = '0;
  assign sts_entries = 6'(SB_ENTRIES);

  // The reset comes from the top's pipelined tree and is registered once more here,
  // so that its fanout inside the slice starts from a flop instead of the spine pin.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Assertions wait until the state they read has been reset. At power-up every
  // register may hold anything, the reset pin included when the top's tree drives
  // it, so a simulation-only flag that starts at 0 records the first reset seen.
  // Only the assertions read it, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign check_enable = rst_n && reset_n && reset_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      run <= '0;
      ring_base <= '0;
      ring_size <= '0;
      ring_tail <= '0;
      ring_base_last <= '0;
      ring_size_last <= '0;
      reserve <= 1'b0;
      egress_credit <= 1'b0;
      init_done <= 1'b0;
    end else begin
      enable <= cfg_enable;
      run <= cfg_run;
      ring_base <= cfg_ring_base;
      ring_size <= cfg_ring_size;
      ring_tail <= cfg_ring_tail;
      ring_base_last <= ring_base;
      ring_size_last <= ring_size;
      reserve <= req_reserve;
      egress_credit <= rsp_credit;
      init_done <= dram_init_done;
    end
  end

  // a new base or size moves the head back to the ring's first beat
  assign ring_moved = ring_base != ring_base_last || ring_size != ring_size_last;

  ule_slice_input u_input (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_op        (req_op),
    .req_addr      (req_addr),
    .req_tid       (req_tid),
    .req_epoch     (req_epoch),
    .req_be        (req_be),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .grant_initial (grant_initial),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_addr     (head_addr),
    .head_tid      (head_tid),
    .head_epoch    (head_epoch),
    .head_be       (head_be),
    .head_data     (head_data)
  );

  ule_slice_control u_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .check_enable       (check_enable),
    .cfg_enable         (enable),
    .init_done          (init_done),
    .egress_credit      (egress_credit),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_tid           (head_tid),
    .pop                (pop),
    .grant_initial      (grant_initial),
    .filter_lookup      (filter_lookup),
    .filter_update      (filter_update),
    .filter_insert      (filter_insert),
    .filter_sweep       (filter_sweep),
    .sweep_set          (sweep_set),
    .filter_hit         (filter_hit),
    .sb_compare         (sb_compare),
    .sb_deciding        (sb_deciding),
    .head_is_write      (head_is_write),
    .sb_match           (sb_match),
    .sb_match_index     (sb_match_index),
    .sb_match_same_tid  (sb_match_same_tid),
    .sb_match_locked    (sb_match_locked),
    .sb_match_slot      (sb_match_slot),
    .sb_free_any        (sb_free_any),
    .sb_alloc           (sb_alloc),
    .sb_merge_start     (sb_merge_start),
    .sb_merge_end       (sb_merge_end),
    .sb_merge_index     (sb_merge_index),
    .sb_park            (sb_park),
    .hold_free_any      (hold_free_any),
    .hold_free_index    (hold_free_index),
    .hold_alloc         (hold_alloc),
    .head_slot          (head_slot),
    .hold_release       (hold_release),
    .hold_write         (hold_write),
    .hold_write_slot    (hold_write_slot),
    .hold_write_high    (hold_write_high),
    .hold_write_masked  (hold_write_masked),
    .hold_merge_strobes (hold_merge_strobes),
    .hold_merge_slot    (hold_merge_slot),
    .queue_space        (queue_space),
    .queue_push         (decision_push),
    .queue_kind         (decision_kind),
    .wait_full          (wait_full),
    .wait_ready         (wait_ready),
    .wait_push          (wait_push),
    .ring_room          (ring_room),
    .ring_admit_record  (ring_admit_record),
    .ring_admit_marker  (ring_admit_marker),
    .ring_release       (ring_release),
    .group_free         (group_free),
    .count_one          (count_one),
    .count_two          (count_two),
    .close              (close),
    .close_status       (close_status),
    .error_busy         (error_busy),
    .error_push         (error_push),
    .sts_overflow_count (sts_overflow_count),
    .sts_conflict_count (sts_conflict_count)
  );

  ule_filter u_filter (
    .clk        (clk),
    .scan_en    (scan_en),
    .lookup     (filter_lookup),
    .update     (filter_update),
    .insert     (filter_insert),
    .sweep      (filter_sweep),
    .sweep_set  (sweep_set),
    .head_addr  (head_addr[ADDR_W-1:2]),
    .head_tid   (head_tid),
    .head_epoch (head_epoch),
    .hit        (filter_hit)
  );

  ule_scoreboard u_scoreboard (
    .clk              (clk),
    .rst_n            (reset_n),
    .check_enable     (check_enable),
    .scan_en          (scan_en),
    .compare          (sb_compare),
    .head_is_write    (head_is_write),
    .head_addr        (head_addr),
    .head_tid         (head_tid),
    .head_epoch       (head_epoch),
    .deciding         (sb_deciding),
    .match            (sb_match),
    .match_index      (sb_match_index),
    .match_same_tid   (sb_match_same_tid),
    .match_locked     (sb_match_locked),
    .match_slot       (sb_match_slot),
    .free_any         (sb_free_any),
    .free_index       (sb_free_index),
    .alloc            (sb_alloc),
    .alloc_slot       (head_slot),
    .alloc_group      (open_group),
    .merge_start      (sb_merge_start),
    .merge_end        (sb_merge_end),
    .merge_index      (sb_merge_index),
    .park             (sb_park),
    .line_done        (line_done),
    .line_index       (line_index),
    .record_ready     (record_ready),
    .record_start     (record_start),
    .record_index     (record_index),
    .record_ack_index (record_ack_index),
    .record_ack_group (record_ack_group),
    .record_persist   (record_persist),
    .data_ready       (data_ready),
    .data_free        (data_free),
    .data_free_index  (data_free_index),
    .read_index       (entry_index),
    .read_addr        (entry_addr),
    .read_tid         (entry_tid),
    .read_epoch       (entry_epoch),
    .read_slot        (entry_slot),
    .read_group       (entry_group)
  );

  ule_hold_buffer u_hold_buffer (
    .clk                (clk),
    .rst_n              (reset_n),
    .check_enable       (check_enable),
    .scan_en            (scan_en),
    .free_any           (hold_free_any),
    .free_index         (hold_free_index),
    .alloc              (hold_alloc),
    .release_head       (hold_release),
    .release_head_slot  (head_slot),
    .release_issue      (slot_release),
    .release_issue_slot (slot_release_index),
    .head_be            (head_be),
    .head_data          (head_data),
    .write              (hold_write),
    .write_slot         (hold_write_slot),
    .write_high         (hold_write_high),
    .write_masked       (hold_write_masked),
    .merge_strobes      (hold_merge_strobes),
    .merge_slot         (hold_merge_slot),
    .read               (hold_read),
    .read_row           (hold_read_row),
    .read_data          (hold_data),
    .strobe_slot        (strobe_slot),
    .strobes            (strobes)
  );

  // the issue queue takes decisions and released reads, never both in one cycle
  assign wait_pop = wait_ready && queue_space;
  assign queue_push = decision_push || wait_pop;
  assign queue_push_kind = wait_pop ? 2'd0 : decision_kind;
  assign queue_push_addr = wait_pop ? wait_addr : head_addr;
  assign queue_push_tid = wait_pop ? wait_tid : head_tid;
  assign queue_push_index = decision_kind == 2'd1 ? sb_free_index : head_slot;

  ule_issue_queue u_issue_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .check_enable (check_enable),
    .push         (queue_push),
    .push_kind    (queue_push_kind),
    .push_addr    (queue_push_addr),
    .push_tid     (queue_push_tid),
    .push_index   (queue_push_index),
    .push_group   (open_group),
    .space        (queue_space),
    .head_valid   (queue_valid),
    .head_kind    (queue_kind),
    .head_addr    (queue_addr),
    .head_tid     (queue_tid),
    .head_index   (queue_index),
    .head_group   (queue_group),
    .pop          (queue_pop)
  );

  ule_wait_buffer u_wait_buffer (
    .clk          (clk),
    .rst_n        (reset_n),
    .check_enable (check_enable),
    .push         (wait_push),
    .push_tid     (head_tid),
    .push_addr    (head_addr),
    .push_entry   (sb_match_index),
    .full         (wait_full),
    .free_event   (data_free),
    .free_index   (data_free_index),
    .ready        (wait_ready),
    .pop          (wait_pop),
    .pop_tid      (wait_tid),
    .pop_addr     (wait_addr)
  );

  ule_ring u_ring (
    .clk                  (clk),
    .rst_n                (reset_n),
    .check_enable         (check_enable),
    .cfg_enable           (enable),
    .cfg_ring_size        (ring_size),
    .cfg_ring_tail        (ring_tail),
    .cfg_ring_moved       (ring_moved),
    .reserve              (reserve),
    .release_reserve      (ring_release),
    .admit_record         (ring_admit_record),
    .admit_marker         (ring_admit_marker),
    .record_start         (record_start),
    .record_index         (record_index),
    .marker_start         (marker_issue),
    .marker_group         (marker_group),
    .ring_ready           (ring_ready),
    .record_offset        (record_offset),
    .marker_offset        (marker_offset),
    .sequence_number      (sequence_number),
    .record_ack           (record_ack),
    .record_ack_index     (record_ack_index),
    .marker_ack           (marker_ack),
    .marker_ack_group     (marker_ack_group),
    .record_persist       (record_persist),
    .marker_persist       (marker_persist),
    .marker_persist_group (marker_persist_group),
    .room_record          (ring_room),
    .sts_ring_head        (sts_ring_head),
    .sts_ring_full        (sts_ring_full),
    .sts_open_room        (sts_open_room)
  );

  ule_commit u_commit (
    .clk                  (clk),
    .rst_n                (reset_n),
    .check_enable         (check_enable),
    .count_one            (count_one),
    .count_two            (count_two),
    .open_group           (open_group),
    .group_free           (group_free),
    .close                (close),
    .close_tid            (head_tid),
    .close_epoch          (head_epoch),
    .close_status         (close_status),
    .record_ack           (record_ack),
    .record_ack_group     (record_ack_group),
    .data_ack             (data_ack),
    .data_ack_tag         (data_ack_tag),
    .marker_persist       (marker_persist),
    .marker_persist_group (marker_persist_group),
    .data_tag_free        (data_tag_free),
    .data_tag             (data_tag),
    .data_tag_take        (data_tag_take),
    .data_tag_group       (data_tag_group),
    .marker_want          (marker_want),
    .marker_tid           (marker_tid),
    .marker_epoch         (marker_epoch),
    .marker_group         (marker_group),
    .marker_issue         (marker_issue),
    .cmt_valid            (cmt_valid),
    .cmt_tid              (cmt_tid),
    .cmt_status           (cmt_status)
  );

  ule_arbiter u_arbiter (
    .clk                (clk),
    .rst_n              (reset_n),
    .check_enable       (check_enable),
    .port_space         (port_space),
    .marker_want        (marker_want),
    .marker_tid         (marker_tid),
    .marker_epoch       (marker_epoch),
    .marker_group       (marker_group),
    .marker_issue       (marker_issue),
    .record_ready       (record_ready),
    .data_ready         (data_ready),
    .record_start       (record_start),
    .record_index       (record_index),
    .data_free          (data_free),
    .data_free_index    (data_free_index),
    .entry_index        (entry_index),
    .entry_addr         (entry_addr),
    .entry_tid          (entry_tid),
    .entry_epoch        (entry_epoch),
    .entry_slot         (entry_slot),
    .entry_group        (entry_group),
    .queue_valid        (queue_valid),
    .queue_kind         (queue_kind),
    .queue_addr         (queue_addr),
    .queue_tid          (queue_tid),
    .queue_index        (queue_index),
    .queue_group        (queue_group),
    .queue_pop          (queue_pop),
    .host_tag_free      (host_tag_free),
    .host_tag           (host_tag),
    .host_tag_take      (host_tag_take),
    .host_tag_tid       (host_tag_tid),
    .data_tag_free      (data_tag_free),
    .data_tag           (data_tag),
    .data_tag_take      (data_tag_take),
    .data_tag_group     (data_tag_group),
    .ring_ready         (ring_ready),
    .record_offset      (record_offset),
    .marker_offset      (marker_offset),
    .sequence_number    (sequence_number),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .hold_read          (hold_read),
    .hold_read_row      (hold_read_row),
    .stage_read         (stage_read),
    .stage_read_row     (stage_read_row),
    .beat_issue         (beat_issue),
    .beat_valid         (beat_valid),
    .beat_kind          (beat_kind),
    .beat_op            (beat_op),
    .beat_last          (beat_last),
    .beat_high          (beat_high),
    .beat_tag           (beat_tag),
    .beat_offset        (beat_offset),
    .beat_line          (beat_line),
    .beat_slot          (beat_slot),
    .beat_marker        (beat_marker),
    .beat_tid           (beat_tid),
    .beat_epoch         (beat_epoch),
    .beat_sequence      (beat_sequence)
  );

  // log staging buffer: two rows for each entry
  ule_ram_buffer u_stage_buffer (
    .clk          (clk),
    .rst_n        (reset_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .write_enable (stage_write),
    .write_row    (stage_write_row),
    .write_data   (stage_write_data),
    .write_mask   ('1),
    .read_enable  (stage_read),
    .read_row     (stage_read_row),
    .read_data    (stage_data)
  );

  ule_formatter u_formatter (
    .clk           (clk),
    .rst_n         (reset_n),
    .cfg_ring_base (ring_base),
    .cfg_run       (run),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_op       (beat_op),
    .beat_last     (beat_last),
    .beat_high     (beat_high),
    .beat_tag      (beat_tag),
    .beat_offset   (beat_offset),
    .beat_line     (beat_line),
    .beat_slot     (beat_slot),
    .beat_marker   (beat_marker),
    .beat_tid      (beat_tid),
    .beat_epoch    (beat_epoch),
    .beat_sequence (beat_sequence),
    .strobe_slot   (strobe_slot),
    .strobes       (strobes),
    .hold_data     (hold_data),
    .stage_data    (stage_data),
    .push          (push),
    .push_op       (push_op),
    .push_addr     (push_addr),
    .push_tag      (push_tag),
    .push_data     (push_data),
    .push_strb     (push_strb),
    .push_last     (push_last)
  );

  ule_slice_port u_port (
    .clk            (clk),
    .rst_n          (reset_n),
    .check_enable   (check_enable),
    .beat_issue     (beat_issue),
    .space          (port_space),
    .push           (push),
    .push_op        (push_op),
    .push_addr      (push_addr),
    .push_tag       (push_tag),
    .push_data      (push_data),
    .push_strb      (push_strb),
    .push_last      (push_last),
    .dram_req_valid (dram_req_valid),
    .dram_req_ready (dram_req_ready),
    .dram_req_op    (dram_req_op),
    .dram_req_addr  (dram_req_addr),
    .dram_req_tag   (dram_req_tag),
    .dram_req_data  (dram_req_data),
    .dram_req_strb  (dram_req_strb),
    .dram_req_last  (dram_req_last)
  );

  ule_slice_response u_response (
    .clk              (clk),
    .rst_n            (reset_n),
    .check_enable     (check_enable),
    .scan_en          (scan_en),
    .dram_rd_valid    (dram_rd_valid),
    .dram_rd_tag      (dram_rd_tag),
    .dram_rd_data     (dram_rd_data),
    .dram_rd_last     (dram_rd_last),
    .dram_ack_valid   (dram_ack_valid),
    .dram_ack_tag     (dram_ack_tag),
    .stage_write      (stage_write),
    .stage_write_row  (stage_write_row),
    .stage_write_data (stage_write_data),
    .line_done        (line_done),
    .line_index       (line_index),
    .record_ack       (record_ack),
    .record_ack_index (record_ack_index),
    .data_ack         (data_ack),
    .data_ack_tag     (data_ack_tag),
    .marker_ack       (marker_ack),
    .marker_ack_group (marker_ack_group),
    .host_tag_free    (host_tag_free),
    .host_tag         (host_tag),
    .host_tag_take    (host_tag_take),
    .host_tag_tid     (host_tag_tid),
    .error_push       (error_push),
    .error_addr       (head_addr),
    .error_tid        (head_tid),
    .error_busy       (error_busy),
    .rsp_valid        (rsp_valid),
    .rsp_error        (rsp_error),
    .rsp_tid          (rsp_tid),
    .rsp_data         (rsp_data),
    .rsp_last         (rsp_last)
  );

endmodule
