// Shared widths, field offsets and constants of the filter
// verilator lint_off UNUSEDPARAM
package ackf_pkg;

  // ports and links
  localparam int PORTS = 8;
  localparam int LINKS = 4;

  // frame words
  localparam int FW_W = 36;
  localparam logic [1:0] FW_DATA   = 2'd0;
  localparam logic [1:0] FW_LAST   = 2'd1;
  localparam logic [1:0] FW_STATUS = 2'd2;
  localparam logic [1:0] FW_ABORT  = 2'd3;

  // status word bits
  localparam int ST_GOOD      = 0;
  localparam int ST_FCS       = 1;
  localparam int ST_RUNT      = 2;
  localparam int ST_OVERSIZE  = 3;
  localparam int ST_RXER      = 4;
  localparam int ST_TRUNCATED = 5;
  localparam int ST_LEN_LO    = 16;
  localparam int ST_LEN_W     = 11;

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;

  // frame deadline, in core_clk cycles compared modulo 2^TIME_W
  localparam int TIME_W             = 10;
  localparam int VERDICT_DEADLINE   = 192;
  localparam int VERDICT_PATH       = 4;
  localparam int VERDICT_LATENCY    = 64;
  localparam int LOOKUP_DISCARD_AGE = VERDICT_DEADLINE - VERDICT_PATH - VERDICT_LATENCY;

  // host settings
  localparam int POLICY_W = 7;

  // flow key and lookup request
  localparam int KEY_W    = 96;
  localparam int HANDLE_W = 8;

  localparam int RQ_FLAGS  = 0;
  localparam int RQ_WIN    = RQ_FLAGS + 8;
  localparam int RQ_LEN    = RQ_WIN + 16;
  localparam int RQ_ACK    = RQ_LEN + 16;
  localparam int RQ_SEQ    = RQ_ACK + 32;
  localparam int RQ_DIR    = RQ_SEQ + 32;
  localparam int RQ_KEY    = RQ_DIR + 1;
  localparam int RQ_HANDLE = RQ_KEY + KEY_W;
  localparam int RQ_TIME   = RQ_HANDLE + HANDLE_W;
  localparam int REQ_W     = RQ_TIME + TIME_W;

  // TCP flag bits
  localparam int TCP_FIN = 0;
  localparam int TCP_SYN = 1;
  localparam int TCP_RST = 2;
  localparam int TCP_PSH = 3;
  localparam int TCP_ACK = 4;
  localparam int TCP_URG = 5;
  localparam int TCP_ECE = 6;
  localparam int TCP_CWR = 7;

  // table geometry
  localparam int ADDR_W   = 19;
  localparam int BUCKET_W = 17;
  localparam int TAG_W    = 21;
  localparam int ENTRY_W  = 72;
  localparam int FIELD_W  = 11;
  localparam int GRANULE_SHIFT = 21;
  localparam int STASH_DEPTH   = 4;
  localparam int MAX_MOVES     = 31;

  // entry fields
  localparam int EN_EDGE1 = 0;
  localparam int EN_HI1   = 11;
  localparam int EN_EDGE0 = 22;
  localparam int EN_HI0   = 33;
  localparam int EN_CWS   = 44;
  localparam int EN_CSIDE = 48;
  localparam int EN_AGE   = 49;
  localparam int EN_TAG   = 51;

  localparam logic [3:0] WSCALE_OFF = 4'd15;

  // cookie fields
  localparam int CK_MAC_W = 24;
  localparam int CK_CWS   = 24;
  localparam int CK_MSS   = 28;
  localparam int CK_SLOT  = 30;

  // S8 trace codes
  localparam int OP_LOOKUP = 0;
  localparam int OP_INSERT = 1;
  localparam int OP_MOVE   = 2;
  localparam int OP_SCRUB  = 3;
  localparam int OP_FLUSH  = 4;
  localparam int OP_LEARN  = 5;

  localparam int RES_MISS     = 0;
  localparam int RES_HIT      = 1;
  localparam int RES_INSERTED = 2;
  localparam int RES_MOVED    = 3;
  localparam int RES_EVICTED  = 4;
  localparam int RES_NOOP     = 5;
  localparam int RES_STASHED  = 6;
  localparam int RES_CLEARED  = 7;

  // alternate bucket offset of a tag
  function automatic logic [BUCKET_W-1:0] tag_fold(input logic [TAG_W-1:0] tag);
    return tag[16:0] ^ {tag[20:17], 13'd0};
  endfunction

endpackage
// verilator lint_on UNUSEDPARAM
