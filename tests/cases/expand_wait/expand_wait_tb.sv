`timescale 1ns/1ps

module expand_wait_tb;

  `include "ipf_harness.svh"

  localparam int MAX_LINES = 64;
  localparam int CASE_CYCLES = 80;

  // learning times, in cycles from the source's fetch. A fill latency of 10 with PF_LATENCY at its reset value asks
  // for an age of 26, which the source has at the fill and the filler head behind it has not.
  localparam int FILLER_GAP = 5;
  localparam int MISS_AT = 19;
  localparam int FILL_AT = 29;

  // partial tag of the table
  function automatic logic [9:0] tag_of(input logic [LINE_W-1:0] line);
    return line[17:8] ^ line[27:18] ^ line[37:28] ^ line[47:38] ^ {7'b0, line[50:48]};
  endfunction

  // prefetch monitor, sampled in the middle of each cycle
  logic watching = 1'b0;
  integer start_cycle = 0;
  integer seen_count = 0;
  integer seen_cycle [0:MAX_LINES-1];
  logic [LINE_W-1:0] seen_line [0:MAX_LINES-1];
  integer unknown_count = 0;

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(pf_valid) || ((pf_valid || seen_count != 0) && $isunknown(pf_addr))) begin
        if (unknown_count == 0) begin
          fail($sformatf("pf_valid %b pf_addr %h unknown in cycle %0d", pf_valid, pf_addr, cycle - start_cycle));
        end
        unknown_count = unknown_count + 1;
      end else if (pf_valid && pf_ready) begin
        if (seen_count < MAX_LINES) begin
          seen_cycle[seen_count] = cycle - start_cycle;
          seen_line[seen_count] = pf_addr;
        end
        seen_count = seen_count + 1;
      end
    end
  end

  // expected requests
  integer expect_count = 0;
  logic [LINE_W-1:0] expect_line [0:MAX_LINES-1];

  task automatic expect_block(input logic [LINE_W-1:0] head, input integer size);
    for (int k = 1; k <= size; k++) begin
      expect_line[expect_count] = head + LINE_W'(k);
      expect_count = expect_count + 1;
    end
  endtask

  task automatic expect_one(input logic [LINE_W-1:0] line);
    expect_line[expect_count] = line;
    expect_count = expect_count + 1;
  endtask

  task automatic fetch_block(input logic [LINE_W-1:0] head, input integer size);
    for (int k = 0; k <= size; k++) begin
      fetch_at(driven + 1, head + LINE_W'(k));
    end
  endtask

  // a source block, a filler head after it, and a miss and fill of the destination that pair with the source
  task automatic learn_source(input logic [LINE_W-1:0] source, input integer size,
                              input logic [LINE_W-1:0] dest, input logic [LINE_W-1:0] filler);
    integer base;
    base = driven + 1;
    fetch_block(source, size);
    fetch_at(base + size + FILLER_GAP, filler);
    present(base + MISS_AT, 1'b0, '0, 1'b1, dest, 1'b0, '0);
    present(base + FILL_AT, 1'b0, '0, 1'b0, '0, 1'b1, dest);
    idle(40);
  endtask

  // both resets together, then the boot sequence up to the end of initialization
  task automatic boot(input integer dest_wait);
    logic [31:0] data;
    integer n;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (10) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    driven = cycle;

    reg_access(1'b0, REG_ID, '0, data);
    if (data !== 32'h4950_4601 && data !== 32'h4950_4602) begin
      fail($sformatf("ID reads %h", data));
    end
    reg_write_word(REG_DEST_WAIT, 32'(dest_wait));
    reg_write_word(REG_CONTROL, 32'h0000_0002);
    n = 0;
    data = 32'h1;
    while (data[0] !== 1'b0 && n < 100) begin
      reg_access(1'b0, REG_STATUS, '0, data);
      n = n + 1;
    end
    if (data !== 32'h0) begin
      fail($sformatf("STATUS reads %h after initialization", data));
    end
  endtask

  // table contents and fetches of a case
  integer block_count = 0;
  logic [LINE_W-1:0] block_head [0:3];
  integer block_size [0:3];
  logic [LINE_W-1:0] source_line = '0;
  integer source_size = 0;
  logic [LINE_W-1:0] dest_line = '0;
  integer hit_count = 0;
  logic [LINE_W-1:0] hit_line [0:3];
  integer hit_at [0:3];

  task automatic add_block(input logic [LINE_W-1:0] head, input integer size);
    block_head[block_count] = head;
    block_size[block_count] = size;
    block_count = block_count + 1;
  endtask

  task automatic add_hit(input integer at, input logic [LINE_W-1:0] line);
    hit_at[hit_count] = at;
    hit_line[hit_count] = line;
    hit_count = hit_count + 1;
  endtask

  function automatic integer size_of(input logic [LINE_W-1:0] line);
    integer size;
    size = -1;
    if (line == source_line) begin
      size = source_size;
    end
    for (int i = 0; i < block_count; i++) begin
      if (block_head[i] == line) begin
        size = block_size[i];
      end
    end
    return size;
  endfunction

  task automatic run_case(input string name, input integer dest_wait, input logic [LINE_W-1:0] filler);
    integer at;
    logic mismatch;
    logic [LINE_W-1:0] heads [0:5];
    integer head_count;
    case_failures = 0;
    cases_run = cases_run + 1;

    // no two heads of the case are one head to the table, and the filler shares no set
    head_count = 0;
    for (int i = 0; i < block_count; i++) begin
      heads[head_count] = block_head[i];
      head_count = head_count + 1;
    end
    heads[head_count] = source_line;
    heads[head_count + 1] = filler;
    head_count = head_count + 2;
    for (int i = 0; i < head_count; i++) begin
      for (int j = i + 1; j < head_count; j++) begin
        if (set_of(heads[i]) == set_of(heads[j]) && (tag_of(heads[i]) == tag_of(heads[j]) || j == head_count - 1)) begin
          fail($sformatf("%0s: heads %h and %h are one head to the table, or one is the filler", name, heads[i],
                         heads[j]));
        end
      end
    end

    boot(dest_wait);

    // learning with pf_enable clear. The filler opens and closes the stream, so the last open head is a hit of its
    // stored size and the case's first fetch sends no size request.
    fetch_at(driven + 1, filler);
    for (int i = 0; i < block_count; i++) begin
      fetch_block(block_head[i], block_size[i]);
    end
    learn_source(source_line, source_size, dest_line, filler);

    expect_register(CNT_HEAD, "HEAD", block_count + 3);
    expect_register(CNT_HEAD_HIT, "HEAD_HIT", 1);
    expect_register(CNT_LOOKUP_SKIP, "LOOKUP_SKIP", 0);
    expect_register(CNT_ALLOC, "ALLOC", block_count + 2);
    expect_register(CNT_PAIR, "PAIR", 1);
    expect_register(CNT_TABLE_WRITE, "TABLE_WRITE", block_count + 3);
    expect_register(CNT_PAIR_NONE, "PAIR_NONE", 0);
    expect_register(CNT_UPDATE_STALE, "UPDATE_STALE", 0);
    expect_register(CNT_CONF_LOWERED, "CONF_LOWERED", 0);
    expect_register(CNT_DEST_DROPPED, "DEST_DROPPED", 0);
    expect_register(CNT_AGE_WRITE, "AGE_WRITE", 0);
    expect_register(CNT_PF_ISSUED, "PF_ISSUED", 0);

    // prefetching on, then the fetches of the case from cycle 0
    seen_count = 0;
    unknown_count = 0;
    start_cycle = 1 << 30;
    watching = 1'b1;
    reg_write_word(REG_CONTROL, 32'h0000_0003);
    idle(4);
    at = driven + 1;
    start_cycle = at;
    for (int i = 0; i < hit_count; i++) begin
      fetch_at(at + hit_at[i], hit_line[i]);
    end
    idle(CASE_CYCLES);
    watching = 1'b0;

    // each hit in fetch order: its destination, its own block, the destination's block
    expect_count = 0;
    for (int i = 0; i < hit_count; i++) begin
      if (hit_line[i] == source_line) begin
        expect_one(dest_line);
        expect_block(source_line, source_size);
        expect_block(dest_line, size_of(dest_line));
      end else begin
        expect_block(hit_line[i], size_of(hit_line[i]));
      end
    end

    mismatch = seen_count != expect_count;
    for (int i = 0; i < expect_count && i < seen_count; i++) begin
      if (seen_line[i] !== expect_line[i] || seen_cycle[i] != 7 + i) begin
        mismatch = 1;
      end
    end
    if (mismatch) begin
      for (int i = 0; (i < expect_count || i < seen_count) && i < MAX_LINES; i++) begin
        if (i < expect_count && i < seen_count) begin
          $display("%0s: request %0d: expected %h in cycle %0d, seen %h in cycle %0d", name, i, expect_line[i], 7 + i,
                   seen_line[i], seen_cycle[i]);
        end else if (i < expect_count) begin
          $display("%0s: request %0d: expected %h in cycle %0d, seen none", name, i, expect_line[i], 7 + i);
        end else begin
          $display("%0s: request %0d: expected none, seen %h in cycle %0d", name, i, seen_line[i], seen_cycle[i]);
        end
      end
      fail($sformatf("%0s: %0d prefetch requests seen, %0d expected, or out of order or cycle", name, seen_count,
                     expect_count));
    end
    lines_checked = lines_checked + expect_count;

    expect_register(CNT_DEST_ALONE, "DEST_ALONE", 0);
    expect_register(CNT_HIT_DROPPED, "HIT_DROPPED", 0);
    expect_register(CNT_PF_DUPLICATE, "PF_DUPLICATE", 0);
    expect_register(CNT_PF_FULL, "PF_FULL", 0);
    expect_register(CNT_PF_ISSUED, "PF_ISSUED", expect_count);
    expect_register(CNT_HEAD_HIT, "HEAD_HIT", 1 + hit_count);

    if (case_failures == 0) begin
      $display("case %0s: pass, DEST_WAIT %0d, %0d prefetch requests in cycles 7 to %0d", name, dest_wait, expect_count,
               6 + expect_count);
    end else begin
      $display("case %0s: FAIL, DEST_WAIT %0d, %0d errors", name, dest_wait, case_failures);
    end
    block_count = 0;
    hit_count = 0;
  endtask

  localparam logic [LINE_W-1:0] LINE_X = 51'h1_2345_6010;
  localparam logic [LINE_W-1:0] LINE_Y = 51'h2_3456_7020;
  localparam logic [LINE_W-1:0] LINE_Z = 51'h3_4567_8030;
  localparam logic [LINE_W-1:0] LINE_V = 51'h5_6789_a050;
  localparam logic [LINE_W-1:0] LINE_FILLER = 51'h4_5678_9045;

  initial begin
    // Y waits behind X, and its destination's block is due after X's lines. D = Y + 0x700 lies in Y's set, so the
    // second case moves D to a set of its own.
    add_block(LINE_X, 6);
    add_block(LINE_Y + 51'h700, 6);
    source_line = LINE_Y;
    source_size = 1;
    dest_line = LINE_Y + 51'h700;
    add_hit(0, LINE_X);
    add_hit(1, LINE_Y);
    run_case("wait3", 3, LINE_FILLER);

    add_block(LINE_X, 6);
    add_block(LINE_Y + 51'h741, 6);
    dest_line = LINE_Y + 51'h741;
    add_hit(0, LINE_X);
    add_hit(1, LINE_Y);
    run_case("wait3_sets", 3, LINE_FILLER);

    // V waits behind X and moves up, and Z waits behind V. Z has size 0 and one destination with a short block.
    source_line = LINE_Z;
    source_size = 0;
    dest_line = LINE_Z + 51'h350;
    add_block(LINE_X, 6);
    add_block(LINE_V, 8);
    add_block(dest_line, 1);
    add_hit(0, LINE_X);
    add_hit(1, LINE_V);
    add_hit(7, LINE_Z);
    run_case("wait31_moved_one", 31, LINE_FILLER);

    add_block(LINE_X, 6);
    add_block(LINE_V, 8);
    add_block(dest_line, 3);
    add_hit(0, LINE_X);
    add_hit(1, LINE_V);
    add_hit(7, LINE_Z);
    run_case("wait31_moved_three", 31, LINE_FILLER);

    // Z right behind X, whose destination's block starts four cycles after its grant
    add_block(LINE_X, 6);
    add_block(dest_line, 2);
    add_hit(0, LINE_X);
    add_hit(1, LINE_Z);
    run_case("wait31_behind", 31, LINE_FILLER);

    if (failures == 0) begin
      $display("EXPAND WAIT PASS: %0d cases, %0d prefetch requests checked", cases_run, lines_checked);
    end else begin
      $display("EXPAND WAIT FAIL: %0d errors, first: %0s", failures, first_failure);
    end
    $finish;
  end

  // time-out
  initial begin
    #200000;
    $display("EXPAND WAIT FAIL: time-out after %0d cycles", cycle);
    $finish;
  end

endmodule
