module ule_arbiter
  import ule_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_enable,
  input  logic                  port_space,

  // commit markers
  input  logic                  marker_want,
  input  logic [TID_W-1:0]      marker_tid,
  input  logic [EPOCH_W-1:0]    marker_epoch,
  input  logic [1:0]            marker_group,
  output logic                  marker_issue,

  // first stores
  input  logic [SB_ENTRIES-1:0] record_ready,
  input  logic [SB_ENTRIES-1:0] data_ready,
  output logic                  record_start,
  output logic [4:0]            record_index,
  output logic                  data_free,
  output logic [4:0]            data_free_index,
  output logic [4:0]            entry_index,
  input  logic [ADDR_W-1:0]     entry_addr,
  input  logic [TID_W-1:0]      entry_tid,
  input  logic [EPOCH_W-1:0]    entry_epoch,
  input  logic [4:0]            entry_slot,
  input  logic [1:0]            entry_group,

  // issue queue
  input  logic                  queue_valid,
  input  logic [1:0]            queue_kind,
  input  logic [ADDR_W-1:0]     queue_addr,
  input  logic [TID_W-1:0]      queue_tid,
  input  logic [4:0]            queue_index,
  input  logic [1:0]            queue_group,
  output logic                  queue_pop,

  // tags
  input  logic                  host_tag_free,
  input  logic [1:0]            host_tag,
  output logic                  host_tag_take,
  output logic [TID_W-1:0]      host_tag_tid,
  input  logic                  data_tag_free,
  input  logic [5:0]            data_tag,
  output logic                  data_tag_take,
  output logic [1:0]            data_tag_group,

  // ring position and sequence number
  input  logic                  ring_ready,
  input  logic [RING_W-1:0]     record_offset,
  input  logic [RING_W-1:0]     marker_offset,
  input  logic [SEQ_W-1:0]      sequence_number,

  // hold slot of a data write, released with its last beat
  output logic                  slot_release,
  output logic [4:0]            slot_release_index,

  // buffer reads
  output logic                  hold_read,
  output logic [5:0]            hold_read_row,
  output logic                  stage_read,
  output logic [5:0]            stage_read_row,

  // beat issued, and its descriptor one cycle later
  output logic                  beat_issue,
  output logic                  beat_valid,
  output logic [1:0]            beat_kind,
  output logic                  beat_op,
  output logic                  beat_last,
  output logic                  beat_high,
  output logic [DRAM_TAG_W-1:0] beat_tag,
  output logic [RING_W-1:0]     beat_offset,
  output logic [ADDR_W-1:0]     beat_line,
  output logic [4:0]            beat_slot,
  output logic                  beat_marker,
  output logic [TID_W-1:0]      beat_tid,
  output logic [EPOCH_W-1:0]    beat_epoch,
  output logic [SEQ_W-1:0]      beat_sequence
);

  // issue queue kinds
  localparam logic [1:0] QUEUE_HOST_READ = 2'd0;
  localparam logic [1:0] QUEUE_OLD_READ = 2'd1;
  localparam logic [1:0] QUEUE_DATA_WRITE = 2'd2;

  // beat kinds
  localparam logic [1:0] BEAT_READ = 2'd0;
  localparam logic [1:0] BEAT_HOLD = 2'd1;
  localparam logic [1:0] BEAT_STAGE = 2'd2;
  localparam logic [1:0] BEAT_HEADER = 2'd3;

  // tag ranges
  localparam logic [1:0] TAG_ENTRY = 2'b00;
  localparam logic [4:0] TAG_HOST = 5'b01000;
  localparam logic [4:0] TAG_MARKER = 5'b01010;
  localparam logic       TAG_DATA = 1'b1;

  // request in progress
  logic                  more_valid;
  logic                  more_record;
  logic [1:0]            more_beat;
  logic [DRAM_TAG_W-1:0] more_tag;
  logic [RING_W-1:0]     more_offset;
  logic [ADDR_W-1:0]     more_line;
  logic [4:0]            more_slot;
  logic [4:0]            more_entry;
  logic [TID_W-1:0]      more_tid;
  logic [EPOCH_W-1:0]    more_epoch;
  logic [SEQ_W-1:0]      more_sequence;

  logic       idle;
  logic       want_marker;
  logic       want_data;
  logic       want_record;
  logic       want_queue;
  logic       want_old_read;
  logic       grant_marker;
  logic       grant_data;
  logic       grant_record;
  logic       grant_queue;
  logic [4:0] data_index;
  logic       queue_write;

  // next beat
  logic [1:0]            next_kind;
  logic                  next_op;
  logic                  next_last;
  logic                  next_high;
  logic [DRAM_TAG_W-1:0] next_tag;
  logic [RING_W-1:0]     next_offset;
  logic [ADDR_W-1:0]     next_line;
  logic [4:0]            next_slot;
  logic [4:0]            next_entry;
  logic                  next_marker;
  logic [TID_W-1:0]      next_tid;
  logic [EPOCH_W-1:0]    next_epoch;
  logic [SEQ_W-1:0]      next_sequence;

  // lowest ready entries
  always_comb begin
    data_index = '0;
    for (int e = SB_ENTRIES - 1; e >= 0; e--) begin
      if (data_ready[e]) begin
        data_index = 5'(e);
      end
    end
  end

  always_comb begin
    record_index = '0;
    for (int e = SB_ENTRIES - 1; e >= 0; e--) begin
      if (record_ready[e]) begin
        record_index = 5'(e);
      end
    end
  end

  // markers, then old-line reads, first-store data writes, records and the rest of the queue
  // A wait for the port adds to a first store's entry lifetime whichever request it meets,
  // so the shortest request goes first: a read of one beat, a data write of two, a record of three.
  assign idle = !more_valid && port_space;
  assign want_marker = marker_want && ring_ready;
  assign want_data = (|data_ready) && data_tag_free;
  assign want_record = (|record_ready) && ring_ready;
  assign queue_write = queue_kind == QUEUE_DATA_WRITE;
  assign want_queue = queue_valid && (queue_kind == QUEUE_HOST_READ ? host_tag_free : (queue_write ? data_tag_free : 1'b1));

  assign want_old_read = queue_valid && queue_kind == QUEUE_OLD_READ;
  assign grant_marker = idle && want_marker;
  assign grant_data = idle && !want_marker && !want_old_read && want_data;
  assign grant_record = idle && !want_marker && !want_old_read && !want_data && want_record;
  assign grant_queue = idle && !want_marker && (want_old_read || (!want_data && !want_record && want_queue));

  assign entry_index = want_data ? data_index : record_index;

  assign marker_issue = grant_marker;
  assign record_start = grant_record;
  assign queue_pop = grant_queue;
  assign host_tag_take = grant_queue && queue_kind == QUEUE_HOST_READ;
  assign host_tag_tid = queue_tid;
  assign data_tag_take = grant_data || (grant_queue && queue_write);
  assign data_tag_group = grant_data ? entry_group : queue_group;

  always_comb begin
    next_kind = BEAT_READ;
    next_op = DRAM_READ;
    next_last = 1'b1;
    next_high = 1'b0;
    next_tag = '0;
    next_offset = '0;
    next_line = '0;
    next_slot = '0;
    next_entry = '0;
    next_marker = 1'b0;
    next_tid = '0;
    next_epoch = '0;
    next_sequence = '0;
    if (more_valid) begin
      next_high = more_beat[0];
      next_tag = more_tag;
      next_line = more_line;
      next_slot = more_slot;
      next_entry = more_entry;
      next_op = DRAM_WRITE;
      if (more_record) begin
        next_kind = (more_beat == 2'd2) ? BEAT_HEADER : BEAT_STAGE;
        next_last = more_beat == 2'd2;
        next_offset = more_offset;
        next_tid = more_tid;
        next_epoch = more_epoch;
        next_sequence = more_sequence;
      end else begin
        next_kind = BEAT_HOLD;
      end
    end else if (grant_marker) begin
      next_kind = BEAT_HEADER;
      next_op = DRAM_WRITE;
      next_tag = {TAG_MARKER, marker_group};
      next_offset = marker_offset;
      next_marker = 1'b1;
      next_tid = marker_tid;
      next_epoch = marker_epoch;
      next_sequence = sequence_number;
    end else if (grant_data) begin
      next_kind = BEAT_HOLD;
      next_op = DRAM_WRITE;
      next_last = 1'b0;
      next_tag = {TAG_DATA, data_tag};
      next_line = entry_addr;
      next_slot = entry_slot;
      next_entry = data_index;
    end else if (grant_record) begin
      next_kind = BEAT_STAGE;
      next_op = DRAM_WRITE;
      next_last = 1'b0;
      next_tag = {TAG_ENTRY, record_index};
      next_offset = record_offset;
      next_line = entry_addr;
      next_entry = record_index;
      next_tid = entry_tid;
      next_epoch = entry_epoch;
      next_sequence = sequence_number;
    end else if (grant_queue) begin
      next_line = queue_addr;
      if (queue_kind == QUEUE_HOST_READ) begin
        next_tag = {TAG_HOST, host_tag};
      end else if (queue_kind == QUEUE_OLD_READ) begin
        next_tag = {TAG_ENTRY, queue_index};
      end else begin
        next_kind = BEAT_HOLD;
        next_op = DRAM_WRITE;
        next_last = 1'b0;
        next_tag = {TAG_DATA, data_tag};
        next_slot = queue_index;
      end
    end
  end

  assign beat_issue = (more_valid && port_space) || grant_marker || grant_data || grant_record || grant_queue;

  // buffer reads for the beat
  assign hold_read = beat_issue && next_kind == BEAT_HOLD;
  assign hold_read_row = {next_slot, next_high};
  assign stage_read = beat_issue && next_kind == BEAT_STAGE;
  assign stage_read_row = {next_entry, next_high};

  // the last beat of a data write frees its slot
  assign slot_release = more_valid && port_space && !more_record;
  assign slot_release_index = more_slot;

  // A first store's entry is free once its data write starts, because the second beat
  // needs only the request registers and the hold slot.
  assign data_free = grant_data;
  assign data_free_index = data_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      more_valid <= 1'b0;
      more_record <= 1'b0;
      more_beat <= '0;
    end else begin
      if (more_valid && port_space) begin
        more_beat <= more_beat + 2'd1;
        if (!more_record || more_beat == 2'd2) begin
          more_valid <= 1'b0;
        end
      end else if (grant_data || grant_record || (grant_queue && queue_write)) begin
        more_valid <= 1'b1;
        more_record <= grant_record;
        more_beat <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!more_valid) begin
      more_tag <= next_tag;
      more_offset <= next_offset;
      more_line <= next_line;
      more_slot <= next_slot;
      more_entry <= next_entry;
      more_tid <= next_tid;
      more_epoch <= next_epoch;
      more_sequence <= next_sequence;
    end
  end

  // descriptor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_issue) begin
      beat_kind <= next_kind;
      beat_op <= next_op;
      beat_last <= next_last;
      beat_high <= next_high;
      beat_tag <= next_tag;
      beat_offset <= next_offset;
      beat_line <= next_line;
      beat_slot <= next_slot;
      beat_marker <= next_marker;
      beat_tid <= next_tid;
      beat_epoch <= next_epoch;
      beat_sequence <= next_sequence;
    end
  end

  assert property (@(posedge clk) disable iff (!check_enable) $onehot0({grant_marker, grant_data, grant_record, grant_queue}));

endmodule
