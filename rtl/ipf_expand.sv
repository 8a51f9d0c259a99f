module ipf_expand
  import ipf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic pf_enable,
  input  logic [7:0] dest_wait,

  input  lookup_t lookup,
  input  logic [MAX_DESTS-1:0] hit_mode,

  output logic dest_req,
  output line_t dest_line,
  output logic [LOOKUP_ID_W-1:0] dest_id,
  input  logic dest_gnt,

  output logic push_valid,
  output line_t push_line,

  output logic cnt_hit_dropped,
  output logic cnt_dest_alone
);

  localparam int D = MAX_DESTS;
  localparam int SLOT_W = LOOKUP_ID_W - 1;

  function automatic logic [D-1:0] lowest_one(logic [D-1:0] mask);
    logic [D-1:0] result;
    for (int i = 0; i < D; i++) begin
      result[i] = mask[i] && (mask & ((D'(1) << i) - 1'b1)) == '0;
    end
    return result;
  endfunction

  function automatic logic [SLOT_W-1:0] slot_of(logic [D-1:0] onehot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < D; i++) begin
      index = index | (onehot[i] ? SLOT_W'(i) : '0);
    end
    return index;
  endfunction

  function automatic logic [DELTA_W-1:0] delta_of(logic [DELTA_W-1:0] deltas [D], logic [D-1:0] onehot);
    logic [DELTA_W-1:0] delta;
    delta = '0;
    for (int i = 0; i < D; i++) begin
      delta = delta | (onehot[i] ? deltas[i] : '0);
    end
    return delta;
  endfunction

  // destination decode
  // only the size, mode and slots of a hit entry are used here
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [D-1:0] mode_valid [1:D];
  logic [DELTA_W-1:0] mode_delta [1:D][D];
  logic [D-1:0] new_dests;
  logic [DELTA_W-1:0] new_delta [D];

  assign entry = lookup.copy.entry;

  for (genvar m = 1; m <= D; m++) begin : g_mode
    localparam int BITS = m == 1 ? 43 : m == 2 ? 20 : m == 3 ? 13 : m == 4 ? 9 : m == 5 ? 7 : 5;
    localparam int WIDTH = BITS + CONF_W;
    for (genvar k = 0; k < D; k++) begin : g_slot
      if (k < m) begin : g_used
        assign mode_valid[m][k] = entry.slots[k*WIDTH +: CONF_W] != '0;
        assign mode_delta[m][k] = DELTA_W'($signed(entry.slots[k*WIDTH+CONF_W +: BITS]));
      end else begin : g_unused
        assign mode_valid[m][k] = 1'b0;
        assign mode_delta[m][k] = '0;
      end
    end
  end

  // the lookup decodes the mode to one-hot, and modes 0 and 7 hold no destinations
  always_comb begin
    new_dests = '0;
    for (int k = 0; k < D; k++) begin
      new_delta[k] = '0;
    end
    for (int m = 1; m <= D; m++) begin
      new_dests = new_dests | (hit_mode[m-1] ? mode_valid[m] : '0);
      for (int k = 0; k < D; k++) begin
        new_delta[k] = new_delta[k] | (hit_mode[m-1] ? mode_delta[m][k] : '0);
      end
    end
  end

  // hit buffers: 0 is being expanded, 1 waits
  logic [1:0] buf_valid;
  logic [1:0] buf_tag;
  line_t buf_source [2];
  logic [SIZE_W-1:0] buf_size [2];
  logic [DELTA_W-1:0] buf_delta [2][D];
  logic [D-1:0] buf_dests [2];
  logic [D-1:0] blocks_left [2];
  logic [D-1:0] claimed [2];
  logic [D-1:0] granted [2];
  logic [D-1:0] resolved [2];
  logic [SIZE_W-1:0] dest_size [2][D];
  logic [7:0] window [2];
  logic [D-1:0] heads_left;
  logic [D-1:0] head_pick;
  logic [D-1:0] step_pick;
  logic heads_any;
  logic [D-1:0] block_pick;
  logic own_left;
  logic [SIZE_W-1:0] run_left;
  logic run_on;
  logic next_tag;

  // incoming hit
  logic has_dests;
  logic take;

  assign has_dests = |new_dests;
  assign take = lookup.valid && !lookup.dest && lookup.copy.hit && pf_enable && (has_dests || entry.size != '0);

  // a hit that finds both buffers empty pushes its first line at once: slot 0, or the own block when it has no
  // destinations; slot 0 of a kept entry is never at confidence 0, and a hit that has one starts a cycle later
  logic slot_zero;
  logic quick;
  logic bypass;
  line_t first_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_W:0] first_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign slot_zero = new_dests[0];
  assign quick = slot_zero || !has_dests;
  assign bypass = take && !buf_valid[0] && quick;

  assign first_b = slot_zero ? LINE_W'($signed(new_delta[0])) : '0;
  assign first_sum = {lookup.line, 1'b1} + {first_b, !slot_zero};

  // destination lookup results and grants, applied before the step
  logic result;
  logic result_tag;
  logic [SLOT_W-1:0] result_slot;
  logic [SIZE_W-1:0] result_size;
  logic [D-1:0] result_hit [2];
  logic [D-1:0] result_empty [2];
  logic request_tag;
  logic [SLOT_W-1:0] request_slot;
  logic [D-1:0] granted_now [2];
  logic [D-1:0] resolved_now [2];
  logic [SIZE_W-1:0] size_now [2][D];
  logic [D-1:0] blocks_now [2];
  logic [7:0] window_now [2];

  assign result = lookup.valid && lookup.dest;
  assign result_tag = lookup.id[SLOT_W];
  assign result_slot = lookup.id[SLOT_W-1:0];
  assign result_size = lookup.copy.hit ? entry.size : '0;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      granted_now[b] = granted[b];
      if (dest_req && dest_gnt && buf_valid[b] && request_tag == buf_tag[b]) begin
        granted_now[b][request_slot] = 1'b1;
      end
      for (int k = 0; k < D; k++) begin
        result_hit[b][k] = result && buf_valid[b] && result_tag == buf_tag[b] && result_slot == SLOT_W'(k) && granted[b][k];
        result_empty[b][k] = result_hit[b][k] && result_size == '0;
        size_now[b][k] = result_hit[b][k] ? result_size : dest_size[b][k];
      end
      resolved_now[b] = resolved[b] | result_hit[b];
      blocks_now[b] = blocks_left[b] & ~result_empty[b];
      window_now[b] = window[b] != '0 ? window[b] - 1'b1 : '0;
    end
  end

  // one step of buffer 0: a run of block lines, a destination head, the own block, or a destination block
  logic any_heads;
  logic do_head;
  logic do_own;
  logic block_phase;
  logic block_resolved;
  logic block_granted;
  logic [SIZE_W-1:0] block_size;
  logic block_start;
  logic block_alone;
  logic stored_push;

  assign any_heads = heads_any;
  assign do_head = buf_valid[0] && !run_on && any_heads;
  assign do_own = buf_valid[0] && !run_on && !any_heads && own_left;
  assign block_phase = buf_valid[0] && !run_on && !any_heads && !own_left && |blocks_left[0];
  assign block_resolved = |(block_pick & resolved[0]);
  assign block_granted = |(block_pick & granted[0]);

  always_comb begin
    block_size = '0;
    for (int k = 0; k < D; k++) begin
      block_size = block_size | (block_pick[k] ? dest_size[0][k] : '0);
    end
  end

  // a destination that resolves with size 0 leaves blocks_left at once, so a resolved pick always has lines
  assign block_start = block_phase && block_resolved;
  assign block_alone = block_phase && !block_granted && window[0] == '0;
  assign stored_push = (buf_valid[0] && run_on) || do_head || do_own || block_start;
  assign cnt_dest_alone = block_alone;

  logic [D-1:0] heads_next;
  logic own_next;
  logic [D-1:0] blocks_next;
  logic [SIZE_W-1:0] run_next;
  logic done;

  assign heads_next = heads_left & ~(do_head ? head_pick : '0);
  assign own_next = own_left && !do_own;
  assign blocks_next = blocks_now[0] & ~((block_start || block_alone) ? block_pick : '0);

  always_comb begin
    if (run_on) begin
      run_next = run_left - 1'b1;
    end else if (do_own) begin
      run_next = buf_size[0] - 1'b1;
    end else if (block_start) begin
      run_next = block_size - 1'b1;
    end else begin
      run_next = '0;
    end
  end

  assign done = buf_valid[0] && heads_next == '0 && !own_next && blocks_next == '0 && run_next == '0;

  // push address of buffer 0: source + delta for a head, + 1 for the own block, + delta + 1 for a block start, and
  // last line + 1 in a run. step_pick is the registered head or block pick, so only a one-hot mux sits in front of
  // the adder.
  line_t step_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_W:0] step_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  line_t run_sum;

  assign step_b = LINE_W'($signed(delta_of(buf_delta[0], step_pick)));
  assign step_sum = {buf_source[0], 1'b1} + {step_b, !heads_any};
  assign run_sum = push_line + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= bypass || stored_push;
    end
  end

  // a run never pauses, so push_line always holds the line before the next one of a run
  always_ff @(posedge clk) begin
    if (bypass) begin
      push_line <= first_sum[LINE_W:1];
    end else if (run_on) begin
      push_line <= run_sum;
    end else begin
      push_line <= step_sum[LINE_W:1];
    end
  end

  // buffer moves: a new hit into an empty buffer 0, buffer 0 steps, finishes and takes buffer 1 or the new hit
  logic load_first;
  logic load_second;
  logic move;

  always_comb begin
    load_first = 1'b0;
    load_second = 1'b0;
    move = 1'b0;
    cnt_hit_dropped = 1'b0;
    if (!buf_valid[0]) begin
      load_first = take;
    end else if (done) begin
      move = buf_valid[1];
      load_first = take && !buf_valid[1];
      load_second = take && buf_valid[1];
    end else begin
      load_second = take && !buf_valid[1];
      cnt_hit_dropped = take && buf_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_tag <= 1'b0;
    end else if (take && !cnt_hit_dropped) begin
      next_tag <= !next_tag;
    end
  end

  logic [D-1:0] heads_load;
  logic [SIZE_W-1:0] run_load;

  always_comb begin
    if (bypass) begin
      heads_load = new_dests & ~D'(1);
      run_load = slot_zero ? '0 : entry.size - 1'b1;
    end else if (move) begin
      heads_load = buf_dests[1];
      run_load = '0;
    end else if (load_first) begin
      heads_load = new_dests;
      run_load = '0;
    end else begin
      heads_load = heads_next;
      run_load = run_next;
    end
  end

  // the next head pick and the run flag are kept in registers to keep them off the push adder's path
  always_ff @(posedge clk) begin
    if (rst) begin
      heads_left <= '0;
      head_pick <= '0;
      heads_any <= 1'b0;
      run_left <= '0;
      run_on <= 1'b0;
    end else begin
      heads_left <= heads_load;
      head_pick <= lowest_one(heads_load);
      heads_any <= heads_load != '0;
      run_left <= run_load;
      run_on <= run_load != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_valid <= '0;
      own_left <= 1'b0;
    end else if (bypass) begin
      buf_valid[0] <= slot_zero || entry.size > SIZE_W'(1);
      own_left <= slot_zero && entry.size != '0;
    end else if (move) begin
      buf_valid <= {load_second, 1'b1};
      own_left <= buf_size[1] != '0;
    end else if (load_first) begin
      buf_valid <= 2'b01;
      own_left <= entry.size != '0;
    end else begin
      if (done) begin
        buf_valid[0] <= 1'b0;
      end
      if (load_second) begin
        buf_valid[1] <= 1'b1;
      end
      own_left <= own_next;
    end
  end

  // hit data
  always_ff @(posedge clk) begin
    if (move) begin
      buf_tag[0] <= buf_tag[1];
      buf_source[0] <= buf_source[1];
      buf_size[0] <= buf_size[1];
      buf_dests[0] <= buf_dests[1];
    end else if (load_first) begin
      buf_tag[0] <= next_tag;
      buf_source[0] <= lookup.line;
      buf_size[0] <= entry.size;
      buf_dests[0] <= new_dests;
    end
    if (load_second) begin
      buf_tag[1] <= next_tag;
      buf_source[1] <= lookup.line;
      buf_size[1] <= entry.size;
      buf_dests[1] <= new_dests;
    end
  end

  // a slot's delta has at most the width of the first mode that uses the slot, and the bits above are copies of
  // its top bit, so each buffer keeps only those bits (97 of 258) and extends their sign again
  for (genvar k = 0; k < D; k++) begin : g_delta
    localparam int BITS = k == 0 ? 43 : k == 1 ? 20 : k == 2 ? 13 : k == 3 ? 9 : k == 4 ? 7 : 5;
    logic [BITS-1:0] kept [2];

    always_ff @(posedge clk) begin
      if (move) begin
        kept[0] <= kept[1];
      end else if (load_first) begin
        kept[0] <= new_delta[k][BITS-1:0];
      end
      if (load_second) begin
        kept[1] <= new_delta[k][BITS-1:0];
      end
    end

    assign buf_delta[0][k] = DELTA_W'($signed(kept[0]));
    assign buf_delta[1][k] = DELTA_W'($signed(kept[1]));
  end

  // destination requests, buffer 0 first; a destination is claimed once it enters the request register. The lowest
  // unclaimed slot of each buffer is kept in slot_pick, so the line adders start from registers. The window only
  // decides whether the request is made.
  logic [D-1:0] slot_pick [2];
  logic [1:0] candidate;
  logic [DELTA_W-1:0] pick_delta [2];
  line_t pick_sum [2];
  logic pick_second;
  logic pick_any;
  logic pick_open;
  logic first_request;
  logic request_load;
  logic [D-1:0] claim [2];

  assign dest_id = {request_tag, request_slot};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      candidate[b] = buf_valid[b] && window[b] != '0 && slot_pick[b] != '0;
      pick_delta[b] = delta_of(buf_delta[b], slot_pick[b]);
      pick_sum[b] = buf_source[b] + LINE_W'($signed(pick_delta[b]));
    end
  end

  assign pick_second = !candidate[0];
  assign pick_any = |candidate;
  assign pick_open = pick_second ? window[1] > 8'd1 : window[0] > 8'd1;

  assign first_request = bypass && slot_zero && dest_wait != '0;
  assign request_load = !first_request && (!dest_req || dest_gnt) && pick_any && pick_open;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      claim[b] = '0;
      if (request_load && pick_second == b[0]) begin
        claim[b] = slot_pick[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dest_req <= 1'b0;
    end else if (first_request || request_load) begin
      dest_req <= 1'b1;
    end else if (!dest_req || dest_gnt) begin
      dest_req <= 1'b0;
    end else begin
      dest_req <= request_tag == buf_tag[0] ? window[0] > 8'd1 : window[1] > 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_request) begin
      dest_line <= first_sum[LINE_W:1];
      request_tag <= next_tag;
      request_slot <= '0;
    end else if (request_load) begin
      dest_line <= pick_second ? pick_sum[1] : pick_sum[0];
      request_tag <= buf_tag[pick_second];
      request_slot <= slot_of(slot_pick[pick_second]);
    end
  end

  // next unclaimed slots; a claimed slot is the lowest one, so its successor is the lowest of what is left
  logic [D-1:0] unclaimed_next [2];
  logic [D-1:0] first_unclaimed;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      unclaimed_next[b] = lowest_one(buf_dests[b] & ~claimed[b] & ~claim[b]);
    end
  end

  assign first_unclaimed = first_request ? lowest_one(new_dests & ~D'(1)) : lowest_one(new_dests);

  // block_pick stays clear until the heads and the own block are done. A moved or loaded hit has either first,
  // except a bypassed hit with slot 0 alone and size 0.
  logic [D-1:0] block_first;
  logic block_turn;
  logic [D-1:0] block_load;

  assign block_first = bypass && new_dests == D'(1) && entry.size == '0 ? D'(1) : '0;
  assign block_turn = heads_next == '0 && !own_next;

  always_comb begin
    if (move) begin
      block_load = '0;
    end else if (load_first) begin
      block_load = block_first;
    end else begin
      block_load = block_turn ? lowest_one(blocks_next) : '0;
    end
  end

  always_ff @(posedge clk) begin
    block_pick <= block_load;
    step_pick <= lowest_one(heads_load) | block_load;
  end

  // destination status
  always_ff @(posedge clk) begin
    if (move) begin
      blocks_left[0] <= blocks_now[1];
      claimed[0] <= claimed[1] | claim[1];
      slot_pick[0] <= unclaimed_next[1];
      granted[0] <= granted_now[1];
      resolved[0] <= resolved_now[1];
      dest_size[0] <= size_now[1];
    end else if (load_first) begin
      blocks_left[0] <= new_dests;
      claimed[0] <= first_request ? D'(1) : '0;
      slot_pick[0] <= first_unclaimed;
      granted[0] <= '0;
      resolved[0] <= '0;
    end else begin
      blocks_left[0] <= blocks_next;
      claimed[0] <= claimed[0] | claim[0];
      slot_pick[0] <= unclaimed_next[0];
      granted[0] <= granted_now[0];
      resolved[0] <= resolved_now[0];
      dest_size[0] <= size_now[0];
    end
    if (load_second) begin
      blocks_left[1] <= new_dests;
      claimed[1] <= '0;
      slot_pick[1] <= lowest_one(new_dests);
      granted[1] <= '0;
      resolved[1] <= '0;
    end else begin
      blocks_left[1] <= blocks_now[1];
      claimed[1] <= claimed[1] | claim[1];
      slot_pick[1] <= unclaimed_next[1];
      granted[1] <= granted_now[1];
      resolved[1] <= resolved_now[1];
      dest_size[1] <= size_now[1];
    end
  end

  // the windows are reset although no request reads them while their buffer is empty, because the netlist's
  // dest_req logic mixes them in before the valid, and an unknown window after power-up reaches the prefetch port
  always_ff @(posedge clk) begin
    if (rst) begin
      window[0] <= '0;
      window[1] <= '0;
    end else begin
      if (move) begin
        window[0] <= window_now[1];
      end else if (load_first) begin
        window[0] <= dest_wait;
      end else begin
        window[0] <= window_now[0];
      end
      if (load_second) begin
        window[1] <= dest_wait;
      end else begin
        window[1] <= window_now[1];
      end
    end
  end

endmodule
