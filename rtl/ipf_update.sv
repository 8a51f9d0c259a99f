module ipf_update
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [7:0] update_wait,
  input  landing_t landing,

  input  size_req_t size_req,
  input  pair_req_t pair_req,
  input  logic refresh_valid,
  input  copy_t refresh_copy,

  output logic write_req,
  output logic write_urgent,
  output logic [SET_W-1:0] write_set,
  output logic [WAY_W-1:0] write_way,
  output entry_t write_entry,
  output logic [AGES_W-1:0] write_ages,
  input  logic write_gnt,

  output logic age_req,
  output logic [SET_W-1:0] age_set,
  output logic [WAY_W-1:0] age_way,
  output logic [AGES_W-1:0] age_ages,
  input  logic age_gnt,

  output logic cnt_update_full,
  output logic cnt_update_stale,
  output logic cnt_dest_dropped,
  output logic cnt_conf_lowered,
  output logic cnt_alloc
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_W = 3;
  localparam int RANK_W = 3;

  typedef struct packed {
    logic pair;
    logic [SIZE_W-1:0] size;
    logic [DELTA_W-1:0] delta;
    logic [MAX_DESTS:1] fits;
    copy_t copy;
  } request_t;

  function automatic int delta_width(int mode);
    case (mode)
      1: return 43;
      2: return 20;
      3: return 13;
      4: return 9;
      5: return 7;
      6: return 5;
      default: return 1;
    endcase
  endfunction

  function automatic logic [DELTA_W-1:0] width_mask(int width);
    return (DELTA_W'(1) << width) - DELTA_W'(1);
  endfunction

  function automatic logic [DELTA_W-1:0] sign_extend(logic [DELTA_W-1:0] value, int width);
    logic [DELTA_W-1:0] mask;
    mask = width_mask(width);
    if (value[width-1]) begin
      return value | ~mask;
    end
    return value & mask;
  endfunction

  function automatic logic fits(logic [DELTA_W-1:0] value, int width);
    return sign_extend(value, width) == value;
  endfunction

  function automatic logic [AGES_W-1:0] age_rule(logic [AGES_W-1:0] ages, logic [WAY_W-1:0] way);
    logic [AGES_W-1:0] aged;
    for (int w = 0; w < WAYS; w++) begin
      if (WAY_W'(w) == way) begin
        aged[w*AGE_W +: AGE_W] = '0;
      end else if (&ages[w*AGE_W +: AGE_W]) begin
        aged[w*AGE_W +: AGE_W] = ages[w*AGE_W +: AGE_W];
      end else begin
        aged[w*AGE_W +: AGE_W] = ages[w*AGE_W +: AGE_W] + AGE_W'(1);
      end
    end
    return aged;
  endfunction

  // request queue, entry 0 is the head
  request_t [QUEUE_DEPTH-1:0] queue;
  request_t [QUEUE_DEPTH-1:0] queue_patched;
  request_t [QUEUE_DEPTH-1:0] shifted;
  request_t [QUEUE_DEPTH-1:0] queue_next;
  request_t pair_in;
  request_t size_in;
  request_t [1:0] incoming;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] free;
  logic pair_accept;
  logic size_accept;
  logic fire;
  logic commit;
  logic init_landing;

  // ready write
  logic ready_valid;
  logic ready_alloc;
  logic ready_lowered;
  logic ready_dropped;
  logic [SET_W-1:0] ready_set;
  logic [WAY_W-1:0] ready_way;
  entry_t ready_entry;
  logic [AGES_W-1:0] ready_ages;
  logic [7:0] wait_count;
  logic urgent;
  logic [SET_W-1:0] slot_set;
  logic [WAY_W-1:0] slot_way;
  logic [AGES_W-1:0] slot_ages;

  // decoded stage
  logic decoded_valid;
  logic decoded_fresh;
  logic decoded_usable;
  logic decoded_write;
  logic decoded_repack;
  logic decoded_alloc;
  logic decoded_lowered;
  logic decoded_dropped;
  logic [SET_W-1:0] decoded_set;
  logic [WAY_W-1:0] decoded_way;
  entry_t decoded_entry;
  logic [AGES_W-1:0] decoded_ages;
  logic [MODE_W-1:0] decoded_mode;
  logic [DELTA_W-1:0] decoded_delta;
  logic [MAX_DESTS-1:0][MAX_DESTS-1:0] decoded_select;
  logic [MAX_DESTS-1:0][CONF_W-1:0] decoded_conf;
  logic [MAX_DESTS-1:0] decoded_append_at;
  logic [MODE_W-1:0] decoded_new_mode;
  entry_t final_entry;

  // the ready write and the decoded write behind it
  landing_t ready_write;
  landing_t committed;
  logic take_ready;
  landing_t applied;

  assign init_landing = landing.valid && landing.init;

  always_comb begin
    ready_write.valid = ready_valid;
    ready_write.init = 1'b0;
    ready_write.entry_write = 1'b1;
    ready_write.set = ready_set;
    ready_write.way = ready_way;
    ready_write.entry = ready_entry;
    ready_write.ages = ready_ages;
    committed.valid = decoded_usable && decoded_write;
    committed.init = 1'b0;
    committed.entry_write = 1'b1;
    committed.set = decoded_set;
    committed.way = decoded_way;
    committed.entry = final_entry;
    committed.ages = decoded_ages;
  end

  // queue entries take the decoded write in every cycle that it is held, ahead of its landing, so
  // that the head is computed from its copy directly. Nothing else can land on that set before it,
  // and its own landing then changes nothing. A new entry also takes the ready write.
  assign take_ready = ready_valid && !landing.init;
  assign applied = (decoded_valid && !landing.init) ? committed : landing;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_patched[i] = queue[i];
      queue_patched[i].copy = copy_patch(queue[i].copy, applied);
    end
  end

  always_comb begin
    pair_in.pair = 1'b1;
    pair_in.size = pair_req.size;
    pair_in.delta = pair_req.delta;
    for (int k = 1; k <= MAX_DESTS; k++) begin
      pair_in.fits[k] = fits(pair_req.delta, delta_width(k));
    end
    pair_in.copy = copy_patch(take_ready ? copy_patch(pair_req.copy, ready_write) : copy_patch(pair_req.copy, landing), applied);
    size_in.pair = 1'b0;
    size_in.size = size_req.size;
    size_in.delta = '0;
    size_in.fits = '1;
    size_in.copy = copy_patch(take_ready ? copy_patch(size_req.copy, ready_write) : copy_patch(size_req.copy, landing), applied);
  end

  // the pair request goes ahead of the size request
  assign incoming[0] = pair_req.valid ? pair_in : size_in;
  assign incoming[1] = size_in;

  assign free = COUNT_W'(QUEUE_DEPTH) - count;
  assign pair_accept = pair_req.valid && free != '0;
  assign size_accept = size_req.valid && free > COUNT_W'(pair_accept);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (fire && i + 1 < QUEUE_DEPTH) begin
        shifted[i] = queue_patched[i+1];
      end else begin
        shifted[i] = queue_patched[i];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (COUNT_W'(i) + COUNT_W'(fire) < count) begin
        queue_next[i] = shifted[i];
      end else if (COUNT_W'(i) + COUNT_W'(fire) == count) begin
        queue_next[i] = incoming[0];
      end else begin
        queue_next[i] = incoming[1];
      end
    end
    count_next = count - COUNT_W'(fire) + COUNT_W'(pair_accept) + COUNT_W'(size_accept);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // the head's mode is also kept one-hot, with bit 0 for no destinations, so that the first stage compares every
  // mode's fields at once and then selects the results
  logic [MAX_DESTS:0] head_modes;

  always_ff @(posedge clk) begin
    queue <= queue_next;
    for (int m = 0; m <= MAX_DESTS; m++) begin
      head_modes[m] <= m == 0 ? queue_next[0].copy.entry.mode inside {3'd0, 3'd7} : queue_next[0].copy.entry.mode == MODE_W'(m);
    end
  end

  // first stage, from the head copy
  request_t head;
  copy_t current;

  assign head = queue[0];
  assign current = head.copy;

  // compare and measure the held destinations, mode by mode
  logic [MODE_W-1:0] held_mode;
  logic [MAX_DESTS:0] held_is;
  logic [MAX_DESTS-1:0] present;
  logic [MAX_DESTS-1:0][CONF_W-1:0] dest_conf;
  logic [MAX_DESTS-1:0] match;
  logic [MAX_DESTS-1:0][MAX_DESTS:1] dest_fits;
  logic [MAX_DESTS:1] new_fits;
  logic [DELTA_W-1:0] field;

  assign held_mode = (current.entry.mode == 3'd7) ? 3'd0 : current.entry.mode;
  assign held_is = head_modes;

  always_comb begin
    new_fits = head.fits;
    field = '0;
    for (int i = 0; i < MAX_DESTS; i++) begin
      present[i] = 1'b0;
      dest_conf[i] = '0;
      match[i] = 1'b0;
      dest_fits[i] = '0;
      for (int m = i + 1; m <= MAX_DESTS; m++) begin
        field = DELTA_W'(current.entry.slots >> (i*(delta_width(m)+2)+2)) & width_mask(delta_width(m));
        present[i] = present[i] | held_is[m];
        dest_conf[i] = dest_conf[i] | (held_is[m] ? current.entry.slots[i*(delta_width(m)+2) +: CONF_W] : '0);
        match[i] = match[i] | (held_is[m] && new_fits[m] && field == (head.delta & width_mask(delta_width(m))));
        for (int k = 1; k <= MAX_DESTS; k++) begin
          dest_fits[i][k] = dest_fits[i][k] | (held_is[m] && (k <= m || fits(sign_extend(field, delta_width(m)), delta_width(k))));
        end
      end
    end
  end

  // held pair loses confidence, removed at zero
  logic [MAX_DESTS-1:0] lowest_match;
  logic any_match;
  logic [MAX_DESTS-1:0][CONF_W-1:0] lowered_conf;
  logic [MAX_DESTS-1:0] matched_keep;
  logic [MAX_DESTS-1:0][CONF_W-1:0] matched_conf;

  always_comb begin
    for (int i = 0; i < MAX_DESTS; i++) begin
      lowered_conf[i] = (dest_conf[i] == '0) ? '0 : dest_conf[i] - CONF_W'(1);
    end
    for (int i = 0; i < MAX_DESTS; i++) begin
      lowest_match[i] = match[i];
      for (int j = 0; j < i; j++) begin
        if (match[j]) begin
          lowest_match[i] = 1'b0;
        end
      end
      matched_keep[i] = present[i] && !(lowest_match[i] && lowered_conf[i] == '0);
      matched_conf[i] = lowest_match[i] ? lowered_conf[i] : dest_conf[i];
    end
    any_match = |match;
  end

  // new destination in the next mode up
  logic append_fits;

  always_comb begin
    append_fits = 1'b0;
    for (int k = 1; k <= MAX_DESTS; k++) begin
      if (held_is[k-1]) begin
        append_fits = new_fits[k];
        for (int i = 0; i < MAX_DESTS; i++) begin
          if (present[i] && !dest_fits[i][k]) begin
            append_fits = 1'b0;
          end
        end
      end
    end
  end

  // retry after every kept confidence is lowered
  logic [MAX_DESTS-1:0] decayed_keep;
  logic [RANK_W-1:0] decayed_count;
  logic decayed_fits;

  always_comb begin
    decayed_count = '0;
    for (int i = 0; i < MAX_DESTS; i++) begin
      decayed_keep[i] = present[i] && lowered_conf[i] != '0;
      decayed_count = decayed_count + RANK_W'(decayed_keep[i]);
    end
    decayed_fits = 1'b0;
    for (int k = 1; k <= MAX_DESTS; k++) begin
      if (int'(decayed_count) + 1 == k) begin
        decayed_fits = new_fits[k];
        for (int i = 0; i < MAX_DESTS; i++) begin
          if (decayed_keep[i] && !dest_fits[i][k]) begin
            decayed_fits = 1'b0;
          end
        end
      end
    end
  end

  // compaction selects of the three outcomes, chosen last
  logic [MAX_DESTS-1:0] removed;
  logic [MAX_DESTS-1:0] removed_below;
  logic [MAX_DESTS-1:0][RANK_W-1:0] decayed_rank;
  logic [RANK_W-1:0] running;
  logic [MAX_DESTS-1:0][MAX_DESTS-1:0] matched_select;
  logic [MAX_DESTS-1:0][MAX_DESTS-1:0] append_select;
  logic [MAX_DESTS-1:0][MAX_DESTS-1:0] decayed_select;
  logic [MAX_DESTS-1:0] decayed_append_at;
  logic [MAX_DESTS-1:0] held_append_at;
  logic [MODE_W-1:0] matched_mode;
  logic [MODE_W-1:0] decayed_mode;

  always_comb begin
    for (int i = 0; i < MAX_DESTS; i++) begin
      removed[i] = lowest_match[i] && !matched_keep[i];
      removed_below[i] = 1'b0;
      for (int k = 0; k < i; k++) begin
        if (removed[k]) begin
          removed_below[i] = 1'b1;
        end
      end
    end
    running = '0;
    for (int i = 0; i < MAX_DESTS; i++) begin
      decayed_rank[i] = running;
      running = running + RANK_W'(decayed_keep[i]);
    end
    for (int j = 0; j < MAX_DESTS; j++) begin
      for (int i = 0; i < MAX_DESTS; i++) begin
        matched_select[j][i] = matched_keep[i] && (removed_below[i] ? i == j + 1 : i == j);
        append_select[j][i] = present[i] && i == j;
        decayed_select[j][i] = i >= j && decayed_keep[i] && decayed_rank[i] == RANK_W'(j);
      end
      held_append_at[j] = held_is[j];
      decayed_append_at[j] = decayed_fits && decayed_count == RANK_W'(j);
    end
    matched_mode = held_mode - MODE_W'(|removed);
    decayed_mode = MODE_W'(decayed_count) + MODE_W'(decayed_fits);
  end

  // choose the outcome
  logic [MAX_DESTS-1:0][MAX_DESTS-1:0] select;
  logic [MAX_DESTS-1:0][CONF_W-1:0] keep_conf;
  logic [MAX_DESTS-1:0] append_at;
  logic [MODE_W-1:0] new_mode;
  logic dest_dropped;

  always_comb begin
    if (any_match) begin
      select = matched_select;
      keep_conf = matched_conf;
      append_at = '0;
      new_mode = matched_mode;
    end else if (append_fits) begin
      select = append_select;
      keep_conf = dest_conf;
      append_at = held_append_at;
      new_mode = held_mode + MODE_W'(1);
    end else begin
      select = decayed_select;
      keep_conf = lowered_conf;
      append_at = decayed_append_at;
      new_mode = decayed_mode;
    end
    dest_dropped = !any_match && !append_fits && !decayed_fits;
  end

  // allocation victim, the first invalid way or else the oldest
  logic [WAY_W-1:0] free_way;
  logic any_free;
  logic [3:0][AGE_W-1:0] older_age;
  logic [3:0][WAY_W-1:0] older_way;
  logic [1:0][AGE_W-1:0] oldest_age;
  logic [1:0][WAY_W-1:0] oldest_way;
  logic [WAY_W-1:0] victim;

  always_comb begin
    any_free = !(&current.valids);
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!current.valids[w]) begin
        free_way = WAY_W'(w);
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (current.ages[(2*p+1)*AGE_W +: AGE_W] > current.ages[2*p*AGE_W +: AGE_W]) begin
        older_age[p] = current.ages[(2*p+1)*AGE_W +: AGE_W];
        older_way[p] = WAY_W'(2*p+1);
      end else begin
        older_age[p] = current.ages[2*p*AGE_W +: AGE_W];
        older_way[p] = WAY_W'(2*p);
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (older_age[2*p+1] > older_age[2*p]) begin
        oldest_age[p] = older_age[2*p+1];
        oldest_way[p] = older_way[2*p+1];
      end else begin
        oldest_age[p] = older_age[2*p];
        oldest_way[p] = older_way[2*p];
      end
    end
    if (any_free) begin
      victim = free_way;
    end else if (oldest_age[1] > oldest_age[0]) begin
      victim = oldest_way[1];
    end else begin
      victim = oldest_way[0];
    end
  end

  // first stage result
  logic usable;
  logic do_write;
  logic [WAY_W-1:0] result_way;
  entry_t result_entry;

  assign usable = current.looked_up && !current.stale;

  always_comb begin
    result_entry = current.entry;
    result_way = current.way;
    if (!current.hit) begin
      result_way = victim;
      result_entry.valid = 1'b1;
      result_entry.tag = current.tag;
      result_entry.size = head.size;
      result_entry.mode = head.pair ? 3'd1 : 3'd0;
      result_entry.slots = head.pair ? {head.delta, 2'd3} : '0;
    end else if (!head.pair) begin
      result_entry.size = head.size;
    end
    do_write = usable && (!current.hit || head.pair || current.entry.size != head.size);
  end

  // a head of the same set as the request decoded in the cycle before waits one cycle, until the
  // queue has taken that request's write
  assign commit = decoded_valid && (!ready_valid || write_gnt) && !init_landing;
  assign fire = count != '0 && (!decoded_valid || commit) && !(decoded_fresh && decoded_set == head.copy.set) && !init_landing;

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
      decoded_fresh <= 1'b0;
    end else begin
      decoded_valid <= fire || (decoded_valid && !commit);
      decoded_fresh <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      decoded_usable <= usable;
      decoded_write <= do_write;
      decoded_repack <= current.hit && head.pair;
      decoded_alloc <= !current.hit;
      decoded_lowered <= current.hit && head.pair && any_match;
      decoded_dropped <= current.hit && head.pair && dest_dropped;
      decoded_set <= current.set;
      decoded_way <= result_way;
      decoded_entry <= result_entry;
      decoded_ages <= age_rule(current.ages, result_way);
      decoded_mode <= held_mode;
      decoded_delta <= head.delta;
      decoded_select <= select;
      decoded_conf <= keep_conf;
      decoded_append_at <= append_at;
      decoded_new_mode <= new_mode;
    end else if (init_landing) begin
      decoded_usable <= 1'b0;
    end
  end

  // second stage, compact and pack
  logic [MAX_DESTS-1:0][DELTA_W-1:0] dest_delta;
  logic [MAX_DESTS-1:0][DELTA_W-1:0] list_delta;
  logic [MAX_DESTS-1:0][CONF_W-1:0] list_conf;
  logic [MAX_DESTS:1][SLOTS_W-1:0] packed_slots;
  logic [SLOTS_W-1:0] new_slots;

  always_comb begin
    for (int i = 0; i < MAX_DESTS; i++) begin
      dest_delta[i] = '0;
      for (int m = 1; m <= MAX_DESTS; m++) begin
        if (i < m && decoded_mode == MODE_W'(m)) begin
          dest_delta[i] = sign_extend(DELTA_W'(decoded_entry.slots >> (i*(delta_width(m)+2)+2)), delta_width(m));
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < MAX_DESTS; j++) begin
      list_delta[j] = '0;
      list_conf[j] = '0;
      for (int i = j; i < MAX_DESTS; i++) begin
        if (decoded_select[j][i]) begin
          list_delta[j] = list_delta[j] | dest_delta[i];
          list_conf[j] = list_conf[j] | decoded_conf[i];
        end
      end
      if (decoded_append_at[j]) begin
        list_delta[j] = decoded_delta;
        list_conf[j] = 2'd3;
      end
    end
  end

  always_comb begin
    for (int k = 1; k <= MAX_DESTS; k++) begin
      packed_slots[k] = '0;
      for (int j = 0; j < k; j++) begin
        packed_slots[k] = packed_slots[k] | (SLOTS_W'({list_delta[j] & width_mask(delta_width(k)), list_conf[j]}) << (j*(delta_width(k)+2)));
      end
    end
    new_slots = '0;
    for (int k = 1; k <= MAX_DESTS; k++) begin
      if (decoded_new_mode == MODE_W'(k)) begin
        new_slots = packed_slots[k];
      end
    end
  end

  always_comb begin
    final_entry = decoded_entry;
    if (decoded_repack) begin
      final_entry.mode = decoded_new_mode;
      final_entry.slots = new_slots;
    end
  end

  // ready write
  logic ready_valid_next;

  always_comb begin
    if (rst || init_landing) begin
      ready_valid_next = 1'b0;
    end else if (commit) begin
      ready_valid_next = decoded_usable && decoded_write;
    end else if (write_gnt) begin
      ready_valid_next = 1'b0;
    end else begin
      ready_valid_next = ready_valid;
    end
  end

  always_ff @(posedge clk) begin
    ready_valid <= ready_valid_next;
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      ready_alloc <= decoded_alloc;
      ready_lowered <= decoded_lowered;
      ready_dropped <= decoded_dropped;
      ready_set <= decoded_set;
      ready_way <= decoded_way;
      ready_entry <= final_entry;
      ready_ages <= decoded_ages;
    end
  end

  // waiting time of the ready write
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      urgent <= 1'b0;
    end else if (commit) begin
      wait_count <= '0;
      urgent <= update_wait == '0;
    end else if (ready_valid && !write_gnt) begin
      if (wait_count != '1) begin
        wait_count <= wait_count + 8'd1;
      end
      urgent <= wait_count + 9'd1 >= {1'b0, update_wait};
    end else begin
      urgent <= 1'b0;
    end
  end

  assign write_req = ready_valid;
  assign write_urgent = urgent;
  assign write_set = slot_set;
  assign write_way = slot_way;
  assign write_entry = ready_entry;
  assign write_ages = slot_ages;

  // age refresh register
  logic refresh_held_valid;
  copy_t refresh_held;
  copy_t refresh_source;
  copy_t refresh_patched;
  logic refresh_load;
  logic refresh_keep;
  logic [AGE_W-1:0] refresh_way_age;

  assign refresh_load = refresh_valid && !refresh_held_valid;
  assign refresh_source = refresh_load ? refresh_copy : refresh_held;
  assign refresh_patched = copy_patch(refresh_source, landing);
  assign refresh_way_age = refresh_patched.ages[refresh_patched.way*AGE_W +: AGE_W];

  // a write to the refreshed way already made it the youngest
  assign refresh_keep = refresh_patched.looked_up && !refresh_patched.stale && refresh_patched.hit && refresh_way_age != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_held_valid <= 1'b0;
    end else begin
      refresh_held_valid <= (refresh_load || (refresh_held_valid && !age_gnt)) && refresh_keep;
    end
  end

  always_ff @(posedge clk) begin
    refresh_held <= refresh_patched;
  end

  // hold the refresh back while a request is decoded or the head has its set, because the
  // computation would miss it and the queue takes only the decoded write in that cycle
  assign age_req = refresh_held_valid && !decoded_valid && !(count != '0 && head.copy.set == refresh_held.set);
  assign age_set = slot_set;
  assign age_way = slot_way;
  assign age_ages = slot_ages;

  // the ready write and the age-only write share one set, way and age register, which holds the ready write's while
  // there is one. Table control then forms the landing without a select on write_req, so the set compare in the way
  // wrappers starts from registers.
  always_ff @(posedge clk) begin
    if (ready_valid_next) begin
      slot_set <= commit ? decoded_set : ready_set;
      slot_way <= commit ? decoded_way : ready_way;
      slot_ages <= commit ? decoded_ages : ready_ages;
    end else begin
      slot_set <= refresh_patched.set;
      slot_way <= refresh_patched.way;
      slot_ages <= age_rule(refresh_patched.ages, refresh_patched.way);
    end
  end

  // counters, update results once their write has landed
  logic [1:0] full_backlog;
  logic [1:0] full_drops;
  logic [2:0] full_total;

  assign full_drops = 2'(pair_req.valid && !pair_accept) + 2'(size_req.valid && !size_accept);
  assign full_total = 3'(full_backlog) + 3'(full_drops);

  // a second drop in one cycle is counted in a later cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      full_backlog <= '0;
      cnt_update_full <= 1'b0;
      cnt_update_stale <= 1'b0;
      cnt_dest_dropped <= 1'b0;
      cnt_conf_lowered <= 1'b0;
      cnt_alloc <= 1'b0;
    end else begin
      full_backlog <= (full_total >= 3'd4) ? 2'd3 : (full_total == '0) ? 2'd0 : 2'(full_total - 3'd1);
      cnt_update_full <= full_total != '0;
      cnt_update_stale <= (commit && !decoded_usable) || (init_landing && ready_valid);
      cnt_dest_dropped <= write_gnt && ready_dropped;
      cnt_conf_lowered <= write_gnt && ready_lowered;
      cnt_alloc <= write_gnt && ready_alloc;
    end
  end

endmodule
