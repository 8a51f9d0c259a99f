package ipf_pkg;

  // sizes
  localparam int LINE_W = 51;
  localparam int SET_W = 8;
  localparam int TAG_W = 10;
  localparam int WAYS = 8;
  localparam int WAY_W = 3;
  localparam int ENTRY_W = 64;
  localparam int AGE_W = 4;
  localparam int AGES_W = WAYS * AGE_W;
  localparam int SIZE_W = 5;
  localparam int MODE_W = 3;
  localparam int SLOTS_W = 45;
  localparam int MAX_DESTS = 6;
  localparam int DELTA_W = 43;
  localparam int CONF_W = 2;
  localparam int STAMP_W = 16;
  localparam int REQ_AGE_W = 17;
  localparam int HIST_ENTRIES = 16;
  localparam int HIST_W = 4;
  localparam int MISS_ENTRIES = 16;
  localparam int LOOKUP_ID_W = 4;
  localparam int MACROS = 9;
  localparam int FBUS_W = 600;
  localparam int SCAN_CHAINS = 16;
  localparam int REG_ADDR_W = 8;
  localparam int REG_DATA_W = 32;

  // prefetch queue depth, set from the first synthesis
  localparam int PQ_DEPTH = 24;

  typedef logic [LINE_W-1:0] line_t;
  typedef logic [STAMP_W-1:0] stamp_t;

  // table entry, bit 63 first
  typedef struct packed {
    logic valid;
    logic [TAG_W-1:0] tag;
    logic [SIZE_W-1:0] size;
    logic [MODE_W-1:0] mode;
    logic [SLOTS_W-1:0] slots;
  } entry_t;

  // a kept copy of one lookup result
  typedef struct packed {
    logic looked_up;
    logic stale;
    logic hit;
    logic [WAY_W-1:0] way;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    entry_t entry;
    logic [WAYS-1:0] valids;
    logic [AGES_W-1:0] ages;
  } copy_t;

  // the write that has the table slot in this cycle
  typedef struct packed {
    logic valid;
    logic init;
    logic entry_write;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
    entry_t entry;
    logic [AGES_W-1:0] ages;
  } landing_t;

  // lookup result, registered two cycles after the slot
  typedef struct packed {
    logic valid;
    logic dest;
    logic [LOOKUP_ID_W-1:0] id;
    line_t line;
    copy_t copy;
  } lookup_t;

  // block size update or allocation, from a closed history entry
  typedef struct packed {
    logic valid;
    logic [SIZE_W-1:0] size;
    copy_t copy;
  } size_req_t;

  // entangled pair, source copy and signed delta to the destination
  typedef struct packed {
    logic valid;
    logic [SIZE_W-1:0] size;
    logic [DELTA_W-1:0] delta;
    copy_t copy;
  } pair_req_t;

  typedef struct packed {
    logic pf_enable;
    logic learn_enable;
    logic [7:0] pf_latency;
    logic [7:0] dest_wait;
    logic [7:0] update_wait;
    logic [AGE_W-1:0] age_refresh;
  } settings_t;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_PF_LATENCY = 8'h02;
  localparam logic [7:0] REG_DEST_WAIT = 8'h03;
  localparam logic [7:0] REG_UPDATE_WAIT = 8'h04;
  localparam logic [7:0] REG_AGE_REFRESH = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h07;
  localparam logic [7:0] REG_BIST_FAIL_ADDR = 8'h08;
  localparam logic [7:0] REG_COUNTER = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h4950_4601;

  localparam logic [7:0] DEFAULT_PF_LATENCY = 8'd6;
  localparam logic [7:0] DEFAULT_DEST_WAIT = 8'd8;
  localparam logic [7:0] DEFAULT_UPDATE_WAIT = 8'd16;
  localparam logic [AGE_W-1:0] DEFAULT_AGE_REFRESH = 4'd4;

  // event counters, at most one event of each kind per cycle
  localparam int CNT_FETCH = 0;
  localparam int CNT_HEAD = 1;
  localparam int CNT_HEAD_HIT = 2;
  localparam int CNT_LOOKUP_SKIP = 3;
  localparam int CNT_PF_ISSUED = 4;
  localparam int CNT_PF_DUPLICATE = 5;
  localparam int CNT_PF_FULL = 6;
  localparam int CNT_HIT_DROPPED = 7;
  localparam int CNT_DEST_ALONE = 8;
  localparam int CNT_MISS = 9;
  localparam int CNT_MISS_TRACKED = 10;
  localparam int CNT_MISS_REPLACED = 11;
  localparam int CNT_MISS_EXPIRED = 12;
  localparam int CNT_FILL = 13;
  localparam int CNT_FILL_UNMATCHED = 14;
  localparam int CNT_PAIR_NONE = 15;
  localparam int CNT_DELTA_RANGE = 16;
  localparam int CNT_PAIR = 17;
  localparam int CNT_UPDATE_FULL = 18;
  localparam int CNT_UPDATE_STALE = 19;
  localparam int CNT_DEST_DROPPED = 20;
  localparam int CNT_CONF_LOWERED = 21;
  localparam int CNT_ALLOC = 22;
  localparam int CNT_TABLE_WRITE = 23;
  localparam int CNT_AGE_WRITE = 24;
  localparam int NUM_COUNTERS = 25;

  // partial tag: xor fold of line[50:8] into 10 bits
  function automatic logic [TAG_W-1:0] tag_of(line_t line);
    logic [49:0] upper;
    logic [TAG_W-1:0] folded;
    upper = {7'b0, line[LINE_W-1:SET_W]};
    folded = '0;
    for (int i = 0; i < 5; i++) begin
      folded = folded ^ upper[i*TAG_W +: TAG_W];
    end
    return folded;
  endfunction

  // the copy rule, applied by every holder of a lookup result in every cycle
  function automatic copy_t copy_patch(copy_t held, landing_t landing);
    copy_t patched;
    patched = held;
    if (landing.valid && landing.init) begin
      patched.looked_up = 1'b0;
    end else if (landing.valid && held.looked_up && landing.set == held.set) begin
      patched.ages = landing.ages;
      if (landing.entry_write) begin
        patched.valids = (held.valids & ~(WAYS'(1) << landing.way)) | (WAYS'(landing.entry.valid) << landing.way);
        if (landing.entry.valid && landing.entry.tag == held.tag) begin
          patched.hit = 1'b1;
          patched.stale = 1'b0;
          patched.way = landing.way;
          patched.entry = landing.entry;
        end else if (held.hit && held.way == landing.way) begin
          patched.stale = 1'b1;
        end
      end
    end
    return patched;
  endfunction

endpackage
