module ipf_miss_tracker
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_next,
  input  logic scan_en,
  input  stamp_t now,
  input  logic [7:0] pf_latency,

  input  logic miss_valid,
  output logic miss_ready,
  input  line_t miss_addr,

  input  logic fill_valid,
  output logic fill_ready,
  input  line_t fill_addr,

  output logic find_valid,
  output line_t find_line,
  input  line_t find_dest,

  output logic search_valid,
  output line_t search_dest,
  output stamp_t search_stamp,
  output logic [REQ_AGE_W-1:0] search_age,
  output stamp_t search_limit,

  output logic cnt_miss,
  output logic cnt_miss_tracked,
  output logic cnt_miss_replaced,
  output logic cnt_miss_expired,
  output logic cnt_fill,
  output logic cnt_fill_unmatched
);

  localparam int N = MISS_ENTRIES;
  localparam stamp_t EXPIRY_AGE = stamp_t'(1 << 14);

  // prefix or in log depth
  function automatic logic [N-1:0] any_below(logic [N-1:0] mask);
    logic [N-1:0] seen;
    seen = mask << 1;
    for (int step = 1; step < N; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return seen;
  endfunction

  function automatic logic [N-1:0] lowest_one(logic [N-1:0] mask);
    return mask & ~any_below(mask);
  endfunction

  // handshakes and input registers
  logic ready_q;
  logic miss_q;
  line_t miss_line;
  stamp_t miss_stamp;
  logic fill_q;
  line_t fill_line;
  stamp_t fill_stamp;
  logic [REQ_AGE_W-1:0] fill_base;
  stamp_t fill_offset;
  logic miss_clk;
  logic fill_clk;

  assign miss_ready = ready_q;
  assign fill_ready = ready_q;

  // ready follows the reset a cycle ahead, so it is low exactly while rst is high
  always_ff @(posedge clk) begin
    ready_q <= !rst_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_q <= 1'b0;
      fill_q <= 1'b0;
    end else begin
      miss_q <= miss_valid && ready_q;
      fill_q <= fill_valid && ready_q;
    end
  end

  ipf_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_valid && ready_q),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  ipf_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid && ready_q),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_line <= miss_addr;
    miss_stamp <= now;
  end

  // the search limit t_fill - A is 2 * t_miss - (t_fill + PF_LATENCY), so the fill keeps the second term negated
  always_ff @(posedge fill_clk) begin
    fill_line <= fill_addr;
    fill_stamp <= now;
    fill_base <= {now, 1'b0} + REQ_AGE_W'(pf_latency);
    fill_offset <= stamp_t'(0) - (now + STAMP_W'(pf_latency));
  end

  // entries
  logic [N-1:0] valid_q;
  line_t [N-1:0] line_q;
  line_t [N-1:0] dest_q;
  stamp_t [N-1:0] stamp_q;

  // older[i][j] is set when entry i was allocated before entry j. Only pairs with i < j are stored, and without a
  // reset, because the order is read only when all entries are valid, and every pair has then been set by its later
  // allocation.
  localparam int PAIRS = N * (N - 1) / 2;

  function automatic int pair_index(int i, int j);
    return i * N - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] order_q;
  logic [N-1:0] older [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (i < j) begin
          older[i][j] = order_q[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = !order_q[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // expiry at age 2^14, flagged a cycle ahead; an entry is allocated at age 3, so none is missed
  stamp_t expiry_stamp;
  logic [N-1:0] expiring;
  logic [N-1:0] live;

  assign expiry_stamp = now - (EXPIRY_AGE - 1'b1);


  assign live = valid_q & ~expiring;

  // the destination returns in the second cycle and is registered; the third cycle compares it with the tracked
  // destinations and allocates, because the history's select leaves no time for the compare in the second
  logic find_q;
  logic alloc_q;
  logic tracked_q;
  logic ignored_q;
  line_t find_missed;
  stamp_t find_stamp;
  line_t alloc_line;
  line_t alloc_dest;
  stamp_t alloc_stamp;
  logic find_clk;
  logic alloc_clk;
  logic dest_tracked;
  logic alloc_live;

  // duplicate miss
  logic [N-1:0] miss_match;
  logic tracked;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      miss_match[i] = live[i] && line_q[i] == miss_line;
    end
  end

  assign tracked = |miss_match || (find_q && find_missed == miss_line) || (alloc_live && alloc_line == miss_line);
  assign find_valid = miss_q && !tracked;
  assign find_line = miss_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      find_q <= 1'b0;
      alloc_q <= 1'b0;
      tracked_q <= 1'b0;
      ignored_q <= 1'b0;
    end else begin
      find_q <= find_valid;
      alloc_q <= find_q;
      tracked_q <= miss_q && tracked;
      ignored_q <= tracked_q;
    end
  end

  ipf_clock_gate u_find_gate (
    .clk         (clk),
    .enable      (find_valid),
    .test_enable (scan_en),
    .gated_clk   (find_clk)
  );

  always_ff @(posedge find_clk) begin
    find_missed <= miss_line;
    find_stamp <= miss_stamp;
  end

  ipf_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (find_q),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_line <= find_missed;
    alloc_dest <= find_dest;
    alloc_stamp <= find_stamp;
  end

  // a miss whose destination is already tracked is ignored too, so that the lines of one block missing in one
  // pass make one pair
  logic [N-1:0] dest_match;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      dest_match[i] = live[i] && dest_q[i] == alloc_dest;
    end
  end

  assign dest_tracked = |dest_match;
  assign alloc_live = alloc_q && !dest_tracked;

  // fill match, the allocation stage included, so a fill matches a miss at least two cycles older
  logic [N-1:0] fill_match;
  logic alloc_filled;
  logic matched;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      fill_match[i] = live[i] && line_q[i] == fill_line;
    end
  end

  assign alloc_filled = fill_q && alloc_live && alloc_line == fill_line;
  assign matched = |fill_match || alloc_filled;

  // victim: first free entry, else the oldest; an entry freed by a fill in this cycle is not yet free
  logic [N-1:0] free;
  logic [N-1:0] oldest;
  logic [N-1:0] victim;
  logic full;
  logic allocate;

  assign free = ~live;
  assign full = !(|free);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      oldest[i] = 1'b1;
      for (int j = 0; j < N; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] && older[i][j];
        end
      end
    end
  end

  assign victim = full ? oldest : lowest_one(free);
  assign allocate = alloc_live && !alloc_filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (allocate && victim[i]) begin
          valid_q[i] <= 1'b1;
        end else if (fill_q && fill_match[i]) begin
          valid_q[i] <= 1'b0;
        end else if (expiring[i]) begin
          valid_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expiring <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        expiring[i] <= live[i] && !(fill_q && fill_match[i]) && !(allocate && victim[i]) && stamp_q[i] == expiry_stamp;
      end
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk;
    line_t line;
    line_t dest;
    stamp_t stamp;

    ipf_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && victim[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= alloc_line;
      dest <= alloc_dest;
      stamp <= alloc_stamp;
    end

    assign line_q[i] = line;
    assign dest_q[i] = dest;
    assign stamp_q[i] = stamp;
  end

  logic order_clk;

  ipf_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (victim[i]) begin
          order_q[pair_index(i, j)] <= 1'b0;
        end else if (victim[j]) begin
          order_q[pair_index(i, j)] <= 1'b1;
        end
      end
    end
  end

  // required age at the fill, 2 * (t_fill - t_miss) + PF_LATENCY, from 2 * t_fill + PF_LATENCY kept with the fill.
  // Lines of tracked entries are unique and the allocation stage's line is none of them, so at most one source
  // matches. Both sums are formed and the allocation stage's line match picks one at the end, before the
  // destination check, which then decides only search_valid.
  stamp_t table_stamp;
  line_t table_dest;
  logic [REQ_AGE_W-1:0] table_age;
  logic [REQ_AGE_W-1:0] alloc_age;
  stamp_t table_limit;
  stamp_t alloc_limit;
  logic alloc_hit;
  logic search_clk;

  always_comb begin
    table_stamp = '0;
    table_dest = '0;
    for (int i = 0; i < N; i++) begin
      table_stamp = table_stamp | (fill_match[i] ? stamp_q[i] : '0);
      table_dest = table_dest | (fill_match[i] ? dest_q[i] : '0);
    end
  end

  assign table_age = fill_base - {table_stamp, 1'b0};
  assign alloc_age = fill_base - {alloc_stamp, 1'b0};
  assign table_limit = {table_stamp[STAMP_W-2:0], 1'b0} + fill_offset;
  assign alloc_limit = {alloc_stamp[STAMP_W-2:0], 1'b0} + fill_offset;
  assign alloc_hit = alloc_q && alloc_line == fill_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= fill_q && matched;
    end
  end

  // the search fields also load on an allocation-stage match that the destination check then ignores, which keeps
  // that check off the clock gate; they are read only with search_valid
  ipf_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (fill_q && (|fill_match || alloc_hit)),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_dest <= alloc_hit ? alloc_dest : table_dest;
    search_stamp <= fill_stamp;
    search_age <= alloc_hit ? alloc_age : table_age;
    search_limit <= alloc_hit ? alloc_limit : table_limit;
  end

  // events
  assign cnt_miss = miss_q;
  assign cnt_miss_tracked = ignored_q || (alloc_q && dest_tracked);
  assign cnt_miss_replaced = allocate && full;
  assign cnt_miss_expired = |expiring;
  assign cnt_fill = fill_q;
  assign cnt_fill_unmatched = fill_q && !matched;

endmodule
