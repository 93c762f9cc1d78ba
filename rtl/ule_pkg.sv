package ule_pkg;

  // sizing
  // the scoreboard may be built with 16 to 32 entries; ULE_SB_ENTRIES selects another size
`ifdef ULE_SB_ENTRIES
  parameter int SB_ENTRIES = `ULE_SB_ENTRIES;
`else
  parameter int SB_ENTRIES = 16;
`endif
  parameter int HOLD_SLOTS = 32;
  parameter int STAGE_ROWS = 64;
  parameter int INPUT_LINES = 4;
  parameter int EGRESS_LINES = 2;
  // a read parks only with an egress credit in hand, so no more reads can wait than there are credits
  parameter int WAIT_ENTRIES = EGRESS_LINES;

  // field widths
  parameter int ADDR_W = 40;
  parameter int BEAT_ADDR_W = 41;
  parameter int TID_W = 8;
  parameter int EPOCH_W = 16;
  parameter int RUN_W = 16;
  parameter int SEQ_W = 32;
  parameter int RING_W = 32;
  parameter int LINE_W = 512;
  parameter int BEAT_W = 256;
  parameter int DRAM_TAG_W = 7;
  parameter int COUNT_W = 16;

  // host request op
  typedef enum logic [1:0] {
    HOST_READ   = 2'd0,
    HOST_WRITE  = 2'd1,
    HOST_COMMIT = 2'd2
  } host_op_t;

  // host response kind
  typedef enum logic [1:0] {
    RSP_READ_DATA    = 2'd0,
    RSP_WRITE_ERROR  = 2'd1,
    RSP_COMMIT_OK    = 2'd2,
    RSP_COMMIT_ERROR = 2'd3
  } host_rsp_kind_t;

  // write error reason, in host_rsp_data[43:40]
  typedef enum logic [3:0] {
    ERR_RING_FULL   = 4'd1,
    ERR_COMMITTING  = 4'd2,
    ERR_NO_RESERVE  = 4'd3
  } write_error_t;

  // spine request op
  typedef enum logic [2:0] {
    REQ_READ   = 3'd0,
    REQ_WRITE  = 3'd1,
    REQ_COMMIT = 3'd2,
    REQ_ABORT  = 3'd3,
    REQ_SWEEP  = 3'd4
  } req_op_t;

  // commit report status
  typedef enum logic [1:0] {
    CMT_MARKER     = 2'd0,
    CMT_NO_MARKER  = 2'd1,
    CMT_SWEEP_DONE = 2'd2,
    CMT_LOG_OFF    = 2'd3
  } cmt_status_t;

  // log entry type, header byte 0
  parameter logic [7:0] ENTRY_RECORD = 8'h52;
  parameter logic [7:0] ENTRY_MARKER = 8'h4D;

  // DRAM request op
  parameter logic DRAM_READ = 1'b0;
  parameter logic DRAM_WRITE = 1'b1;

endpackage
