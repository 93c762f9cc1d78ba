module ule_formatter
  import ule_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BEAT_ADDR_W-1:0] cfg_ring_base,
  input  logic [RUN_W-1:0]       cfg_run,

  // descriptor of the beat whose buffer read is under way
  input  logic                   beat_valid,
  input  logic [1:0]             beat_kind,
  input  logic                   beat_op,
  input  logic                   beat_last,
  input  logic                   beat_high,
  input  logic [DRAM_TAG_W-1:0]  beat_tag,
  input  logic [RING_W-1:0]      beat_offset,
  input  logic [ADDR_W-1:0]      beat_line,
  input  logic [4:0]             beat_slot,
  input  logic                   beat_marker,
  input  logic [TID_W-1:0]       beat_tid,
  input  logic [EPOCH_W-1:0]     beat_epoch,
  input  logic [SEQ_W-1:0]       beat_sequence,

  // strobes of the beat's hold slot
  output logic [4:0]             strobe_slot,
  input  logic [63:0]            strobes,

  // registered buffer read data
  input  logic [BEAT_W-1:0]      hold_data,
  input  logic [BEAT_W-1:0]      stage_data,

  // to the request port
  output logic                   push,
  output logic                   push_op,
  output logic [BEAT_ADDR_W-1:0] push_addr,
  output logic [DRAM_TAG_W-1:0]  push_tag,
  output logic [BEAT_W-1:0]      push_data,
  output logic [31:0]            push_strb,
  output logic                   push_last
);

  localparam logic [1:0] BEAT_READ = 2'd0;
  localparam logic [1:0] BEAT_HOLD = 2'd1;
  localparam logic [1:0] BEAT_STAGE = 2'd2;
  localparam logic [1:0] BEAT_HEADER = 2'd3;

  logic                   out_valid;
  logic [1:0]             out_kind;
  logic                   out_op;
  logic                   out_last;
  logic                   out_high;
  logic [DRAM_TAG_W-1:0]  out_tag;
  logic [BEAT_ADDR_W-1:0] out_addr;
  logic [31:0]            out_strb;
  logic                   out_marker;
  logic [TID_W-1:0]       out_tid;
  logic [EPOCH_W-1:0]     out_epoch;
  logic [SEQ_W-1:0]       out_sequence;
  logic [ADDR_W-1:0]      out_line;

  logic [BEAT_ADDR_W-1:0] addr;
  logic [31:0]            strb;
  logic [31:0]            crc;
  logic [31:0]            crc_beat;
  logic [31:0]            crc_header;
  logic [31:0]            crc_seed;
  logic [223:0]           header;
  logic [BEAT_W-1:0]      data;

  // address and strobes
  // record and header beats go to the ring, the others to the line
  assign addr = beat_kind[1] ? (cfg_ring_base + BEAT_ADDR_W'(beat_offset)) : {beat_line, 1'b0};
  assign strobe_slot = beat_slot;

  always_comb begin
    case (beat_kind)
      BEAT_READ: strb = '0;
      BEAT_HOLD: strb = beat_high ? strobes[63:32] : strobes[31:0];
      default: strb = '1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      out_kind <= beat_kind;
      out_op <= beat_op;
      out_last <= beat_last;
      out_high <= beat_high;
      out_tag <= beat_tag;
      out_addr <= addr;
      out_strb <= strb;
      out_marker <= beat_marker;
      out_tid <= beat_tid;
      out_epoch <= beat_epoch;
      out_sequence <= beat_sequence;
      out_line <= beat_line;
    end
  end

  // CRC over the two old-line beats, then the first 28 header bytes
  ule_crc32 #(.WIDTH(BEAT_W)) u_crc_beat (
    .crc_in  (out_high ? crc : 32'hFFFFFFFF),
    .data    (stage_data),
    .crc_out (crc_beat)
  );

  always_ff @(posedge clk) begin
    if (out_valid && out_kind == BEAT_STAGE) begin
      crc <= crc_beat;
    end
  end

  assign header = {104'd0, cfg_run, out_line, out_sequence, out_epoch, out_tid, out_marker ? ENTRY_MARKER : ENTRY_RECORD};
  assign crc_seed = out_marker ? 32'hFFFFFFFF : crc;

  ule_crc32 #(.WIDTH(224)) u_crc_header (
    .crc_in  (crc_seed),
    .data    (header),
    .crc_out (crc_header)
  );

  always_comb begin
    case (out_kind)
      BEAT_HOLD: data = hold_data;
      BEAT_STAGE: data = stage_data;
      BEAT_HEADER: data = {~crc_header, header};
      default: data = '0;
    endcase
  end

  assign push = out_valid;
  assign push_op = out_op;
  assign push_addr = out_addr;
  assign push_tag = out_tag;
  assign push_data = data;
  assign push_strb = out_strb;
  assign push_last = out_last;

endmodule
