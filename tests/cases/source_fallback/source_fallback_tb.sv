`timescale 1ns/1ps

module source_fallback_tb;

  `include "ipf_harness.svh"

  localparam int MAX_LINES = 16;
  localparam int MAX_HEADS = 32;
  localparam int HISTORY_DEPTH = 16;
  localparam int INIT_CYCLES = 256;
  localparam int PF_LATENCY = 6;

  // case timing, in cycles
  localparam int INIT_SPACING = 3;
  localparam int INIT_GAP = 80;
  localparam int AGE_MARGIN = 20;
  localparam int SETTLE = 25;
  localparam int CLOSER_DELAY = 10;
  localparam int REFETCH_GAP = 40;

  // the missed line lies in no head's block and in a set of its own
  localparam logic [LINE_W-1:0] MISS_LINE = 51'h7_7777_7703;

  // heads in sets 6, 16, 26 and on, each with its own upper bits
  function automatic logic [LINE_W-1:0] line_of(input integer index);
    return {43'h12_3400 + 43'(index) * 43'h1_0203, 8'(6 + 10 * index)};
  endfunction

  // prefetch monitor, sampled in the middle of each cycle
  logic watching = 1'b0;
  integer seen_count = 0;
  integer seen_cycle [0:MAX_LINES-1];
  logic [LINE_W-1:0] seen_line [0:MAX_LINES-1];
  integer unknown_count = 0;

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(pf_valid) || ((pf_valid || seen_count != 0) && $isunknown(pf_addr))) begin
        if (unknown_count == 0) begin
          fail($sformatf("pf_valid %b pf_addr %h unknown in cycle %0d", pf_valid, pf_addr, cycle));
        end
        unknown_count = unknown_count + 1;
      end else if (pf_valid && pf_ready) begin
        if (seen_count < MAX_LINES) begin
          seen_cycle[seen_count] = cycle;
          seen_line[seen_count] = pf_addr;
        end
        seen_count = seen_count + 1;
      end
    end
  end

  // expected requests
  integer expect_count = 0;
  logic [LINE_W-1:0] expect_line [0:MAX_LINES-1];
  integer expect_cycle [0:MAX_LINES-1];

  // heads of a case in fetch order. Offsets count from the first cycle after the reset for heads fetched during
  // initialization and from the start of the learning for the others.
  integer head_count = 0;
  integer init_count = 0;
  integer gap_after = -1;
  logic [LINE_W-1:0] head_line [0:MAX_HEADS-1];
  integer head_offset [0:MAX_HEADS-1];
  logic head_looked [0:MAX_HEADS-1];
  integer head_at [0:MAX_HEADS-1];
  integer miss_offset = 0;
  integer latency = 0;

  task automatic add_init(input integer count, input integer gap);
    integer offset;
    offset = 0;
    gap_after = gap;
    for (int i = 0; i < count; i++) begin
      head_line[head_count] = line_of(head_count);
      head_offset[head_count] = offset;
      head_looked[head_count] = 1'b0;
      head_count = head_count + 1;
      offset = offset + INIT_SPACING;
      if (i == gap) begin
        offset = offset + INIT_GAP;
      end
    end
    init_count = count;
  endtask

  task automatic add_after(input integer offset);
    head_line[head_count] = line_of(head_count);
    head_offset[head_count] = offset;
    head_looked[head_count] = 1'b1;
    head_count = head_count + 1;
  endtask

  // expected is the source's number among the heads after initialization, from 1, or 0 for no source
  task automatic run_case(input string name, input integer expected);
    integer reset_at;
    integer base;
    integer miss_at;
    integer fill_at;
    integer closer_at;
    integer fill_latency;
    integer required;
    integer first;
    integer source;
    integer number;
    integer age;
    integer old_count;
    integer pair;
    integer control_reset;
    integer polls;
    integer refetch_count;
    integer alloc_count;
    integer hit_count;
    integer at;
    logic [LINE_W-1:0] closer;
    logic [LINE_W-1:0] lines [0:MAX_HEADS+1];
    integer refetch [0:MAX_HEADS-1];
    logic [31:0] data;
    logic fv;
    logic mv;
    logic lv;
    logic [LINE_W-1:0] fa;
    logic mismatch;
    string summary;
    case_failures = 0;
    cases_run = cases_run + 1;
    closer = line_of(head_count);

    // distinct sets, and no fetched line follows another
    for (int i = 0; i < head_count; i++) begin
      lines[i] = head_line[i];
    end
    lines[head_count] = closer;
    lines[head_count + 1] = MISS_LINE;
    for (int i = 0; i < head_count + 2; i++) begin
      for (int j = 0; j < head_count + 2; j++) begin
        if (i != j && (set_of(lines[i]) == set_of(lines[j]) || lines[j] == lines[i] + LINE_W'(1))) begin
          fail($sformatf("%0s: lines %h and %h share a set or are adjacent", name, lines[i], lines[j]));
        end
      end
    end

    // both resets. rst_n rises at a falling edge, so the first cycle after the reset starts at the third rising edge.
    watching = 1'b0;
    idle(1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (10) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    driven = cycle;
    reset_at = cycle + 3;
    seen_count = 0;
    unknown_count = 0;
    idle(reset_at - 1 - driven);
    if (fetch_ready !== 1'b0) begin
      fail($sformatf("%0s: fetch_ready %b in the last reset cycle", name, fetch_ready));
    end
    watching = 1'b1;

    // heads during initialization, the first in the first cycle after the reset
    for (int i = 0; i < init_count; i++) begin
      head_at[i] = reset_at + head_offset[i];
      if (head_at[i] + 2 > reset_at + INIT_CYCLES - AGE_MARGIN) begin
        fail($sformatf("%0s: head %0d has its slot too late for initialization", name, i));
      end
      fetch_at(head_at[i], head_line[i]);
    end
    idle(1);

    // boot sequence while initialization runs
    reg_access(1'b0, REG_ID, '0, data);
    control_reset = -1;
    if (data === 32'h4950_4601) begin
      control_reset = 3;
    end else if (data === 32'h4950_4602) begin
      control_reset = 2;
    end else begin
      fail($sformatf("%0s: ID reads %h", name, data));
    end
    if (control_reset >= 0) begin
      expect_register(REG_CONTROL, "CONTROL", control_reset);
    end
    expect_register(REG_PF_LATENCY, "PF_LATENCY", PF_LATENCY);
    reg_write_word(REG_CONTROL, 32'h0000_0002);
    polls = 0;
    data = 32'h1;
    while (data[0] !== 1'b0 && polls < 100) begin
      reg_access(1'b0, REG_STATUS, '0, data);
      polls = polls + 1;
    end
    if (data !== 32'h0) begin
      fail($sformatf("%0s: STATUS reads %h after initialization", name, data));
    end

    // learning times
    base = driven + 10;
    if (base < reset_at + INIT_CYCLES) begin
      fail($sformatf("%0s: STATUS clear before the end of initialization", name));
    end
    for (int i = init_count; i < head_count; i++) begin
      head_at[i] = base + head_offset[i];
    end
    miss_at = base + miss_offset;
    fill_latency = latency;

    // a latency of 0 places A in the middle of the gap between two heads fetched during initialization
    if (latency == 0) begin
      fill_latency = (2 * miss_at - head_at[gap_after] - head_at[gap_after + 1]) / 2 - 7;
    end
    fill_at = miss_at + fill_latency;
    closer_at = fill_at + CLOSER_DELAY;
    required = 2 * fill_latency + PF_LATENCY;

    // expected source: the last 16 heads are valid, and those taken after initialization are looked up
    first = head_count > HISTORY_DEPTH ? head_count - HISTORY_DEPTH : 0;
    source = -1;
    old_count = 0;
    for (int i = first; i < head_count; i++) begin
      age = fill_at - head_at[i] - 1;
      if (age - required < AGE_MARGIN && required - age < AGE_MARGIN) begin
        fail($sformatf("%0s: head %0d has age %0d at the fill, too near A = %0d", name, i, age, required));
      end
      if (fill_at - head_at[i] < SETTLE) begin
        fail($sformatf("%0s: head %0d is fetched too near the fill", name, i));
      end
      if (age >= required) begin
        old_count = old_count + 1;
      end
      if (head_looked[i] && age >= required) begin
        source = i;
      end
    end
    if (source < 0) begin
      for (int i = head_count - 1; i >= first; i--) begin
        if (head_looked[i]) begin
          source = i;
        end
      end
    end
    number = source < 0 ? 0 : source - init_count + 1;
    if (number != expected) begin
      fail($sformatf("%0s: the rule gives source %0d, the case names %0d", name, number, expected));
    end

    // the source's size request lands well before the fill, so its pair is made on a hit
    if (source >= 0) begin
      if (source == head_count - 1) begin
        fail($sformatf("%0s: the source is still open at the fill", name));
      end else if (fill_at - head_at[source + 1] < SETTLE) begin
        fail($sformatf("%0s: the source closes too near the fill", name));
      end
    end
    pair = source < 0 ? 0 : 1;

    // heads after initialization, the miss and the fill, then a head that closes the last one
    for (int t = base; t <= closer_at; t++) begin
      fv = 1'b0;
      fa = '0;
      for (int i = init_count; i < head_count; i++) begin
        if (head_at[i] == t) begin
          if (fv) begin
            fail($sformatf("%0s: two heads in cycle %0d", name, t));
          end
          fv = 1'b1;
          fa = head_line[i];
        end
      end
      if (t == closer_at) begin
        fv = 1'b1;
        fa = closer;
      end
      mv = t == miss_at;
      lv = t == fill_at;
      if (fv || mv || lv) begin
        present(t, fv, fa, mv, MISS_LINE, lv, MISS_LINE);
      end
    end
    idle(40);

    expect_register(CNT_FETCH, "FETCH", head_count + 1);
    expect_register(CNT_HEAD, "HEAD", head_count + 1);
    expect_register(CNT_HEAD_HIT, "HEAD_HIT", 0);
    expect_register(CNT_LOOKUP_SKIP, "LOOKUP_SKIP", init_count);
    expect_register(CNT_MISS, "MISS", 1);
    expect_register(CNT_MISS_TRACKED, "MISS_TRACKED", 0);
    expect_register(CNT_MISS_REPLACED, "MISS_REPLACED", 0);
    expect_register(CNT_FILL, "FILL", 1);
    expect_register(CNT_FILL_UNMATCHED, "FILL_UNMATCHED", 0);
    expect_register(CNT_PAIR, "PAIR", pair);
    expect_register(CNT_PAIR_NONE, "PAIR_NONE", 1 - pair);
    expect_register(CNT_DELTA_RANGE, "DELTA_RANGE", 0);
    expect_register(CNT_UPDATE_FULL, "UPDATE_FULL", 0);
    expect_register(CNT_UPDATE_STALE, "UPDATE_STALE", 0);
    expect_register(CNT_ALLOC, "ALLOC", head_count - init_count);
    expect_register(CNT_TABLE_WRITE, "TABLE_WRITE", head_count - init_count + pair);
    expect_register(CNT_CONF_LOWERED, "CONF_LOWERED", 0);
    expect_register(CNT_DEST_DROPPED, "DEST_DROPPED", 0);
    expect_register(CNT_AGE_WRITE, "AGE_WRITE", 0);
    expect_register(CNT_PF_ISSUED, "PF_ISSUED", 0);

    // prefetching on, then each looked-up head again, youngest first. Without one, the youngest heads of the
    // initialization are fetched instead, and each of them is allocated when the next closes it.
    reg_write_word(REG_CONTROL, 32'h0000_0003);
    idle(4);
    refetch_count = 0;
    if (head_count > init_count) begin
      for (int i = head_count - 1; i >= init_count; i--) begin
        refetch[refetch_count] = i;
        refetch_count = refetch_count + 1;
      end
      alloc_count = head_count - init_count + 1;
      hit_count = refetch_count;
    end else begin
      for (int i = head_count - 1; i >= 0 && refetch_count < 4; i--) begin
        refetch[refetch_count] = i;
        refetch_count = refetch_count + 1;
      end
      alloc_count = refetch_count;
      hit_count = 0;
    end

    // only the source issues a line, its destination in cycle 7. The source and the destination both have size 0.
    at = driven + 1;
    expect_count = 0;
    for (int k = 0; k < refetch_count; k++) begin
      fetch_at(at + k * REFETCH_GAP, head_line[refetch[k]]);
      if (refetch[k] == source) begin
        expect_line[expect_count] = MISS_LINE;
        expect_cycle[expect_count] = at + k * REFETCH_GAP + 7;
        expect_count = expect_count + 1;
      end
    end
    idle(REFETCH_GAP);

    expect_register(CNT_PF_ISSUED, "PF_ISSUED", expect_count);
    expect_register(CNT_HEAD, "HEAD", head_count + 1 + refetch_count);
    expect_register(CNT_HEAD_HIT, "HEAD_HIT", hit_count);
    expect_register(CNT_LOOKUP_SKIP, "LOOKUP_SKIP", init_count);
    expect_register(CNT_ALLOC, "ALLOC", alloc_count);
    expect_register(CNT_TABLE_WRITE, "TABLE_WRITE", alloc_count + pair);
    expect_register(CNT_UPDATE_STALE, "UPDATE_STALE", 0);
    expect_register(CNT_AGE_WRITE, "AGE_WRITE", 0);
    expect_register(CNT_DEST_ALONE, "DEST_ALONE", 0);
    expect_register(CNT_HIT_DROPPED, "HIT_DROPPED", 0);
    expect_register(CNT_PF_DUPLICATE, "PF_DUPLICATE", 0);
    expect_register(CNT_PF_FULL, "PF_FULL", 0);
    watching = 1'b0;

    // every request since the reset
    mismatch = seen_count != expect_count;
    for (int i = 0; i < expect_count && i < seen_count; i++) begin
      if (seen_line[i] !== expect_line[i] || seen_cycle[i] != expect_cycle[i]) begin
        mismatch = 1'b1;
      end
    end
    if (mismatch) begin
      for (int i = 0; (i < expect_count || i < seen_count) && i < MAX_LINES; i++) begin
        if (i < expect_count && i < seen_count) begin
          $display("%0s: request %0d: expected %h in cycle %0d, seen %h in cycle %0d", name, i, expect_line[i],
                   expect_cycle[i], seen_line[i], seen_cycle[i]);
        end else if (i < expect_count) begin
          $display("%0s: request %0d: expected %h in cycle %0d, seen none", name, i, expect_line[i],
                   expect_cycle[i]);
        end else begin
          $display("%0s: request %0d: expected none, seen %h in cycle %0d", name, i, seen_line[i], seen_cycle[i]);
        end
      end
      for (int k = 0; k < refetch_count; k++) begin
        $display("%0s: head %h fetched in cycle %0d", name, head_line[refetch[k]], at + k * REFETCH_GAP);
      end
      fail($sformatf("%0s: %0d prefetch requests seen, %0d expected, or in another cycle", name, seen_count,
                     expect_count));
    end
    lines_checked = lines_checked + expect_count;

    summary = "no source";
    if (number > 0) begin
      summary = $sformatf("source head %0d after initialization", number);
    end
    if (case_failures == 0) begin
      $display("case %0s: pass, %0d heads during initialization and %0d after, L %0d, A %0d, %0d old enough, %0s",
               name, init_count, head_count - init_count, fill_latency, required, old_count, summary);
    end else begin
      $display("case %0s: FAIL, %0d heads during initialization and %0d after, L %0d, A %0d, %0d errors", name,
               init_count, head_count - init_count, fill_latency, required, case_failures);
    end
    head_count = 0;
    init_count = 0;
    gap_after = -1;
  endtask

  initial begin
    // every looked-up head younger than A, while heads of the initialization are old enough
    add_init(3, -1);
    add_after(10);
    add_after(18);
    add_after(26);
    miss_offset = 0;
    latency = 80;
    run_case("init3_after3", 1);

    add_init(10, -1);
    for (int i = 0; i < 6; i++) begin
      add_after(10 + 8 * i);
    end
    run_case("init10_after6", 1);

    add_init(16, -1);
    for (int i = 0; i < 4; i++) begin
      add_after(10 + 8 * i);
    end
    run_case("init16_after4", 1);

    // the ring holds heads of the initialization on both sides of its write position, and A falls between the
    // tenth and eleventh of them
    add_init(19, 9);
    add_after(10);
    add_after(18);
    add_after(26);
    miss_offset = 0;
    latency = 0;
    run_case("init19_after3_split", 1);

    // looked-up heads on both sides of A, with the youngest old enough one before or after the write position
    add_init(14, -1);
    add_after(0);
    add_after(50);
    add_after(140);
    add_after(180);
    miss_offset = 161;
    latency = 60;
    run_case("old_enough_init14_after4", 2);

    add_init(10, -1);
    for (int i = 0; i < 7; i++) begin
      add_after(10 * i);
    end
    add_after(190);
    miss_offset = 171;
    latency = 60;
    run_case("old_enough_init10_after8", 7);

    // no looked-up head at all
    add_init(8, -1);
    miss_offset = 0;
    latency = 80;
    run_case("init8_after0", 0);

    if (failures == 0) begin
      $display("SOURCE FALLBACK PASS: %0d cases, %0d prefetch requests checked", cases_run, lines_checked);
    end else begin
      $display("SOURCE FALLBACK FAIL: %0d errors, first: %0s", failures, first_failure);
    end
    $finish;
  end

  // time-out
  initial begin
    #200000;
    $display("SOURCE FALLBACK FAIL: time-out after %0d cycles", cycle);
    $finish;
  end

endmodule
