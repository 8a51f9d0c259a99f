module ipf_history
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  stamp_t now,
  input  logic learn_enable,

  input  logic head_valid,
  input  line_t head_line,
  output logic [HIST_W-1:0] head_index,
  input  logic [SIZE_W-1:0] open_size,

  // a head's line is already held in its entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  lookup_t lookup,
  /* verilator lint_on UNUSEDSIGNAL */
  input  landing_t landing,

  input  logic find_valid,
  input  line_t find_line,
  output line_t find_dest,

  // the search compares stamps with the registered limit, so only the top bits of the required age are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic search_valid,
  input  line_t search_dest,
  input  stamp_t search_stamp,
  input  logic [REQ_AGE_W-1:0] search_age,
  /* verilator lint_on UNUSEDSIGNAL */
  input  stamp_t search_limit,

  output size_req_t size_req,
  output pair_req_t pair_req,

  output logic cnt_pair_none,
  output logic cnt_delta_range,
  output logic cnt_pair
);

  localparam int N = HIST_ENTRIES;
  localparam stamp_t LAST_VALID_AGE = stamp_t'((1 << (STAMP_W - 1)) - 1);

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

  function automatic logic [N-1:0] any_above(logic [N-1:0] mask);
    logic [N-1:0] seen;
    seen = mask >> 1;
    for (int step = 1; step < N; step = step * 2) begin
      seen = seen | (seen >> step);
    end
    return seen;
  endfunction

  function automatic logic [N-1:0] highest_one(logic [N-1:0] mask);
    return mask & ~any_above(mask);
  endfunction

  // entries, each kept copy in fields; the set is the low bits of the line and the tag is taken with the head
  logic [N-1:0] valid_q;
  logic [N-1:0] pending_q;
  logic [N-1:0] looked_q;
  logic [N-1:0] stale_q;
  logic [N-1:0] hit_q;
  line_t [N-1:0] line_q;
  stamp_t [N-1:0] stamp_q;
  logic [N-1:0][TAG_W-1:0] tag_q;
  logic [N-1:0][SIZE_W-1:0] size_q;
  logic [N-1:0][WAY_W-1:0] way_q;
  entry_t [N-1:0] entry_q;
  logic [N-1:0][WAYS-1:0] valids_q;
  logic [N-1:0][AGES_W-1:0] ages_q;

  // ring order: the binary pointer tags the head lookup, and one-hot copies of the write and youngest entries and
  // the entries below the pointer (the younger lap) select entries without a decode
  logic [HIST_W-1:0] pointer;
  logic [N-1:0] write_select;
  logic [N-1:0] youngest_select;
  logic [N-1:0] younger_lap;

  assign head_index = pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      write_select <= N'(1);
      youngest_select <= N'(1) << (N - 1);
      younger_lap <= '0;
    end else if (head_valid) begin
      pointer <= pointer + 1'b1;
      write_select <= {write_select[N-2:0], write_select[N-1]};
      youngest_select <= write_select;
      younger_lap <= write_select[N-1] ? '0 : younger_lap | write_select;
    end
  end

  function automatic logic [N-1:0] pick_youngest(logic [N-1:0] mask, logic [N-1:0] lap);
    logic [N-1:0] recent;
    recent = mask & lap;
    if (|recent) begin
      return highest_one(recent);
    end
    return highest_one(mask & ~lap);
  endfunction

  function automatic logic [N-1:0] pick_oldest(logic [N-1:0] mask, logic [N-1:0] lap);
    logic [N-1:0] earlier;
    earlier = mask & ~lap;
    if (|earlier) begin
      return lowest_one(earlier);
    end
    return lowest_one(mask & lap);
  endfunction

  // the open block's size is the tracker's running count
  logic [SIZE_W-1:0] block_size [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      block_size[i] = youngest_select[i] ? open_size : size_q[i];
    end
  end

  // copy patch
  copy_t held [N];
  copy_t patched [N];
  // a loaded copy keeps the set and tag of its entry's head
  /* verilator lint_off UNUSEDSIGNAL */
  copy_t loaded;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int i = 0; i < N; i++) begin
      held[i].looked_up = looked_q[i];
      held[i].stale = stale_q[i];
      held[i].hit = hit_q[i];
      held[i].way = way_q[i];
      held[i].set = line_q[i][SET_W-1:0];
      held[i].tag = tag_q[i];
      held[i].entry = entry_q[i];
      held[i].valids = valids_q[i];
      held[i].ages = ages_q[i];
      patched[i] = copy_patch(held[i], landing);
    end
  end

  assign loaded = copy_patch(lookup.copy, landing);

  // entry update
  logic [N-1:0] head_write;
  logic [N-1:0] lookup_load;
  logic [N-1:0] age_limit;
  logic [N-1:0] size_settled;
  stamp_t limit_stamp;

  assign limit_stamp = now - LAST_VALID_AGE;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      head_write[i] = head_valid && write_select[i];
      lookup_load[i] = lookup.valid && !lookup.dest && lookup.id == HIST_W'(i);
      age_limit[i] = stamp_q[i] == limit_stamp;
    end
  end

  // an entry is invalid from age 2^15, so it is cleared as it reaches 2^15 - 1
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      pending_q <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (head_write[i]) begin
          valid_q[i] <= 1'b1;
        end else if (age_limit[i]) begin
          valid_q[i] <= 1'b0;
        end
        if (head_write[i] || size_settled[i]) begin
          pending_q[i] <= 1'b0;
        end else if (head_valid && youngest_select[i]) begin
          pending_q[i] <= 1'b1;
        end
      end
    end
  end

  // a new head starts without a lookup result
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (head_write[i]) begin
        looked_q[i] <= 1'b0;
      end else if (lookup_load[i]) begin
        looked_q[i] <= loaded.looked_up;
      end else begin
        looked_q[i] <= patched[i].looked_up;
      end
      stale_q[i] <= lookup_load[i] ? loaded.stale : patched[i].stale;
    end
  end

  // wide fields load through clock gates: the head, the block size at its close, and the copy's ages and entry,
  // which change only when a lookup result loads or a write lands on the set
  logic [TAG_W-1:0] head_tag;
  stamp_t head_stamp;

  // the head is written a cycle after it was detected, and its stamp is the detection cycle
  assign head_tag = tag_of(head_line);
  assign head_stamp = now - 1'b1;

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic on_set;
    logic takes_entry;
    logic head_clk;
    logic close_clk;
    logic ages_clk;
    logic entry_clk;

    assign on_set = landing.valid && !landing.init && looked_q[i] && landing.set == line_q[i][SET_W-1:0];
    assign takes_entry = on_set && landing.entry_write && landing.entry.valid && landing.entry.tag == tag_q[i];

    ipf_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_write[i]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    ipf_clock_gate u_close_gate (
      .clk         (clk),
      .enable      (head_valid && youngest_select[i]),
      .test_enable (scan_en),
      .gated_clk   (close_clk)
    );

    ipf_clock_gate u_ages_gate (
      .clk         (clk),
      .enable      (lookup_load[i] || on_set),
      .test_enable (scan_en),
      .gated_clk   (ages_clk)
    );

    ipf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (lookup_load[i] || takes_entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    line_t line;
    stamp_t stamp;
    logic [TAG_W-1:0] tag;
    logic [SIZE_W-1:0] size;
    logic [AGES_W-1:0] ages;
    logic [WAYS-1:0] valids;
    logic hit;
    logic [WAY_W-1:0] way;
    entry_t entry;

    always_ff @(posedge head_clk) begin
      line <= head_line;
      stamp <= head_stamp;
      tag <= head_tag;
    end

    always_ff @(posedge close_clk) begin
      size <= open_size;
    end

    always_ff @(posedge ages_clk) begin
      ages <= lookup_load[i] ? loaded.ages : landing.ages;
      valids <= lookup_load[i] ? loaded.valids : patched[i].valids;
    end

    always_ff @(posedge entry_clk) begin
      hit <= lookup_load[i] ? loaded.hit : 1'b1;
      way <= lookup_load[i] ? loaded.way : landing.way;
      entry <= lookup_load[i] ? loaded.entry : landing.entry;
    end

    assign line_q[i] = line;
    assign stamp_q[i] = stamp;
    assign tag_q[i] = tag;
    assign size_q[i] = size;
    assign ages_q[i] = ages;
    assign valids_q[i] = valids;
    assign hit_q[i] = hit;
    assign way_q[i] = way;
    assign entry_q[i] = entry;
  end

  // a head overwrites the oldest entry; its line, size, tag and looked-up bit are kept for one cycle so that a pick
  // made in that cycle still reads the entry as it was
  // the oldest entry is picked only when no younger entry qualifies, which keeps the pick logic off these flags
  line_t evicted_line;
  logic [SIZE_W-1:0] evicted_size;
  logic [TAG_W-1:0] evicted_tag;
  logic evicted_looked_up;
  logic evicted_clk;

  ipf_clock_gate u_evicted_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (evicted_clk)
  );

  // the written entry is read through its one-hot write select, which is cheaper than a multiplexer on the pointer
  line_t overwritten_line;
  logic [SIZE_W-1:0] overwritten_size;
  logic [TAG_W-1:0] overwritten_tag;
  logic overwritten_looked_up;

  always_comb begin
    overwritten_line = '0;
    overwritten_size = '0;
    overwritten_tag = '0;
    overwritten_looked_up = 1'b0;
    for (int i = 0; i < N; i++) begin
      overwritten_line = overwritten_line | (head_write[i] ? line_q[i] : '0);
      overwritten_size = overwritten_size | (head_write[i] ? size_q[i] : '0);
      overwritten_tag = overwritten_tag | (head_write[i] ? tag_q[i] : '0);
      overwritten_looked_up = overwritten_looked_up | (head_write[i] && patched[i].looked_up);
    end
  end

  always_ff @(posedge evicted_clk) begin
    evicted_line <= overwritten_line;
    evicted_size <= overwritten_size;
    evicted_tag <= overwritten_tag;
    evicted_looked_up <= overwritten_looked_up;
  end

  // destination of a miss: the range compare is registered in the find cycle, and the youngest holder is picked
  // and its line selected in the next
  logic [SIZE_W-1:0] find_low;
  logic [N-1:0] holds_line;
  logic [N-1:0] holds_q;
  logic [N-1:0] find_lap;
  logic evicted_holds;
  logic [N-1:0] holder;
  line_t missed_line;
  line_t holder_line;
  logic find_clk;

  assign find_low = find_line[SIZE_W-1:0];

  // the line is in the block when the high bits of line - head are zero and the low bits are at most the size.
  // A high bit of the difference is zero exactly when its carry in is the XNOR of its operands, so the high bits
  // are checked bit by bit, each against the carry that its lower neighbour gives, without a carry chain.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [SIZE_W-1:0] head_low;
      logic [SIZE_W-1:0] offset;
      logic [LINE_W-1:SIZE_W] carry_needed;
      logic [LINE_W-1:SIZE_W] carry_given;
      head_low = line_q[i][SIZE_W-1:0];
      offset = find_low - head_low;
      carry_needed = find_line[LINE_W-1:SIZE_W] ~^ line_q[i][LINE_W-1:SIZE_W];
      carry_given[SIZE_W] = find_low >= head_low;
      for (int k = SIZE_W + 1; k < LINE_W; k++) begin
        carry_given[k] = find_line[k-1] || !line_q[i][k-1];
      end
      holds_line[i] = valid_q[i] && offset <= block_size[i] && carry_needed == carry_given;
    end
  end

  ipf_clock_gate u_find_gate (
    .clk         (clk),
    .enable      (find_valid),
    .test_enable (scan_en),
    .gated_clk   (find_clk)
  );

  // the entry that a head overwrites at the end of the find cycle is kept apart, because its old line is then read
  // from the evicted register
  always_ff @(posedge find_clk) begin
    holds_q <= holds_line & ~head_write;
    evicted_holds <= |(holds_line & head_write);
    find_lap <= younger_lap;
    missed_line <= find_line;
  end

  assign holder = pick_youngest(holds_q, find_lap);

  always_comb begin
    holder_line = '0;
    for (int i = 0; i < N; i++) begin
      holder_line = holder_line | (holder[i] ? line_q[i] : '0);
    end
  end

  assign find_dest = |holds_q ? holder_line : evicted_holds ? evicted_line : missed_line;

  // source search: the youngest looked-up entry old enough at the fill, else the oldest looked-up entry
  // looked-up entries are at least five cycles old and the fill stamp two, so the age at the fill never wraps;
  // with the age and A below 2^15, bit 15 of (t_fill - A) - stamp is the borrow of age - A
  logic [N-1:0] candidate;
  logic [N-1:0] old_enough;
  logic [N-1:0] source;
  logic search_go;
  logic required_reachable;

  assign required_reachable = search_age[REQ_AGE_W-1:STAMP_W-1] == '0;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      stamp_t margin;
      margin = search_limit - stamp_q[i];
      candidate[i] = valid_q[i] && looked_q[i];
      old_enough[i] = required_reachable && !margin[STAMP_W-1];
    end
  end

  // every entry that the search sees was stamped no later than the fill, and stamps grow in ring order, so the valid
  // entries old enough are the oldest valid entries up to one boundary entry. The youngest candidate at or before
  // each entry within its lap is formed from registered state while the stamps are compared, and the boundary
  // selects it, so no priority pick follows the compare.
  logic [N-1:0] aged;
  logic [N-1:0] boundary;
  logic [N-1:0] latest [N];
  logic [N-1:0] latest_found;
  logic [N-1:0] oldest_candidate;
  logic [N-1:0] older_youngest;
  logic [N-1:0] boundary_source;
  logic to_older;
  logic to_oldest;

  always_comb begin
    logic [N-1:0] running;
    logic found;
    running = '0;
    found = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (write_select[i]) begin
        running = '0;
        found = 1'b0;
      end
      if (candidate[i]) begin
        running = N'(1) << i;
        found = 1'b1;
      end
      latest[i] = running;
      latest_found[i] = found;
    end
  end

  assign oldest_candidate = pick_oldest(candidate, younger_lap);
  assign older_youngest = latest_found[N-1] ? latest[N-1] : oldest_candidate;

  always_comb begin
    boundary_source = '0;
    for (int i = 0; i < N; i++) begin
      aged[i] = valid_q[i] && old_enough[i];
    end
    for (int i = 0; i < N; i++) begin
      boundary[i] = aged[i] && (youngest_select[i] || !aged[(i + 1) % N]);
      boundary_source = boundary_source | (boundary[i] ? latest[i] : '0);
    end
  end

  // a boundary with no candidate before it in its lap falls back to the older lap, or to the oldest candidate
  assign to_older = |(boundary & younger_lap & ~latest_found);
  assign to_oldest = |(boundary & ~younger_lap & ~latest_found) || !(|aged);
  assign source = boundary_source | (to_older ? older_youngest : '0) | (to_oldest ? oldest_candidate : '0);
  assign search_go = search_valid && learn_enable;

  // size update requests, oldest first, when no search needs the selection
  logic [N-1:0] size_due;
  logic [N-1:0] size_ready;
  logic [N-1:0] size_pick;
  logic [N-1:0] size_sent;
  logic [N-1:0] ready_earlier;
  logic [N-1:0] ready_later;
  logic [N-1:0] ready_older;
  logic size_turn;
  logic size_go;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic changed;
      changed = !hit_q[i] || entry_q[i].size != size_q[i];
      size_due[i] = pending_q[i] && looked_q[i];
      size_ready[i] = size_due[i] && valid_q[i] && !stale_q[i] && changed;
    end
  end

  assign size_turn = learn_enable && !search_go;
  assign size_pick = pick_oldest(size_ready, younger_lap);
  assign size_go = size_turn && |size_ready;
  assign size_sent = size_go ? size_pick : '0;

  // a closed, looked-up entry decides once, in the first turn that reaches it in age order, and is settled then
  // whether it sends or not. Left pending, it would send its old size as soon as another request's write changed
  // the stored size of its head.
  assign ready_earlier = size_ready & ~younger_lap;
  assign ready_later = size_ready & younger_lap;
  assign ready_older = (~younger_lap & any_below(ready_earlier)) | (younger_lap & (any_below(ready_later) | {N{|ready_earlier}}));
  assign size_settled = size_turn ? size_due & ~ready_older : '0;

  // pick register
  logic [N-1:0] select;
  logic pick_pair;
  logic pick_found;
  logic pick_size;
  logic [N-1:0] pick;
  logic pick_evicted;
  line_t pick_dest;

  assign select = search_go ? source : size_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_pair <= 1'b0;
      pick_size <= 1'b0;
    end else begin
      pick_pair <= search_go;
      pick_size <= size_go;
    end
  end

  always_ff @(posedge clk) begin
    pick_found <= |candidate;
    pick <= select;
    pick_evicted <= search_go ? |(candidate & head_write) && !(|(candidate & old_enough & ~head_write)) : size_go && |(size_ready & head_write);
    pick_dest <= search_dest;
  end

  // selected entry, patched as it is registered
  copy_t select_copy;
  line_t select_line;
  logic [SIZE_W-1:0] select_size;

  always_comb begin
    select_copy = '0;
    select_line = '0;
    select_size = '0;
    for (int i = 0; i < N; i++) begin
      select_copy = select_copy | (pick[i] ? held[i] : '0);
      select_line = select_line | (pick[i] ? line_q[i] : '0);
      select_size = select_size | (pick[i] ? block_size[i] : '0);
    end
    if (pick_evicted) begin
      select_line = evicted_line;
      select_size = evicted_size;
      select_copy.tag = evicted_tag;
      select_copy.looked_up = evicted_looked_up;
    end
    select_copy.set = select_line[SET_W-1:0];
  end

  // pair register
  logic pair_search;
  logic pair_found;
  logic pair_size;
  copy_t pair_copy;
  line_t pair_line;
  line_t pair_dest;
  logic [SIZE_W-1:0] pair_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_search <= 1'b0;
      pair_size <= 1'b0;
    end else begin
      pair_search <= pick_pair;
      pair_size <= pick_size;
    end
  end

  always_ff @(posedge clk) begin
    pair_found <= pick_found;
    pair_copy <= copy_patch(select_copy, landing);
    pair_line <= select_line;
    pair_dest <= pick_dest;
    pair_block <= select_size;
  end

  // delta, registered before its range check
  logic range_search;
  logic range_found;
  logic range_size;
  logic range_same;
  line_t range_delta;
  copy_t range_copy;
  logic [SIZE_W-1:0] range_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      range_search <= 1'b0;
      range_size <= 1'b0;
    end else begin
      range_search <= pair_search;
      range_size <= pair_size;
    end
  end

  always_ff @(posedge clk) begin
    range_found <= pair_found;
    range_same <= pair_dest == pair_line;
    range_delta <= pair_dest - pair_line;
    range_copy <= copy_patch(pair_copy, landing);
    range_block <= pair_block;
  end

  // range check
  logic fits;
  logic pair_ok;

  assign fits = &range_delta[LINE_W-1:DELTA_W-1] || !(|range_delta[LINE_W-1:DELTA_W-1]);
  assign pair_ok = range_search && range_found && !range_same && fits;

  logic out_pair;
  logic out_size;
  logic [SIZE_W-1:0] out_block;
  logic [DELTA_W-1:0] out_delta;
  copy_t out_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_pair <= 1'b0;
      out_size <= 1'b0;
      cnt_pair_none <= 1'b0;
      cnt_delta_range <= 1'b0;
      cnt_pair <= 1'b0;
    end else begin
      out_pair <= pair_ok;
      out_size <= range_size;
      cnt_pair_none <= range_search && (!range_found || range_same);
      cnt_delta_range <= range_search && range_found && !range_same && !fits;
      cnt_pair <= pair_ok;
    end
  end

  always_ff @(posedge clk) begin
    out_block <= range_block;
    out_delta <= range_delta[DELTA_W-1:0];
    out_copy <= copy_patch(range_copy, landing);
  end

  assign size_req.valid = out_size;
  assign size_req.size = out_block;
  assign size_req.copy = out_copy;

  assign pair_req.valid = out_pair;
  assign pair_req.size = out_block;
  assign pair_req.delta = out_delta;
  assign pair_req.copy = out_copy;

endmodule
